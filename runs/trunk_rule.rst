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
own check only asks that each net has a wire. (This cause was taken without a count of
the rerouted trunks, and it is wrong: see the next section.) The route step now runs a full global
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
comes from the release 1.2 run, ``release-6`` (runs/switching.rst, regenerated from it).

Not run
-------

Sign-off was not run on ``trunk-1``. Its routed insertion delay and skew with the rule,
against release 1.1's, need sign-off's extraction of its final database.

The opens' cause: partial reroutes of ruled trunks
--------------------------------------------------

The cause given above does not hold. The repair sessions of ``spares-3``'s first round
(rerun unchanged at 525c62f, whose repair outputs were left in the build folder) leave
only two of the 251 trunks without wires: ``rxclk_i_level2_1_net`` and
``eco_skew_net_124036``, the parent and the new net of the one levelling buffer that the
round put in. Neither is among the 121 open nets. The other trunks came to the route step
with their wires whole, drawn under the rule, and with their global-route guides from the
global route stage, which had the rule in force.

DEF written from the last repair session's database and from the round's final database
show what the route step did. Of 55,935 nets, 3,157 have other wires after it: the 1,278
that the repairs had rerouted, and about 1,900 that the detailed router ripped up around
them. 171 of the 251 trunks are among those, far more than their share, and the 121 open
ones are all of them. In each, the new part of the wire ends in a zero-length met3 stub
short of the old part that was kept: in ``clk_core_level3_0_net`` the met3 wire from
x = 948.06 to 967.15 um at y = 817.02 um, which reached the levelling cell's input, is
gone, and the reroute stops at x = 957.95 um, 9.2 um short of the input's via stack. In
``clk_core_level2_46_net`` two such gaps leave 5 of its 6 pins apart from the driver.
The route stage's own detailed route, which lays every trunk from its guides, left none
open, and neither did the route step on the two trunks that came to it without wires.

So the router goes wrong where it rips up part of a ruled trunk's wire and routes the
part again, and it reports no violation. The route step now takes the wires off every
trunk on its first start, before the detailed route, so that each is laid whole from its
guides as in the route stage (b0506e4). A start after DRT-1231 finds them laid in full
already or still without wires. After the antenna rounds, a walk over each trunk's wire
(flow/trunk_opens.tcl: the wire's segments and vias and the pins' shapes as boxes on
their layers, joined where they touch) looks for a pin that the driver does not reach. A
trunk with such a pin loses its wire and goes to a new start, as after DRT-1231. The walk
finds the same 121 nets as the SPEF walk on ``spares-3``'s first-round database, and none
on ``release-4``'s routed database, in 0.4 s. The clock report carries it as its trunk
opens item. ``make test-trunk-opens`` moves one load of a trunk 20 um off its wire and must
see the item fail; on ``release-4``'s routed database it failed with the two nets of the
moved cell:

.. code-block:: text

   moved 20 um east: clk_hi_flop_delay1 of clk_hi_pin23347
   FAIL  trunk opens: 2 of 250 nets between tree drivers leave a pin off their wire
         (clk_hi_pin23347 (clk_hi_flop_delay1/A); clk_hi_flop_delay1_net (clk_hi_flop_delay2/A))
   PASS  trunk opens: every pin of all 250 nets between tree drivers joined by its wire   (unmoved)

``spares-4`` and ``release-5``: the rule through both ECO rounds
-----------------------------------------------------------------

``spares-4`` is ``release-4``'s build continued at b0506e4; every stage up to the ECO's
parasitics was reused. ``release-5`` is ``make signoff THREADS=8`` of b0506e4 in a fresh
clone with an empty build folder. Both made the same final database (md5 05de3620906a,
placement md5 b4e13cd9 as in ``spares-2``), so the figures below hold for both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first round
     - second round
   * - cells added, changed or removed by the repairs
     - 582 (444 in the first session)
     - 69
   * - trunks laid again from their guides
     - 249 of 251 (2 had no wire)
     - 251 of 251
   * - route starts (DRT-1231 before the last)
     - 4
     - 2
   * - trunks with a pin off their wire after the antenna rounds
     - 0
     - 0
   * - router violations, antennas left
     - 0, 0
     - 0, 0
   * - sign-off's parasitics check on the round's extraction
     - passed (no partial net)
     - passed (final database)

The repair sessions' own timing before the second round's route: ``func_hi`` setup
+0.124 ns at ss, hold +0.031 ns (``scan_shift``, ff). Sign-off of the final database
(``spares-4``) passed 26 checks, among them slack (setup ``func_hi`` ss +0.114 ns,
``func_lo`` ss +0.984 ns, worst hold ``scan_shift`` ff +0.022 ns), parasitics, routing,
antenna, DRC, LVS, clocks and IR. Two failed:

.. code-block:: text

   FAIL  crossings    14 of 16 items passed
           fail unlisted/func_hi: 2 crossings with no [[crossing]] entry: u_clock_mux.hi_enabled (clk_hi)
           to u_clock_mux.lo_sampled (clk_lo), u_switch.select_lo (clk_hi) to u_clock_mux.lo_sampled (clk_lo)
           fail unlisted/func_lo: 2 crossings with no [[crossing]] entry: u_clock_mux.hi_enabled (clk_hi)
           to u_switch.u_enable_sync.stage1[0] (clk_lo)
   FAIL  electrical   25 of 28 items passed
           fail slew/func_hi/ss_100C_1v60: 6 pins over; worst _45129_/B1 1.018 ns (at most 0.75)

The crossings are the clock mux's enable synchronizers on its ``clk_lo`` side. With the
case analysis off the gates' enable pins, the functional modes now time the ``clk_hi``
side's enable into the ``clk_lo`` side too, and the crossing table listed only the other
side. The entry now lists both sides (9905d3e); sign-off's crossings check alone on
``spares-4``'s database then passed, 16 of 16 items.

The six slew pins are all on the net of ``u_tracker.u_ring_i.result[82]``, a
``sdfrtp_1`` whose three loads lie within 30 um. After the first round it had 42 um of
wire and 8.2 fF at ss. The second round's repairs touched it, and their incremental global
route took it round a congested patch: 56 guides up to 100 um north, 302 um of wire, 65.8
fF, and 1.018 ns of slew at its loads. Nothing times a round's new routes before the next
round's extraction, and there was none after the second. A third round (5_5, 9905d3e) now
runs on sign-off's extraction of the second round's database, and a round whose sessions
change no cell ends with its input and routes nothing. ``spares-5`` continues ``spares-4``'s
build with it, reusing both rounds.

Insertion delay and skew at ss from the clock report on ``spares-4``'s final database with
sign-off's SPEF, against release 1.1 (``release-3``, no rule):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock (farthest register / register skew, ns)
     - ``release-3``
     - ``spares-4``
   * - ``clk_core``
     - 3.050 / 0.416
     - 3.272 / 0.508
   * - ``rxclk_i``
     - 2.446 / 0.381
     - 2.452 / 0.394
   * - ``rxclk_t``
     - 2.773 / 0.365
     - 2.493 / 0.341
   * - ``pclk``
     - skew 0.289
     - skew 0.275

The report's rule items passed there: 251 trunks under the rule, 5,801 met3 and met4
segments all at its width, and every pin of every trunk joined by its wire.

``spares-5``: a closed layout with the spares and the rule
----------------------------------------------------------

``spares-5`` is ``spares-4``'s build continued at 9905d3e: both ECO rounds were reused and
the third round ran. Its sessions changed 10 cells in the first pass (6 for the slew pins,
4 for hold in ``scan_shift``) and none in the second. Its route step laid all 251 trunks
again, routed clean in one start (7 passes, 381 s), needed no antenna round and left no
trunk open. ``make signoff THREADS=8`` then ended with status 0:

.. code-block:: text

   SIGNOFF PASS haarbank_lpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  crossings    16 of 16 items passed
   PASS  electrical   28 of 28 items passed
   PASS  trunk rule: all 251 nets between tree drivers under clock_trunk
   PASS  trunk wires: 5798 met3 and met4 segments, all at the rule's width
   PASS  trunk opens: every pin of all 251 nets between tree drivers joined by its wire

Every own check passed on its final database (md5 fc32b4d95525, GDS md5 985102e3b36d),
and each failure test failed on its bad input. This is a continued build, not a release:
release 1.2 still needs one uninterrupted clean-checkout ``make signoff`` of the flow that
made it.

Against release 1.1, from scripts/release_compare.py on both runs' sign-off outputs and
build folders (the ECO route figures list every start of each round's route step; a start
that DRT-1231 stopped counts the passes it had run):

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``spares-5``
   * - setup WNS / TNS, ``func_hi`` ss (ns)
     - +0.057 / 0.000
     - +0.111 / 0.000
   * - setup WNS / TNS, ``func_lo`` ss (ns)
     - +0.865 / 0.000
     - +0.984 / 0.000
   * - setup WNS / TNS, ``scan_shift`` ss (ns)
     - +11.680 / 0.000
     - +11.585 / 0.000
   * - hold WNS, ``func_hi`` ff (ns)
     - +0.053
     - +0.035
   * - hold WNS, ``func_lo`` ff (ns)
     - +0.053
     - +0.035
   * - hold WNS, ``scan_shift`` ff (ns)
     - +0.031
     - +0.030
   * - ``clk_core`` farthest register / skew, ss (ns)
     - 3.050 / 0.416
     - 3.269 / 0.506
   * - ``rxclk_i`` farthest register / skew, ss (ns)
     - 2.446 / 0.381
     - 2.454 / 0.397
   * - ``rxclk_t`` farthest register / skew, ss (ns)
     - 2.773 / 0.365
     - 2.493 / 0.340
   * - ``pclk`` farthest register / skew, ss (ns)
     - 2.803 / 0.289
     - 2.715 / 0.274
   * - detailed route: passes (violations left), each run of the route stage
     - 13 (0), 9 (0), 7 (0)
     - 15 (0), 8 (0)
   * - detailed route of each ECO round's route step, start by start: passes (violations left)
     - round 1: stopped before a pass, stopped before a pass, 8 (0), 6 (0), 4 (0); round 2: 2 (328), 8 (0), 4 (0)
     - round 1: stopped before a pass, stopped before a pass, stopped before a pass, 10 (0), 5 (0), 14 (0); round 2: 2 (369), 5 (0), 4 (0); round 3: 7 (0)
   * - wire length and vias
     - 2.942 m, 475,708 vias
     - 2.981 m, 482,353 vias
   * - router, DRC and LVS
     - 0 router, 0 DRC, LVS pass
     - 0 router, 0 DRC, LVS pass
   * - power (``workload``) and IR drop
     - 95.4 mW, IR 0.27%
     - 95.3 mW, IR 0.27%
   * - sign-off checks
     - 28 passed
     - 28 passed
   * - sign-off verdict
     - PASS
     - PASS

Setup in ``func_hi`` gained 54 ps. Hold lost 18 ps in the functional modes and stands at
the ECO's 30 ps margin in ``scan_shift``. ``clk_core`` is 0.22 ns later and its skew 0.09 ns
wider, within the specification's 3.5 and 0.6 ns; ``rxclk_t`` is 0.28 ns earlier. Wire
length grew 1.3%. Where the ``clk_core`` change comes from is measured in the section
on the core clock's insertion delay below (``clock-stages-1``, ``tree-probe-1``): most of
it is a sixth tree level, built on ``spares-5``'s placement before any routing.

The clock mux enables, now timed by sign-off in both functional modes (worst slack in ns
of each mode and corner, from ``spares-5``'s timing tables by scripts/switching_record.py;
runs/switching.rst stays release 1.1's record):

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22

   * - mode
     - corner
     - ``u_gate_hi`` GATE, setup / hold
     - ``u_gate_lo`` GATE, setup / hold
   * - ``func_hi``
     - ss_100C_1v60
     - +2.838 / +9.068
     - +8.923 / +15.813
   * - ``func_hi``
     - ff_n40C_1v95
     - +4.960 / +7.284
     - +11.242 / +13.790
   * - ``func_lo``
     - ss_100C_1v60
     - +2.488 / +9.068
     - +8.573 / +15.813
   * - ``func_lo``
     - ff_n40C_1v95
     - +4.610 / +7.284
     - +10.892 / +13.790

The layout picture (runs/spares5.png, flow/picture.tcl and flow/picture.py on the final
database) shows the spare cells in orange and the worst path of each mode from
scripts/worst_paths.py: ``func_hi`` setup (magenta, +0.111 ns, ``u_link_i.s3_mark`` to
``u_tracker.s4_detail[5]``, 49 cells), ``func_lo`` setup (green, +0.984 ns, from
``apb_paddr[8]`` to ``u_apb.apb_prdata[26]``), ``scan_shift`` setup (blue, from
``scan_in[7]`` to the mux's ``hi_enabled``), and the hold paths in the darker shades
(+0.035 ns in both functional modes, +0.030 ns in ``scan_shift``, each 2 to 6 cells).

.. image:: spares5.png

The core clock's insertion delay, stage by stage
------------------------------------------------

``spares-5``'s ``clk_core`` tree is 0.22 ns later than ``release-3``'s, and its skew is
0.09 ns wider. Run ``clock-stages-1`` separates the causes. It ran the clock report
(scripts/clock_report.tcl, ``func_hi`` at ss) on each saved stage of both builds. The
tree stage was read with placement estimates. Each routed stage was read with sign-off's
ss extraction of that database, the one that the next ECO round read. Figures are in ns,
as farthest register / register skew:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - ``release-3``
     - ``spares-5``
     - difference
   * - trees (4_cts.odb), placement estimates
     - 3.084 / 0.427
     - 3.262 / 0.473
     - +0.178 / +0.046
   * - detailed route (5_2_route.odb)
     - 3.050 / 0.415
     - 3.267 / 0.500
     - +0.217 / +0.085
   * - after ECO round 1 (5_3_eco.odb)
     - 3.049 / 0.415
     - 3.270 / 0.501
     - +0.221 / +0.086
   * - after ECO round 2 (5_4_eco.odb)
     - not read (its last round; the final database below)
     - 3.272 / 0.508
     - none read
   * - final database (6_final.odb)
     - 3.050 / 0.416
     - 3.269 / 0.506
     - +0.219 / +0.090

Of the +0.219 ns, +0.178 ns is present in the trees before any wire is routed. The
routed trunks add +0.039 ns: from tree to route, ``release-3``'s insertion fell by
0.034 ns, while ``spares-5``'s, on ruled trunks, rose by 0.005 ns. The ECO rounds changed
the insertion by at most 5 ps, and the third round by -3 ps.

Run ``tree-probe-1`` ran the present tree stage (flow/cts.tcl at e201feb, 3 threads, in
build folders of its own) on two inputs:

- ``release-3``'s scan database with the present SDCs: 3.084 / 0.427 ns, the same as
  ``release-3``'s own trees;
- ``spares-5``'s scan database with release 1.1's SDCs (the case analysis on the GATE
  pins back): a database byte for byte equal to ``spares-5``'s 4_cts.odb.

Neither the free gate enables nor the tree stage's trunk query changes the trees. Only the
placement does. Against ``release-3``'s placement, ``spares-5``'s has the 1,294 spare cells
and ties. Of the other 96,414 cells, 613 moved in legalisation, by 16.3 um at most. 39 of
them are registers, and so clock sinks.

The tree builder groups sinks from the leaves up until one driver takes the rest. With
the same 5,282 sinks, it made these drivers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk_core`` tree drivers
     - ``release-3``
     - ``spares-5``
   * - level 1 / level 2 / level 3
     - 252 / 58 / 11
     - 253 / 54 / 12
   * - level 4 / level 5 / level 6
     - 3 / 1 / none
     - 4 / 2 / 1
   * - trunk inverters
     - 1
     - 2
   * - levels (4_cts log)
     - 5
     - 6

Level 4 went from three groups to four under the 0.45 pF limit, so level 5 needed two
drivers, and the tree got a sixth level. The trunk then needed a second inverter to keep
the polarity. On the path to ``u_evq.pop_record[32]``, the farthest register, those two
inverters add 0.27 ns at ss. The levelling delays then bring the other branches level
with it.

The cause is therefore a threshold in the tree builder's grouping. A few registers moved
by the spares' legalisation were enough to cross it. It is neither the rule nor the third
round. The result stays within the specification's 3.5 ns and 0.6 ns.

Not done: a tree builder that would pick the lower level count near its limit. That
change would give a different layout from the release run's, so it is listed as an open
item.
