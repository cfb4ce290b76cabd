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
(runs/release_1_2.rst).

Cause of the divergence
-----------------------

The worst path of both extractions runs from ``u_link_i.s3_mark`` through about 50 cells
of the tracker's lane chain. Between sign-off's extraction of round 1's database and
that of round 2's, 13 nets grew by more than half and by more than 5 fF, most of them on
that path, and only 127 changed by more than 2 fF. So the trunk workaround's rip-up was
not the cause: the new wires were long where the round had routed them globally.

::

   net       round 1   round 2   global route guides   wire
   _06113_    3.5 fF   47.9 fF   6 -> 36 boxes          19 -> 239 um  (pins 24 um apart)
   _05396_   12.3 fF   55.2 fF   21 -> 38 boxes         52 -> 270 um  (pins unchanged)
   net14304   6.5 fF   53.5 fF   6 -> 12 boxes          28 -> 251 um

Each repair session routed the nets that it touched with ``global_route
-end_incremental`` at the global route stage's capacity adjustments (0.45, 0.35 and 0.1
on met1, met2 and met3 to met4), and its log warned of congestion (GRT-0115). On a routed
database the router takes the routed wires as obstructions, so the adjustments count
their room a second time. On the database of round 2's first session, a global route of
its 282 nets without wires gave 59,126 um with the adjustments (1 overflow, 59 nets with
many more guide boxes than their pins' box calls for) and 40,344 um without them (no
overflow, 16 such nets). The session's slack, taken with those nets estimated from their
pins (+0.010 ns), did not see the detours.

Run ``exp3`` repeated round 2 on the same input with the fix as 8303ca7 first landed it:
a plain global route of the nets without wires, with no adjustment, in place of the
incremental one, and sign-off's parasitics read again before the session's closing slack
(the route clears them). In that form the first session of ``rel8`` stopped with EST-0104
in ``repair_design``, so 40000f3 keeps the incremental route round the repairs and runs the
plain route after its end. Sign-off's extraction of ``exp3``'s routed result:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - round 2 on round 1's database
     - ``rel7``
     - ``exp3``
   * - ``func_hi`` ss setup, sign-off's extraction
     - -1.430 ns
     - -0.510 ns
   * - nets grown by more than half and 5 fF
     - 13
     - 3
   * - route starts (DRT-1231 restarts)
     - 3 (2)
     - 3 (2)

The round still lost 0.5 ns against its estimate. Most of it is one net whose cells ended
the round unchanged but whose wire a session had taken off (``_08793_``, 45 um between
its pins): it was routed again through the same patch, 42.6 to 109 um and 8.6 to 25.9 fF,
and its driver's slew rose to 0.43 ns. Nothing in the session times the global routes of
the nets it touches, so such a net is seen only by the next round.

Not reached: fill and the final database, the GDS, the views, sign-off and the own
checks on the final database, and the layout picture of the final GDS. The next layout of
this RTL has to start from a clean checkout, because this one was continued at another
commit.
