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
applies it to a copy of the committed project. The layout script,
``eco/trigger_irq_layout.tcl``, wires the spares into a routed database (section Layout
script). Release 1.2's final database does not exist yet, so the script has only been
tried on the routed database of ``spares-2``.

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
``eco-irq-layout``      the change wired into ``ECO_IRQ_BASE`` from its spares, routed, checked, in ``$(BUILD)/eco_trigger_irq/layout``
``eco-irq-spares``      the used spares exactly as ``eco/trigger_irq_spares.txt`` lists them, every other spare still tied
``test-eco-irq-spares`` the same check with one used spare back on its tie, which must fail
``eco-irq-timing``      the budget table's paths on the base and the changed database, against their budgets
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
   * - inputs of the ``CTRL`` address decode
     - pins A and B of ``_66055_``, each taken at the branch nearest ``band090``; in ``spares-2`` the nets of placement buffers ``place19303`` and ``place17976``
     - ``_30284_`` (CLKBUF ``_65937_``) and ``_30377_`` (INV ``_66030_``)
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

The change needs 5 flip-flops and 21 gates, plus buffers and diodes as the route needs.
Every flip-flop is a scan flip-flop with asynchronous reset (``sdfrtp_1``). The four on
pclk are reset by ``u_apb.apb_rst_n`` and join pclk's scan chain 6 by metal, with
``SCE`` on ``scan_en``. ``arm_unreported`` is clocked from a core clock leaf net, reset by
``rst_core_n`` and joins the core chain nearest its group.

The groups come from the placement of ``spares-probe-2`` (centres in um). The read gates
go to ``band090``, the group nearest the read multiplexer cells ``_66903_`` (128 um) and
``_67070_`` (51 um), so that the long way to the read data flip-flops is the existing
wire after the placement buffers. The register outputs ``irq_trigger`` and
``trigger_pending`` cover the long distances, each through its group's ``buf_4``. The
write side goes to ``band101`` beside the ``CTRL`` write enable (114 um), the fire
detection to the ``status`` group at the status crossing, the interrupt's gate to the
``apb`` group at the ``apb_irq`` flip-flop, and the core flop with its gates to
``band091`` beside ``control_update`` (41 um) and the trigger's ``fired`` (39 um).

A small NOR2 or XNOR2 of the frozen netlist cannot drive a new branch of about 120 um
within the SDC's slew limit of 0.75 ns. In ``irq-layout-2`` the CTRL decode's
NOR2 ``_66055_`` reached 1.00 ns with its branch to ``band090``, and the idle term's
XNOR2 ``_70673_`` 0.91 ns with its branch to ``band091``. No spare group lies within
110 um of ``_66055_``, and a buffer at the far end would leave the long wire on the
NOR2, so ``band090``'s own NOR2 makes the CTRL decode again from the two inputs of
``_66055_``. Those are driven by ``buf_2`` placement buffers, and one of them already
runs south about 50 um east of ``band090``. The extra load on those buffers costs delay
on the CTRL write and read paths (section Slew fix on spares-2). The idle term is inverted by the ``status``
group's second ``inv_2``, 34 um from the XNOR2, and that inverter drives the 120 um to
``band091``, whose own inverter stays free. The STATUS decode already reaches
``band090`` through its placement buffer ``place17972``.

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
     - ``nor2_2``, ``nand2_2``, ``mux2_2``
     - read data bit 2: the CTRL decode again as NOR2 (the inputs of ``_66055_``), NAND2 (that NOR2, ``irq_trigger``), MUX2 (A0 on the low tie, A1 ``_31216_``, S the NAND2) into buffer ``place16063``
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
   * -
     - second ``inv_2``
     - status source idle inverted (INV of ``_33901_``), beside ``_70673_``, to ``band091``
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
     - ``nand2_2``, ``o21ai_2``
     - ``arm_unreported`` D: O21AI (A1 ``_04116_``, A2 NAND2 (``arm_unreported``, the ``status`` group's INV of ``_33901_``), B1 ``_04112_``)
   * - every group used
     - ``diode_2``
     - on each new input wire that the antenna check flags

That takes 28 spares. From ``band090`` it takes its inverter, nor2, nand2, a21oi and
mux2 (5), from ``band101`` its flip-flop, nand2, o21ai, mux2 and buffer (5), from
``band091`` its flip-flop, nand2, o21ai and mux2 (4), from the ``status`` group all three
flip-flops, 2 nor2, both inverters, its a21oi, o21ai, a nand2 and its buffer (11), and
from the ``apb`` group a nand2, an inverter and an o21ai (3). The ``apb`` group keeps 6 flip-flops, 3 inverters, 4 nand2,
3 nor2, 4 a21oi, 2 o21ai, 2 mux2, its xor2 and 4 buffers for the layout's repairs.

By the cells' Liberty functions, ``trigger_pending`` D is ``fire_new | (trigger_pending
& !clear)``, with ``fire_new = dst_update & status_seen[3] & fire_clear_seen`` and
``!h = trigger_pending & !clear``, and ``arm_unreported`` D is ``!_04112_ |
(!_04116_ & arm_unreported & !idle)``, the RTL's priority of APB reset, arm and idle.
The NOR2 in ``band090`` has the same inputs as ``_66055_``, so its output is the CTRL
decode.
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
     - MUX2 on the read data, about 260 um more wire from ``_66903_`` to ``band090`` and back, the CTRL decode made again in ``band090`` (NOR2 and NAND2), its two inputs with branches of about 60 and 100 um
     - 1.0 ns
   * - ``apb_paddr`` to ``apb_prdata[6]``
     - +2.46 ns
     - INV and A21OI on the read data, about 100 um more wire, a ``STATUS`` decode branch of about 120 um to the A21OI
     - 1.0 ns
   * - other reads through the CTRL and STATUS decodes (bits 0, 1, 3 to 8)
     - +2.31 ns (bit 5)
     - the load of the new branches on the STATUS decode and on the CTRL decode's inputs, and for bit 0 the branch of ``place21606``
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
     - NAND2 and O21AI beside the flop, the idle term's inverter in the ``status`` group about 120 um away
     - inside the 12.8 ns core period with 5 ns to spare

New wires of about 100 um or more are driven by a buffer or an ``inv_2``. Register
outputs go through a ``buf_4``, the core's readiness through the placement buffer
``place21606``, the STATUS decode and the CTRL decode's inputs through their placement
buffers (``buf_2``), and the idle term through the ``status`` group's inverter. The
branches of ``apb_pwdata[2]`` and ``[6]`` to ``band101`` hang on the input buffers
(``buf_4``) and are not on a read path.

Layout script
-------------

``eco/trigger_irq_layout.tcl`` builds the change into a routed database in two OpenROAD
steps, run by ``make eco-irq-layout`` with the base database in ``ECO_IRQ_BASE`` (by
default the frozen build's ``6_final.odb``) and every output in
``$(BUILD)/eco_trigger_irq/layout``.

The edit step finds each net of the table above from a flip-flop's Q or a named cell's
output, and checks the cell's function and, where the table names them, the registers
that its inputs come from. A synthesis net number is used only when the cell has gone,
and then only if its driver has the expected function. A net that a placement or repair
buffer has split counts with all its branches: the script takes the branch of the buffer
that the table names (``place17972``, ``place21606``), else the branch with a load nearest
the spare group that reads it. The CTRL decode's inputs are the nets on pins A and B of
the decode's NOR2, whatever their names, each taken at its branch nearest ``band090``.
Inverters and buffers count as the same function in their clock and plain versions,
since timing repair swaps them. The pins that the change takes over (``place16063/A``,
``place16059/A``, ``_70666_/A``, ``_70676_/B`` and the D of the ``apb_irq`` flip-flop)
must sit on the expected net or one of its branches. Anything not found stops the step
with a message that names the function, the cell and the net number.

Each spare is the first free one of its kind in its group, free meaning every input still
on one of the group's ties and every output open. Its inputs leave the ties and are wired
as the spare cell table says, its dont_touch is cleared, and the five flip-flops are
renamed to the patched netlist's registers (``u_apb.irq_trigger$_DFFE_PN0P_`` and so on,
as ``make eco-irq-synth`` names them). A flip-flop takes the clock leaf net nearest to it
(a net below ``pclk``, or below the core clock mux ``u_clock_mux.u_or``, reached through
buffers and pairs of inverters and never through a clock gate), the nearest branch of
``u_apb.apb_rst_n`` or ``rst_core_n`` and the nearest branch of ``scan_en``. The script
walks every scan chain from its ``scan_in`` pin and puts each new flip-flop between the
two neighbours nearest to it, on chain 6 for the pclk flops and on the nearest of chains
0 to 3 for ``arm_unreported``, by moving one SCD pin. No cell is added, moved or removed.
The inverter ``_66075_`` keeps its input and is left without a load, and the step lists
any other cell that the change leaves without one.

Every net that gains or loses a pin (the tie nets included) loses its wires inside an
incremental global route on met1 to met4, with the trunk rule off while the global router
works (GRT-0183) and back on before the detailed route, as in the timing ECO. The step
stops if a touched net is left without a global route.

The route step runs the detailed router on the nets without wires. Like the timing ECO,
it writes a restart database and ends with status 3 when the router stops at DRT-1231,
and make starts it again, up to eight times. Antennas are then checked. Each net that
breaks the rule gets a free spare ``diode_2`` of the group nearest the gates that the
antenna report names, connected by metal, and only that net is routed again, for up to
three rounds. ``repair_antennas`` is never called, since it adds cells. The step reports the routing violations, the antenna
result, whether the touched nets are routed, the placement check before and after the
change (with the flow's tie padding), and the routed length of every new net. It writes
``trigger_irq.odb``, ``trigger_irq.v`` (without taps, decap and fill), ``scan_chains.txt``
for the scan shift check, and ``report.txt``, whose last line counts the failed checks.
``make eco-irq-layout`` fails unless that count is 0.

``make eco-irq-spares`` checks the used spares against ``eco/trigger_irq_spares.txt``
(``scripts/check_used_spares.tcl``). Every listed spare must be found, of its kind, and
each flip-flop under its register name among its group's cells. Every input of a used
spare must be on a logic net, except the two multiplexer inputs that stay on the low tie,
every output must drive a load, and no used spare may keep dont_touch. Every other spare
must still be on its own group's ties, open and dont_touch, except diodes that an antenna
round connected.
``make test-eco-irq-spares`` moves the write side's NAND2 input B back to its tie and
passes only if the check fails on ``connections``. ``make eco-irq-timing`` times the
paths of the budget table at ss in ``func_hi`` on the base and on the changed database,
with parasitics that OpenRCX extracts from each. It fails when a path loses more than its
budget, or when a pin is over a slew or load limit that it was not over in the base.

Trial on spares-2
-----------------

Run ``irq-layout-1`` took the routed database of ``spares-2`` (``5_2_route.odb``, before
the timing ECO rounds), with 4 threads. Every net of the table was found from its cell or
register, and every synthesis number still matched, since this database is the one that
the plan was written from. The branches taken were ``net17972`` (``place17972``) for the
``STATUS`` decode, ``net21606`` (``place21606``) for the core's readiness, ``net21439``
for the event queue term at the ``apb`` group, ``net35`` and ``net41`` for
``apb_pwdata[2]`` and ``[6]``, and the nearest branches of ``_33885_``, ``_32236_``,
``_04116_`` and ``_04112_``. The 27 spares of the table were taken, each the first of its
kind in its group. The pclk flip-flops were clocked from ``pclk_level1_40_net``,
``_45_net`` and ``_46_net``, ``arm_unreported`` from ``clk_core_level1_236_net``, and the
chains grew to 1,099 flops (chain 6) and 1,635 (chain 3). The change touched 77 nets, 27
of them new. This was the spare cell table as it stood before the slew fix, with 27
spares, ``band091``'s inverter on the idle term and no NOR2 in ``band090``.

The detailed route stopped four times at DRT-1231, each time at a ``RESET_B`` pin on a
branch of ``u_apb.apb_rst_n`` or ``rst_core_n`` that the change had not touched
(``net21303``, ``net21275``, ``net18916`` with ``net21261``, ``net18755``), and each
restart routed those nets again. The fifth session ended with 0 routing violations after
860 s. The antenna check then found three nets, one of them a new net:

.. code-block:: text

   antenna round 1: eco_irq_pending_far (touched by the change) gets spare_band090_diode_1
   antenna round 1: rxclk_i_branch5_net (not touched by the change) gets spare_band065_diode_1
   antenna round 1: clk_core_branch4_net (not touched by the change) gets spare_band147_diode_1
   PASS  routing            0 violations after detailed route
   PASS  antennas           0 violating nets after 1 diode rounds of this session
   PASS  routed             touched nets without wires: 0
   FAIL  placement          after the change failed (DPL-0033, see placement.rpt); base failed (DPL-0033, see placement_base.rpt)

The two clock nets were not edited. The base had no antenna violation, so the router
must have moved their wires while it cleared the 2,278 violations of its first pass. The placement check fails in the same
way before and after the change, on the padding of the route stage's diode
``u_tracker.u_table_hi.u_sram_23342`` beside a tie cell. That fault belongs to the
``spares-2`` database and the flow has kept the tie padding in force since, so the
change is not its cause. Against the base, 315 of the 55,771 nets have a different wire
length. A comparison of ``irq-layout-2``'s database with the base by instance name,
master, location and orientation (a query made for this record, not a project check)
found all 103,705 instances, 103,700 unchanged and the five flip-flops renamed in place.

The new nets' routed lengths, read from the written database (the run's own report
printed a count of wire codes instead, since fixed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - net
     - length (um)
     - from, to
   * - ``eco_irq_pending_far``
     - 514.7
     - ``status`` buffer to ``band090`` and ``apb``
   * - ``eco_irq_trigger_far``
     - 416.1
     - ``band101`` buffer to ``band090`` and ``apb``
   * - ``u_apb.trigger_pending``
     - 152.1
     - flop to its buffer, ``band101``'s O21AI and the next flop of chain 6
   * - ``eco_irq_pending_kept_low``
     - 145.4
     - ``band101`` O21AI to the ``status`` O21AI
   * - ``eco_irq_word_fired``
     - 135.2
     - ``band091`` MUX2 to ``_70666_`` and ``_70676_``
   * - ``eco_irq_read2_low``
     - 123.8
     - ``band090`` MUX2 to ``place16063``
   * - ``eco_irq_irq_next``
     - 74.2
     - ``apb`` O21AI to the ``apb_irq`` flop
   * - ``eco_irq_read6_low``
     - 58.5
     - ``band090`` A21OI to ``place16059``
   * - the other 19
     - 1.7 to 35.7
     - inside their groups

Existing nets that gained a branch grew as planned: ``_30402_`` by 138 um, ``_33901_`` by
112 um, ``_31216_`` by 116 um, ``net17972`` by 237 um, ``net21606`` by 258 um,
``net35`` (``apb_pwdata[2]``) by 261 um and ``net41`` (``apb_pwdata[6]``) by 187 um.

``make eco-irq-timing`` timed the budget table's paths at ss in ``func_hi`` on OpenRCX
extraction of both databases, with the kit's RC rules rather than sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - slack before (ns)
     - after (ns)
     - change (ns)
     - budget (ns)
   * - ``apb_paddr`` to ``apb_prdata[2]``
     - 1.991
     - 1.582
     - -0.409
     - 1.0
   * - ``apb_paddr`` to ``apb_prdata[6]``
     - 2.001
     - 1.541
     - -0.460
     - 1.0
   * - other reads (worst, bit 3)
     - 1.657
     - 1.661
     - +0.004
     - 0.3
   * - CTRL write to ``irq_trigger`` D (before: ``irq_enable`` D)
     - 2.479
     - 1.795
     - -0.684
     - 1.0
   * - STATUS write to ``trigger_pending`` D (before: the plan's +2.9)
     - 2.9
     - 1.853
     - -1.047
     - 1.5
   * - ``apb_irq`` D
     - 16.956
     - 16.608
     - -0.348
     - 5.0
   * - ``fired`` to the status source's hold register
     - 7.824
     - 7.276
     - -0.548
     - 1.5
   * - ``arm_unreported`` D
     - new
     - 8.984
     -
     - 5 ns to spare

Every path stays within its budget. The slew limit does not hold: the two address-decoded
and status nets that reach a spare group about 120 um away now exceed the SDC's 0.75 ns.

.. code-block:: text

   spare_band090_nand2_1/A                 0.75    1.00   -0.25 (VIOLATED)
   spare_band091_inv_1/A                   0.75    0.91   -0.16 (VIOLATED)

Those are the CTRL decode ``_30402_`` from NOR2 ``_66055_`` and the status source's idle
term ``_33901_`` from XNOR2 ``_70673_``, with the other loads of both nets: 9 pins more
than the 437 of the base, 302 of which are the route stage's diodes that the timing ECO
rounds repair. A buffer in the far group would not help, since the driver still sees the
long wire. The nearest group to ``_66055_`` is ``band090`` itself (122 um), and the
nearest to ``_70673_`` is ``status`` (34 um), whose second ``inv_2`` could take the idle
term's inverter and drive the 120 um to ``band091``. Both fixes are now in the spare
cell table and were tried as ``irq-layout-3`` (section Slew fix on spares-2).

``make eco-irq-spares`` passed on the result (27 of 27 used spares found, none on a tie
or dont_touch, 1,033 spares still tied and 3 spare diodes on signal nets), and
``make test-eco-irq-spares`` failed as it should, with ``FAIL  connections`` naming
``spare_band101_nand2_1/B is on spare_band101_low``. ``make scan-shift`` on the run's
netlist and chain file passed every chain (9,449 flops, chain 6 with a delay of 1,098
cycles, as expected with its falling-edge flops first).

The run was not one uninterrupted make. Its fifth route session stopped after the
detailed route, because the antenna report in this OpenROAD names a net as ``Net:`` and
the script read only ``Net -``. With that fixed, the route step was started again from the
fourth restart database. The antenna diode for ``eco_irq_pending_far`` went to
``band090``, the group nearest any gate of the net, although the first gate that the
report named on that net was ``spare_apb_nand2_1/B``.

Run ``irq-layout-2`` repeated the trial in one uninterrupted ``make eco-irq-layout`` at
f2ae67a, where the script takes the gates that the antenna report names and sums the new
nets' lengths from their routed paths. It stopped at the same four DRT-1231 pins, routed
to 0 violations, needed the same three diodes and wrote the same netlist and chain file.
Its report's lengths equal the table above. The diode for ``eco_irq_pending_far`` again
went to ``band090``, so the report must have named a gate there too. Which gates it
named was not kept, because the final antenna check writes over the round's report. The
make ended with status 2 on the placement check alone. ``make eco-irq-spares``,
``make test-eco-irq-spares`` and ``make scan-shift`` gave the results above again, and
``make eco-irq-timing`` gave the same slacks and failed on the 9 new slew violations.

Hold in ``scan_shift`` at the fast corner on the eight scan links into and out of the
new flip-flops, timed on ``irq-layout-2``'s database with its OpenRCX extraction taken for
both corners, is +0.267 ns at worst (into ``arm_unreported``) and +0.422 ns at best. This
was run as a session of its own, not through ``make eco-irq-timing``.

Slew fix on spares-2
--------------------

Run ``irq-layout-3`` took a fresh copy of ``spares-2``'s ``5_2_route.odb`` with the spare
cell table as it now stands (398ff5c): the CTRL decode made again by ``band090``'s NOR2
from the inputs of ``_66055_`` (``net19303`` and ``net17976``), and the idle term inverted
by ``status``'s second ``inv_2``. It ran ``make eco-irq-layout``, ``eco-irq-timing``,
``eco-irq-spares``, ``test-eco-irq-spares`` and ``scan-shift`` with 4 threads. The
route stopped at the same four DRT-1231 pins as before and ended with 0 routing
violations. The antenna round needed five spare diodes this time, none of them on a net
that the change touched:

.. code-block:: text

   antenna round 1: net16984 (not touched by the change) gets spare_band145_diode_1
   antenna round 1: rxclk_t_branch6_net (not touched by the change) gets spare_band045_diode_1
   antenna round 1: rxclk_i_branch5_net (not touched by the change) gets spare_band065_diode_1
   antenna round 1: clk_core_branch4_net (not touched by the change) gets spare_band147_diode_1
   antenna round 1: clk_core_branch2_net (not touched by the change) gets spare_band090_diode_1
   PASS  routing            0 violations after detailed route
   PASS  antennas           0 violating nets after 1 diode rounds of this session
   PASS  routed             touched nets without wires: 0
   FAIL  placement          after the change failed (DPL-0033, see placement.rpt); base failed (DPL-0033, see placement_base.rpt)

The placement check fails as in the base, on the route stage's diode beside a tie cell,
so the make ended with status 2 on it alone. The change touched 79 nets, 28 of them new.
The two nets of the fix, read from the databases (lengths in um, slew at ss in
``func_hi`` on OpenRCX parasitics, worst pin of the net):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - net (driver)
     - length, base
     - ``irq-layout-2``
     - ``irq-layout-3``
     - slew, base
     - ``irq-layout-2``
     - ``irq-layout-3``
   * - ``_30402_`` (NOR2 ``_66055_``)
     - 52.1
     - 189.6
     - 56.3
     - 0.430
     - 1.00
     - 0.422
   * - ``_33901_`` (XNOR2 ``_70673_``)
     - 7.1
     - 119.3
     - 38.1
     - 0.206
     - 0.91
     - 0.591
   * - ``net19303`` (``place19303``, ``buf_2``)
     - 59.6
     - 59.6
     - 173.2
     - 0.409
     -
     - 0.607
   * - ``net17976`` (``place17976``, ``buf_2``)
     - 165.9
     - 165.9
     - 227.6
     - 0.469
     -
     - 0.566
   * - ``eco_irq_status_busy`` (``status`` ``inv_2``)
     - new
     -
     - 226.7
     -
     -
     - 0.294
   * - ``eco_irq_ctrl_decode`` (``band090`` NOR2)
     - new
     -
     - 2.4
     -
     -
     - small

Every pin of the two old branches is now within the limit, the worst at 0.59 ns. The
inverter's net is routed at 226.7 um for a distance of about 120 um, so the router took
a long way round, but an ``inv_2`` drives it at 0.29 ns. The other new nets kept their
lengths within a few um of ``irq-layout-2``, except ``eco_irq_pending_far`` (563.0 um
against 514.7) and ``eco_irq_read6_low`` (48.2 against 58.5).

The fix did not close the timing check. Its budgets and its new slew pins:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - path
     - before (ns)
     - ``irq-layout-2``
     - ``irq-layout-3``
     - change
     - budget
   * - ``apb_paddr`` to ``apb_prdata[2]``
     - 1.991
     - 1.582
     - 1.343
     - -0.648
     - 1.0
   * - ``apb_paddr`` to ``apb_prdata[6]``
     - 2.001
     - 1.541
     - 1.334
     - -0.667
     - 1.0
   * - other reads (worst, bit 3)
     - 1.657
     - 1.661
     - 1.668
     - +0.011
     - 0.3
   * - CTRL write to ``irq_trigger`` D
     - 2.479
     - 1.795
     - 1.444
     - -1.035 (FAIL)
     - 1.0
   * - STATUS write to ``trigger_pending`` D
     - 2.9
     - 1.853
     - 1.611
     - -1.289
     - 1.5
   * - ``apb_irq`` D
     - 16.956
     - 16.608
     - 16.605
     - -0.351
     - 5.0
   * - ``fired`` to the status source
     - 7.824
     - 7.276
     - 7.305
     - -0.519
     - 1.5
   * - ``arm_unreported`` D
     - new
     - 8.984
     - 8.986
     -
     - 5 ns to spare

.. code-block:: text

   FAIL  CTRL write to irq_trigger D          before   2.479  after   1.444  change  -1.035  budget  1.0
   timing budgets: 1 of 8 paths over
   new slew or load violations: 33
     u_apb.g_stage[1].value_high[6]$_DFF_PN0_/D    0.75    0.76   -0.01 (VIOLATED)
     ...
     input41/X                               0.75    0.75   -0.00 (VIOLATED)

The CTRL write path now runs through ``place19303``, whose net carries the new 114 um
branch to ``band090``. That stage went from 0.546 to 0.692 ns, and the path also carries
the branch of ``_30492_`` to ``band101`` that ``irq-layout-2`` already had (the stage of
``_66154_`` takes 0.251 ns in the base, 0.556 in ``irq-layout-2`` and 0.588 now). The existing ``irq_enable`` D lost 0.784 ns against 0.455 in
``irq-layout-2``, and the two changed read paths lost about 0.2 ns more than there,
since ``net19303`` also feeds the STATUS decode's NOR2 ``_66052_``. Rebuilding the decode moved the cost from slew to delay,
and the CTRL write budget is missed by 35 ps.

The 33 new slew pins are on two nets, each only just over 0.75 ns. Eleven are on
``net41`` (``apb_pwdata[6]`` after its input buffer ``input41``), whose branch to
``band101`` was routed 59 um longer than in ``irq-layout-2`` (813.6 um, 567.9 in the
base), which took it from 0.729 to 0.758 ns. The other 22 are on ``net14674``
(``place14674``), a net that the change did not touch, which went from 0.7455 to
0.7526 ns, so the new wires beside it must have added coupling. Neither is caused by the
two branches that the fix removed, but both count against the change. The setup WNS of
the whole design stayed at +0.130 ns, and the design has 470 slew or load violations
against the base's 437.

The other checks passed. ``make eco-irq-spares`` found 28 of 28 used spares, 1,030
spares still tied and 5 spare diodes on signal nets, and ``make test-eco-irq-spares``
failed as it should on ``spare_band101_nand2_1/B is on spare_band101_low``. Hold in
``scan_shift`` at the fast corner on the eight new scan links, now part of
``make eco-irq-timing``, is +0.273 ns at worst (into ``arm_unreported``).
``make scan-shift`` on the run's netlist and chain file passed all 9 chains (chain 6
with 1,099 flops, chain 3 with 1,635).

What is left open: the CTRL write path needs about 40 ps back, and ``net41`` and
``net14674`` need their slew back under the limit. The CTRL decode's inputs have no
spare within 110 um, so a next trial has to take load off the write path instead, for
example by giving ``band101``'s multiplexer select its own buffer. The branch of
``apb_pwdata[6]`` to ``band101`` would need a buffer of its own near ``input41``. Neither
has been tried.

The newer routed and repaired database of ``spares-3`` did not appear while this was
done, because that build stopped in its ECO stage, so no layout run was made on it. Only
the edit step was tried, on the database of its first ECO round (``5_3_eco.odb``), in a
scratch folder. It first stopped with a clear message, since that round had resized the
APB reset's inverter ``_35817_`` from ``clkinv`` to ``inv_4``. With clock and plain
inverters and buffers counted as one function, it found every net of the table under its
synthesis name and the same branches, clock leaves, chain positions and spares as on
``spares-2``. Its route step, antennas and timing were not run there.

Not checked on these runs: hold in the functional modes, ``func_lo``, timing on sign-off's extraction, equivalence with the reference
netlist, the ``[frozen]`` check and sign-off's layout checks (DRC, LVS, antennas), and
the release database, which did not exist during the run.

What the layout ECO must still show
-----------------------------------

- Timing: every path of the table within its budget on the ECO's database, and the slew
  of every new wire within the SDC's limit.
- The scan shift check through chain 6 with the four new pclk flip-flops, and through the
  core chain that takes ``arm_unreported``.
- Equivalence with the reference netlist, which also proves the mapping above.
- The ``[frozen]`` check against release 1.2's final database, the goals of no added and
  no moved cell, and every layout check of the ECO's configuration.
