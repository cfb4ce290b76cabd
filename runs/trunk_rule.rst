Clock trunk rule, timed mux enables and the ECO's sizing: trials for release 1.2
================================================================================

Run ``trunk-1`` is ``make gds THREADS=8`` of the release 1.1 flow with three changes and no
spare cells: the trunk rule kept into the layout (flow/clock_trunk.tcl, the global route
stage and the ECO), the clock mux enables left free in the functional SDCs, and the ECO's
sizing step with a drive number of 0 counted as the weakest. It ran in a build folder of
its own beside ``release-3``, so its stage times are longer than that run's. It started
from synthesis, and its netlist, placement and trees came out as ``release-3``'s: the free
enables changed no repair (same slack at placement and after the trees).

Global route
------------

The global route stage takes the rule off for its repairs under incremental routing, puts
it back on the nets between tree drivers and routes the whole design again.

.. code-block:: text

   non-default rules removed: 243 nets
   step repair on global routes: 290 s
   clock nets under the trunk rule: 245
   met3   602329   133006   22.08%   0 / 0 / 0
   met4   381676    40789   10.69%   0 / 0 / 0
   Total 2079403   424211   20.40%   0 / 0 / 0
   step global route with the trunk rule: 67 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first global route, no rule
     - global route with the rule
   * - met3 / met4 usage
     - 21.45% / 9.10%
     - 22.08% / 10.69%
   * - overflowed edges
     - 0
     - 0
   * - wire length
     - 3,946,772 um
     - 4,000,288 um
   * - setup ``func_hi`` ss, global-route estimate
     - -0.493 ns (``release-3``, after repair)
     - -0.323 ns (TNS -2.45 ns)

The earlier trial that kept the rule (runs/cts_redesign.rst) had 5 overflowed met4 edges.
Its congestion report went with that build folder, so where those edges were could not be
read again. With the present trees and the global route stage's layer adjustments the
route with the rule has none. ``trunk-1`` ran no repair with the rule on, so GRT-0183 was
not met; the earlier record places it under the repairs' incremental routing. The antenna
rounds of the detailed route stage route incrementally with the rule on, and they passed
(74 and 7 nets rerouted), so the rule alone does not bring the error.

Detailed route and the clock report
-----------------------------------

The detailed route ended at 0 violations (2,906 s, against 2,216 s in ``release-3`` with
the two runs sharing the machine), and two antenna rounds took 927 s and 701 s. The clock
report's new items, with placement estimates on the routed database:

.. code-block:: text

   PASS  trunk rule: all 245 nets between tree drivers under clock_trunk
   PASS  trunk wires: 5777 met3 and met4 segments, all at the rule's width
   clock report: all passed

The same report on ``release-3``'s routed database (5_2_route.odb, no rule) fails, as it
must:

.. code-block:: text

   FAIL  trunk rule: 245 of 245 nets between tree drivers have the default rule, ...
   FAIL  trunk wires: 193 nets between tree drivers have met3 or met4 segments at the default width ...

The tree stage had its own list of trunks (243 nets), which left out the two nets from
the ``clk_hi`` and ``clk_lo`` pin buffers, so the clock report failed on its database. It
now uses the same query: run alone on ``trunk-1``'s scan database it puts the rule on 245
nets with the same slack as before, and ``make test-clock-rule`` passes the report on that
database and fails it once one trunk loses the rule:

.. code-block:: text

   PASS  trunk rule: all 245 nets between tree drivers under clock_trunk
   trunk rule removed from clk_hi_pin23347
   FAIL  trunk rule: 1 of 245 nets between tree drivers have the default rule, 0 another rule (clk_hi_pin23347)

The query of the nets first missed 100 of the tree stage's 243: repair had resized tree
inverters to plain ``inv`` and ``buf`` cells, and antenna diodes on a net broke the rule
that every load is a tree driver. Tree drivers now include those cells and every delay
cell, and diodes are passed over.

Routed slack before the ECO
---------------------------

The ECO's first session times the routed database with sign-off's own extraction of it
(``func_hi``). That is the first extracted figure of each layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - routed database (``func_hi``, sign-off's SPEFs)
     - ``release-3``
     - ``trunk-1``
     - ``spares-2``
   * - setup WNS / TNS at ss
     - -0.161 / -0.546 ns
     - -0.189 / -0.460 ns
     - -0.102 / -0.102 ns
   * - hold WNS at ff
     - +0.031 ns
     - +0.013 ns
     - -0.002 ns
   * - pins over a slew or load limit
     - 353
     - 427
     - 484

Neither the rule nor the spares cost setup before the ECO. More pins are over a limit,
which the ECO's sizing step and ``repair_design`` take on (``spares-2``'s first session
sized 52 drivers and buffered one). Which nets the extra pins sit on was not read.

ECO with the rule
-----------------

The first ECO session stopped in the sizing step with ``invalid command name "NULL"``:
the timer prints a flop's name without the escapes that the database keeps
(``u_link_i.s3_ftype\[6\]$_DFF_PN0_``), so ``findInst`` found nothing. The step now takes
each driver from the timer's own cell object. ``release-3`` had no such driver over a
limit and did not meet the fault. Started again, the first round took the rule off 245
nets, levelled two rx leaves (a ``clkbuf_8`` in front of ``rxclk_i_level1_7`` and
``rxclk_t_level1_9``), sized 38 drivers and buffered one, and changed 460 cells in its
first pass and none in its second. Its route step put the rule on 247 nets (the two new
ones included) and needed five starts because of DRT-1231 at pins whose nets were
untouched, as in earlier ECO runs. It ended with 0 routing violations after one antenna
round. The clock report on the first round's database, with placement estimates since
sign-off had not extracted it:

.. code-block:: text

   PASS  clk_core  farthest register   3.149 ns  limit 3.50
   PASS  clk_core  register skew       0.417 ns  limit 0.60
   PASS  rxclk_i   register skew       0.438 ns  limit 0.50
   PASS  rxclk_t   register skew       0.409 ns  limit 0.50
   PASS  pclk      register skew       0.291 ns  limit 0.50
   PASS  trunk rule: all 247 nets between tree drivers under clock_trunk
   PASS  trunk wires: 3820 met3 and met4 segments, all at the rule's width

The same 192 trunks have met3 or met4 wire as after the detailed route. The segment
count fell from 5,777 because the router writes every net's wire back in fewer pieces,
also on nets that the ECO did not touch. These skews are estimates and cannot be set
against ``release-3``'s extracted 0.381 and 0.365 ns.

The second round stopped before its first session. Sign-off's extraction of the first
round's database wrote a SPEF that its own reader refused:

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 40 s
   error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 50650, syntax error

The line holds ``*51570 eco_load_net_u_link_i_s3_ftype\_6\_\$_DFF_PN0_23744``, the net of
the buffer that the sizing step put beside an ``sdfrtp_4`` flop. Since drivers are taken
by their database names, the escapes of the flop's name went into the new buffer's and
net's names. The ECO now builds those names from letters, digits and underscores only: its
sizing step on ``trunk-1``'s routed database, run alone, names the buffer
``eco_load_buffer_u_link_i_s3_ftype__6____DFF_PN0_23744``.
``trunk-1`` was not run again, so the rule's survival of the second round and the routed
insertion and skew with sign-off's extraction are still open.

Sizing a drive-0 cell
---------------------

``size-probe-2`` ran the sizing step of the present ECO script on ``release-3``'s routed
database with that run's own first-round parasitics, and stopped before any change. The
``o21ai_0`` that the release 1.1 flow buffered is now sized instead:

.. code-block:: text

   release-3:    driver _38718_ (sky130_fd_sc_hd__o21ai_0, largest of its family): worst ratio to limit 1.11, buf_4 eco_load_buffer__38718_23751 beside it
   size-probe-2: driver _38718_: sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_2 (worst ratio to limit 1.11, drive wanted 1.1)

Diode against a tie cell
------------------------

``spares-2`` stopped in its first ECO session, at the placement check after legalization:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
    u_tracker.u_table_hi.u_sram_23342
   [ERROR DPL-0033] detailed placement checks failed.

The flagged cell is a tie cell of the design (``conb_1``), not the SRAM. A probe that ran
the same session with the check caught found the diode ``ANTENNA_4409`` abutting its left
edge. The route stage's antenna rounds had put it there: ``repair_antennas`` legalizes
its diodes with the detailed placer, which keeps the tie cells' padding only when it is
set in the same session, and the route stage never set it. Release 1.1 had the same gap
and no diode happened to land beside a tie cell. The 231 spare tie cells made it likely.

The route stage and the ECO's route step now set the padding before their antenna
rounds, and the route stage runs the placement check after them, so such a diode stops
the stage that placed it (1ef8f31). A second probe on ``spares-2``'s routed database took
that diode out and let ``repair_antennas`` place one again, with and without the padding.
Both placed it elsewhere and passed the check, so the probe shows neither way, and the
fix rests on the placer's use of the session's padding, as the tool's own antenna tests
set it.

The clean-checkout run ``release-4`` (1ef8f31) was the first with the fix. Its route stage
passed the new placement check, and the first ECO session, which had stopped
``spares-2``, legalized its 444 changed cells and passed. The ECO's route step then
stopped at its own placement check after the fill:

.. code-block:: text

   [INFO DPL-0001] Placed 238848 filler instances.
   [WARNING DPL-0011] Padding check failed (161).
    spare_apb_tie_3
    spare_apb_tie_6
   Error: eco.tcl, 823 DPL-0033

With the padding now in force in that session, ``filler_placement`` filled the sites
beside the tie cells and the check counted each filler there. Fillers beside tie cells
are in every earlier layout, whose DRC was clean, so the step now takes the padding off
before the fill (cdaaefa). A probe on ``release-4``'s routed database filled it with the
padding set and then cleared, and the check passed. ``release-4``'s build was continued
at cdaaefa as ``spares-3``, which reuses every stage up to the ECO's parasitics.

Open trunks after the ECO's route
---------------------------------

``spares-3`` passed the first ECO round's route step (five starts, the first four stopped
at DRT-1231 as in ``release-4``, 0 routing violations, two antenna rounds, fill and
placement check passing). The second round then stopped at sign-off's extraction of the
first round's database:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 142 s
           fail ss_100C_1v60: 121 of 55796 loaded nets have no or partial parasitics
           (unrouted or open?): clk_core_level2_46_net, clk_core_level2_51_net, ...

A short script that walks each net's resistor network in that SPEF from its first pin
found the same 121 nets, every one of them an inner tree net under the rule. In
``clk_core_level3_0_net`` the input of the levelling cell ``clk_core_level2_2_delay5_0``
hangs on its own via stack, and the met3 wire at y = 817.02 um stops 9.2 um short of it.
The same walk gives 129 such nets in ``trunk-1``'s first-round database, whose second
round had stopped at that extraction on a name before this count was read, and none in
``release-3``'s (no rule) or in ``release-4``'s routed database before the ECO, whose
global route had the rule in force.

The repair sessions take the rule off for their incremental global routes, so every
trunk that they reroute gets guides at the default width. The route step puts the rule
back and the detailed router routes those trunks at double width inside them. It left
gaps where the wider wire did not fit and reported no violation, and the route step's
own check only asks that each net has a wire. The route step now runs a full global
route with the rule in force before its detailed route, as the global route stage ends,
so every rerouted trunk gets guides for its width (525c62f). ``spares-3`` was continued
again with it, and the fix did not hold:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   step global route with the trunk rule: 58 s
   step detailed_route: 1013 s
   [INFO GRT-0012] Found 50 antenna violations.
   [INFO GRT-0015] Inserted 154 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_branch4_net
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The full route came out congested on the routed database (the global route stage's own
full route of the same nets had no overflow), the detailed route then left 50 antenna
violations instead of 21, and the antenna repair, which works in that router state, took
the rule off three trunks and stopped. Its guides could not be judged, since the session
stopped before the extraction. The change is taken out again (8eca497), so the flow on
main routes the rerouted trunks as ``release-4`` did, and sign-off's extraction before
the second round fails on their opens.

Two ways are left for the next attempt. One is to give only the rerouted trunks new
guides with the rule, in an incremental global route of their own after the rule is back
and before any other net is touched, where GRT-0183 has to be watched for. The other is
to keep the rule on the trunks in the repair sessions and take it off only the nets that
the leaf levelling reroutes, so that far fewer trunks need new guides. Either must be
judged by sign-off's extraction of the first round's database, which is the only check
that sees an open.

With the case analysis off the gates' enable pins, both gates are timed against their own
clocks in both functional modes. On ``trunk-1``'s tree database with placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path (setup / hold, ns)
     - ``func_hi`` ss
     - ``func_hi`` ff
     - ``func_lo`` ss
     - ``func_lo`` ff
   * - ``hi_enabled`` to ``u_gate_hi`` GATE
     - +2.893 / +9.013
     - +4.964 / +7.277
     - +2.543 / +9.013
     - +4.614 / +7.277
   * - ``lo_enabled`` to ``u_gate_lo`` GATE
     - +9.017 / +15.716
     - +11.248 / +13.780
     - +8.667 / +15.716
     - +10.898 / +13.780

Sign-off's slack check has not timed these paths yet. The switching record's enable table
comes from the release 1.2 run, which has not been made.

Not run
-------

Sign-off was not run on ``trunk-1``. Its routed insertion delay and skew with the rule,
against release 1.1's, need sign-off's extraction of its final database.
