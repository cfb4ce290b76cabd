# Haarbank-LPC

Haarbank-LPC is the SAS and SATA link-layer protocol checker of a storage analyzer's
capture chip. It takes two dwords per clock in each direction from the front end on its
west edge, descrambles them, checks CRC-32, decodes primitives, follows the connection
(OPEN, credit, ACK/NAK pairing, interlock, SATA handshake), runs a value-and-mask trigger
sequencer, queues event records and counts statistics for the host over APB. The tagged
stream leaves on the east edge 8 core cycles later. The block is one flat level in
sky130hd at 78.125 MHz, with six SRAM macros.

![routed layout](runs/route.png)

**Status: SIGNOFF PASS, from a clean checkout (`release-2`).** The final layout is
`eco-4`: route-2 followed by two rounds of the timing ECO on the routed database, each
of which now sizes or buffers the drivers that sign-off's extraction shows over a slew
or load limit. Its sign-off run `signoff-6` passed every check except two items saying
that the pending rows for slack and electrical had become stale, and those rows are gone
(9754c2b). `signoff-7`, the full sign-off of 9754c2b on that final database with
`--record`, gave SIGNOFF PASS for `haarbank_lpc` in `func_hi`, `func_lo` and
`scan_shift` (runs/signoff.csv). Every own check passes on that layout. `eco-4` was not
built from a clean checkout: it is `release-1`'s clean-checkout build of 11c3948
continued at b4dc210, which reused the stages up to the detailed route because their
inputs had not changed and ran the ECO and everything after it again. The clean-checkout
run `release-2` (`make signoff` of 99f4708 in an empty build folder, continued at
9754c2b after the same stop at the second round) rebuilt a final database byte for byte
equal to `eco-4`'s; its own sign-off run gave SIGNOFF PASS for `haarbank_lpc` (28 checks
passed, DRC 2,211 s). Its own checks on that database were still running at this commit,
and the same checks passed on `eco-4`'s identical database. Release 1.0 (11c3948,
`release-1`, layout `eco-2`) stays as declared, with its two misses.

## Targets and results

Figures name the run that made them (runs/README.rst) and the commit it ran on.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| throughput, slower direction | at least 156 M dwords/s | 156.25 | bench `throughput`, `signoff-6` (b4dc210) |
| link rate with SAS traffic | (75 MHz rx clocks) | 150.05 M dwords/s | bench `workload`, `signoff-6` |
| latency, S0 to the east pins | 8 core cycles, both modes | 8 in both modes | `make bench-figures` in `eco-4` |
| core clock phase over 50 switches each way | at least 6.4 ns | 6.4 ns high and low | bench `switch`, `signoff-4`; runs/switching.rst |
| dwords lost after the flush mark | none | none | runs/switching.rst (`signoff-4`) |
| cells | 38,000 planned | 46,278 synthesized at 2 trigger stages | `signoff-6` |
| die | at most 4,961,087 um2 | 2,737 x 1,812.6 um (4,961,086 um2) | `signoff-6` |
| setup, `func_hi`, ss, extracted | 0 | +0.057 ns (release 1.0: -0.268 ns on 23 endpoints) | `signoff-6`; `signoff-4` |
| setup, `func_lo`, ss, extracted | 0 | +0.865 ns | `signoff-6` |
| hold, every mode and corner | 0 | met, worst `scan_shift` ff +0.031 ns | `signoff-6` |
| insertion delay, core clock, routed | at most 3.5 ns | 3.050 ns | own clock report with sign-off's ss SPEF, `eco-4` |
| skew, core clock, routed | 0.6 ns | 0.416 ns | same |
| rx clocks, routed | 3.0 ns, skew 0.5 ns | 2.446 / 2.773 ns; skew 0.381 / 0.365 ns | same |
| sign-off clock checks (slew, port skew, latency) | pass | pass | `signoff-6` |
| slew and load | Liberty and SDC limits | 0 pins over in every mode and corner (release 1.0: 56 slew and 2 load pins at ss) | `signoff-6`; `signoff-4` |
| scan chains | every flop, one clock tree a chain | 9,444 flops in 9 chains, all shift on the final netlist | `make scan-shift` in `eco-4` |
| no control output unknown after reset | none | none on the final netlist | `make reset-check` in `eco-4` |
| line and branch coverage | 90% | 100% and 100% | `signoff-6` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (29 of 30 in `tests-3`) | `signoff-6`; `tests-3` (22e997c) |
| detailed route | no violation | 0 router violations, 0 antennas | `eco-4`, `signoff-6` |
| LVS | clean | clean (SRAMs as black boxes) | `signoff-6` |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | `signoff-6` |
| power, `workload` | (estimate, typical SRAM views) | 95.4 mW | `signoff-6` |
| static IR drop | 3% per rail | 0.27% (4.9 mV) at the feed points of `signoff/power.toml` | `signoff-6` |
| full sign-off, three modes | SIGNOFF PASS | SIGNOFF PASS | `signoff-7` on `eco-4`; `release-2` from a clean checkout |

What is closed: the specification and its review table, the tracker's Murphi models,
the RTL, the testbench (12 runs, all passing, full line and branch coverage), the flat
netlist with its constants swept, placement and routing at the frozen outline, the
clock trees, scan chains with their shift check, the GDS, the hand-off views
(`make views`, doc/integration.rst) and CI. `signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit 11c3948. Its run `release-1` started `make signoff` from a clean
checkout with an empty build folder on 8 threads and took 10,739 s. It rebuilt the same
netlist, placement, trees and routes as the working build, and its sign-off run
`signoff-4` (`--record`, runs/signoff.csv) has the same figures as `signoff-3` on that
build. Its own figures, where they differ from `eco-4`'s, are in the table above as
"release 1.0".

Signed off by that run: the sources, bench (throughput, latency, clock switching),
coverage, mutants, gate-level simulation, equivalence, structure, crossings, placement,
macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, clocks,
constraints and exceptions, and the project's own checks (floorplan, clock report on
the final database, scan shift, reset, bench figures, each with its failure test). The
hand-off views (`make views`) were built from its final database, each SDC and model read
alone. Not signed off, as its `signoff/pending` listed them: slack (setup `func_hi` ss
-0.268 ns on 23 endpoints) and electrical (56 slew pins and 2 load pins at ss). The
commits after 11c3948 add the `counters` test, the second ECO round, the sizing step of
the ECO and the records. None changes the RTL or the SDCs.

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
`signoff run ... --early` on that database, and the project's own checks with their
failure tests. It takes about 20 minutes on 15 cores and ends with a line counting the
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
extraction of it. `make signoff` builds the final database from the second round's output
(`ROUTED_ODB=build/flow/5_3_eco.odb` takes the first round's, and
`ROUTED_ODB=build/flow/5_2_route.odb` skips the ECO). Every stage redoes itself when the content of its inputs changes.

The project's own checks: `make check-floorplan` (utilization, macros, pins, halos,
channels), `make clock-report` (insertion delay and skew at ss on the tree stage's
database, or with `CLOCK_ODB` and `CLOCK_SPEF` on another one with its extracted
parasitics, as `make signoff` runs it on the final database), `make scan-shift` (a pattern through every chain of a gate-level
netlist), `make reset-check` (a four-state Icarus simulation in which no control
output is unknown after reset) and `make bench-figures` (latency and clock switching
from the testbench's own runs). Each has a `test-` target that runs it on a bad input
and passes only if it fails there. `make power-sources` writes sign-off's supply feed
points (`signoff/power.toml`) from the floorplan. `make counts` gives the cell counts at
2, 4 and 6 trigger stages, and `make -C model model` runs the Murphi models (Debian's
`rumur`).

Known weaknesses, beyond the open items above: the SAS primitive values were typed from
the SAS primitive table and not compared with the standard's text here (the testbench
now types its own copy from the interface's tables, so a wrong constant in the RTL is
caught); the outstanding-frame records are exact only while EOFs are at least 3 cycles
apart, and an OPEN less than 5 cycles after the last recorded one is not recorded (both
stated in the interface with a directed case at each boundary); the ring's
`ring_not_lapped` assertion fires when one direction sends two EOFs a cycle for 300
cycles, traffic that no legal frame produces; two mutants survive, a pending-connection
bit that no input sequence reaches (a k-induction proof on a scratch copy of the table)
and one push-match condition of the ring that needs 256 waiting results, beyond what the
interface specifies, and the counter carry above bit 17 is caught only by the `counters`
extra bench, which a release does not count (runs/tests.rst); the `table` run does not
start from random SRAM contents on the RTL, which only sign-off's gate simulation does;
the trees' inner nets lose their double-width rule at global route (GRT-0183), so the
routed trees have the default width (review finding R24); a rerun of the ECO in the
working build stopped after its fill with a Tcl error whose cause was not shown (most
likely the script changing in the working tree during the run), while every later run
passed the same step; and the ECO's sizing step counts a drive number of 0 as the
largest of its family, so an `o21ai_0` got a buffer beside it where an `o21ai_1` or
larger would have served (runs/eco.rst).
