Haarbank-LPC design review
==========================

The plan was reviewed against the requirements alone, by working concrete cases through
it at limits, errors and mode changes and by recomputing its budgets. Each finding below
held for the plan as it then stood, and the plan was changed before the RTL was written.
The test column names the testbench run (``+test=NAME``) or the flow run that covers the
finding. Results are in the README's table and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame sent without RRDY credit: the violation tag was registered at S5 but the trigger compared at S3, so a stage set to match the violation never fired. A bad CRC was missed the same way.
     - high
     - The trigger compares at S6 on the tagged S5 lane, advances at S7 and its bits leave at S8 beside their dword. Latency stays 8.
     - ``trigger``: credit underflow, interlock breach and bad CRC in each of ``i0`` to ``t1``, ``cap_trigger`` beside that dword
   * - R2
     - 48 bits a lane made 192 on the east edge against 176, and the CRC result had no bit.
     - high
     - A 44-bit lane with a 6-bit code that carries lane valid, frame position and the CRC result.
     - Lane format in the interface description (4 x 44 = 176); every run checks every field of every lane
   * - R3
     - The descrambler restarted at SOF only, so an OPEN address frame descrambled wrongly and the tracker flagged everything after it.
     - high
     - Descrambler and CRC restart at SOF and SOAF, with the residue checked at EOF and EOAF.
     - ``workload``, ``tracker`` and ``table``: OPEN frames with SOAF in either lane (chosen at random, not asserted per lane), no verdict, right table index
   * - R4
     - 24 to 48 address pairs hashed into 512 untagged entries collide often, and counts of different drives were summed.
     - medium
     - Hash of the unordered pair, a 12-bit tag from a second hash, a displacement record and count on mismatch.
     - ``table``: address pairs chosen to collide, displacement records read back over APB
   * - R5
     - A lo-to-hi switch flushed before the clock changed, so pairs met a full FIFO after the flush and dwords were lost.
     - high
     - A switch sequencer drives the select and flushes once the new clock runs; the write side marks the first pair after it sees the flush.
     - ``switch``: 50 switches each way at random phase, every pair after the flush mark scored, phase widths measured
   * - R6
     - Two APB writes 60 ns apart to one group in ``func_lo`` let the core take a half-changed word.
     - high
     - The source side loads its own holding register only while its loop is idle; trigger stages take configuration only while disarmed and at each arm.
     - ``apb``: back-to-back writes to one group in both modes at random phase
   * - R7
     - ``presetn`` alone reset the select, an APB register, and halved the core clock without a flush.
     - medium
     - The mode lives in the core domain, reset by ``rst_n``; ``presetn`` alone leaves it.
     - ``resets``: ``presetn`` alone in mid-traffic in each mode, no period change, no drop, an access in the first cycle after
   * - R8
     - An 8-bit outstanding count wrapped at 256 frames, the 257th overwrote the oldest entry, and a wrapping credit count hid underflows.
     - medium
     - 9-bit outstanding counts, a 257th frame is an overflow verdict and writes nothing, credit counts saturate.
     - ``frames``: 256 and 257 unacknowledged frames then their ACKs; 256 RRDYs then frames at zero credit; EOFs 3 cycles apart with every frame NAKed (records exact) and 2 cycles apart (records checked as the interface's limits allow); the Murphi models use the same widths
   * - R9
     - ``scan_shift`` kept the functional crossing exceptions, so chain links between domains had no hold check.
     - medium
     - One shift clock on all five clock pins, scan ports held by case analysis, no crossing exception; chains keep to one domain.
     - ``signoff`` timing in ``scan_shift`` at the fast corner; the project's shift simulation on the routed netlist
   * - R10
     - The macros' address and control pins, with a 40 ps slew limit, faced the die margin with no rows for drivers.
     - medium
     - West-end macros about 100 um in, drivers within 50 um, the limit listed as a macro pin exception.
     - The floorplan check script; slew after global placement; ``signoff run --early`` on the placed database
   * - R11
     - The unit estimates added up to 28,200 cells, not 38,000, and the stage count moves only about 2,800.
     - medium
     - The gap is named, and the first synthesis counts every module at 2, 4 and 6 stages.
     - First synthesis, recorded in runs/
   * - R12
     - The north row left the clock window 336 um off the middle, with the rx clock pins over a macro.
     - medium
     - North row: tracker ``i``, event queue low, window, event queue high; tracker ``t`` and the table go south.
     - The floorplan check script; a clock tree trial reporting insertion to the farthest core sink

Second review
-------------

A second reading of the plan against the requirements found six more cases. They were
settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - A FIFO flush dropped dwords but left the link units and the tracker in their old state, so later ACKs paired with the wrong frames and a legal OPEN after a mode switch was flagged.
     - high
     - The flush mark travels with the first pair after the flush; it clears the direction's frame position, descrambler, CRC and CONT state, and puts the tracker in ``UNSYNC`` (no verdicts) until the next connection boundary.
     - ``resets``: ``rxrst_t_n`` alone in mid-connection with frames outstanding, then legal traffic with no verdict; ``switch``
   * - R14
     - A change-triggered synchronizer starts no transfer for a word equal to the last one, so a repeated command, snapshot request or equal event record was lost.
     - high
     - Every command word carries a sequence bit that flips with each command; popped records and snapshots answer with the command's sequence bit.
     - ``apb``: the same command written twice, two equal event records popped; ``resets``: ``func_lo``, ``rst_n`` alone, then ``func_lo`` again
   * - R15
     - The arm command could overtake the last trigger configuration write, so the trigger ran with a mix of old and new mask bits.
     - medium
     - A TRIG_CTRL write waits in the APB domain until every configuration group has crossed with no write waiting.
     - ``trigger``: arm written right after four configuration writes in ``func_lo``
   * - R16
     - The connection table's memories start with random contents, so the first OPENs read random tags and pushed false records.
     - high
     - After ``rst_n`` the core writes the empty record to all 512 entries before it takes a pair; an empty entry gives no record.
     - ``table``: the OPENs after the first ``rst_n`` read an initialized table, and no record follows a later ``rst_n`` with a dirty table; gate simulation of the synthesized and final netlists from three random starts and all ones (``signoff`` gatesim, run ``signoff-1b``, all passing)
   * - R17
     - A legal burst of 200 ACKs, two per cycle, overran a small retirement queue in front of the single-port memory.
     - high
     - The retirement queue holds 256 one-bit results, and a slot is not reused before its record has been read.
     - ``frames``: 256 frames then ACKs two per cycle, NAK records checked; a NAK that retires a record still queued behind one to three others, in each ring
   * - R18
     - One ``cap_flush`` bit could not mark two directions that flush one or two cycles apart.
     - medium
     - ``cap_flush`` has one bit per direction beside that direction's first marked pair, and the FIFO entry is 81 bits.
     - ``switch`` and ``resets``: each direction's mark checked on its own
   * - R19
     - The frame ring's registered result bit (``scan_nak``) could miss a result write to the slot that the scanner steps onto in the same cycle. The review of the change found no such case, but the bench never reached the patch for the queue head's write to the next slot, and deleting that patch passed every bench run.
     - medium
     - The change stands as built. An induction proof against the previous ring holds on every register and output, and four damaged copies each fail it at ``scan_nak``. The assertion ``scan_nak_tracks_result`` checks the register in every cycle.
     - ``frames``: a NAK that retires the queue head while the scanner waits on its slot, at slots below and above 128. Not covered: the patch for the head's write to the next slot is reached (the coverage check's branch list) only in cycles in which the scanner does not step, and a copy without it still passes every run (``tests-4``, runs/tests.rst)
   * - R20
     - The connection table's context added up to four lane events to its 32-bit frame count one after another behind the read's add, the longest path of the placed design (run ``place-6``).
     - low
     - Events of an open context are counted in the lane loop and added once, also in the write-back copy taken at a lane's end. An induction proof shows the module equal to the previous one.
     - ``table`` and ``workload``: connection and frame counts read back over APB
   * - R21
     - The ECO's leaf levelling timed each candidate cell with the leaf's parent net on a placement estimate, which on route-2 put the leaf inputs up to 0.14 ns earlier than sign-off's extraction, more than the 0.1 ns kept under the limit.
     - medium
     - Each candidate is judged by the delay it adds from the leaf's input to its registers, and the leaf's new figures are the extracted ones plus that delay. The ECO log prints the expected skew per clock.
     - ``make clock-report`` on the final database with sign-off's ss SPEF, run by ``make signoff``, against the ECO log's expected figures
   * - R22
     - A ``clkbuf_1`` or ``clkbuf_2`` in front of a ``clkinv_16`` leaf gives up to 0.78 ns of slew at ss, and ``repair_design`` leaves clock nets alone.
     - medium
     - The candidates start at ``clkbuf_4``, and a candidate that leaves the leaf's input slower than 0.3 ns or than before is not taken.
     - sign-off's electrical and clocks checks on the final database
   * - R23
     - A leaf whose own registers spread wider than the target less the smallest step could be pushed past the clock's latest register, so the insertion delay could grow. A leaf that also clocks an SRAM would move the SRAM's clock unmeasured.
     - low
     - No candidate may take a leaf past the latest register, leaves within 0.15 ns of it are left, and leaves that clock a macro are skipped.
     - ``make clock-report`` on the final database (farthest register of each clock against the ECO log)
   * - R24
     - The plan put the trees' inner nets under a rule of twice the width and spacing, but the global route stage takes every non-default rule off (GRT-0183), so the routed trees have none.
     - low
     - The plan now says so. The wider rule is not in the layout and stays listed.
     - a query of the clock nets' rules on the final database; not automated
   * - R25
     - Levelling moves each clock's mean arrival, which the port budgets and the hand-off views follow, and the shift-mode hold repair can put delay cells on paths that the functional modes time.
     - low
     - The ECO times every mode again after each repair, in a pass over all three modes until nothing changes, and the views are built from the ECO's database.
     - sign-off's slack and clocks checks (port skew, port slack) on the final database, and ``make views``

Spare cells, clock trunk rule and trigger interrupt
---------------------------------------------------

The plans for releases 1.1 to 1.3 (the release of the closed layout, spare cells with
the clock trunk rule, and a metal-only change that adds a trigger interrupt) were read
against each other, and the new sections of the plan, the interface and the ECO's logic
plan were then read by reviewers who had no part in them, each working cases through
them before any layout run with the changes. Where a row says open, its fix waits for
the release that needs it, and the row stays until a run covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - The trunk rule is put back after the last repair at global route, but both timing ECO rounds run after the detailed route: the leaf levelling adds nets in front of leaf drivers, the nets above them are routed again under incremental global routing, and new nets start with the default rule, so the final database loses the rule again.
     - high
     - Every ECO session takes the rule off for its incremental route, and its route step puts it back on every trunk, old and new, before the detailed route.
     - The clock report on the final database (rule and met3/met4 wires of every trunk), seen failing on the release 1.1 layout; ``make test-clock-rule``; run ``trunk-1``'s ECO rounds; ``spares-5`` (all three ECO rounds with the rule): 251 trunks ruled, 5,798 segments at its width on the final database, SIGNOFF PASS (runs/trunk_rule.rst)
   * - R27
     - A new wire into a spare input can need an antenna diode, which a metal-only change cannot add, and a plain spare flop cannot join a scan chain, so a used flop would leave the block short of full scan while a name exemption hides it.
     - high
     - Every group carries diodes with open pins and scan flops with reset (``sdfrtp_1``). The scan shift check leaves out only spare flops whose clock is still tied.
     - ``make spares``; ``make test-scan-shift`` with an idle spare (passes) and a clocked spare outside any chain (fails)
   * - R28
     - A release restarted from a fresh clone after a stop would pick up the next job's flow changes if they had landed meanwhile, and build a layout that cannot equal the closed one.
     - medium
     - Nothing that the release build reads changes on main until the release is declared, except a fix of that run's own fault. The next job's work lands after the declaration.
     - The release 1.1 record's comparison with ``eco-4``
   * - R29
     - The pclk group sat at the densest pclk cluster (the trigger configuration), 208 to 562 um from every net that the trigger interrupt's change touches, and held 3 ``nand2`` and 2 ``a21oi`` against the 4 and 3 that the change needs.
     - high
     - An ``apb`` group at the registers behind ``apb_prdata`` and ``apb_irq``, sized for that change with a margin, and a ``status`` group at the pclk side of the status crossing.
     - ``make spares`` (group positions) on ``spares-probe-2`` and on the next placement; the trigger interrupt's layout script mapped the change onto free spares of ``spares-2``'s routed database (``irq-layout-1`` and ``irq-layout-2``: 27 spares and 3 spare diodes, no cell added or moved, every budget path met), with two new branches over the slew limit still open
   * - R30
     - The rx groups landed among the FIFO storage, which has no reset, and none of the rx registers with a reset was within 150 um of its group.
     - medium
     - Each rx group is anchored on its clock's registers that have a reset.
     - ``spares-probe-2`` (group positions); the spare check's ``anchors`` item, at least one anchor register within 150 um of each domain group's centre (``spares-2``'s placement: 71 of 91 rx registers with a reset within reach of each rx group, nearest 5.2 and 7.1 um), failing on a group moved to the core's corner in ``make test-spares``
   * - R31
     - The reach check left out the cells in the channel blockages, and 66 of the 74 (SRAM pin drivers among them) were 90 to 362 um from any group.
     - medium
     - Channel groups stand on rows inside the channels, and the reach counts every logic cell.
     - ``make spares`` (reach with channel cells, 141.4 um on ``spares-probe-2``)
   * - R32
     - One tie cell a group: taking one spare flop meant rewiring the tie nets of all 30 other spares of the group, which the metal-only recipe reroutes.
     - low
     - Every spare flop has a tie cell of its own, and an ECO sets dont_touch again on what stays tied.
     - ``make spares`` (every input on a tie of its own group); ``irq-layout-2`` took 27 spares off their ties and ``make eco-irq-spares`` found every other spare still tied, failing on a used spare left on its tie in ``make test-eco-irq-spares`` (both in eco/eco.mk, run at 2b242eb)
   * - R33
     - The ECO's route step routes the rerouted trunks on guides made without the rule, and no ECO round had run with the rule kept.
     - low
     - The detailed router draws the trunks at the rule's width within those guides. The ECO record reports the trunks' wires. Where the router rips up part of a ruled trunk's old wire and routes the part again, it can leave the trunk open without a violation (121 nets in ``spares-3``), so the route step lays every trunk again from its guides on its first start, and a wire walk sends any trunk with a pin off its wire to a new start.
     - Run ``trunk-1``: its first ECO round kept the rule on all 247 trunks with every met3/met4 segment at its width. ``spares-4``, ``spares-5`` and ``release-6``: 0 open trunks after every round's route step, and sign-off's parasitics check passed on each round's extraction; the clock report's trunk opens item on the final database, failing when a trunk load is moved off its wire (``make test-trunk-opens``)
   * - R34
     - A fire that follows its arm while the status loop is busy with another change never raises the interrupt: the pclk side sees no word with the fire status clear in between, and no rule on the pclk side alone can tell.
     - high
     - A core-domain bit marks an arm until the status crossing is idle, and the status word shows the fire status clear meanwhile, so every arm is reported before a later fire (one more spare flop in the core domain and four gates). ``STATUS`` bit 2 therefore reads 0 for at least one status loop after an arm from release 1.3 on, as the interface states.
     - ``trigger``: 20 arm races in each mode, a queue change 0 to 9 core cycles before the arm and a fire 1 to 8 after it, every one raising the interrupt; the planted rule without the mark fails it (sign-off ``faults``)
   * - R35
     - With ``rst_n`` alone, a pending trigger interrupt stays high through the core's reset and table initialisation, and every write that would clear it ends with ``pslverr`` while the core is not ready.
     - medium
     - The trigger term is gated with the core-ready status, so the interrupt drops while the core is not ready and returns once the clear can be accepted. The pending bit survives ``rst_n``.
     - ``trigger``: ``rst_n`` alone with an interrupt pending (low while reads are refused, back with the first served read, then cleared); the planted ungated rule fails it (sign-off ``faults``)
   * - R36
     - The change's new wires to a distant group add 1.2 to 1.8 ns at ss to the APB read paths from ``apb_paddr`` to ``apb_prdata[2]`` and ``[6]`` (slack +1.6 ns before), with slews over the limit.
     - high
     - The interrupt is part of the RTL and is placed and routed with the rest of the design, so no path takes a spare's long wires.
     - Sign-off ``slack`` and ``electrical`` of the layout with the interrupt
   * - R37
     - Neither ``make signoff`` nor CI ran any step of the ECO, so a change to a patched line would leave the patch stale with CI green.
     - medium
     - The interrupt is part of the RTL, so ``make signoff`` and CI build and test it with the design. The metal-only plan's files stay in eco/, outside make and CI, and run at commit 2b242eb.
     - ``.ci/run``; ``make signoff``
   * - R38
     - The ECO's configuration has no targets of its own, and the wrong interrupt rules that stood in for mutants were not kept.
     - low
     - Six wrong rules are kept as planted faults of the design's configuration. The goals on cells added and moved belonged to the metal-only plan, which the new layout does not need.
     - Sign-off ``faults`` (each caught by the ``trigger`` run)

Release 1.3 RTL
---------------

The RTL with the trigger interrupt had the faults below, each found with a concrete
case before its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R39
     - An arm while armed, written while stage 0 fires on passing ALIGN lanes, changes stage 0 to NOTIFY with last 1. A later lone ERROR fires, because the first walk after the arm used matches made with the old stage copies.
     - high
     - The sequencer takes each TRIG_CTRL command one core cycle after the stage copies load, and the copies hold in that cycle. The S6 compare is unchanged.
     - ``trigger``: arm while armed among 400 ALIGN pairs, with the old stage 0 on an empty mask so that it matches every lane, with last 1 and last 0, then a lone ERROR (no fire) and NOTIFY then ERROR (one fire); ``make trigger-hold``: a proof on ``lpc_trigger`` alone that the fires, ``armed`` and ``fired`` follow a reference walk on the stage copies that each arm takes, with any legal last, rearm and APB reset, which fails with the copies' hold removed, with last ignored and with the walk kept through an APB reset (``make test-trigger-hold``)
   * - R40
     - ``rxrst_i_n`` alone, falling at an arbitrary point of the core cycle while S0 holds a pair, cleared S0 at once while S1 took it, so S1 could take part of a pair.
     - high
     - The read side takes its write side's reset through a synchronizer on the core clock and clears S0, the read pointers and the write pointer's synchronizer at core edges. That synchronizer has three stages, one more than the reset's.
     - ``make reset-crossing``: 36 faults on the RTL before the repairs, none of this kind after; ``make test-reset-crossing`` plants the old clear again
   * - R41
     - ``rst_n`` falling in the setup window of a pclk edge reached ``apb_pslverr``, ``apb_prdata`` and the CTRL write enable through the APB side's readiness, so a write could end OKAY with no effect. ``presetn`` reached the trigger's ``last_stage`` bits one by one, so a NOTIFY alone could fire a two-stage sequence.
     - high
     - Each side takes the other side's reset through a synchronizer that no reset clears. No reset changes a bus synchronizer's held word while its loop is in flight: the source's own reset leaves the loop alone, and the source clears its held word only while the destination is in reset. The answer sequences that cross with no copy clear only while their loop is idle.
     - ``make reset-crossing``: the held-word rule holds on all 12 held words (it failed on the CTRL.sata and i-side drop-count words before); ``make test-reset-crossing`` plants a presetn clear of the APB side's held words again
   * - R42
     - In SATA, an R_OK repeated across a flush of the other direction got HANDSHAKE, because entering UNSYNC cleared both directions' previous codes.
     - medium
     - A marked pair keeps each direction's previous code.
     - ``sata``: both role orders of the case, and an R_OK repeated across SATA, SAS and SATA again
   * - R43
     - ``presetn`` falling and rising while ``rst_n`` is low, with ``clk_core`` stopped, left the core-side sources of the status, snapshot and popped-record crossings uncleared. At release the APB side took the old request and words again, so COUNTER_n, EVENT_LO, EVENT_HI and POP read the values from before the resets, and at power-up with ``presetn`` released first they read the core's uninitialized registers.
     - high
     - A bus synchronizer's destination takes no word after its reset until it sees its source cleared since then, with the request low. The source clears while it does not see the destination armed and reports it on a flag that only its own reset drops at once. The answer sequences clear with their source.
     - ``resets``: ``presetn`` inside ``rst_n`` after a POP and a SNAP, and all four resets with ``presetn`` released first from a state with both crossings' requests set, once with the traffic starting as they fall and once with it running into them, each reading the answer registers as 0 and then serving a POP and a SNAP
   * - R44
     - ``rxrst_i_n`` falling just before an ``rxclk_i`` edge cleared the drop count at once while the drop loop's held word took it at that edge, so the word could cross with some bits of the old count and some zeros. ``presetn`` did the same to the APB registers that the configuration and command loops' held words take.
     - high
     - The drop count changes only at rx edges: it counts a registered drop bit and clears from a synchronizer of the pin. ``presetn`` is taken at falling ``pclk`` edges, so the APB registers clear half a period before the held words sample them.
     - ``make reset-crossing``: a register that samples a word which a reset changed less than 1.0 ns before the sampling edge fails, with ``presetn`` and the rx resets placed just before such edges; ``make test-reset-crossing`` plants the old drop-count clear and an asynchronous APB reset
