# Haarbank-LPC

Haarbank-LPC is the SAS and SATA link-layer protocol checker of a storage analyzer's
capture chip. It takes two dwords per clock in each direction from the front end on its
west edge, descrambles them, checks CRC-32, decodes primitives, follows the connection
(OPEN, credit, ACK/NAK pairing, interlock, SATA handshake), runs a value-and-mask trigger
sequencer, queues event records and counts statistics for the host over APB. The tagged
stream leaves on the east edge 8 core cycles later. The block is one flat level in
sky130hd at 78.125 MHz, with six SRAM macros.

![routed layout of release 1.3](runs/rel9_route.png)

**Status: release 1.3 is signed off.** Release 1.3 is commit d2ca5cc: release 1.2's
design with the trigger interrupt in the RTL and repairs of five faults (an arm while
armed, the reset crossings of the rx FIFOs and of the APB side, the bus synchronizers'
held words, their destination resets and the registers they sample across a reset, and
SATA repeats across a flush; runs/rtl_repairs.rst). Its layout run `rel9`, `make signoff`
in a fresh clone continued in that clone after each stop, gave SIGNOFF PASS for
`haarbank_lpc` in `func_hi`, `func_lo` and `scan_shift`, and every own check passed on
its final database (runs/rel9.rst). It is not one uninterrupted run from a clean
checkout: the make stopped three times on faults of the new RTL or flow and once when a
session ended, and its first sign-off failed on a fault patch that no longer applied.
Run `rel10`, `make signoff` of a clean checkout of e267c4c with d2ca5cc pulled in during
its first ECO round (those commits change no flow stage's input), rebuilt every
database of `rel9` byte for byte, the final one included, and gave the same SIGNOFF PASS,
with every own check passing. The release run `rel11`, `make signoff` of a clean
checkout of 98507b4 (d2ca5cc with only its documents and run records brought up to
date), ran untouched from an empty build folder to its end. It built the same databases
byte for byte (the GDS apart from its date stamps), gave the same SIGNOFF PASS and the same runs/signoff.csv, and every own
check passed (runs/rel9.rst). Later commits change the testbench, the trigger proof,
sign-off's planted faults and documents, and no flow stage's input. At b4091bd sign-off's
bench, gate simulation and faults checks passed on them against the same netlists
(`head-checks-1`). At fce2ab9, whose bench adds the event slot and queued-head cases,
CI's bench, coverage and mutant checks passed, the gate simulation passed every run on
the synthesized netlist (the same file as release 1.3's), and the faults check caught
all ten planted faults (`head-checks-2`); the final netlist's gate simulation of that
bench has not run (see open items).

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 11c3948 | `release-1` | setup (`func_hi` ss -0.268 ns) and electrical (56 slew and 2 load pins) open |
| 1.1 | 35d23cc | `release-3` | SIGNOFF PASS, every own check passing |
| 1.2 | e201feb | `release-6` | SIGNOFF PASS, every own check passing; spare cells, trunk rule, timed clock mux enables |
| 1.3 | d2ca5cc | `rel9`, rebuilt by `rel10` and by the release run `rel11` (98507b4) | SIGNOFF PASS, every own check passing in each; trigger interrupt and the repaired reset crossings (see status) |

## Targets and results

Every figure is from the release 1.3 run `rel9`: its second sign-off run, at d2ca5cc, its own
checks and its final database. `rel11` gave the same figures from the same final database.
runs/README.rst lists the runs.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| throughput, slower direction | at least 156 M dwords/s | 156.25 | bench `throughput` |
| link rate with SAS traffic | (75 MHz rx clocks) | 149.99 M dwords/s | bench `workload` |
| latency, S0 to the east pins | 8 core cycles, both modes | 8 in both modes | `make bench-figures` |
| core clock phase over 50 switches each way | at least 6.4 ns | 6.4 ns high and low | bench `switch`; runs/switching.rst |
| dwords lost after the flush mark | none | none | runs/switching.rst |
| cells | 38,000 planned | 44,679 synthesized at 2 trigger stages | sign-off `size` |
| die | at most 4,961,087 um2 | 2,737 x 1,812.6 um (4,961,086 um2) | sign-off |
| setup, `func_hi`, ss, extracted | 0 | +0.065 ns | sign-off `slack` |
| setup, `func_lo`, ss, extracted | 0 | +0.542 ns | sign-off `slack` |
| hold, every mode and corner | 0 | met, worst `scan_shift` ff +0.049 ns | sign-off `slack` |
| insertion delay, core clock, routed | at most 3.5 ns | 3.040 ns | own clock report with sign-off's ss SPEF |
| skew, core clock, routed | 0.6 ns | 0.414 ns | same |
| rx clocks, routed | 3.0 ns, skew 0.5 ns | 2.434 / 2.473 ns; skew 0.267 / 0.268 ns | same |
| clock trees' inner nets, routed | twice the width and spacing on met3 and met4 | 219 nets ruled, 6,037 segments at the rule's width, none open | own clock report |
| clock mux gate enables | timed to their latches in both functional modes | worst setup +2.516 ns (`func_lo` ss), hold +7.277 ns | sign-off `slack`; doc/integration.rst, Clocks |
| spare cells | about 1 to 2% of instances, a group within about 150 um | 1,099 spares and 239 ties in 116 groups; reach 140.4 um on the placed database, 155.7 um on the final one (see open items) | `make spares`; scripts/integration_figures.py |
| sign-off clock checks (slew, port skew, latency) | pass | pass | sign-off `clocks` |
| slew and load | Liberty and SDC limits | 0 pins over in every mode and corner | sign-off `electrical` |
| scan chains | every flop, one clock tree a chain | 9,543 flops in 9 chains, all shift on the final netlist | `make scan-shift` |
| no control output unknown after reset | none | none on the final netlist | `make reset-check` |
| line and branch coverage | 90% | 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 by the design's own bench alone) | sign-off `mutants` |
| detailed route | no violation | 0 router violations, 0 antennas | sign-off `routing`, `antenna` |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs` |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | sign-off `drc` |
| power, `workload` | (estimate, typical SRAM views) | 94.9 mW | sign-off `power` |
| static IR drop | 3% per rail | 0.27% (4.9 mV) at the feed points of `signoff/power.toml` | sign-off `ir` |
| full sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks (the 6 planted interrupt faults among them; the seventh planted fault, added later, passed in `head-checks-1`, and the eighth to tenth in `head-checks-2`) | sign-off, `--record` (runs/signoff.csv) |

What is closed: the specification and its review table, the tracker's Murphi models,
the RTL, the testbench (12 runs, all passing, full line and branch coverage), the flat
netlist with its constants swept, placement and routing at the frozen outline, the
clock trees, scan chains with their shift check, the GDS, the hand-off views
(`make views`, doc/integration.rst) and CI. `signoff/pending` is empty.

## Release 1.2

Release 1.2 keeps release 1.1's RTL, netlist and outline and changes the layout:

- spare cell groups placed after global placement (doc/plan.rst, section on spare cells;
  `make spares`), 1,063 spares and 231 ties in 112 groups, for metal-only fixes
  (doc/integration.rst, spare cells);
- the clock trees' trunk rule kept into the final layout, through the global route
  stage's repairs and three ECO rounds, each of which lays every trunk again from its
  guides and walks its wires for a pin left off them;
- the clock mux's gate enables timed by sign-off in both functional modes;
- the ECO's sizing step with a drive number of 0 counted as the weakest.

The flow closed first on the continued build `spares-5`, and `release-6` rebuilt the
same final database from a clean checkout (runs/release_1_2.rst). Against release 1.1,
setup in `func_hi` gained 54 ps and the core clock's insertion grew by 0.22 ns, most of
it a sixth tree level that the tree builder made on the spares' placement
(runs/trunk_rule.rst). Release 1.1 stays buildable from 35d23cc.

## Release 1.3

Release 1.3 adds the trigger interrupt (doc/interface.rst, section Trigger interrupt) and
repairs five faults of the RTL, each with a test that failed before its repair
(runs/rtl_repairs.rst):

- an arm while armed now starts with the configuration written before it, because the
  sequencer takes the command one core cycle after the stage copies load (`trigger` run);
- a marked pair keeps each direction's previous SATA code, and so does a change of
  `CTRL.sata`, so an R_OK repeated across a flush, or across SATA, SAS and SATA
  again, gets no verdict (`sata` run);
- the rx FIFO's read side takes its rx reset through a synchronizer on the core clock, so
  S0 and S1 change on the same edge; the write pointer's synchronizer has three stages,
  which adds a core cycle between the FIFO write and S0;
- the APB side takes the core's reset and readiness, and the core takes the APB reset,
  through synchronizers that no reset clears, and no reset changes a bus synchronizer's
  held word while its destination may take it: the source's own reset leaves the loop
  alone, and a destination arms after its reset only once it sees its source cleared
  since then, so a `presetn` pulse inside `rst_n` no longer brings back the old snapshot
  and popped record (`resets` run);
- `presetn` is taken at falling pclk edges and the rx drop count changes only at rx
  edges, so no held word samples a register that a reset is clearing.

The reset crossings are checked by `make reset-crossing` (runs/rtl_repairs.rst). The
interface gives the new figures: every reset must stay low for at least 100 ns, the APB
side answers `apb_pslverr` from the fourth pclk edge after `rst_n` falls, enters reset at
the second falling pclk edge after `presetn` falls, a pair sampled at an rx edge reaches
the east pins after the 14th or 15th core edge, and the drop count that an rx reset
clears reaches counter 10 or 11 one crossing loop later.

The ECO's repair sessions now route the nets that they touch with a plain global route at
no capacity adjustment, round the routed wires. In `rel7` the stage's adjustments, which
count the room of the routed wires a second time, sent those nets round the tracker's
dense patches, and each round's result measured worse on sign-off's extraction than the
round had estimated (runs/rel7.rst). The sessions also estimate their parasitics again
after the sizing swaps, without which `repair_design` stops with EST-0104. The route step
lays every trunk again at each of its starts, and one that a start leaves open at the
rule goes without it at the next (runs/rel8.rst). The route stage and the route step
repair antennas one iteration a round.

The interrupt was first planned as a metal-only change of release 1.2's layout from its
spare cells. The new layout does not need that plan, whose patch, scripts and
configuration stay in eco/, outside make and CI, and run at commit 2b242eb (eco/README.rst).

The layout of `rel9` is new. Placement met setup at +0.093 ns, the clock trees have five
levels on `clk_core` (3.040 ns to the farthest register at ss on sign-off's SPEF), and
the detailed route had no violation. Its three ECO rounds changed 356, 42 and 7 cells
and measured `func_hi` +0.061 and +0.058 ns on sign-off's extraction of the first two
rounds' databases; sign-off gave +0.065 ns on the final one (runs/rel9.rst). The
integration notes describe release 1.3 and compare it with release 1.2's published
figures (doc/integration.rst).

## Open items and known weaknesses

- The ECO's estimate can still miss a rerouted net's detour that no session times: run
  `exp3` repeated `rel7`'s second round and measured -0.510 ns on sign-off's extraction
  against the round's own positive estimate (runs/rel7.rst). In `rel9` the first round
  estimated +0.123 ns and sign-off measured +0.061 ns.

- The detailed router can leave a ruled trunk open without a violation where it reroutes
  part of it, and cannot lay some trunks at the rule at all. The ECO's route step lays
  every trunk again at each start, which makes the router rip up about 1,900 other nets
  a round, and walks their wires for open pins; a trunk left open at the rule goes
  without it at the next start, and the own clock report then fails its trunk rule and
  trunk wires items. In `rel8`'s first round, rebuilt as `rel8r`, one trunk at a
  `clkinv_16` input of the `t` FIFO's entry clock gates took that path, and the round
  closed with no trunk open (runs/rel8.rst). The cause inside the router was not found.
  The global router can also take the rule off a trunk in the route stage's antenna
  repair (GRT-0273 in `rel9`); the ECO's route step puts it back.
- The tree builder groups sinks against fixed load limits, so a small change of placement
  can add a level: on release 1.2's spares' placement `clk_core` got a sixth level and
  0.18 ns more insertion (3.269 ns against the limit of 3.5 ns); `rel9` has five levels
  and 3.040 ns. A builder that keeps the lower level
  count near a limit was not tried (runs/trunk_rule.rst).
- The spare groups are placed against the placed database, where every logic cell is
  within 140.4 um of one (`rel9`). Cells added later are not: on the final database 3 of
  53,013 lie beyond 150 um, wire repeaters of the scan and global route stages, at most
  155.7 um away (scripts/integration_figures.py). `make spares` reads only the placed
  database.
- Release 1.1's layout has neither the trunk rule nor spare cells, and its ECO counts a
  drive number of 0 as the largest of a family (runs/eco.rst).
- The reset crossing check's held-word rule sees a change only where a reset falls
  while a loop is in flight, and its setup rule only where a reset falls just before a
  sampling edge. CI runs one seed (seeds 2 to 9 passed once, in `reset-crossing-3`),
  6 to 15 of each reset's 30 pulses land in a loop, and no placed reset reached the
  status word, since `rst_n` stops `clk_core` at once in simulation; in silicon that
  rests on the clock gate's enable clearing no later than the core registers
  (runs/rtl_repairs.rst).
- The rx write side's entry clock gates sample the write pointer and the core-ready
  synchronizer, which the rx reset clears at once. A clear that reaches the pointer first
  could pulse the gate of an entry still to be read. The pointer's clear stays
  asynchronous so that the read side restarts behind it with the rx clock stopped; this
  is not mended and no test reaches it (runs/rtl_repairs.rst).
- The `resets` run's power-up case builds its bad state through the pins, because the
  bench starts every register at 0; only sign-off's gate simulation starts from random
  values (runs/rtl_repairs.rst).
- The drop-count check allows 10 uncounted pairs for each mode switch and the pairs in
  flight at each `rst_n`, so a count that misses fewer pairs than that is caught only
  after an rx reset with no flush since. Its earlier miss with traffic running into the
  all-four restart (13 of seeds 1 to 20) was the bench's: it booked the 7 to 14 pairs in
  flight when the resets fell against the counts that the rx resets clear. The `resets`
  run now also restarts in traffic and passes seeds 1 to 20, and it fails in all 20 on a
  copy of the RTL whose count misses the first pair dropped after an rx reset, which the
  old bench passed and which is now sign-off's seventh planted fault
  (runs/rtl_repairs.rst).
- The trigger's stage copies hold in the cycle between an arm's load and its command, and
  no bench case fails without that hold, because a stage written after the arm starts
  its crossing at least 120 ns after the arm reaches the core, and no pause of the core
  clock is that long. `make trigger-hold` proves on `lpc_trigger` alone, at two stages,
  that every fire, `armed` and `fired` follow a reference walk on the stage copies that
  each arm takes, with `last` over 0 and 1 and with rearm and the APB reset free. It
  fails without the hold, with `last` ignored and with the walk kept through an APB
  reset. It is not proven on the netlist, at four or six stages, or from the APB side's
  crossings, whose command timing it takes from the interface. A `last` above the top
  stage is left undefined by the interface, but the APB side keeps it. The RTL takes it
  as the top stage, which only a scratch run of the proof checked (runs/rtl_repairs.rst).
- A rerun of the ECO in a working build once stopped with a Tcl error whose cause was not
  shown, most likely the script changing during the run (runs/eco.rst).
- Three mutants survive in `release-6`'s draw. A pending-connection bit is reached by no
  input (a k-induction proof on a scratch copy). A ring push match changes behaviour only
  with 256 waiting results, where the interface leaves it undefined (runs/tests.rst).
  Mutant 22 drops the reset of the receive pipeline's `frame_type` register, which every
  SOF clears before it is read (a k-induction proof on a scratch copy,
  runs/release_1_2.rst). Mutant 22 was not in
  `spares-5`'s draw of the same sources, and why the draws differ was not found.
  `release-3` counted the `counters` extra bench, which catches the counter carry, and
  `signoff-6` on the same sources did not; the cause was not found (runs/release_1_1.rst).
  In `rel9`'s sign-off of release 1.3 (d2ca5cc) the draw caught 29 of 30, 28 of them by
  the design's own bench (93.3%), and 19 of 20; the survivors are the same
  pending-connection bit (5) and ring push match (111).
- No gate simulation of the final netlist ran with the bench of fce2ab9, and no full
  sign-off has run at a commit after 98507b4. This machine had no final database when
  `head-checks-2` ran, and `rel12`, a rebuild that matched `rel9`'s databases through
  the first ECO round, was stopped before its end. The final netlist is release 1.3's,
  and the new cases passed on the synthesized netlist from every start.
- The frame ring scanner's patch for the queue head's write to the slot after the
  scanner's is reached only in cycles in which the scanner does not step, so a copy
  without it passes every run (`tests-4`); the review's R19 finding asked for that case,
  and it is not in the bench. The event slot's arbitration (both rings reading in the
  same cycles, a table read while either ring reads) and the patch for the head's write
  to the scanner's own slot, at slots below and above 128, have cases in `frames` and
  `table`, and three planted faults there, with the assertions that would fail first
  removed, must fail those runs (runs/tests.rst).
- The hand-off views are optimistic at the ports against sign-off: the plain SDCs by up to
  0.130 ns on inputs, the timing models (no OCV derate) by up to 0.648 ns on the APB
  inputs in `func_lo` (`rel9`; doc/integration.rst, port budgets).
- The SAS primitive values were typed from the SAS primitive table and not compared with
  the standard's text here (runs/tests.rst).
- Outstanding-frame records are exact only while EOFs are at least 3 cycles apart, and an
  OPEN less than 5 cycles after the last recorded one is not recorded (doc/interface.rst).
- The ring's `ring_not_lapped` assertion fires when one direction sends two EOFs a cycle
  for 300 cycles, traffic that no legal frame produces (runs/tests.rst).
- The `table` run starts from random SRAM contents only in sign-off's gate simulation,
  not on the RTL (runs/tests.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `haarbank_lpc` is the top |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi models of the connection tracker (`make -C model model`, outside CI) |
| constraints/ | one SDC per mode (`func_hi`, `func_lo`, `scan_shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| eco/ | release 1.2's metal-only plan for the trigger interrupt, outside make and CI (runs at 2b242eb) |
| doc/ | the plan, the interface description and the design review |
| runs/ | run records, report excerpts and layout pictures |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD,
Verilator, SymbiYosys (`sby`), the sky130 PDK under `$PDK_ROOT` and the project's sign-off
command `signoff`, which judges every result and is not part of this repository.

The test command is the sign-off of the sources:

    signoff run signoff/haarbank_lpc.toml --only lock,design,bench

CI runs it through `bash .ci/run`, which adds coverage and the mutant check, the flow
through the first global placement and scan stitching (`make global-place global-scan`),
`signoff run ... --early` on that database, the project's own checks with their
failure tests (the spare check and the reset crossing check among them). It takes about
20 minutes on 15 cores and ends with a line counting the steps passed and failed.

The stages, in order: `make synth`, `make floorplan`, `make place` (timing-driven
placement and repair, about 25 minutes), `make scan` (chains stitched by location),
`make cts` (the clock trees and repair), `make grt` (global route, repair on its
parasitics and antennas), `make route` (detailed route, about 50 minutes on 14 threads),
`make finish` (fill and the final database), `make gds` and `make views` (the hand-off
views from the final database: GDS, abstract LEF, pin map, sign-off's netlists and SPEF
of each extraction corner, Liberty of `func_hi` and `func_lo` at ss and ff, and one plain
SDC for each mode and timing corner; doc/integration.rst names them). Between the route
and the final database, `make eco` runs the timing ECO on the routed database with
sign-off's own parasitics of it: it levels the clock trees' leaves, sizes or buffers each
driver that sign-off's extraction shows over a slew or load limit, repairs slew, load,
setup and hold in every mode and routes the changed nets again (globally at no capacity
adjustment, round the routed wires, then in detail). `make eco-round2` runs
the same rules, without the leaf levelling, on the first round's database with sign-off's
extraction of it, and `make eco-round3` on the second round's (a round whose sessions
change no cell keeps its input and routes nothing). Each round's route step lays the clock
trunks again from their guides and fails over to a new start on a trunk with a pin off
its wire. `make signoff` builds the final database from the third round's output
(`ROUTED_ODB=build/flow/5_4_eco.odb` takes the second round's,
`ROUTED_ODB=build/flow/5_3_eco.odb` the first round's, and
`ROUTED_ODB=build/flow/5_2_route.odb` skips the ECO). Every stage redoes itself when the content of its inputs changes.

The project's own checks: `make check-floorplan` (utilization, macros, pins, halos,
channels), `make spares` (the spare groups' count, reach, ties and dont_touch), `make clock-report` (insertion delay and skew at ss on the tree stage's
database, or with `CLOCK_ODB` and `CLOCK_SPEF` on another one with its extracted
parasitics, as `make signoff` runs it on the final database; it also fails on a clock
trunk without its rule, with default-width met3 and met4 wires or with a pin off its wire;
`make test-clock-rule` and `make test-trunk-opens` are its failure tests), `make scan-shift` (a pattern through every chain of a gate-level
netlist), `make reset-check` (a four-state Icarus simulation in which no control
output is unknown after reset), `make reset-crossing` (a Verilator testbench that
asserts each reset alone 30 times at random points of the other clocks' cycles, in
traffic (half of the pulses wait, up to 20 us, for a crossing loop of the reset's own
side to be in flight, and every third pulse of `presetn` and the rx resets falls just
before an edge at which a held word or S1 samples), and fails when a register changes
away from its own clock's edge while its own reset is released, when a bus
synchronizer's held word changes while its destination may take it, or when a register
samples a word that changed away from that clock's edge less than 1.0 ns before),
`make trigger-hold` (a SymbiYosys proof on `lpc_trigger` alone that the fires, `armed`
and `fired` follow a reference walk on the stage copies that each arm takes, with any
legal `last`, rearm and APB reset) and
`make bench-figures` (latency and clock switching from the testbench's own runs). Each
has a `test-` target that runs it on a bad input and passes only if it fails there. `make power-sources` writes sign-off's supply feed
points (`signoff/power.toml`) from the floorplan. `make counts` gives the cell counts at
2, 4 and 6 trigger stages, and `make -C model model` runs the Murphi models (Debian's
`rumur`).
