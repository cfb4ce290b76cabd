Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner
(ss_100C_1v60) in ``func_hi`` unless the row says otherwise, with 5% OCV, the 10%
derate on the SRAMs' typical views and the locked uncertainties; hold is at the fast
corner. Figures that rest on the SRAMs' typical-only Liberty are estimates. "n/r" means
the stage was not reached, so the figure does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 8 10 9 7 14

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - ``synth-count``
     - abc46ed
     - synthesis at 2, 4, 6 stages
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 67,669 / 71,332 / 75,321 cells
   * - ``place-1``
     - abc46ed
     - placement
     - +0.081 (``func_lo`` +2.298)
     - 0
     - +0.049
     - n/r
     - n/r
     - 51.5% of 4.34 mm2
   * - ``place-2``
     - c33f0d8 with the fixes of 7ab8956
     - placement
     - +0.022 (``func_lo`` +2.645)
     - 0
     - +0.052
     - n/r
     - n/r
     - 50.4% of 4.34 mm2
   * - ``cts-trial``
     - c7a62f7 on ``place-2``
     - clock trees, repair
     - +0.181
     - 0
     - +0.051
     - n/r
     - n/r
     - 50.9%; ``clk_core`` insertion 4.54 against 3.5

   * - ``grt-trial``
     - global route on ``cts-trial``
     - global route, no antenna repair
     - -1.506
     - -564.2
     - +0.015
     - 0 on met1 to met4
     - n/r
     - 27% of routing resources used

   * - ``place-3``
     - 5e718f7, flow of 57a9f1a's parent
     - placement, ``scan_en`` free
     - +0.202 (``func_lo`` +2.550)
     - 0
     - n/r
     - n/r
     - n/r
     - 50.5% of 4.34 mm2
   * - ``place-4``
     - 5e718f7, flow of 57a9f1a
     - placement at the 45% outline
     - +0.260 (``func_lo`` +2.652)
     - 0
     - n/r
     - n/r
     - n/r
     - 45.3% of 4.86 mm2
   * - ``scan-1``
     - on ``place-4``
     - nine chains stitched
     - +0.173
     - 0
     - +0.051
     - n/r
     - n/r
     - 9,444 flops in chains
   * - ``cts-1``
     - on ``scan-1``
     - own clock trees, repair
     - +0.132
     - 0
     - +0.051
     - n/r
     - n/r
     - ``clk_core`` insertion 3.657 against 3.5
   * - ``grt-1``
     - on ``cts-1``
     - global route, repair, antennas
     - -0.286
     - -0.944
     - +0.050
     - 0 on met1 to met4
     - n/r
     - 25% of routing resources used
   * - ``route-1``
     - on ``grt-1``
     - detailed route, two antenna rounds, fill, GDS
     - see ``signoff-1``
     -
     -
     - 0
     - 0 router violations
     - 3.74 m of wire, 611,412 vias
   * - ``signoff-1``
     - ``route-1``, configuration of this commit
     - full sign-off, three modes
     - -0.310 (117 endpoints)
     - -13.12
     - scan_shift -1.231 at ss
     - n/a
     - 0 (DRC and LVS clean)
     - FAIL on stale pending rows; open: slack, clocks, electrical

   * - ``synth-2``
     - eac9c17
     - synthesis, constants propagated on the flat design
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 46,088 cells (69,673 before); 110 tie cells, one a constant load
   * - ``place-5``
     - eac9c17 with the ring change of 509a197
     - placement at density 0.45
     - -1.347 (after repair)
     - -22.57
     - +0.054
     - n/r
     - n/r
     - 43.7% of 4.86 mm2; the band spread east and the context path lengthened
   * - ``place-6``
     - 509a197
     - placement at density 0.55
     - -0.556 (after repair)
     - -4.5
     - n/r
     - n/r
     - n/r
     - worst path the context's four chained increments
   * - ``place-7``
     - 1ad70f3
     - placement and scan stitching
     - +0.106 (scan stage +0.067)
     - 0
     - +0.053
     - n/r
     - n/r
     - 9,444 flops in nine chains
   * - ``cts-2``
     - on ``place-7``, tree script of the clock redesign
     - clock trees, repair in ``func_hi`` and ``scan_shift``, setup check in both functional modes
     - +0.109 (``func_lo`` +0.676)
     - 0
     - +0.051; ``scan_shift`` +0.054
     - n/r
     - n/r
     - ``clk_core`` 2.644 to 3.057 ns at the registers (skew 0.413); ``rxclk_i`` skew 0.468
   * - ``grt-2``
     - on ``cts-2``, 2339324
     - global route, repair in both functional modes and ``scan_shift``, antennas
     - -1.353 before repair, -0.493 after
     - -10.79
     - +0.055; ``scan_shift`` +0.063
     - 0 on met1 to met4
     - n/r
     - 19.6% of routing resources used, 3.95 m of global wire

   * - ``route-2``
     - on ``grt-2``
     - detailed route, two antenna rounds, fill, GDS
     - see ``signoff-2``
     -
     -
     - 0
     - 0 router violations
     - 473,823 vias; 2,743 s for the route and 668 s and 307 s for the antenna rounds (69 and 6 nets)
   * - ``signoff-2``
     - ``route-2``, 9a36511
     - full sign-off with ``--record``, three modes
     - -0.161 (6 endpoints)
     - -0.546
     - ``scan_shift`` ff -0.014 (6 endpoints)
     - n/a
     - 0 (DRC and LVS clean)
     - open: slack, electrical; mutants stopped on the ``table`` run's random start; record written
   * - ``signoff-2b``
     - 1ea80e1
     - ``--only bench,mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 19 of 19, mutants 28 of 30 and 19 of 20
   * - ``eco-2``
     - ``route-2``, 11c3948
     - timing ECO (leaf levelling, slew and load, setup, hold), incremental route, fill
     - +0.067 estimated; see ``signoff-3``
     - 0
     - +0.031 estimated
     - n/a
     - 0 router violations
     - 415 cells added or changed in 2 passes, 1,135 nets routed again, 36 diodes
   * - ``signoff-3``
     - ``eco-2``, 11c3948 tree
     - full sign-off, three modes, not recorded
     - -0.268 (23 endpoints)
     - -3.98
     - ``scan_shift`` ff +0.031
     - n/a
     - 0 (DRC and LVS clean)
     - open: slack, electrical (56 slew pins, 2 load pins); clock report passes, ``rxclk_t`` skew 0.367 ns
   * - ``release-1`` (``signoff-4``)
     - 11c3948, clean checkout
     - ``make signoff`` from an empty build, 10,739 s on 8 threads
     - -0.268 (23 endpoints)
     - -3.98
     - ``scan_shift`` ff +0.031
     - 0 on met1 to met4
     - 0 (DRC and LVS clean)
     - same figures as ``signoff-3``; record written; every own check passes
   * - ``tests-3``
     - 22e997c tree
     - ``--only bench,coverage,mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30 and 19 of 20 with the ``counters`` extra bench
   * - ``eco-3`` / ``signoff-5``
     - ``eco-2``, c2ba1c4 rules, 6 threads
     - second ECO round and full sign-off, not recorded
     - +0.034
     - 0
     - ``scan_shift`` ff +0.031
     - n/a
     - 0 router violations
     - open: electrical (9 slew pins at ss on one net); not the default flow yet
   * - ``size-probe``
     - 99f4708 ECO script on ``eco-3``
     - first ECO steps and ``repair_design``, no route
     - +0.034
     - 0
     - ff +0.033
     - n/a
     - n/a
     - 9 pins over a limit to 0 (1 swap, 3 buffers), on ``signoff-5``'s SPEFs and estimates for the new nets
   * - ``eco-4`` / ``signoff-6``
     - 99f4708, continued at b4dc210, on ``release-1``'s build
     - two ECO rounds with sizing, full sign-off (``--record`` in that build's checkout; the committed record is ``signoff-7``'s)
     - +0.057
     - 0
     - ``scan_shift`` ff +0.031
     - n/a
     - 0 (DRC and LVS clean)
     - 0 pins over a slew or load limit; only the two stale pending rows failed; every own check passes
   * - ``signoff-7``
     - 9754c2b on ``eco-4``
     - full sign-off with ``--record``
     - +0.057
     - 0
     - ``scan_shift`` ff +0.031
     - n/a
     - 0 (DRC and LVS clean)
     - SIGNOFF PASS, 28 checks passed; record written (runs/signoff.csv)
   * - ``release-2``
     - 99f4708, continued at 9754c2b
     - full ``make signoff``; sign-off SIGNOFF PASS (28 passed), own checks still running at the commit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final database byte for byte equal to ``eco-4``'s (same file hash); first attempt stopped at the second round as ``eco-4``'s did
   * - ``release-3``
     - 35d23cc, one uninterrupted run
     - full ``make signoff`` from a clean checkout, 12,907 s; release 1.1
     - +0.057
     - 0
     - ``scan_shift`` ff +0.031
     - n/a
     - 0 (DRC and LVS clean)
     - SIGNOFF PASS, 28 checks passed; every own check passes; final database equal to ``eco-4``'s; record in ``release_1_1.rst``
   * - ``trunk-1``
     - the flow of b68196e without the spare cells (trunk rule, free mux enables, ECO fixes), 8 threads
     - first ECO round; the second stopped at extraction (STA-1670 on a buffer name with escapes, fixed)
     - -0.323 at global route
     - -2.45 at global route
     - ff +0.045 at global route
     - 0 (met3 22.08%, met4 10.69%)
     - 0
     - 245 trunks under the rule, 5,777 met3/met4 segments at its width; ECO's first session stopped on an escaped flop name, fixed
   * - ``size-probe-2``
     - ECO script of b68196e on ``release-3``'s routed database
     - sizing step only, no change written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``o21ai_0`` sized to ``o21ai_2`` where ``release-3`` buffered it
   * - ``spares-1``
     - first spare script, on ``release-3``'s placement checkpoint, 4 threads
     - placement and scan stage
     - +0.091 at placement
     - 0
     - +0.053
     - n/a
     - n/a
     - 993 spares in 106 groups, 141.3 um reach (channels left out), 43.8% utilization
   * - ``spares-probe-2``
     - present spare script on ``release-3``'s placed database, no timing
     - spare step and legalization
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,063 spares and 231 ties in 112 groups, 141.4 um reach with the channel cells
   * - ``spares-2``
     - the merged flow (spares, trunk rule, free enables, ECO fixes), 8 threads
     - first ECO session, stopped in its legalization (DPL-0033: a route-stage diode against a tie cell, fixed in 1ef8f31)
     - -0.180 at global route
     - -1.22 at global route
     - +0.263 (ss) at global route
     - 0 (met4 10.68%)
     - n/r
     - 1,063 spares in 112 groups, 140.7 um reach; picture ``spares.png``
   * - ``release-4``
     - 1ef8f31, ``make signoff`` from a clean checkout, 8 threads
     - first ECO round's route step, stopped at its placement check after the fill (DPL-0033: 161 filler cells beside tie cells counted against the padding, fixed in cdaaefa)
     - -0.102 on sign-off's extraction of the routed database; +0.067 after the first repair session
     - -0.102 there
     - ff -0.002 there, +0.030 (``scan_shift``) after repair
     - 0 (met4 10.68%)
     - 0 router violations after the ECO's route
     - placement equal to ``spares-2``'s (md5 b4e13cd9); route stage 0 violations with the placement check; 4 ECO route starts stopped at DRT-1231 before the fifth routed clean
   * - ``spares-3``
     - ``release-4``'s build continued at cdaaefa, then at 525c62f
     - at cdaaefa: first ECO round complete, second round stopped at sign-off's extraction of it (121 open trunks); at 525c62f: first round's route step stopped in antenna repair (GRT-0232)
     - +0.066 after the first round's repairs
     - 0 there
     - ``scan_shift`` ff +0.030 there
     - congestion in the route step's full global route at 525c62f
     - 0 router violations after the first round's route (cdaaefa)
     - fill check passes with the padding off; 121 of 251 trunks open after the first round, found by sign-off's parasitics check
   * - ``spares-4``
     - ``release-4``'s build continued at b0506e4 (trunks laid again from their guides in the ECO's route step, open check)
     - sign-off of the final database: 26 checks passed, crossings and electrical failed
     - +0.114
     - 0
     - ``scan_shift`` ff +0.022
     - n/r
     - clean; 0 router violations, 0 antennas
     - every round's route step 0 trunk opens; sign-off's parasitics check passed on both rounds' extraction; 6 pins over the slew limit (1.018 ns) on one net that the second round's global route took 300 um; clock report with the rule: ``clk_core`` 3.272 / 0.508 ns
   * - ``release-5``
     - b0506e4, ``make signoff`` from a clean checkout, 8 threads
     - sign-off; the run was stopped by hand during sign-off's DRC, after its crossings and electrical checks had failed as in ``spares-4`` (the fixes were already on main)
     - +0.114
     - 0
     - ``scan_shift`` ff +0.022
     - n/r
     - not finished (stopped)
     - final database the same file as ``spares-4``'s (md5 05de3620906a), placement md5 b4e13cd9: the flow from synthesis gives the continued build's layout
   * - ``spares-5``
     - ``spares-4``'s build continued at 9905d3e (third ECO round, the mux crossing listed both ways)
     - ``make signoff``: SIGNOFF PASS, 28 checks, every own check passing
     - +0.111
     - 0
     - +0.030 (``scan_shift``)
     - n/r
     - clean; 0 router violations, 0 antennas
     - a continued build, not a release; third round 10 cells, 0 open trunks; clock report with the rule ``clk_core`` 3.269 / 0.506 ns; picture ``spares5.png``
   * - ``release-6``
     - e201feb, ``make signoff`` from a clean checkout, 8 threads, 16,851 s
     - ``make signoff``: SIGNOFF PASS, 28 checks, every own check passing; release 1.2
     - +0.111
     - 0
     - +0.030 (``scan_shift``)
     - n/r
     - clean; 0 router violations, 0 antennas
     - every stage's database equal to ``spares-5``'s, final md5 fc32b4d95525; mutants 28 of 30 (mutant 22 survives, new in this draw); runs/release_1_2.rst
   * - ``clock-stages-1``
     - e201feb (scripts/clock_report.tcl)
     - clock report at ss on each saved stage of ``release-3`` and ``spares-5``
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``clk_core`` +0.178 ns against ``release-3`` at the trees, +0.219 ns on the final database; ECO rounds within 5 ps (runs/trunk_rule.rst)
   * - ``tree-probe-1``
     - e201feb (flow/cts.tcl, 3 threads)
     - tree stage on ``release-3``'s scan database with the present SDCs, and on ``spares-5``'s with release 1.1's SDCs
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - trees equal to ``release-3``'s and to ``spares-5``'s: the sixth ``clk_core`` level follows the placement only
   * - ``irq-layout-1``
     - 5e1f238
     - trigger interrupt wired from spares into ``spares-2``'s detailed route, routed again
     - +0.130 (OpenRCX)
     - n/r
     - n/r
     - n/r
     - 0
     - no cell added or moved; 27 spares and 3 spare diodes used
   * - ``irq-layout-2``
     - f2ae67a
     - the same in one make, equal netlist and chains
     - +0.130 (OpenRCX)
     - n/r
     - n/r
     - n/r
     - 0
     - as ``irq-layout-1``
   * - ``irq-layout-3``
     - 398ff5c
     - the slew fix (CTRL decode made again in ``band090``, idle term inverted in ``status``) on a fresh copy of ``spares-2``'s detailed route; CTRL write budget missed by 35 ps, 33 pins just over the slew limit
     - +0.130 (OpenRCX)
     - n/r
     - +0.273 on the new scan links (ff, ``scan_shift``)
     - n/r
     - 0
     - no cell added or moved; 28 spares and 5 spare diodes used
   * - ``reset-crossing-1``
     - 1c9d731 and e9bfc74 (tests/reset_crossing_tb.sv)
     - reset crossing check on the RTL before and after the repairs
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 36 faults before; after: rule 1 clean on 244 registers, 2 held words still changing in flight (runs/rtl_repairs.rst)
   * - ``rel7``
     - e9bfc74, continued at 0cb21d8, ``make signoff`` from a clean checkout, 8 threads
     - ECO round 3, stopped (rounds diverging); no sign-off
     - -1.430 (round 2's result on sign-off's extraction; -0.696 after round 1)
     - -45.5
     - n/r
     - 0
     - 0 router violations after each route step
     - release 1.3's RTL, 45,507 cells; runs/rel7.rst
   * - ``reset-crossing-2``
     - f962331 (tests/reset_crossing_tb.sv)
     - reset crossing check on the RTL with the held-word repair, and on its planted held-word fault
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - passes on 236 registers and 12 held words; the planted presetn clear of the APB side's held words fails it with one change (runs/rtl_repairs.rst)
   * - ``exp3``
     - 8303ca7's ECO script (its plain global route without the incremental one) on ``rel7``'s round 1 database and sign-off's parasitics of it, 4 threads
     - ECO round 2 and sign-off's extraction of its result
     - -0.510 (``rel7``'s round 2: -1.430)
     - n/r
     - n/r
     - 0
     - 0 router violations
     - global route of the touched nets without capacity adjustments; runs/rel7.rst
   * - ``rel8``
     - f962331 to the detailed route, ECO at fcff325, ``make signoff`` from a clean checkout, 8 threads
     - ECO round 1's route step, stopped (DRT-0206 after 125 open trunks); no sign-off
     - +0.124 (detailed route on sign-off's extraction; -0.100 at global route)
     - 0
     - +0.040 (global route, ff)
     - 0
     - 0 router violations after the detailed route
     - release 1.3's RTL with the held-word repair, 44,794 cells; runs/rel8.rst
   * - ``routefix-1`` to ``routefix-3``
     - fcff325's ECO route step changed outside the repository, on ``rel8``'s start 3 database
     - route step starts 4 and 5
     - n/r
     - n/r
     - n/r
     - n/r
     - 0 router violations; the same trunk open (1), 123 open, the same trunk open (1)
     - every trunk laid again at each start; the open trunk's neighbours cleared; both; runs/rel8.rst
   * - ``rel8r``
     - 238958d, the route step of a61cc40 pulled in before the ECO, ``make eco`` from a clone, 8 threads
     - ECO round 1, complete
     - n/r
     - n/r
     - n/r
     - 0
     - 0 router violations, 0 open trunks (1 of 224 without the rule)
     - ``rel8`` rebuilt to check the mended route step; runs/rel8.rst
   * - ``rel9``
     - 97e2b26, continued at c68943e, 5aae46a and b121685 after three stops and at e267c4c after the session's end; second sign-off at d2ca5cc; ``make signoff`` from a fresh clone, 8 threads
     - sign-off and own checks; SIGNOFF PASS (second sign-off run), every own check passing
     - +0.065 (``func_lo`` +0.542)
     - 0
     - +0.049 (``scan_shift`` ff; +0.069 functional)
     - 0
     - 0 router violations, 0 antennas, 0 DRC, LVS clean
     - release 1.3; ECO rounds 356, 42 and 7 cells; first sign-off failed on a stale fault patch; runs/rel9.rst
   * - ``rel10``
     - e267c4c, d2ca5cc pulled in during the ECO's first round; ``make signoff`` from a clean checkout, 8 threads
     - sign-off and own checks; SIGNOFF PASS, every own check passing; every database equal to ``rel9``'s, the final one included
     - +0.065 (``func_lo`` +0.542), the same as ``rel9``
     - 0
     - +0.049 (``scan_shift`` ff), the same as ``rel9``
     - 0
     - 0 router violations, 0 antennas, 0 DRC, LVS clean
     - a clean-checkout rebuild of ``rel9``; runs/signoff.csv the same; runs/rel9.rst
   * - ``reset-crossing-3``
     - 98507b4 (tests/reset_crossing_tb.sv)
     - reset crossing check on release 1.3's RTL, seeds 2 to 9
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - every seed passes, 838,939 to 1,205,053 changes and 52,927 to 80,818 sampled loads a seed (runs/rtl_repairs.rst)
   * - ``head-checks-1``
     - b4091bd; sign-off's bench, gatesim and faults on copies of ``rel10``'s synthesized netlist and final database, 4 threads
     - sign-off checks whose inputs changed after release 1.3
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - bench 19 of 19, gatesim 24 of 24, faults 7 of 7 (runs/rel9.rst)
   * - ``rel11``
     - 98507b4; ``make signoff`` from a clean checkout, 8 threads, untouched
     - sign-off and own checks; SIGNOFF PASS, every own check passing; every database equal to ``rel9``'s, the final one included
     - +0.065 (``func_lo`` +0.542), the same as ``rel9``
     - 0
     - +0.049 (``scan_shift`` ff), the same as ``rel9``
     - 0
     - 0 router violations, 0 antennas, 0 DRC, LVS clean
     - release 1.3's release run; runs/signoff.csv the same; runs/rel9.rst
   * - ``tests-4``
     - d33043d's RTL with the bench of 3af24dd to fce2ab9; scratch copies built and run as sign-off's bench check does, assertions removed
     - the event slot's arbitration and the scanner's patches for the queue head's write
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - the two faults passed the old bench; the new ``frames`` and ``table`` cases fail them and two mirrored copies at the ports; the patch for the head's write to the next slot is still not reached (runs/tests.rst)
   * - ``head-checks-2``
     - fce2ab9; sign-off's gatesim on a copy of the synthesized netlist (the same file as ``rel9``'s) and faults, 4 threads
     - sign-off checks whose inputs changed after release 1.3, the final netlist's gate simulation left out
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - gatesim 12 of 12 runs on the synthesized netlist from every start, final netlist not run; faults 10 of 10 (runs/rel9.rst)
   * - ``rel12``
     - d33043d, fce2ab9 pulled in during the detailed route; ``make signoff`` from a clean checkout, 8 threads
     - stopped in the second ECO round; every database up to the first round's equal to ``rel9``'s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - meant as the full sign-off with fce2ab9's bench, not finished (runs/rel9.rst)

How the closed layout came to its release: ``eco-4`` is ``release-1``'s clean-checkout
build of 11c3948 continued at 99f4708 and b4dc210, which reused the stages up to the
detailed route because their inputs had not changed and ran both ECO rounds and
everything after them again. Its sign-off ``signoff-6`` failed only two pending rows
that had become stale, and ``signoff-7`` passed once they were removed. ``release-2``
started ``make signoff`` of 99f4708 from a clean checkout, stopped at the second ECO
round (the round's sub-make did not find the SRAM views, fixed in b4dc210), was
continued at 9754c2b and rebuilt a final database equal to ``eco-4``'s. Its sign-off
passed, but its own checks had not finished when the session ended, and a continued run
does not count as a release record. ``release-3`` then rebuilt the same database in one
run and is the record of release 1.1.

Records: ``release_1_1.rst`` (the release 1.1 run), ``release_1_2.rst`` (the release 1.2 run), ``rtl_repairs.rst`` (release 1.3's RTL repairs and the reset crossing check), ``rel7.rst`` (the first layout of release 1.3's RTL and the cause of its diverging ECO rounds), ``rel8.rst`` (the layout of release 1.3's RTL with the held-word repair, and the mended route step), ``rel9.rst`` (the layout and sign-off of release 1.3, its rebuild ``rel10`` and its release run ``rel11``), ``trunk_rule.rst`` (the trunk rule,
the timed mux enables and the ECO's sizing on the way to release 1.2), ``synth_count.rst`` (cell counts and the stage count), ``place.rst`` (the
placed design against the 5% criterion), ``cts_trial.rst`` (the first clock trees and
their insertion delay), ``grt_trial.rst`` (the first global route and why antenna repair
did not finish), ``first_pass.rst`` (placement at the 45% outline, scan chains, the
own clock trees, routing and the first full sign-off run), ``closure.rst`` (the
closure pass, ``synth-2`` to ``signoff-2``), ``cts_redesign.rst`` (the clock trees),
``eco_trial.rst`` (the first timing ECO trial), ``eco.rst`` (the ECO stage on route-2 and
the release run), ``tests.rst`` and ``switching.rst``. The picture of ``place-2`` is
``place.png``, that of release 1.1's final layout (``release-3``'s GDS, the same as ``eco-4``'s) ``route.png``, that of release 1.2's (``spares-5`` and ``release-6``) ``spares5.png``, the placements of ``rel7``'s, ``rel8``'s and ``rel9``'s detailed routes ``rel7_route_place.png``, ``rel8_route_place.png`` and ``rel9_route_place.png``, and release 1.3's final layout (``rel9``'s GDS) ``rel9_route.png``.
The trigger interrupt's layout trials ``irq-layout-1`` and ``irq-layout-2`` are recorded
in the document "Haarbank-LPC trigger interrupt ECO", section Trial on spares-2, and
``irq-layout-3`` in its section Slew fix on spares-2. No ``irq-layout-4`` was run, because
``spares-3``'s final database did not appear.
