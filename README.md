# Haarbank-LPC

Haarbank-LPC is the SAS and SATA link-layer protocol checker of a storage analyzer's
capture chip. It takes two dwords per clock in each direction from the front end on its
west edge, descrambles them, checks CRC-32, decodes primitives, follows the connection
(OPEN, credit, ACK/NAK pairing, interlock, SATA handshake), runs a value-and-mask trigger
sequencer, queues event records and counts statistics for the host over APB. The tagged
stream leaves on the east edge 8 core cycles later. The block is one flat level in
sky130hd at 78.125 MHz, with six SRAM macros.

![routed layout](runs/route.png)

**Status: not signed off.** The design has been taken through the whole flow to a
routed GDS, and `signoff run signoff/haarbank_lpc.toml` has been run in full in
`func_hi`, `func_lo` and `scan_shift` (run `signoff-1`). What it failed is listed in
`signoff/pending` with its figure and cause. The RTL is frozen at commit 5e718f7: from
there on an RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures name the run that made them (runs/README.rst) and the commit it ran on. The
layout runs used the frozen RTL.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| throughput, slower direction | at least 156 M dwords/s | 156.25 | bench `throughput`, 57a9f1a |
| link rate with SAS traffic | (75 MHz rx clocks) | 150.05 M dwords/s | bench `workload`, 57a9f1a |
| latency, S0 to the east pins | 8 core cycles, both modes | 8 in both modes, over 9,423 and 4,305 pairs | `make bench-figures`, 57a9f1a |
| core clock phase over 50 switches each way | at least 6.4 ns | 6.4 ns high and low | `make bench-figures`, 57a9f1a |
| dwords lost after the flush mark | none | none over 101 marks per direction | `make bench-figures`, 57a9f1a |
| setup, `func_hi`, ss, placed | WNS within 5% of the period | +0.260 ns, TNS 0 | `place-4` |
| setup, `func_lo`, ss, placed | same | +2.652 ns | `place-4` |
| setup and hold after global-route repair | 0 | -0.286 ns (TNS -0.944), hold +0.050 ns | `grt-1` |
| insertion delay, core clock | at most 3.5 ns | 3.657 ns (missed) | `cts-1`, placement parasitics |
| insertion delay, rx clocks | at most 3.0 ns | 2.197 and 2.156 ns | `cts-1` |
| skew, core clock / rx clocks | 0.6 / 0.5 ns | 0.520 / 0.347 and 0.302 ns | `cts-1` |
| cells | 38,000 planned (bar 76,000) | 69,673 synthesized at 2 trigger stages | `place-4` |
| utilization | 45% at RTL freeze | 45.3% placed | `place-4` |
| scan chains | every flop, one clock tree a chain | 9,444 flops in 9 chains, all shift | `make scan-shift`, `scan-1` |
| no control output unknown after reset | none | none | `make reset-check`, `scan-1` |
| line and branch coverage | 90% | 99.86% and 99.79% | `signoff --only coverage`, 57a9f1a |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants`, 57a9f1a |
| detailed route | no violation | 0 router violations, 0 antennas; sign-off's routing check passes | `route-1`, `signoff-1` |
| setup, `func_hi`, ss, extracted | 0 | -0.310 ns on 117 endpoints (missed) | `signoff-1` |
| hold, `scan_shift` | 0 | -1.231 ns at ss on 226 crossing inputs (missed) | `signoff-1` |
| insertion delay and skew, core clock, routed | 3.5 / 0.6 ns | 3.869 / 0.794 ns (missed) | `make clock-report` with sign-off's ss SPEF, `route-1` |
| power, `workload` | (estimate, typical SRAM views) | 98.0 mW | `signoff-1b` |
| static IR drop | 3% per rail | 0.27% (4.8 mV) | `signoff-1b` |
| LVS | clean | clean (SRAMs as black boxes) | `signoff-1` |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | `signoff-1` |
| full sign-off, three modes | SIGNOFF PASS | not passed: slack, clocks and electrical open (the other failures were stale pending rows) | `signoff-1`, `signoff-1b` |

What is closed: the specification and its review table, the tracker's Murphi models,
the full RTL (frozen), the testbench (12 runs, all passing, coverage above 99%), the
placed design at 12.8 ns in both functional modes at 45% utilization, scan chains with
their shift check, the rx and APB clock trees, global and detailed routing on met1 to
met4, the GDS, and CI. What is open is in `signoff/pending`: the core clock's insertion
delay, the sign-off items that `signoff-1` failed, and the timing ECO, which is
scripted (`make eco`) but has not been applied to the signed-off database.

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
failure tests. It takes about 25 minutes on 15 cores and ends with a line counting the
steps passed and failed.

The stages, in order: `make synth`, `make floorplan`, `make place` (timing-driven
placement and repair, about 25 minutes), `make scan` (chains stitched by location),
`make cts` (the clock trees and repair), `make grt` (global route, repair on its
parasitics and antennas), `make route` (detailed route, about 50 minutes on 14 threads),
`make finish` (fill and the final database), `make gds` and `make views` (the hand-off
views: GDS, abstract LEF, one Liberty per mode and corner, netlist, SPEF and an SDC for
each mode). `make eco` runs a timing ECO on the routed database with extracted
parasitics. Every stage redoes itself when the content of its inputs changes.

The project's own checks: `make check-floorplan` (utilization, macros, pins, halos,
channels), `make clock-report` (insertion delay and skew at ss, `CHECK_SPEF` for
extracted parasitics), `make scan-shift` (a pattern through every chain of a gate-level
netlist), `make reset-check` (a four-state Icarus simulation in which no control
output is unknown after reset) and `make bench-figures` (latency and clock switching
from the testbench's own runs). Each has a `test-` target that runs it on a bad input
and passes only if it fails there. `make power-sources` writes sign-off's supply feed
points (`signoff/power.toml`) from the floorplan. `make counts` gives the cell counts at
2, 4 and 6 trigger stages, and `make -C model model` runs the Murphi models (Debian's
`rumur`).

Known weaknesses, beyond the open items above: the SAS primitive values in the decoder
were typed from the SAS primitive table and not compared with the standard's text here;
the reference model imports the codes from the RTL's package, so a wrong constant there
is shared; the outstanding-frame records are exact only while EOFs are at least 3 cycles
apart; an OPEN less than 5 cycles after the last recorded one is not recorded in the
connection table; three mutants survive (a synchronizer stage without reset, a counter
carry above bit 17, and one queue entry of the frame ring's scan), and the trigger's
clamp of an out-of-range `TRIG_CTRL.last` is not covered; about 2,100 pins on nets that
a tie cell holds constant break the slew limit, because synthesis left the constant
logic in place; the func SDCs gained the scan inputs' delays after the layout of
`signoff-1` was built, and the flow had applied the same delays itself.

