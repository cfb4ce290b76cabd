Haarbank-LPC trigger interrupt ECO
==================================

Release 1.3 lets a trigger fire raise ``apb_irq``. Until now the host learns of a fire
only by polling ``STATUS`` bit 2. The change adds the field ``CTRL.irq_trigger`` and the
pending bit ``STATUS.trigger_pending``, both on pclk, and joins the pending bit to
``apb_irq`` beside the event queue's term. It reads the fire status that already crosses
in the status word, so no new crossing is made and the core is untouched. The rules that
the host sees are in the interface description (Haarbank-LPC interface, section Trigger
interrupt). In short, the bit is set by a fire that the APB side sees as new, the host
clears it by writing 1 to ``STATUS`` bit 6, a fire in the cycle of that write is kept,
and after ``presetn`` an old fire status never counts.

The change is built into release 1.2's layout by metal only, from its spare cells. The
frozen RTL, testbench and scripts stay as they are, so make still rebuilds the frozen
database. The RTL and testbench change is ``eco/trigger_irq.patch``, and ``eco/eco.mk``
applies it to a copy of the committed project. The layout script is not written yet,
because its base database does not exist yet.

How the pending bit works
-------------------------

A new fire needs two status words: one that shows the fire status clear, then one that
shows it set. We keep one flop for "the last word showed it clear" (``fire_clear_seen``)
and take the arrival of each word from the status crossing's update pulse
(``u_status_sync.dst_update``). The crossing had that flop in its RTL, but nothing read it,
so synthesis removed it from the frozen netlist, and the ECO rebuilds it from a spare.

Both flops reset to 0 with ``presetn``. After ``presetn`` the APB side has seen no word
yet, so a fire status that comes back set (the core keeps it through an APB reset) finds
``fire_clear_seen`` at 0 and counts for nothing. A fire that comes later is seen as new
once an arm has cleared the fire status and that clear word has crossed.

For example, a handler is entered on a fire, writes 1 to ``STATUS`` bit 6 and arms the
trigger again at once. ``STATUS`` bit 2 stays set for about 9 more pclk cycles in
``func_lo``, until the arm's clear word arrives. No word in that time shows the status
clear and then set, so the interrupt stays low. The next fire raises it again.

The price of the two-word rule is a missed interrupt when the clear word never crosses:
a fire within about one status loop of its arm, while the status loop is busy with
another change at the arm. The fire is still counted in counter 17 and shown in
``STATUS`` bit 2. The interface description states this limit.

Patch, make targets and runs
----------------------------

The patch changes three files:

===================== ==================================================================
file                  change
===================== ==================================================================
rtl/lpc_apb_regs.sv   ``irq_trigger`` in ``CTRL``, ``trigger_pending`` and ``fire_clear_seen``, the status crossing's update pulse taken into use, ``STATUS`` bit 6 read and cleared, ``apb_irq`` with the trigger term
tb/lpc_ref_model.sv   a model of the interrupt on pclk, from the interface description
tb/haarbank_lpc_tb.sv the pin and register monitor on that model, and the directed interrupt test at the start of the ``trigger`` run
===================== ==================================================================

The bench keeps its twelve runs, the most that sign-off takes, so the directed test runs
inside the ``trigger`` run, ahead of the trigger tests. It covers the reset values, the
field written alone, the bit set with and without ``irq_trigger``, both enables beside
each other, a handler that clears and returns at once, a handler that clears and arms
again, rearm, disarm, twelve clearing writes timed around a fire (the run fails unless
one of them ends in the cycle in which the fire is seen), and ``presetn`` in
mid-traffic with a fire pending and an access in its first cycle. The monitor checks
``apb_irq`` in every pclk cycle of every run and bit 6 of every ``STATUS`` read against
the model. The model cannot see the status words, so while a fire may still be crossing
it takes either value and learns the outcome from the pin or the next read. The exact
cycle of a newly seen fire is therefore checked only by the timed clearing writes.

The make targets, with ``BUILD`` the build folder:

======================= ============================================================
target                  what it does
======================= ============================================================
``eco-irq-check``       the patch applies exactly to the committed files and changes only the three above
``test-eco-irq-check``  the same check on a patch that also changes ``rtl/lpc_trigger.sv``, and on one whose context is stale; both must fail
``eco-irq-copy``        the committed tree, the ECO's own files and the patch, in ``$(BUILD)/eco_trigger_irq/src``
``eco-irq-bench``       ``signoff run --only design,bench`` from the copy's root
``eco-irq-mutants``     ``signoff run --only coverage,mutants`` from the copy's root
``eco-irq-synth``       the flow's synthesis of the patched RTL in the copy, and its cell counts against ``$(BUILD)/1_synth.v``
======================= ============================================================

The ECO's sign-off configuration is ``signoff/haarbank_lpc_eco1.toml``. It includes the
same locked limits as ``haarbank_lpc`` and runs from the copy's root, where
``design.json`` names the patched files. Its ``[files]`` entry ``synth`` is the reference
netlist of ``eco-irq-synth``. The layout entries and the ``[frozen]`` start are marked
placeholders for release 1.2's final database. ``signoff validate`` accepts them, and so
do ``--only design,bench`` and ``--only coverage,mutants``. Every layout check fails until
the ECO's database exists. The lock check will also need a decision, since the file is
not named ``haarbank_lpc``.

Results on this patch, in a build folder of its own with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - run
     - result
   * - ``make eco-irq-check``
     - PASS (files, apply, result)
   * - ``make test-eco-irq-check``
     - both bad patches fail as they should
   * - ``make eco-irq-bench``
     - bench 19 of 19; the runs take 17.7 s together (12.8 s before); the ``trigger`` run met 2 of its 12 clearing writes in the fire's cycle
   * - ``make eco-irq-mutants``
     - coverage 100% of lines and branches; mutants 28 of 30 over all modules and 19 of 20 in control logic (the frozen bench gave the same in ``signoff-6``), with survivors in ``lpc_conn_table`` and ``lpc_frame_ring`` only
   * - ``make eco-irq-synth``
     - 45,616 cells against 46,284 for the frozen RTL (-668); flip-flops ``dfrtp_1`` 6,452 to 6,456 (+4)
   * - ``signoff run signoff/haarbank_lpc.toml --only design,bench``
     - bench 19 of 19 on the unpatched RTL

Four wrong pending rules, each built into the bench in a scratch build and not kept,
failed the ``trigger`` run: the clear winning over a fire in the same cycle, the
interrupt following ``STATUS`` bit 2, a fire status repeated in later words taken as new,
and an edge of ``STATUS`` bit 2 taken without the update pulse (which takes the old fire
after ``presetn`` for a new one). The sign-off draw of mutants put none in the new lines,
so these four stand in for mutants there.

The reference netlist's total moves by much more than the change, because ABC maps the
whole flat design afresh when any input changes. The per-unit counts of units whose RTL
did not change moved too (``u_tracker`` +92, ``u_fifo_i`` -28). The ECO's size is the
spare cell list below, and the +4 flip-flops are its only exact trace in the totals.

Nets of the frozen netlist
--------------------------

Flip-flops keep their RTL names through synthesis and layout, so the plan finds each net
from a flip-flop or from a pin of a named cell. The net names are those of the reference
synthesis of the frozen RTL (``make synth``), which release 1.2 places unchanged. Where
placement repair has buffered one of these nets, the ECO takes the branch nearest its new
cells.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - function
     - where in ``u_apb``
     - net (driving cell) in the reference synthesis
   * - fire status seen on pclk
     - ``u_status_sync.dst_data[3]``
     - ``u_apb.status_seen[3]``
   * - status word arriving, low
     - XNOR2 of ``u_status_sync.acknowledge`` and ``request_seen``
     - ``_33885_`` (``_70653_``)
   * - status crossing cleared
     - ``core_in_reset``
     - ``_32236_`` (``_67964_``)
   * - write of any register
     - ``write_now``
     - ``_30491_`` (NOR3 ``_66153_``)
   * - ``write_now`` inverted
     - CLKINV of ``write_now``
     - ``_30498_`` (``_66162_``)
   * - ``CTRL`` write, low
     - enable of ``ctrl_sata`` and ``irq_enable``
     - ``_30492_`` (NAND2 ``_66154_``)
   * - ``CTRL`` address decode
     - read mux and ``CTRL`` write
     - ``_30402_`` (NOR2 ``_66055_``)
   * - ``STATUS`` address decode
     - read mux
     - ``_30399_`` (NOR2 ``_66052_``)
   * - event queue term, low
     - NAND2 of ``irq_enable`` and ``status_seen[1]``
     - ``_30418_`` (``_66074_``)
   * - D of the ``apb_irq`` flip-flop
     - INV of the event queue term
     - ``_02029_`` (``_66075_``)
   * - read data bit 2, low
     - pin A2 of O31AI ``_66905_``, which drives D of ``apb_prdata[2]``
     - ``_31216_`` (``_66903_``)
   * - read data bit 6, low
     - pin A2 of O31AI ``_67072_``, which drives D of ``apb_prdata[6]``
     - ``_31379_`` (``_67070_``)

Spare cells
-----------

The change needs 4 flip-flops and 15 gates, all on pclk. Every flip-flop is a scan
flip-flop with asynchronous reset (``sdfrtp``), clocked by ``pclk`` and reset by
``u_apb.apb_rst_n``, and joins pclk's scan chain 6 by metal, with ``SCE`` on
``scan_en``.

========== ===== =================================================================
kind       count use
========== ===== =================================================================
``sdfrtp`` 4     ``irq_trigger``, ``status_update``, ``fire_clear_seen``, ``trigger_pending``
``inv``    3     ``fire_clear_seen`` inverted, read data bits 2 and 6
``nand2``  4     word with the fire status set, ``STATUS`` bit 6 written, ``apb_irq`` (two)
``nor2``   2     ``status_update`` D, ``fire_clear_seen`` hold
``a21oi``  3     ``fire_clear_seen`` D, read data bits 2 and 6
``o21ai``  2     ``trigger_pending`` hold and D
``mux2``   1     ``irq_trigger`` D
========== ===== =================================================================

The connections, with ``F1`` to ``F4`` the four flip-flops' outputs in the order of the
table:

- ``F1`` D: MUX2 (A0 ``apb_pwdata[2]``, A1 ``F1``, S ``_30492_``).
- ``F2`` D: NOR2 (``_33885_``, ``_32236_``).
- ``F3`` D: A21OI (A1 ``F2``, A2 ``status_seen[3]``, B1 NOR2 (``F2``, ``F3``)).
- ``F4`` D: O21AI (A1 NAND2 (``F2``, ``status_seen[3]``), A2 INV (``F3``), B1 ``h``), where
  ``h`` is O21AI (A1 ``_30498_``, A2 NAND2 (``_30399_``, ``apb_pwdata[6]``), B1 ``F4``).
- ``apb_irq`` D: NAND2 (``_30418_``, NAND2 (``F1``, ``F4``)), in place of INV ``_66075_``,
  which is left without a load.
- ``_66905_`` pin A2: A21OI (A1 ``_30402_``, A2 ``F1``, B1 INV (``_31216_``)).
- ``_67072_`` pin A2: A21OI (A1 ``_30399_``, A2 ``F4``, B1 INV (``_31379_``)).

This mapping was proved equal to the patched RTL's next-state and output functions on
these nets by a Yosys SAT miter with the cells' Liberty functions, which failed as it
should with one input of the ``STATUS`` decode moved. The miter is not kept in the
repository. Antenna diodes go on new long wires as the layout needs them.

What the layout ECO must still show
-----------------------------------

- Timing: every new path is inside pclk. The read data of bits 2 and 6 gains an
  INV and an A21OI ahead of the O31AI, on the path from ``apb_paddr`` with its 9 ns input
  budget, so its slack must be read on the ECO's database.
- The scan shift check through chain 6 with the four new flip-flops.
- Equivalence with the reference netlist. Naming the spare flip-flops after the patched
  netlist's registers (``u_apb.irq_trigger``, ``u_apb.trigger_pending``,
  ``u_apb.fire_clear_seen``, ``u_apb.u_status_sync.dst_update``) makes it direct.
- The ``[frozen]`` check against release 1.2's final database, and every layout check of
  the ECO's configuration.
