# Haarbank-LPC

Haarbank-LPC is the SAS and SATA link-layer protocol checker of a storage analyzer's
capture chip. It takes two dwords per clock in each direction from the front end on its
west edge, descrambles them, checks CRC-32, decodes primitives, follows the connection
(OPEN, credit, ACK/NAK pairing, interlock, SATA handshake), runs a value-and-mask trigger
sequencer, queues event records and counts statistics for the host over APB. The tagged
stream leaves on the east edge 8 core cycles later. The block is one flat level in
sky130hd at 78.125 MHz, with six SRAM macros.

![routed layout](runs/route.png)

**Status: release 1.1, signed off.** Release 1.1 is commit 35d23cc. Its run `release-3`,
one uninterrupted `make signoff` from a clean checkout, gave SIGNOFF PASS for
`haarbank_lpc` in `func_hi`, `func_lo` and `scan_shift`, and every own check passed on its
final database (runs/release_1_1.rst).

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 11c3948 | `release-1` | setup (`func_hi` ss -0.268 ns) and electrical (56 slew and 2 load pins) open |
| 1.1 | 35d23cc | `release-3` | SIGNOFF PASS, every own check passing |

## Targets and results

Every figure is from the release 1.1 run `release-3` (35d23cc): its sign-off run, its own
checks and its final database. runs/README.rst lists the runs.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| throughput, slower direction | at least 156 M dwords/s | 156.25 | bench `throughput` |
| link rate with SAS traffic | (75 MHz rx clocks) | 150.05 M dwords/s | bench `workload` |
| latency, S0 to the east pins | 8 core cycles, both modes | 8 in both modes | `make bench-figures` |
| core clock phase over 50 switches each way | at least 6.4 ns | 6.4 ns high and low | bench `switch`; runs/switching.rst |
| dwords lost after the flush mark | none | none | runs/switching.rst |
| cells | 38,000 planned | 46,278 synthesized at 2 trigger stages | sign-off `size` |
| die | at most 4,961,087 um2 | 2,737 x 1,812.6 um (4,961,086 um2) | sign-off |
| setup, `func_hi`, ss, extracted | 0 | +0.057 ns | sign-off `slack` |
| setup, `func_lo`, ss, extracted | 0 | +0.865 ns | sign-off `slack` |
| hold, every mode and corner | 0 | met, worst `scan_shift` ff +0.031 ns | sign-off `slack` |
| insertion delay, core clock, routed | at most 3.5 ns | 3.050 ns | own clock report with sign-off's ss SPEF |
| skew, core clock, routed | 0.6 ns | 0.416 ns | same |
| rx clocks, routed | 3.0 ns, skew 0.5 ns | 2.446 / 2.773 ns; skew 0.381 / 0.365 ns | same |
| sign-off clock checks (slew, port skew, latency) | pass | pass | sign-off `clocks` |
| slew and load | Liberty and SDC limits | 0 pins over in every mode and corner | sign-off `electrical` |
| scan chains | every flop, one clock tree a chain | 9,444 flops in 9 chains, all shift on the final netlist | `make scan-shift` |
| no control output unknown after reset | none | none on the final netlist | `make reset-check` |
| line and branch coverage | 90% | 100% and 100% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| detailed route | no violation | 0 router violations, 0 antennas | sign-off `routing`, `antenna` |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs` |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | sign-off `drc` |
| power, `workload` | (estimate, typical SRAM views) | 95.4 mW | sign-off `power` |
| static IR drop | 3% per rail | 0.27% (4.9 mV) at the feed points of `signoff/power.toml` | sign-off `ir` |
| full sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, `--record` (runs/signoff.csv) |

What is closed: the specification and its review table, the tracker's Murphi models,
the RTL, the testbench (12 runs, all passing, full line and branch coverage), the flat
netlist with its constants swept, placement and routing at the frozen outline, the
clock trees, scan chains with their shift check, the GDS, the hand-off views
(`make views`, doc/integration.rst) and CI. `signoff/pending` is empty.

## After release 1.1

Release 1.1 is built from its commit, 35d23cc. The flow on main has moved on towards
release 1.2 and builds a different layout:

- spare cell groups placed after global placement (doc/plan.rst, section on spare cells;
  `make spares`), 1,063 spares in 112 groups within 150 um of every logic cell;
- the clock trees' trunk rule kept into the layout, through the global route stage's
  repairs and the three ECO rounds, and a clock report that fails on a trunk without it or with a pin off its wire;
- the clock mux's gate enables timed in both functional modes;
- the ECO's sizing step with a drive number of 0 counted as the weakest, and drivers taken
  by their database names.

Run `trunk-1` carried the rule through the detailed route (0 overflow, 0 violations) and
the first ECO round. The release 1.2 run `release-4` and its continuation `spares-3` then
showed 121 trunks open after the first ECO round, which only sign-off's extraction saw: the
detailed router had ripped up parts of ruled trunks and routed them again short of the old
wire. The ECO's route step now lays every trunk again from its guides and walks each
trunk's wire for a pin off it (`spares-4`: 0 open trunks in every round). A third ECO round
on sign-off's extraction of the second repairs what the second round's global routes spoil
(6 slew pins in `spares-4`), and the clock mux crossing is listed for both sides. With these,
`spares-5` (a continued build of 9905d3e) gave SIGNOFF PASS in all three modes with every
own check passing, on a layout with the spares and the rule: setup +0.111 ns, hold +0.030 ns,
`clk_core` 3.269 ns / 0.506 ns skew (runs/trunk_rule.rst). `release-5`, a clean-checkout
run of b0506e4, built the same final database as `spares-4`. Release 1.2 itself, one
uninterrupted clean-checkout `make signoff` of the present flow, has not been run. Release 1.3's
trigger interrupt is specified (doc/interface.rst, doc/eco_trigger_irq.rst) as a patch in
eco/ for a metal-only ECO of release 1.2's layout, which does not exist yet. Its layout
script (`make eco-irq-layout`) was tried on `spares-2`'s routed database (`irq-layout-1`):
27 spares wired with no cell added or moved, 0 routing violations, antennas fixed with 3
spare diodes, every path within its timing budget, and the scan chains shifting with the
5 new flops. Two new branches exceed the slew limit (1.00 and 0.91 ns against 0.75 ns), which
needs a change of the plan's spare cell table, and the placement check fails there on
`spares-2`'s own diode against a tie cell.

## Open items and known weaknesses

- Release 1.2 is not declared: its flow closed on the continued build `spares-5`, and the
  clean-checkout release run of that flow (about 4 hours with the third ECO round) has not
  been made (runs/trunk_rule.rst).
- The detailed router can leave a ruled trunk open without a violation where it reroutes
  part of it. The ECO's route step works round this by laying every trunk again and by
  its own wire walk; the cause inside the router was not found.

- The double-width rule for the clock trees' inner nets is not in the release 1.1 layout,
  since the global route stage takes it off (GRT-0183, review finding R24; runs/cts_redesign.rst).
- Release 1.1 has no spare cells, so a logic fix needs every mask again.
- The trigger interrupt's layout trial on `spares-2` (review findings R29 and R32) leaves
  two new branches over the slew limit. The spare check now fails a domain group with no
  anchor register within reach (R30).
- In the release 1.1 flow, the ECO's sizing step counts a drive number of 0 as the largest
  of its family, so an `o21ai_0` got a buffer beside it where a larger `o21ai` would have
  served (runs/eco.rst). Main sizes it (`size-probe-2`, runs/trunk_rule.rst).
- A rerun of the ECO in a working build once stopped with a Tcl error whose cause was not
  shown, most likely the script changing during the run (runs/eco.rst).
- Two mutants survive: a pending-connection bit that no input reaches (a k-induction proof
  on a scratch copy) and a ring push match that needs 256 waiting results (runs/tests.rst).
  `release-3` counted the `counters` extra bench, which catches the counter carry, and
  `signoff-6` on the same sources did not; the cause was not found (runs/release_1_1.rst).
- The hand-off views are optimistic at the ports against sign-off: the plain SDCs by up to
  0.154 ns on inputs, the timing models (no OCV derate) by up to 1.11 ns on one APB path
  (doc/integration.rst, port budgets).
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
| doc/ | the plan, the interface description and the design review |
| runs/ | run records, report excerpts and layout pictures |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with read_slang), OpenROAD,
Verilator, the sky130 PDK under `$PDK_ROOT` and the project's sign-off command
`signoff`, which judges every result and is not part of this repository.

The test command is the sign-off of the sources:

    signoff run signoff/haarbank_lpc.toml --only lock,design,bench

CI runs it through `bash .ci/run`, which adds coverage and the mutant check, the flow
through the first global placement and scan stitching (`make global-place global-scan`),
`signoff run ... --early` on that database, the project's own checks with their
failure tests (the spare check among them), and the trigger interrupt patch's check and
the bench on the patched RTL (`make eco-irq-check eco-irq-bench`, eco/eco.mk). It takes about 20 minutes on 15 cores and ends with a line counting the
steps passed and failed.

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
setup and hold in every mode and routes the changed nets again. `make eco-round2` runs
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
output is unknown after reset), `make bench-figures` (latency and clock switching
from the testbench's own runs) and `make eco-irq-spares` (the spares that the trigger
interrupt's layout uses, exactly as listed and wired, and every other spare still tied). Each has a `test-` target that runs it on a bad input
and passes only if it fails there. `make power-sources` writes sign-off's supply feed
points (`signoff/power.toml`) from the floorplan. `make counts` gives the cell counts at
2, 4 and 6 trigger stages, and `make -C model model` runs the Murphi models (Debian's
`rumur`).
