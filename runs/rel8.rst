Layout of release 1.3's RTL with the held-word repair: run rel8
===============================================================

Run ``rel8`` is ``make signoff THREADS=8`` of commit f962331 (release 1.3's RTL with the
held-word repair of runs/rtl_repairs.rst) in a fresh clone whose build folder was empty.
It started at 12:50. Its stages up to the detailed route ran at f962331. The ECO then ran
at three later commits of the same clone, each pulled while the make had stopped: at
8303ca7 and 40000f3 its first session stopped (below), and fcff325 ran the ECO rounds and
everything after them. Every stage before the ECO kept its database.

Stages to the detailed route
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 44,794 cells at 2 trigger stages (``rel7``: 45,507; the destination clears of the
       bus synchronizers are gone, the widest being the snapshot's 2,113 bits)
   * - placement
     - setup +0.125 ns after repair (``u_stats.count`` the worst before it, -1.461 ns)
   * - clock trees
     - ``clk_core`` 2.665 to 3.178 ns, skew 0.513 ns (0.287 ns ungated); ``rxclk_i``
       2.640 / 0.323 ns; ``rxclk_t`` 2.703 / 0.279 ns; ``pclk`` skew 0.240 ns (estimates
       before routing); ``func_hi`` setup +0.105 ns after legalization
   * - global route
     - 0 overflow; setup -0.100 ns (TNS -0.26 ns) after repair, hold +0.040 ns ff
       (``rel7``: -0.707 ns)
   * - detailed route
     - 0 violations, then antenna rounds; on sign-off's extraction ``func_hi`` ss setup
       +0.124 ns (``u_link_i.s3_code[4]`` to ``u_tracker.s4_detail[15]``), and 361 lines
       of pins over the slew limit in the slow corner's report

runs/rel8_route_place.png shows the placement of the detailed route: cells in blue by
density, spare groups in orange, the six macros in grey.

The ECO's first session
-----------------------

At 8303ca7 the first session stopped in ``repair_design`` with ``[ERROR EST-0104]
inconsistent parasitics state``. The sizing step had swapped 34 drivers to larger cells
from sign-off's loads, and added no buffer. The swaps leave their nets' parasitics
invalid, and repair_design refuses to start on that. In ``rel7`` and ``exp3`` the new
buffers' estimates had cleared that state by chance. 40000f3 put the incremental global
route back round the repairs, which did not help: the session stopped the same way, and a
test session with both routes then stopped in the plain global route on an empty vector
(``vector::_M_range_check``). fcff325 estimates every net from placement after the swaps,
reads sign-off's SPEFs again and estimates the nets without wires, as the session does at
its start, and keeps the plain global route alone. Its test session on the routed database
ran through: 367 cells, 1,035 nets routed again, ``func_hi`` setup +0.124 ns before and
+0.145 ns after on its estimates, no congestion warning from the global router.

ECO round 1
-----------

The nine sessions (three passes) changed 373 cells, 367 of them in the first, which
sized or buffered the drivers that sign-off's extraction showed over a slew or load
limit. Setup did not need repair: ``func_hi`` +0.124 ns before and +0.145 ns after on the
sessions' estimates, ``func_lo`` +0.230 ns, hold +0.033 ns at the fast corner after one
``scan_shift`` pin at -0.0002 ns was mended. 1,046 nets were left to route.

The route step then failed:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - start
     - result
   * - 1
     - every trunk's wires taken off (224 nets); stopped at DRT-1231 on two RESET_B pins
       of ``u_tracker.s4_lane``
   * - 2
     - stopped at DRT-1231 on three RESET_B pins
   * - 3
     - routed with 0 violations and two antenna rounds; 1 trunk open
       (``u_fifo_t_g_entry_5_u_gate_u_cell_level2_0_net``), whose wires went to a new start
   * - 4
     - that one trunk's route raised 1,951 violations, then stopped at DRT-1231
   * - 5
     - routed with 0 violations and one antenna round; 125 trunks open
   * - 6
     - 125 trunks to route; stopped at ``[ERROR DRT-0206] checkConnectivity error`` in the
       router's post processing, which ends the step

::

   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 827 DRT-0206
   make: *** [Makefile:273: build/flow/5_3_eco.odb] Error 1

The route step takes the wires off every trunk only on its first start, so that the
router lays each trunk whole; a later start routes only the trunks left without wires
round the others. Start 4 shows what that costs: one ruled trunk routed through the
finished layout made the router rip up its neighbours, and start 5, routing those again,
left 125 trunks partly rerouted and open, the router fault that the first start's rule
was made for (runs/trunk_rule.rst). Release 1.2's rounds never needed a start after a
completed one.

Two trials of the route step
----------------------------

Each ran the route step alone on the database that start 3 wrote (its one open trunk
without wires), from a copy of the script outside the repository, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - ``routefix-1``: every trunk's wires taken off at every start, not only the first
     - start 4 laid 223 trunks again from their guides and routed with 0 violations (310
       s), and left the same trunk open at the same pin,
       ``u_fifo_t_g_entry_5_u_gate_u_cell_level1_0/A``. Stopped there, since every start
       would repeat it.
   * - ``routefix-2``: the open trunk's neighbours cleared as well (the wires of the 53
       signal nets with a pin within 6 um of that inverter taken off)
     - start 4 stopped at DRT-1231 (``u_link_t.s3_index[1]`` RESET_B, as in ``rel8``);
       start 5 routed with 0 violations and left 123 trunks open, as ``rel8``'s start 5.
       Stopped there.
   * - ``routefix-3``: both, every trunk laid again and the 53 neighbours cleared
     - start 4 routed with 0 violations and left the same trunk open at the same pin.
       Stopped there.

The open pin is an input of one of six ``clkinv_16`` of the ``t`` FIFO's entry clock
gates, stacked in three rows; the ECO moved nothing near them, and clearing the signal
wires round it did not free it. On the detailed route's
database the route step's wire walk finds none of the 224 trunks open. So the route step,
as it stands, closes only where its one start after the trunks' rip-up completes with no
trunk open, and any later start on a finished layout leaves about 120 trunks partly
rerouted and open. That is the next thing to mend, ahead of a release run.

Not reached: ECO rounds 2 and 3, fill and the final database, the GDS, the views,
sign-off, the own checks on the final database, and a layout picture. The make stopped at
15:33 with status 2.

The route step as mended (``rel8r``)
------------------------------------

a61cc40 changed the route step in two ways. Every start takes the wires off every trunk
and lays them again from their guides, as ``routefix-1`` did, so no start keeps trunks
that an earlier start drew. A trunk that a start leaves open at the rule is listed and
goes without the rule at the next start.

``rel8r`` rebuilt ``rel8`` on a new machine with ``make eco THREADS=8`` from a clone of
238958d, which has ``rel8``'s RTL and flow, and the route step of a61cc40 pulled in before
the ECO began. Its first ECO round matched ``rel8``'s: the sessions changed 373 cells,
starts 1 and 2 stopped at DRT-1231 on RESET_B pins of the tracker, and start 3 routed
with 0 violations after two antenna rounds and left the same trunk open at the same pin.
Start 4 then closed the round:

::

   nets between tree drivers without the trunk rule after an open at it: 1
   nets between tree drivers routed again from their guides: 224 of 224
   nets between tree drivers with a pin off their wire: 0
   routing violations: 0

Start 4 took 5 minutes, and the route step 45, most of it start 3's antenna rounds. The
one trunk without the rule makes the own clock report fail its trunk rule and trunk wires
items on such a database, and is listed wherever it occurs. ``rel8r`` was stopped after
this round, since release 1.3's RTL has changed since ``rel8``.
