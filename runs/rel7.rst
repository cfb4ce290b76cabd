Layout of the RTL with the interrupt and the repairs: run rel7
==============================================================

Run ``rel7`` is ``make signoff THREADS=8`` of commit e9bfc74 (the RTL with the trigger
interrupt and the four repairs of runs/rtl_repairs.rst) in a fresh clone whose build
folder was empty. It started at 06:59. It stopped at 09:55 in its first ECO round, and
was continued in the same folder at 0cb21d8, which changes only the ECO's antenna step;
every earlier stage kept its database. It did not reach sign-off in this session.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 45,507 cells at 2 trigger stages (release 1.2: 46,278)
   * - placement, ``func_hi`` ss
     - setup -0.074 ns after repair, hold +0.312 ns
   * - clock trees
     - ``clk_core`` 3.187 ns at most, skew 0.533 ns (0.392 ns ungated); ``rxclk_i`` 2.670 /
       0.285 ns; ``rxclk_t`` 2.737 / 0.327 ns; ``pclk`` skew 0.226 ns (estimates before
       routing)
   * - global route
     - 0 overflow; setup -0.707 ns (TNS -22.4 ns) after repair on global-route
       parasitics, on the tracker's lane chain (``u_link_i.s3_valid`` to
       ``u_tracker.frame_count[5]``); hold +0.057 ns ff
   * - detailed route
     - 0 violations after 14 iterations (3,655 s), then two antenna rounds (1,017 and
       227 s)
   * - ECO round 1, sessions
     - ``func_hi`` setup on sign-off's extraction -0.570 ns before, +0.072 ns after the
       three passes (each pass repeated byte for byte on the continued run)
   * - ECO round 1, route step
     - starts 1 to 3 stopped at DRT-1231 (a pin without access point after rip-up) and
       started again, as the step allows; start 4 routed with 0 violations (989 s). On
       e9bfc74 its antenna repair then stopped the run (below); on 0cb21d8 the antenna
       rounds left 2 nets after the first (298 s) and none after the second (629 s)
   * - ECO round 1, result
     - 1,363 cells added or changed over its nine sessions; 237 trunk nets under the
       rule; written at 10:55

The stop at 09:55 was in the route step's antenna loop. The detailed route left 11
antenna nets, and ``repair_antennas`` with three iterations inserted 32, 10 and 3 diodes
and then stopped at GRT-0232 ("Routing congestion too high") in its own global route of
the diodes' nets. The tool warns (GRT-0121) that repair on a detailed route should take
one iteration. 0cb21d8 gives it one iteration a round; the step's loop already routes
again between rounds, up to three. The continued run repeated the nine ECO sessions and
the four starts exactly, and the antenna rounds then ended with no violation.

::

   [INFO GRT-0015] Inserted 3 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 831 GRT-0232
   make: *** [Makefile:273: build/flow/5_3_eco.odb] Error 1

runs/rel7_route_place.png shows the placement of the detailed route (before the ECO):
cells in blue by density, spare groups in orange, the six macros in grey.

ECO rounds 2 and 3
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - round
     - result
   * - round 2, sessions
     - on sign-off's extraction of round 1's database, ``func_hi`` setup -0.696 ns (TNS
       -23.9 ns) and 70 pins over a slew or load limit; +0.063 ns after the nine sessions,
       309 cells added or changed
   * - round 2, route step
     - starts 1 and 2 stopped at DRT-1231, start 3 routed with 0 violations, one antenna
       round left none; written at 11:35
   * - round 3
     - on sign-off's extraction of round 2's database, ``func_hi`` setup -1.430 ns (TNS
       -45.5 ns) and 45 pins over a slew or load limit. The run was stopped at 11:51 in the
       round's sessions, because the rounds were moving away from closure

Each round closes setup on its own estimate of the new wires (+0.072 and +0.063 ns), and
sign-off's extraction of its routed result is worse each time: -0.696 ns after round 1
and -1.430 ns after round 2. In release 1.2 the third round closed from -0.268 ns
(runs/release_1_2.rst). The cause was not found. One candidate is the route step's
workaround for trunk opens, which lays every clock trunk again and rips up about 1,900
other nets a round (runs/trunk_rule.rst), so that each round moves far more wires than
it sized for. The next step is to compare the worst paths of rounds 2 and 3 with their
routes before and after, not to run more rounds.

Not reached: fill and the final database, the GDS, the views, sign-off and the own
checks on the final database, and the layout picture of the final GDS. The next layout of
this RTL has to start from a clean checkout, because this one was continued at another
commit.
