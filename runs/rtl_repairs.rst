RTL repairs with the trigger interrupt
======================================

Release 1.3's trigger interrupt is now part of the RTL, and five faults of that RTL are
repaired before it is laid out. Each fault has a test that failed on the RTL before its
repair (commit 1c9d731, release 1.2 with the interrupt) and passes after it. The bench
runs are seed 1 unless named.

Arm while armed
---------------

An arm while armed loaded the stage copies on the edge at which the sequencer restarted
with the new ``last`` and ``rearm``, so the first walk used matches made with the old
copies. The sequencer now takes each TRIG_CTRL command one core cycle after the copies
load, and the copies hold in that cycle. The S6 compare is unchanged, so its timing is
too.

The ``trigger`` run arms while armed among 400 ALIGN pairs a direction, with ``last`` 1
and then 0, and sends a lone ERROR afterwards. Before the repair:

::

   BENCH FAIL at 150500.354 ns: cap_trigger cycle 9772: got 0001, expected 0000
   BENCH FAIL at 151170.316 ns: STATUS reads 047 with no fire since an arm while armed (last 1)
   BENCH FAIL at 159650.316 ns: STATUS reads 047 with no fire since an arm while armed (last 0)
   BENCH FAIL at 184570.316 ns: counter 17 is 882, expected 881

Seeds 2 to 9 failed the same way and pass after the repair. At first the old stage 0
matched ALIGN, and the case caught the fault only while ALIGN lanes were compared in the
cycle before the arm landed. The old stage 0 now has an empty mask, so it matches every
lane, an empty one too, and the old walk fires on every lane up to the arm. We ran both
forms of the case on a scratch copy of the RTL with the trigger from before the repair,
and on scratch copies of the bench without the ALIGN pairs (the two ``PRIM_ALIGN0``
sends deleted):

================================ ====================== ================================
``trigger`` run                  trigger as repaired    trigger before the repair
================================ ====================== ================================
ALIGN stage 0, with the pairs    BENCH PASS             BENCH FAIL, 4 errors
ALIGN stage 0, without them      BENCH FAIL, 5 errors   BENCH FAIL, 5 errors
empty mask, with the pairs       BENCH PASS, seeds 1-9  BENCH FAIL, 4 errors, seeds 1-9
empty mask, without them         BENCH PASS, seeds 1-3  BENCH FAIL, 4 errors, seeds 1-3
================================ ====================== ================================

Without the pairs, the ALIGN form fails on the repaired trigger too, because its arm
never shows on ``cap_trigger``. The empty mask fails the old trigger the same four ways
with or without the pairs, seed 1 with the pairs:

::

   BENCH FAIL at 153122.339 ns: cap_trigger cycle 9928: got 0001, expected 0000
   BENCH FAIL at 153801.800 ns: STATUS reads 047 with no fire since an arm while armed (last 1)
   BENCH FAIL at 162441.800 ns: STATUS reads 047 with no fire since an arm while armed (last 0)
   BENCH FAIL at 187341.800 ns: counter 17 is 1134, expected 1133

The run still ends at 190 us of simulated time, about 3 s. At commit f98de5f sign-off's
bench (19 of 19 items), coverage and mutants checks pass, the mutants at 93.3% and 95.0%
with the same two survivors as before.

The copies' hold in the cycle between load and command has no bench case, and the
interface leaves room for none. The ``trigger`` run still passes with the hold removed,
seeds 1 to 9. The hold matters only when an arm finds the trigger disarmed and a stage
word lands on the core edge after the copies load. That is the third core edge after the
one at which the arm's word reaches the core (edge C), so the stage loop must start
before the first core edge after C. The arm's APB write ends only once the arm's own loop
has come back through the two-stage synchronizer on pclk. A TRIG_n write right behind it
loads its register at the sixth pclk edge after C and starts its loop at the seventh, 120
to 140 ns after C. Core edges are 12.8 or 25.6 ns apart, and the longest gap is a mode
switch's pause, at most 102 ns (Haarbank-LPC plan, section Clock mux). The only other
change of a stage word is ``presetn`` clearing the registers, and the core takes the APB
reset two core edges after the APB side enters it, which cancels the command before the
cleared word can land. The hold therefore guards a core clock that pauses longer than any
switch, and we test it with a proof instead.

``make trigger-hold`` proves on ``lpc_trigger`` alone (tests/trigger_hold.sv, SymbiYosys
with ``abc pdr``) that the sequencer follows a reference walk at every core edge from
reset on. The reference keeps its own copy of both stages, taken from ``cfg_value`` at
the edge at which ``control_update`` and ``control_arm`` are both high, compares the lanes
with those copies, and walks the lanes in order by stage number, with the ``last`` and
``rearm`` of the arm. A command takes effect one edge after its pulse. An APB reset
disarms the walk at the next edge, drops a command when ``apb_reset`` is high in the
cycle of its pulse or in the next one, and leaves the fire status alone, which is
cleared only by an arm that takes effect. The proof asserts that ``s7_fire`` (one assertion a lane),
``fire_count``, ``armed`` and ``fired`` equal the reference's, and proves the trigger's
own two one-hot assertions with them. A fire therefore follows a match of stage ``last``
as the last arm took it, after matches of the stages before it in lane order. With
``last`` at 0 that is what the first form of the proof showed.

The lanes and the configuration may change at every step, between clock edges too.
``control_rearm`` and ``apb_reset`` are free, and ``control_last`` is free over 0 and 1,
the values that the interface allows with two stages (Haarbank-LPC interface, section
Registers). The proof assumes one reset at the start, and the command's fields unchanged
in the cycle after its pulse, since the APB side copies them at arrival and the next
command needs a whole crossing loop. The trigger has two stages, as in the top, and the
kit's clock gate is modelled as a latch and an AND. Where the interface says that a
command still crossing at ``presetn`` may be lost, the reference drops exactly the
commands that the RTL drops.

A ``last`` above 1 is outside the interface, but the APB side stores and returns all
three bits of the field. The RTL takes any such value as the top stage. On a scratch copy
of the bench without the assumption on ``last``, the proof fails: after an arm with
``last`` 3 the trigger fires on lane ``t0`` at stage 1 and disarms, while the reference
walks on to a stage 2 that does not exist. With the reference's ``last`` clamped to 1 the
copy passes (``DONE (PASS, rc=0)`` in 37 s). ``make trigger-hold`` does not run that copy.

``make test-trigger-hold`` plants three faults, each a one-line sed on a copy of
``lpc_trigger``, and passes only if the proof fails on every copy with one of the bench's
assertions. The faults are the copies' hold removed (tests/cases/trigger_hold_removed.sed),
a command that no longer takes ``last`` (tests/cases/trigger_last_ignored.sed), and an
APB reset that leaves the walk running (tests/cases/trigger_reset_kept.sed). The first
form of the proof, with ``last`` and ``apb_reset`` tied to 0, passes the last two. Both
targets run in CI.

================================ =================================== ===================================
trigger (commit 8abc649)         ``make trigger-hold``               first form (commit ec0d351)
================================ =================================== ===================================
as repaired                      PASS, 9 assertions proved in 51 s   PASS, 6 assertions proved in 7 s
hold removed                     FAIL at step 12                     FAIL at step 12
``last`` ignored                 FAIL at step 10                     PASS
walk kept through the APB reset  FAIL at step 12                     PASS
before the repair (scratch)      FAIL, ``armed_walk`` at step 6      FAIL, ``lane_0`` at step 10
================================ =================================== ===================================

The first form's figures on the three planted copies come from its bench (as at
ec0d351) run at 8abc649 on the copies that ``make test-trigger-hold`` wrote. Before the
repair the trigger took a command at its pulse's edge, one edge ahead of the reference, so
``armed`` differs at once. ``make trigger-hold`` and ``make test-trigger-hold`` at commit
8abc649, 51 s and 6 s at one thread:

::

   [build/checks/trigger_hold] summary: engine_0 (abc pdr) returned PASS
   [build/checks/trigger_hold] DONE (PASS, rc=0)
   PASS  trigger_hold  proved: last_one_hot armed_walk stage_one_hot fire_total fired_state lane_0 lane_1 lane_2 lane_3

   [build/checks/cases/trigger_hold_removed/proof] summary:   failed assertion trigger_hold.lane_0 at trigger_hold.sv:225.7-225.56 step 12
   [build/checks/cases/trigger_hold_removed/proof] DONE (FAIL, rc=2)
   [build/checks/cases/trigger_last_ignored/proof] summary:   failed assertion trigger_hold.lane_0 at trigger_hold.sv:225.7-225.56 step 10
   [build/checks/cases/trigger_last_ignored/proof] DONE (FAIL, rc=2)
   [build/checks/cases/trigger_reset_kept/proof] summary:   failed assertion trigger_hold.fired_state at trigger_hold.sv:230.7-230.54 step 12
   [build/checks/cases/trigger_reset_kept/proof] DONE (FAIL, rc=2)

The same steps also name ``fire_total`` in all three copies, ``fired_state``, ``lane_1``
and ``lane_3`` with the hold removed, ``lane_2`` with ``last`` ignored and ``lane_0`` with
the walk kept. The assertions named vary from run to run, and the trace can run past
the first cycle that differs: for the walk kept through the APB reset, a bounded check
(``smtbmc yices``, scratch) stops at step 10 on ``armed_walk``, two steps before the end
of the ``abc pdr`` trace. The test therefore accepts any of the bench's assertions.

What is proven covers ``lpc_trigger`` alone, at two stages, with ``scan_en`` at 0 and one
``rst_n`` at the start. The timing of the command inputs is assumed from the interface,
not proven from ``lpc_apb_regs`` and ``lpc_command_pulse``, and the proof does not run
on the netlist. A ``last`` above 1 is left to the scratch run above, and four or six
stages are not proven.

SATA repeat across a flush
--------------------------

Entering UNSYNC cleared both directions' previous codes, so an R_OK repeated across a
flush got HANDSHAKE. The previous codes now stay, and the repeat compare reads them
without a mark term. The ``sata`` run sends both role orders of the case. Before the
repair:

::

   BENCH FAIL at 27133.954 ns: lane i0 cycle 2101: got viol 1 cv 0 code R_OK k 0001 dword 3535b57c, expected viol 0 cv 0 code R_OK k 0001 dword 3535b57c
   BENCH FAIL at 28311.554 ns: lane t0 cycle 2193: got viol 1 cv 0 code R_OK k 0001 dword 3535b57c, expected viol 0 ...
   BENCH FAIL at 46830.316 ns: counter 8 is 6, expected 5

A change of ``CTRL.sata`` makes no mark, and SAS lanes leave the previous codes alone, so
after SATA, SAS and SATA again an R_OK can still repeat a code from before the switches
and then gets no verdict, as in the model. The ``sata`` run covers this too. In SATA,
``i`` sends SYNC and then R_OK twice. In SAS, its one pair (NOTIFY) is marked after an rx
reset. Back in SATA, a SYNC of ``t`` ends ``UNSYNC``, and ``i`` sends one R_OK, a repeat
with no verdict, and then an R_ERR, which gets ``HANDSHAKE``. The bench also checks that
the model expects these verdicts.

We ran the case on two scratch copies of the tracker, one that clears both previous
codes when ``CTRL.sata`` changes and one in which SAS lanes replace them:

=================================================== ============================ =============
tracker copy                                        ``sata`` run before the case with the case
=================================================== ============================ =============
previous codes cleared at a ``CTRL.sata`` change    BENCH PASS                   4 errors
previous codes replaced by SAS lanes                BENCH PASS                   4 errors
=================================================== ============================ =============

Both fail first on the repeated R_OK, then on its record and counter 8:

::

   BENCH FAIL at 35530.754 ns: lane i0 cycle 2757: got viol 1 cv 0 code R_OK k 0001 dword 3535b57c, expected viol 0 cv 0 code R_OK k 0001 dword 3535b57c
   BENCH FAIL at 55170.316 ns: counter 8 is 8, expected 7

The case makes the ``sata`` run 8 us of simulated time longer (47 us to 55 us), about
0.15 s of run time. It changes ``CTRL.sata`` only with the traffic stopped, repeats in
``i`` alone, and its mark comes from an rx reset, not from a switch of the core clock,
which marks the same way at the tracker.

Reset crossings
---------------

Three resets reached registers of another domain at once: ``rxrst_x_n`` cleared the rx
FIFO's read side and S0 while S1 sampled them, ``rst_n`` cleared the APB side's view of
the core, and ``presetn`` cleared the core's view of the APB side. Each domain now takes
the other domain's reset as data through a synchronizer that the other reset does not
clear, and acts on it at its own edges (Haarbank-LPC plan, section Resets).

``make reset-crossing`` (tests/reset_crossing_tb.sv, Verilator) drives both rx
directions and APB accesses and asserts each reset alone 30 times, 100 to 400 ns long,
at random points of the other clocks' cycles. It watches 244 registers and crossing
words in six domains. Rule 1 fails a register that changes away from its own clock edge
while its own reset is released. Rule 2 fails a bus synchronizer's held word that changes
while its loop is in flight (the destination has not yet taken it), unless the
destination is in reset or clearing.

On 1c9d731 it found 36 faults, 0 of 244 registers never checked, 466,128 changes checked.
Rule 1 named S0, the read pointers, the write pointer's synchronizer and the rx reset
synchronizer of both FIFOs at the fall of their rx reset, ``apb_reset`` at the fall of
``presetn``, and ``core_in_reset`` and ``core_seen_ready`` at the fall of ``rst_n``.
Rule 2 named the held words of the i-side drop count, CTRL.sata and SNAP (``presetn``),
and of status, snapshot and popped record (``rst_n``).

::

   FAIL  dut.u_fifo_i.s0_data  30 changes off the clk_core edge with its own reset released, at the fall of rxrst_i_n (first at 9571.044 ns)
   FAIL  dut.u_apb.apb_reset  30 changes off the clk_core edge with its own reset released, at the fall of presetn (first at 8097.038 ns)
   FAIL  dut.u_apb.core_seen_ready  30 changes off the pclk edge with its own reset released, at the fall of rst_n (first at 10903.331 ns)
   FAIL  reset_crossing  36 faults, 0 of 244 registers and crossing words never checked, 466128 changes checked

After the repair, rule 1 holds on every register. Rule 2 still fails on two held words:

::

   FAIL  dut.u_fifo_i.u_drop_sync.held  2 changes while its loop was in flight, with the clk_core side out of reset and not clearing, while rxrst_i_n was asserted (first at 61116.566 ns)
   FAIL  dut.u_apb.u_sata_sync.held  1 changes while its loop was in flight, with the clk_core side out of reset and not clearing, while presetn was asserted (first at 132251.032 ns)
   FAIL  reset_crossing  2 faults, 0 of 244 registers and crossing words never checked, 466656 changes checked

The source's reset then cleared the held word at a source edge instead of at once. That
edge is still asynchronous to the destination, which can be taking the word in the same
instant, so a half-cleared word could reach it: a metastable ``cfg_sata`` for a cycle, or
a mixed drop count in a snapshot. The two words were listed as misses until the held-word
repair below.

``make test-reset-crossing`` planted two faults in a copy (S0 cleared by the rx reset pin
again, the rx write side cleared by the core reset). While the two words were listed,
both the check and its listed variant failed there, as they had to
(``reset_crossing_listed  a register moved away from its own clock edge``).

Held words
~~~~~~~~~~

No reset now changes a bus synchronizer's held word while its loop is in flight
(``lpc_bus_sync``):

- The source's own reset leaves the loop alone. A loop in flight ends on its held word,
  and the source's reset value then crosses in a loop of its own.
- The source clears its held word and request only while the destination is in reset,
  as it sees that reset through a synchronizer that no reset clears: the core's state on
  pclk, the APB reset on the core clock (``u_apb_reset_seen`` lost its reset), and the
  core's readiness on each rx clock (``u_loop_ready_sync``, new beside the write side's
  own ``u_ready_sync``). This clear also starts every loop from known values at power up.
- The return synchronizer takes no reset, so that no reset makes a loop in flight look
  idle, and the destination no longer has a clear of its own: its reset clears only the
  destination.
- The snapshot's and the popped record's answer sequences, which cross with no copy,
  return to 0 after ``rst_n`` only at a core edge at which their loop is idle.

Two first tries failed the bench and were dropped. A ``u_ready_sync`` without reset let
the write side store pairs while the rx reset pin was low, because its output also gates
the FIFO's entry writes: the ``resets``, ``sata`` and ``tracker`` runs failed
(``direction 0 marked pair 1050, but the first pair after rxrst was 1052``). With
``u_ready_sync`` cleared from the pin again and taken for the loop's clear as well, the
rx reset cleared the held drop count without a loop, so the core kept the old count
(``counter 11 is 502, expected between -10 and 0``). The drop count's loop therefore has
a synchronizer of its own. A destination that acknowledges without taking the word while
its clear is high was considered and not built, because it would lose a word sent
between the source's release and the end of that clear.

The interface now says that the drop count of an rx reset reaches counter 10 or 11 one
loop later, once that rx clock runs.

On the repaired RTL, ``make reset-crossing`` (seed 1) passes:

::

   PASS  reset_crossing  236 registers and 12 crossing words, 467801 changes checked, 2534 made while their own reset was asserted

``make test-reset-crossing`` now plants a second fault: the APB side's held words also
cleared at pclk edges while ``presetn`` is low, as before this repair. The check failed
on it with one change, the same one that the listed miss had shown:

::

   FAIL  dut.u_apb.u_sata_sync.held  1 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 132251.032 ns)

That one change was all that seed 1 found, because a loop is rarely in flight at the
instant a reset falls. Every other pulse of the check now waits, for up to 20 us, until a
loop of the reset's own side is in flight, and falls 0 to 40 ns after it is seen. On the
repaired RTL the check still passes, with 14 of 30 ``presetn`` pulses and 10 to 15 of the
other resets' placed so:

::

   PASS  reset_crossing  236 registers and 12 crossing words, 1016545 changes checked, 2718 made while their own reset was asserted

and the planted fault now fails it on five held words with nine changes:

::

   FAIL  dut.u_apb.u_sata_sync.held  3 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 110091.032 ns)
   FAIL  dut.u_apb.g_stage[0].u_stage_sync.held  2 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 462531.032 ns)
   FAIL  dut.u_apb.g_stage[1].u_stage_sync.held  1 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 287831.032 ns)
   FAIL  dut.u_apb.u_pop_sync.held  2 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 131471.032 ns)
   FAIL  dut.u_apb.u_trig_sync.held  1 changes while its loop was in flight, with the clk_core side out of reset, while presetn was asserted (first at 346531.032 ns)
   FAIL  reset_crossing  5 faults, 0 of 248 registers and crossing words never checked, 1016298 changes checked

Weaknesses of the check: rule 1 names the registers that a foreign reset clears at once,
not those that take it through a synchronous clear; rule 2 flags any change in flight
and cannot tell whether it fell in the setup window of the taking edge; S0's mark was
caught once, on the i side only; one seed is run.

Destination resets and sampled words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held-word repair left two faults, both found by reasoning on its RTL.

A ``presetn`` pulse inside ``rst_n`` reset the APB side's destinations while
``clk_core`` was stopped, so the core-side sources of the status, snapshot and popped
crossings never saw it. At the release of ``presetn`` the APB side took the old request
with the old words, and after ``rst_n`` the restarted answer sequences sent them once
more. At power-up with ``presetn`` released first, the same happened with whatever the
uncleared source registers held. Each bus synchronizer's destination now arms only after
its source has cleared since the destination's reset (doc/plan.rst, Resets). The
``resets`` run gained both cases. On the RTL before the repair it failed in every seed
from 1 to 40:

::

   BENCH FAIL at 19430.316 ns: COUNTER_0 reads 000001be after presetn inside rst_n, expected 0

The bench cannot start the block from random register values, because sign-off's bench
may not reach inside the design and its runs start every register at 0. The power-up case
therefore builds the bad state through the pins: both crossings' requests set, a held
snapshot and a popped record, and then all four resets with ``presetn`` released first.
Only sign-off's gate simulation, which starts from random values, runs the plain case
from power-up.

The rx reset cleared the drop count at once while the drop loop's held word could take
it at the next rx edge, and ``presetn`` did the same to the APB registers that the
configuration and command loops take. The count now changes only at rx edges, and the APB
side takes ``presetn`` at falling ``pclk`` edges. The reset crossing check has a third
rule for this: a register that samples a word fails where the word changed away from the
sampling clock's edge less than 1.0 ns before a load (a setup time plus the spread of a
reset net, and well under half the fastest period). Every third pulse of ``presetn`` and
the rx resets falls 0 to 0.5 ns before such an edge. On the repaired RTL, seed 1:

::

   PASS  reset_crossing  317 registers and 12 crossing words, 863630 changes checked, 2942 made while their own reset was asserted; 12 sampled words, 54827 loads checked against a 1.0 ns setup window, 84 reset falls inside it, 237 changes off the sampling edge

CI runs seed 1 only. Run ``reset-crossing-3`` ran seeds 2 to 9 once on release 1.3's
RTL (commit 98507b4), and every seed passed:

=====  ===============  =============  ===================
seed   changes checked  loads checked  reset falls in window
=====  ===============  =============  ===================
2      1,006,160        65,130         77
3      996,001          64,414         80
4      838,939          52,927         86
5      1,046,108        68,083         76
6      907,862          57,380         83
7      1,205,053        80,818         80
8      931,050          59,539         83
9      1,043,907        68,411         75
=====  ===============  =============  ===================

``make test-reset-crossing`` plants the old drop count and an asynchronous APB reset,
and the new rule fails on both:

::

   FAIL  dut.u_fifo_i.u_drop_sync.src_data  6 loads of dut.u_fifo_i.u_drop_sync.held at a rxclk_i edge less than 1.0 ns after the word changed off that edge, at the fall of rxrst_i_n (first at 33123.566 ns)
   FAIL  dut.u_apb.u_sata_sync.src_data  9 loads of dut.u_apb.u_sata_sync.held at a pclk edge less than 1.0 ns after the word changed off that edge, at the fall of presetn (first at 34991.032 ns)

Limits of the new tests:

- The status word was never reached by a placed reset. ``rst_n`` stops ``clk_core`` in
  the simulation at once, so no core edge follows its fall. In silicon that rests on the
  clock gate's enable clearing no later than the core registers, which the check cannot
  see.
- The rule does not apply to the Gray pointer synchronizers, which rely on their own
  extra stage.
- Every third pulse now falls near an edge, so fewer pulses land inside a loop (6 to 15
  a reset on seed 1, against 7 to 17).
- In the bench's cases each crossing has finished its loop when the resets fall, and the
  popped record is always a flush record.
- With traffic running into the all-four restart, the ``resets`` run's drop-count check
  failed in most seeds, so the case started its traffic with the resets. The bench's
  bookkeeping was wrong, not the count, and the run now has both cases (see Drop counts
  across the all-four restart below).
- The rx write side's entry writes can still see a reset's asynchronous clear. The write
  pointer and the core-ready synchronizer clear at once from the pin, and each entry's
  clock gate samples their decode. A clear that reaches the pointer before the ready
  synchronizer could pulse the gate of entry 0 while the read side has yet to read that
  entry. The pointer's clear must stay asynchronous, so that the read side restarts
  behind it even when the rx clock has stopped. No test reaches this, and it is not
  mended.

Drop counts across the all-four restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the ``resets`` run started the traffic 100 to 400 ns before all four
resets fell. On release 1.3's RTL it failed in 13 of seeds 1 to 20, always on both drop
counts and 1 to 4 pairs under the bench's lower bound (seed 4):

::

   BENCH FAIL at 36953.854 ns: counter 10 is 507, expected between 511 and 521 (lost 521, flushes 1)
   BENCH FAIL at 36953.854 ns: counter 11 is 515, expected between 518 and 528 (lost 528, flushes 1)

The copy numbered each pair that the bench sampled and, for diagnosis only, logged from
the write side's ``drop`` and ``accept`` which of them the FIFO dropped and which it
wrote. In all 20 seeds counters 10 and 11 held exactly the pairs dropped at the write
side after the rx reset's release, from the first pair sampled after it (seed 4,
direction ``i``: pairs 1562 to 2068, 507 pairs). The bench had booked 14 more, pairs 1548
to 1561. These were in flight between the pins and the east pins when the resets fell,
and ``rst_n`` and the rx reset flushed them from the input registers, the FIFO and the
core pipeline. The bench books a pair as lost only when a later pair is delivered, here
the marked pair after the restart, and by then it had restarted its count of lost pairs
at the rx reset's release. From 7 to 14 pairs were in flight, depending on how long the
traffic had run, and the check failed in exactly the seeds with more than the 10
uncounted pairs that it allowed for one flush.

So the RTL does what the interface describes (Haarbank-LPC interface, sections Resets and
Statistics): the rx reset clears the count, the write side counts nothing while in reset,
``rst_n`` flushes the FIFOs and the core, and counters 10 and 11 count only pairs dropped
at the write side. The bench now books a lost pair against the count only if it was
sampled after its direction's rx reset fell. A release no longer grants a flush's 10
pairs, since the rx reset's own flush takes only pairs sampled before it, and ``rst_n``
adds the pairs in flight at its fall to the allowance. That allowance came before from
the 10 pairs of an earlier flush: the ``presetn`` inside ``rst_n`` case loses 7 to 14
uncounted pairs (seeds 1 to 20). After an rx reset with no flush since, as in both
all-four cases, the check is exact. The all-four case keeps its traffic starting with the resets, and a
second case follows in which the traffic runs 100 to 600 ns before the resets fall. The
run's simulated time grows from 68 us to 78 us (seed 1).

To see the check fail, we planted two faults in scratch copies of ``lpc_rx_fifo``: a drop
count that starts one rx edge after the write side's release, and so misses the first
pair dropped after each rx reset, and a drop count that no rx reset clears. The first
fails all three checks that follow an rx reset with the core not ready, the new case
among them (seed 1):

::

   BENCH FAIL at 49761.800 ns: counter 10 is 496, expected between 497 and 497 (lost 497, flushes 0, in flight at rst_n 0)

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - bench
     - RTL
     - ``resets``, seeds 1 to 20
   * - before, traffic into the restart (scratch copy)
     - release 1.3
     - 13 ``BENCH FAIL: 2 errors``, 7 ``BENCH PASS``
   * - before
     - release 1.3
     - 20 ``BENCH PASS``
   * - after
     - release 1.3
     - 20 ``BENCH PASS``
   * - before
     - count misses the first drop after an rx reset
     - 20 ``BENCH PASS``
   * - after
     - count misses the first drop after an rx reset
     - 20 ``BENCH FAIL: 6 errors``
   * - before
     - count not cleared by the rx reset
     - 20 ``BENCH FAIL: 4 errors``
   * - after
     - count not cleared by the rx reset
     - 20 ``BENCH FAIL: 6 errors``

The old bench also passed the first fault in every one of the twelve runs on seeds 1 to
3. The new one fails it in the ``workload``, ``throughput``, ``resets``, ``frames``,
``events`` and ``unsync_open`` runs on all three seeds, and the other six still pass it.
With the new bench, all twelve runs pass on seeds 1 to 20 (240 runs, Verilator), the
``counters`` run passes on seed 1, and sign-off's bench check passes:

::

   PASS  bench        19 of 19 items passed, 54 s

The allowance of 10 uncounted pairs for each mode switch and of the pairs in flight at
each ``rst_n`` stays, so a count that misses fewer pairs than that is caught only after
an rx reset with no flush since. The RTL from before the repair was not traced again.

The first fault is now sign-off's seventh planted fault (tests/cases/drop_count_late.patch,
which the ``resets`` run must fail), and sign-off's faults check at commit 370d6cc caught
all seven:

::

   PASS  faults       7 of 7 items passed, 264 s

The second fault, which the old bench already caught, has no planted copy.

What the repair changes at the ports
------------------------------------

- A pair needs one core cycle more from its FIFO write to S0, because the write
  pointer's synchronizer has three stages against the rx reset's two. With the FIFO
  empty, a pair sampled at an rx edge is on the east pins after the 14th or 15th core
  edge. S0 to the east pins stays 8 cycles.
- The APB side sees ``rst_n`` two or three pclk edges after it falls. Accesses that end
  from the fourth edge on end with ``apb_pslverr``, and the trigger term of ``apb_irq``
  is low from that edge.
- Every reset must stay low for at least 100 ns, so that each other domain's
  synchronizer takes it.
- ``presetn`` is taken at falling ``pclk`` edges, so ``pclk`` must run while it is low,
  and the APB side enters reset at the second falling edge after the pin falls.
