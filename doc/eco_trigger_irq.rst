Haarbank-LPC trigger interrupt ECO
==================================

Release 1.3 lets a trigger fire raise ``apb_irq``. Until now the host learns of a fire
only by polling ``STATUS`` bit 2. The change adds the field ``CTRL.irq_trigger`` and the
pending bit ``STATUS.trigger_pending``, both on pclk, and joins the pending bit to
``apb_irq`` beside the event queue's term. It reads the fire status that already crosses
in the status word, so no new crossing is made. The rules that the host sees are in the
interface description (Haarbank-LPC interface, section Trigger interrupt). In short, the
first fire after each arm sets the bit, the host clears it by writing 1 to ``STATUS``
bit 6, a fire in the cycle of that write is kept, after ``presetn`` an old fire status
never counts, and the interrupt is held low while the core is not ready.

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
``fire_clear_seen`` at 0 and counts for nothing. ``presetn`` also disarms the trigger, so
the next fire needs an arm, and that arm sends a word with the fire status clear.

The clear word must always cross, and on the pclk side alone that cannot be ensured.
Take a loop that starts while the trigger is disarmed with its fire status set, because
the event queue has just turned non-empty. Its word carries the old fire status. The arm
then takes effect in the core and the trigger fires a few cycles later, all before the
loop returns. When it returns, the source word (fire status set, queue not empty) equals
the one it holds, so no loop starts, the APB side never sees the clear, and the fire
raises no interrupt. So the core side gets one flop, ``arm_unreported``, which is set by
the arm's update (``control_update && control_arm``), cleared by the APB reset as the
core sees it and whenever the status source is idle (the new output ``src_idle`` of
``lpc_bus_sync``), and masks the fire status in the status word while it is set. From
the arm until the loop is next idle the word therefore shows the fire status clear. An
idle loop takes that word at once if it differs from the one held, and the flop clears
in the same cycle, so a fire always follows at most two loops behind its arm. The flop is
in the core domain and only changes the status source's word, which already crosses.

Clearing on the source being idle, rather than on ``src_busy`` going low, matters when
the status word keeps changing. ``src_busy`` stays high while every loop finds a new
word, and a flop cleared by it could mask a fire for as long as the queue keeps turning
empty and non-empty.

The interrupt's trigger term is also gated with ``core_seen_ready``, the APB side's copy
of the core's readiness, which is low exactly while accesses to the core end with
``pslverr``. During ``rst_n`` and the table initialization after it the interrupt is low,
the pending bit is kept, and the interrupt comes back with the first access that is
served, when the host can clear it. Clearing the bit on the core's reset instead would
have lost a fire that the host had not yet handled.

For example, a handler is entered on a fire, writes 1 to ``STATUS`` bit 6 and arms the
trigger again at once. ``STATUS`` bit 2 stays set for about 9 more pclk cycles in
``func_lo``, until the arm's clear word arrives. No word in that time shows the status
clear and then set, so the interrupt stays low. The next fire raises it again.

``STATUS`` bit 2 shows the same word, so from release 1.3 it reads 0 for at least one
loop after every arm, and a fire within a loop time of its arm shows there up to one loop
time later than in releases 1.0 to 1.2. Counter 17 and ``cap_trigger`` are unchanged.

Patch, make targets and runs
----------------------------

The patch changes four files:

===================== ==================================================================
file                  change
===================== ==================================================================
rtl/lpc_apb_regs.sv   ``irq_trigger`` in ``CTRL``, ``trigger_pending`` and ``fire_clear_seen``, the status crossing's update pulse taken into use, ``STATUS`` bit 6 read and cleared, ``arm_unreported`` in the core domain, ``apb_irq`` with the trigger term gated by ``core_seen_ready``
rtl/lpc_bus_sync.sv   the output ``src_idle``, the source's own idle term, read only by the status crossing
tb/lpc_ref_model.sv   a model of the interrupt on pclk, from the interface description
tb/haarbank_lpc_tb.sv the pin and register monitor on that model, and the directed interrupt test at the start of the ``trigger`` run
===================== ==================================================================

The bench keeps its twelve runs, the most that sign-off takes, so the directed test runs
inside the ``trigger`` run, ahead of the trigger tests. It covers the reset values, the
field written alone, the bit set with and without ``irq_trigger``, both enables beside
each other, a handler that clears and returns at once, a handler that clears and arms
again, rearm, disarm, twelve clearing writes timed around a fire (the run fails unless
one of them ends in the cycle in which the fire is seen), and ``presetn`` in mid-traffic
with a fire pending and an access in its first cycle. Two cases came with the core-side
flop and the readiness gate:

- Arm races, 20 in ``func_hi`` and 20 in ``func_lo``. With the trigger disarmed and its
  fire status set, an ACK in ``IDLE`` queues a record, so the status loop starts on the
  queue turning non-empty. The arm is written without waiting for ``STATUS``, timed so
  that it takes effect 0 to 9 core cycles after the ACK leaves on the east pins, and
  NOTIFY follows the ACK after 1 or 4 idle pairs, so the fire comes 1 to 8 core cycles
  after the arm. A calibration fire in each mode first measures how long a pushed dword
  takes to the pins and an arm to its first fire. Every trial must raise the interrupt
  within the specified 40 pclk cycles. Since the bench cannot see the cycle in which the
  core takes the arm, the model takes it with the first fire, and the case's own checks
  are the interrupt and the counts.
- ``rst_n`` alone with a fire pending and ``irq_trigger`` set. The interrupt must be low
  from the pclk edge after ``rst_n`` falls, a clearing write during the reset ends with
  ``pslverr``, so does the access in the first cycle after it, and the interrupt stays
  low through every refused access of the table initialization. With the first access
  that is served it is high again, ``STATUS`` reads bit 6 set and bits 1 and 2 clear,
  the clear then takes, and a new arm and fire raise it again.

The monitor checks ``apb_irq`` in every pclk cycle of every run and bit 6 of every
``STATUS`` read against the model. The model learns the core's readiness from ``rst_n``
and from the outcome of accesses to core registers. While a fire may still be crossing it
takes either value and learns the outcome from the pin or the next read, so the exact
cycle of a newly seen fire is checked only by the timed clearing writes.

The make targets, with ``BUILD`` the build folder:

======================= ============================================================
target                  what it does
======================= ============================================================
``eco-irq-check``       the patch applies exactly to the committed files and changes only the four above
``test-eco-irq-check``  the same check on a patch that also changes ``rtl/lpc_trigger.sv``, and on one whose context is stale; both must fail
``eco-irq-copy``        the committed tree, the ECO's own files and the patch, in ``$(BUILD)/eco_trigger_irq/src``
``eco-irq-bench``       ``signoff run --only design,bench`` from the copy's root
``eco-irq-mutants``     ``signoff run --only coverage,mutants`` from the copy's root
``eco-irq-faults``      ``signoff run --only faults`` from the copy's root
``eco-irq-synth``       the flow's synthesis of the patched RTL in the copy, and its cell counts against ``$(BUILD)/1_synth.v``
======================= ============================================================

The ECO's sign-off configuration is ``signoff/haarbank_lpc_eco1.toml``. It includes the
same locked limits as ``haarbank_lpc`` and runs from the copy's root, where
``design.json`` names the patched files. Its ``[files]`` entry ``synth`` is the reference
netlist of ``eco-irq-synth``. The layout entries and the ``[frozen]`` start are marked
placeholders for release 1.2's final database. Its own targets are goals of 0 for
``cells_added`` and ``cells_moved``, since every cell of the change is a spare already
in place, and six planted faults, each a wrong interrupt rule in
``tests/cases/eco_patch_*.patch`` that the ``trigger`` run must catch:

========================== =============================================================
fault                      wrong rule
========================== =============================================================
``irq_from_status``        the interrupt follows ``STATUS`` bit 2 instead of the pending bit
``pending_level``          the pending bit is set while the crossed fire status is set, not on a new fire
``clear_wins``             a clearing write wins over a fire seen in its cycle
``pending_kept_presetn``   ``presetn`` leaves the pending bit as it was
``arm_unmarked``           the status word carries the fire status unmasked after an arm
``irq_ungated``            the trigger term ignores the core's readiness
========================== =============================================================

``signoff validate`` accepts the configuration. The goals and every layout check fail
until the ECO's database exists, and the lock check will need a decision, since the file
is not named ``haarbank_lpc``.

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
     - bench 19 of 19; the runs take 18.6 s together (14.5 s on the unpatched RTL); the ``trigger`` run simulates 168 us, met 2 of its 12 clearing writes in the fire's cycle, saw 111 refused ``STATUS`` reads after ``rst_n`` with the interrupt low, and raised every arm race's interrupt at most 225 ns (``func_hi``) and 257 ns (``func_lo``) after the fire
   * - ``make eco-irq-mutants``
     - coverage 100% of lines and branches; mutants 28 of 30 over all modules and 19 of 20 in control logic, with survivors in ``lpc_conn_table`` and ``lpc_frame_ring`` only; the draw put none in the new lines
   * - ``make eco-irq-faults``
     - 6 of 6 caught by the ``trigger`` run. ``arm_unmarked`` fails in the ``func_hi`` arm races (no interrupt within 40 pclk cycles), ``irq_ungated`` at the ``rst_n`` case, ``pending_kept_presetn`` after ``presetn``, ``clear_wins`` in the timed clears, ``irq_from_status`` and ``pending_level`` at the first clear
   * - ``make eco-irq-synth``
     - 45,792 cells against 46,284 for the frozen RTL (-492); flip-flops ``dfrtp_1`` 6,452 to 6,457 (+5)
   * - ``signoff run signoff/haarbank_lpc.toml --only design,bench``
     - bench 19 of 19 on the unpatched RTL

The reference netlist's total moves by much more than the change, because ABC maps the
whole flat design afresh when any input changes. The ECO's size is the spare cell list
below, and the +5 flip-flops are its only exact trace in the totals. Whether the
``func_lo`` arm races alone would catch ``arm_unmarked`` was not checked, since the run
stops counting after its first failures.

Nets of the frozen netlist
--------------------------

Flip-flops keep their RTL names through synthesis and layout, so the plan finds each net
from a flip-flop or from a pin of a named cell. The net names are those of the reference
synthesis of the frozen RTL (``make synth``), which release 1.2 places unchanged. Where
placement repair has buffered one of these nets, the ECO takes the branch named below, or
the one nearest its new cells.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - function
     - where
     - net (driving cell) in the reference synthesis
   * - fire status seen on pclk
     - ``u_apb.u_status_sync.dst_data[3]``
     - ``u_apb.status_seen[3]``
   * - status word arriving, low
     - XNOR2 of ``u_status_sync.acknowledge`` and ``request_seen``
     - ``_33885_`` (``_70653_``)
   * - status crossing cleared
     - ``core_in_reset``
     - ``_32236_`` (``_67964_``)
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
     - read mux, and after placement the branch of buffer ``place17972``
     - ``_30399_`` (NOR2 ``_66052_``)
   * - core seen ready
     - after placement the branch of buffer ``place21606``, not the flip-flop's own net, which times the ``pslverr`` and error paths
     - ``u_apb.core_seen_ready``
   * - event queue term, low
     - NAND2 of ``irq_enable`` and ``status_seen[1]``
     - ``_30418_`` (``_66074_``)
   * - D of the ``apb_irq`` flip-flop
     - INV of the event queue term
     - ``_02029_`` (``_66075_``)
   * - read data bit 2, low
     - output of the read multiplexer's O21AI ``_66903_``, which reaches pin A2 of O31AI ``_66905_`` at ``apb_prdata[2]``
     - ``_31216_`` (``_66903_``)
   * - read data bit 6, low
     - output of the read multiplexer's O41AI ``_67070_``, which reaches pin A2 of O31AI ``_67072_`` at ``apb_prdata[6]``
     - ``_31379_`` (``_67070_``)
   * - fire status, core side
     - ``u_trigger.fired``, which reaches XNOR2 ``_70666_`` pin A and NAND3 ``_70676_`` pin B of the status source (the word's bit 3)
     - ``fired``
   * - status source idle
     - XNOR2 of ``u_status_sync.request`` and ``returned``
     - ``_33901_`` (``_70673_``)
   * - arm taking effect, low
     - NAND3 of the APB reset's inverse, ``control_arm`` and ``control_update``
     - ``_04112_`` (``_35812_``)
   * - APB reset in the core domain
     - INV of ``u_apb_reset_core``'s output
     - ``_04116_`` (``_35817_``)

Spare cells
-----------

The change needs 5 flip-flops and 20 gates, plus buffers and diodes as the route needs.
Every flip-flop is a scan flip-flop with asynchronous reset (``sdfrtp_1``). The four on
pclk are reset by ``u_apb.apb_rst_n`` and join pclk's scan chain 6 by metal, with
``SCE`` on ``scan_en``. ``arm_unreported`` is clocked from a core clock leaf net, reset by
``rst_core_n`` and joins the core chain nearest its group.

The groups come from the placement of ``spares-probe-2`` (centres in um). The read gates
go to ``band090``, the group nearest the read multiplexer cells ``_66903_`` (128 um) and
``_67070_`` (51 um), so that the address decode runs only about 120 um to them and the
long way to the read data flip-flops is the existing wire after the placement buffers.
The register outputs ``irq_trigger`` and ``trigger_pending`` cover the long distances,
each through its group's ``buf_4``. The write side goes to ``band101`` beside the
``CTRL`` write enable (114 um), the fire detection to the ``status`` group at the status
crossing, the interrupt's gate to the ``apb`` group at the ``apb_irq`` flip-flop, and the
core flop with its gates to ``band091`` beside ``control_update`` (41 um) and the
trigger's ``fired`` (39 um).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - group (centre)
     - cells
     - use
   * - ``band090`` (1,409, 1,200)
     - ``inv_2``, ``a21oi_2``
     - read data bit 6: INV of ``_31379_``, A21OI (A1 ``STATUS`` decode, A2 ``trigger_pending``, B1 the INV) into buffer ``place16059``
   * -
     - ``nand2_2``, ``mux2_2``
     - read data bit 2: NAND2 (``_30402_``, ``irq_trigger``), MUX2 (A0 on the low tie, A1 ``_31216_``, S the NAND2) into buffer ``place16063``
   * - ``band101`` (1,549, 1,341)
     - ``sdfrtp_1``, ``mux2_2``
     - ``irq_trigger``, with D from MUX2 (A0 ``apb_pwdata[2]``, A1 ``irq_trigger``, S ``_30492_``)
   * -
     - ``nand2_2``, ``o21ai_2``
     - ``STATUS`` clear: NAND2 (``STATUS`` decode, ``apb_pwdata[6]``), then ``h`` = O21AI (A1 ``_30498_``, A2 the NAND2, B1 ``trigger_pending``)
   * -
     - ``buf_4``
     - ``irq_trigger`` to ``band090`` and the ``apb`` group
   * - ``status`` (1,620, 1,280)
     - 3 ``sdfrtp_1``
     - ``u_status_sync.dst_update``, ``fire_clear_seen``, ``trigger_pending``
   * -
     - 2 ``nor2_2``, ``a21oi_2``
     - ``dst_update`` D: NOR2 (``_33885_``, ``_32236_``). ``fire_clear_seen`` D: A21OI (A1 ``dst_update``, A2 ``status_seen[3]``, B1 NOR2 (``dst_update``, ``fire_clear_seen``))
   * -
     - ``nand2_2``, ``inv_2``, ``o21ai_2``
     - ``trigger_pending`` D: O21AI (A1 NAND2 (``dst_update``, ``status_seen[3]``), A2 INV (``fire_clear_seen``), B1 ``h``)
   * -
     - ``buf_4``
     - ``trigger_pending`` to ``band090`` and the ``apb`` group
   * - ``apb`` (1,482, 1,457)
     - ``nand2_2``, ``inv_2``, ``o21ai_2``
     - ``apb_irq`` D: O21AI (A1 NAND2 (``irq_trigger``, ``trigger_pending``), A2 INV (core seen ready), B1 ``_30418_``), in place of INV ``_66075_``, which is left without a load
   * - ``band091`` (1,690, 1,201)
     - ``sdfrtp_1``
     - ``arm_unreported``, core domain
   * -
     - ``mux2_2``
     - the word's fire status: MUX2 (A0 ``fired``, A1 on the low tie, S ``arm_unreported``) to ``_70666_`` pin A and ``_70676_`` pin B
   * -
     - ``inv_2``, ``nand2_2``, ``o21ai_2``
     - ``arm_unreported`` D: O21AI (A1 ``_04116_``, A2 NAND2 (``arm_unreported``, INV (``_33901_``)), B1 ``_04112_``)
   * - every group used
     - ``diode_2``
     - on each new input wire that the antenna check flags

That takes from ``band090`` its inverter, nand2, a21oi and mux2, from ``band101`` its
flip-flop, nand2, o21ai, mux2 and buffer, from ``band091`` its flip-flop, inverter,
nand2, o21ai and mux2, all three flip-flops of the ``status`` group with 2 nor2, its
a21oi, o21ai, a nand2, an inverter and its buffer, and from the ``apb`` group a nand2,
an inverter and an o21ai. The ``apb`` group keeps 6 flip-flops, 3 inverters, 4 nand2,
3 nor2, 4 a21oi, 2 o21ai, 2 mux2, its xor2 and 4 buffers for the layout's repairs.

By the cells' Liberty functions, ``trigger_pending`` D is ``fire_new | (trigger_pending
& !clear)``, with ``fire_new = dst_update & status_seen[3] & fire_clear_seen`` and
``!h = trigger_pending & !clear``, and ``arm_unreported`` D is ``!_04112_ |
(!_04116_ & arm_unreported & !idle)``, the RTL's priority of APB reset, arm and idle.
This mapping has not been proved against the patched RTL yet. The ECO's equivalence
check will do that, and the flip-flops are named after the patched netlist's registers
(``u_apb.irq_trigger``, ``u_apb.trigger_pending``, ``u_apb.fire_clear_seen``,
``u_apb.u_status_sync.dst_update``, ``u_apb.arm_unreported``) to make it direct.

Timing budgets
--------------

The paths that the change touches were timed on the placed database of
``spares-probe-2`` with placement parasitics, at the slow corner in ``func_hi``. In
``func_lo`` the pclk paths have 0.35 ns less, from the larger uncertainty. Each path's
budget is what the change may add, including the new wire, and leaves the rest for the
difference between placement estimates and the extracted route.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - path
     - slack before
     - what the change adds
     - budget
   * - ``apb_paddr`` to ``apb_prdata[2]``
     - +2.44 ns
     - MUX2 on the read data, about 260 um more wire from ``_66903_`` to ``band090`` and back, a CTRL decode branch of about 120 um to the NAND2
     - 1.0 ns
   * - ``apb_paddr`` to ``apb_prdata[6]``
     - +2.46 ns
     - INV and A21OI on the read data, about 100 um more wire, a ``STATUS`` decode branch of about 120 um to the A21OI
     - 1.0 ns
   * - other reads through the CTRL and STATUS decodes (bits 0, 1, 3 to 8)
     - +2.31 ns (bit 5)
     - the load of the new decode branches, and for bit 0 the branch of ``place21606``
     - 0.3 ns
   * - CTRL write enable to ``irq_trigger`` D
     - +2.88 ns (``irq_enable`` D, the same enable)
     - MUX2 at 114 um from the enable
     - 1.0 ns
   * - STATUS write enable to ``trigger_pending`` D
     - new; about +2.9 ns on the decode before the gates
     - NAND2 and O21AI in ``band101``, about 130 um to the ``status`` group, O21AI there
     - 1.5 ns
   * - ``apb_irq`` D
     - +17.4 ns
     - NAND2, INV and O21AI, register outputs of 180 to 320 um
     - 5 ns
   * - core: ``fired`` to the status source's hold register
     - +7.31 ns
     - MUX2 in ``band091``, about 130 um to ``_70666_`` and ``_70676_``
     - 1.5 ns
   * - core: ``arm_unreported`` D
     - new
     - INV, NAND2 and O21AI beside the flop, ``_33901_`` about 120 um away
     - inside the 12.8 ns core period with 5 ns to spare

New wires over about 150 um are register outputs driven through a ``buf_4``, or, for
the core's readiness, through the existing placement buffer ``place21606``, and no
address-decoded net runs further than about 120 um. The one exception is the branch of
``apb_pwdata[6]`` to ``band101``, an input that is not on a read path, whose length the
route must report.

What the layout ECO must still show
-----------------------------------

- Timing: every path of the table within its budget on the ECO's database, and the slew
  of every new wire within the SDC's limit.
- The scan shift check through chain 6 with the four new pclk flip-flops, and through the
  core chain that takes ``arm_unreported``.
- Equivalence with the reference netlist, which also proves the mapping above.
- The ``[frozen]`` check against release 1.2's final database, the goals of no added and
  no moved cell, and every layout check of the ECO's configuration.
