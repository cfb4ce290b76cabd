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
     - The source side loads its own holding register only while its loop is idle; trigger stages take configuration only while disarmed.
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
     - ``frames``: a NAK that retires a record still queued while the scanner steps onto its slot, the coverage of that patch in the coverage check's branch list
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
