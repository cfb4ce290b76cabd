Testbench against the surviving mutants
=======================================

Runs ``tests-base`` and ``tests-1`` took the RTL of 05f9c63 with a first version of the
registered scan result in ``lpc_frame_ring``, first with the bench as committed and
then with the bench described here. ``tests-2`` repeated ``tests-1`` on the ring of
509a197. All used ``signoff run --only ... -j 4`` on a shared machine, so the wall times
below move by about a factor of two with its load.

Mutants
-------

The base run left four survivors. The write pointer synchronizer's second stage without
reset (11) is invisible in the functional modes, because every reset of the FIFO's read
side lasts at least one core edge, which loads the stage from the cleared first stage.
The ``apb`` run now drives, in ``scan_mode``, rx reset pulses of 3 ns that fall between
two core edges, with the write pointer known to be off zero, and checks that the read
side comes out empty. The frame ring's scan (105) and the result of a frame NAKed in the
cycle of its EOF (109) need a retirement whose record is still in the write queue. The
``frames`` and ``table`` runs now clock both rx sides at the core's frequency with a
pair every cycle, so the bench can line the two streams up to the cycle. ``frames`` then
builds, in each ring, a NAK of a frame whose slot was taken over from a frame abandoned
at a BREAK, while one to three abandoned records still wait in the queue.

Scratch copies of the RTL in the build folder, with each mutation typed in by hand and
assertions off, showed what each case catches before the real run:

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - scratch mutation
     - run
     - first failure
   * - scan ignores queue entry 0, 1, 2 or 3, ring ``i`` or ``t``
     - ``frames``
     - the NAK record is missing
   * - push result of an earlier lane dropped, ring ``i``, every lane pair
     - ``frames``
     - NAK record late or missing
   * - write pointer synchronizer stage 2 without reset, ``i`` or ``t``
     - ``apb``
     - lanes carry dwords that were never sent
   * - decoder position updated without a pair, ``i``
     - ``table``
     - wrong ``DISPLACED`` record
   * - table initialization left out
     - ``table``
     - ``DISPLACED`` records of random contents

The lined-up runs first lost the decoders' idle cycles, and ``tests-1``'s first try let
mutant 103 (``s0_valid`` stuck at 1 in the decoder's position) survive. The ``table``
run therefore leaves out 4% of the pairs, except in its spacing cases.

Mutant 21 loses the carry out of bit 17 of counter 9 (verdicts on ``t`` lanes). Bit 18
needs 131,072 cycles of two ``t`` verdicts each. A trial phase that drove them with the
scoreboard off simulated 1.85 ms in 44 s, because the design itself runs at about 3,300
core cycles a second, so the trial was taken out again. Mutant 109 in its real form
kills the whole match of an earlier lane's push, so the retirement writes its result
directly. That differs from the design only when the slot's result from one lap before
is still unscanned, which needs 256 retired frames waiting for the scanner. A scratch
bench with 300 cycles of two EOFs and two NAKs each got there, and the design's own
``ring_not_lapped`` assertion failed on it:

.. code-block:: text

   [136696000] %Error: lpc_frame_ring.sv:314: Assertion failed in
   haarbank_lpc_tb.dut.u_tracker.u_ring_i.ring_not_lapped: 'assert' failed.

That case is not in the bench, since it fails without any mutant.

Own constants and random SRAM contents
--------------------------------------

The bench no longer imports ``lpc_pkg``. Its codes, primitive dwords, seeds, record
types and states are typed from the interface's tables into ``lpc_tb_pkg``. A scratch
copy of ``lpc_pkg.sv`` with SAS EOF as ``9BF118BC`` instead of ``9BF018BC`` passed
``workload`` and ``frames`` with the old bench and failed both with the new one:

.. code-block:: text

   BENCH FAIL at 9277.954 ns: lane i1 cycle 706: got viol 0 cv 0 code PRIM_UNKNOWN k 0001
   dword 9bf018bc, expected viol 0 cv 0 code EOF_GOOD k 0001 dword 9bf018bc

The ``table`` run was first given ``+verilator+rand+reset+2``, so that its SRAM models
start from random contents. With the table initialization left out of a scratch copy,
that run failed only in its last part from zeroed memories, and from its first OPENs
with random ones (41 errors). On the RTL it passes. The mutant check, however, runs
every bench run on the RTL as Yosys reads it, and there the random start failed before
any mutant was on (``BENCH FAIL at 235.001 ns: east pins are not zero during rst_n``),
which stops the mutant check, so the plusarg is out of the bench again and this stands
as a miss. Random SRAM contents in the ``table`` run are still shown by sign-off's gate
simulation, which runs every bench run on the synthesized and final netlists from three
random starts and from all ones, memories included.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``tests-base``
     - ``tests-1``
     - ``tests-2``
   * - bench
     - 12 of 12 runs pass, 41 s
     - 12 of 12 runs pass, 30 s
     - 12 of 12 runs pass, 26 s
   * - run time of the 12 runs, summed
     - 20.4 s
     - 12.6 s
     - 12.3 s
   * - lines covered
     - 1473 of 1477 (99.73%)
     - 1477 of 1477
     - 1478 of 1478
   * - branches covered
     - 480 of 482 (99.59%)
     - 482 of 482
     - 482 of 482
   * - mutants, all
     - 28 of 30
     - 29 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - survivors
     - 11, 21, 105, 109
     - 21, 109
     - 21, 22, 110
   * - coverage, mutants wall time
     - 47 s, 486 s
     - 33 s, 367 s
     - 29 s, 338 s

Counters past bit 17 and the last survivors
-------------------------------------------

``tests-3-base`` and ``tests-3`` took the RTL of 1ad70f3, which the context counting of
the connection table had changed since ``tests-2``, first with the bench as committed
and then with the ``counters`` run described here. Both ran ``signoff run --only
bench,coverage,mutants -j 4`` on the shared machine at load averages of 3 to 10. The
base run left three survivors:

.. code-block:: text

   note: survivor 5 (all): rtl/lpc_conn_table.sv:183: the value after 'ready_connections = ready_connections + 3'd1;' stuck at 1, in the logic of u_tracker.u_context.pending_connection_next
   note: survivor 21 (all): rtl/lpc_stats.sv:93: 'carry && value[i]' stuck at 0, in the logic of u_stats.g_count[9].g_counter.next_value
   note: survivor 110 (control): rtl/lpc_frame_ring.sv:171: 'push_taken[earlier] && push_slot[earlier] == ack_pointer_next' stuck at 0, in the logic of u_tracker.u_ring_i.push_nak

The ``counters`` run catches mutant 21. With the rx clocks at the core's frequency and
the link in ``IDLE``, ``i`` sends two ACKs and ``t`` two RRDYs every cycle for 131,172
cycles, each an ``UNEXPECTED`` verdict. Counters 0, 1, 8, 9 and 16 then all pass 2^18,
with the event queue full. The scoreboard stays on, and a snapshot at the end must match
the model in every counter, with counter 16 equal to the records made less the 512 that
the emptied queue took. The run simulates 1.69 ms in about 25 s, ten times the cycles of
the longest bench run, and the bench already has its twelve runs. It is therefore listed
as an extra bench in the sign-off configuration, which the coverage and mutant checks
run and the bench check does not. A release does not count it, and there mutant 21
stands as a survivor again (93.3%, above the bar). The mutant check's own run of mutant
21:

.. code-block:: text

   BENCH FAIL at 1690570.316 ns: counter 9 is 200, below 2^18
   BENCH FAIL at 1692410.316 ns: counter 9 is 200, expected 262344

The run adds 208 s to the mutant check (394 s to 602 s) and about 3.5 minutes to CI. The
extra bench is built on its own, and it runs for every mutant that the twelve runs
leave, eight here, six of which are then proved equivalent. Turning the scoreboard off
during the long phase did not make it faster, because the design's own simulation takes
the time.

No input of the block reaches mutant 5, and no test is written for it. The mutation sets
``pending_connection`` when an accept arrives while the context is ``READY``. That bit
is read only when a table read returns, and every read follows a recorded OPEN, which
clears the bit. A queued write-back delays a read by at most one cycle, so the read
returns within 5 cycles of its OPEN, before or in the cycle in which the next OPEN can
be recorded, and that cycle takes the read before its lanes. Only initialization holds a
read back for longer, and no lane reaches the tracker before the table is ready, because
the FIFOs are read only with ``core_ready`` (the tracker's ``no_lanes_before_ready``
assertion). We checked this in a scratch copy of ``lpc_conn_table`` with a second
pending bit following the mutated logic. SymbiYosys proved by k-induction (depth 12,
nine helper invariants) that a returning read always finds the two bits equal when the
lane inputs are held at zero during initialization. Without that assumption, bounded
model checking found a read that takes the mutated bit within 40 cycles of a shortened
initialization. A simulation copy with the same second bit counted 92 accepts in
``READY`` over the twelve bench runs, and no read that took the bit.

The mutant check of ``release-6`` drew mutant 22, which takes the reset off the link
receiver's ``frame_type`` register, and it survived. No input reaches it either, since
every SOF clears the register before a framed lane reads it. A k-induction proof on a
scratch copy shows this (run record Release 1.2, section The mutant check).

Mutant 110 changes behaviour only where the interface does not define it. In the RTL as
Yosys reads it, the mutation removes the whole match of a retirement against a push from
an earlier lane of the same cycle (a frame ACKed or NAKed in the cycle of its EOF). The
result is then written to its slot at once instead of travelling with the queued record.
Because the scanner does not pass a slot whose record is queued, the early write matters
only when the slot still holds the unscanned result of the lap before, which means that
256 or more retired frames wait for the scanner. The interface keeps the number and
order of ``NAK`` records exact only while fewer than 256 wait, so a test has no
specified outcome to check. Legal traffic does not get there either. In a scratch case,
each direction sent 255 frames of 9 dwords and the other side NAKed them two a cycle in
both directions at once, and the two scanners shared the event slot. Eight frames from
``i`` were then ACKed or NAKed in the cycle of their EOF. At most 191 (``i``) and 192
(``t``) retired frames waited, and 190 at those eight retirements. With the mutation
typed into both rings, that case and the ``frames``, ``tracker`` and ``workload`` runs
passed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``tests-3-base``
     - ``tests-3``
   * - bench
     - 12 of 12 runs pass, 77 s
     - 12 of 12 runs pass, 129 s
   * - extra bench
     - none
     - ``counters`` passes, 25 s
   * - lines covered
     - 1484 of 1484
     - 1484 of 1484
   * - branches covered
     - 482 of 482
     - 482 of 482
   * - mutants, all
     - 28 of 30
     - 29 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - survivors
     - 5, 21, 110
     - 5, 110
   * - mutant check wall time
     - 394 s
     - 602 s
   * - whole run, wall time
     - 395 s
     - 603 s

An earlier try of ``tests-3`` took 640 s for the mutant check, and wall times on this
machine move by some tens of seconds with its load. The bench and coverage checks run
beside the mutant check, which sets the length of the whole run.

The event slot and the scanner's queued-head patch
---------------------------------------------------

Two one-line faults outside the mutant check's draw passed all twelve runs and the
``counters`` run at d33043d:

- the tracker's event slot grant of ``i``'s ring written as
  ``!table_read && ring_wanted[0] || (!ring_wanted[1] || !ring_turn)``, so both rings can
  read in one cycle and ``i``'s ring can read in a table read's cycle;
- the frame ring's patch of the scanned slot's result for the queue head's write
  comparing ``queue[0].slot[6:0]`` with ``scan_pointer[7:0]``.

Run ``tests-4`` took the RTL of d33043d in scratch copies in the build folder, built
and run as sign-off's bench check builds and runs them. A probe in the ring showed that
in the ``frames``, ``events``, ``tracker``, ``workload`` and ``table`` runs no ring ever
wanted the event slot without getting it: the two scanners never read in the same cycle,
and no table read met a ring's read. Every queued retirement at the scanner's slot (53 in ``i``'s ring and
17 in ``t``'s, all in ``frames``) lay at a slot below 128, where the 7-bit compare gives
the right answer. The bench now has three more cases:

- ``frames`` runs its 16 rounds of a NAK in the cycle of the frame's EOF twice, 128
  frames apart, so the slots of one set have bit 7 set wherever the first set begins;
- ``frames`` has both directions send 24 frames and NAK the other's 24 two a cycle, lined
  up, so both scanners want the event slot in the same cycles and take turns at it;
- ``table`` ends a connection in which one side NAKed the other's 200 frames two a cycle,
  and the next OPEN displaces the shared entry while that ring's scanner is still reading,
  so the table read holds the ring for a cycle; once for each ring.

After each case a pop that finds the queue empty must leave no NAK record of either ring
unread. The probe, run again with the new bench, counted 47 cycles in which a ring waited
in ``frames`` and one in ``table``, before ``table`` had its case for ``t``'s ring. The
mutant check simulates the RTL without its assertions, so the copies run with the new
bench had them removed too. The old bench ran the two faults with the assertions in and
passed them all the same:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - scratch copy
     - old bench
     - new bench, seeds 1 to 9
   * - the grant ORed as above
     - every run passes
     - ``frames`` fails (all 24 of ``t``'s NAK records of the lined-up case missing); ``table`` fails too at seed 1, the only seed run
   * - the 7-bit slot compare
     - every run passes
     - ``frames`` fails (12 of ``i``'s NAK records of one set of rounds missing)
   * - ``i``'s grant without ``!table_read``
     - not run
     - ``table`` fails (one NAK record of ``i``'s ring missing)
   * - ``t``'s grant written as in the first fault, mirrored
     - not run
     - ``frames`` and ``table`` fail at seed 1 (NAK records of ``t``'s ring missing), the only seed run
   * - ``t``'s grant without ``!table_read``
     - not run
     - ``table`` fails (one NAK record of ``t``'s ring missing)
   * - the RTL unchanged
     - every run passes
     - every run passes at seed 1, ``frames`` and ``table`` at seeds 2 to 9
   * - the 7-bit compare in the patch for the queue head's write to the slot after the scanner's
     - not run
     - ``frames`` passes at seed 1, the only run: survives
   * - that patch removed
     - not run
     - every run and ``counters`` pass at seed 1: survives

With the assertions in, the design's own ``one_memory_event`` and
``scan_nak_tracks_result`` fail first on the two faults. The first three copies, each
with the assertion that would fail first removed, are sign-off's planted faults
``ring_grant_either``, ``ring_scan_slot_low7`` and ``ring_grant_in_table_read``
(tests/cases), and ``signoff run --only faults`` saw the ``frames``, ``frames`` and
``table`` runs fail on them with missing NAK records (10 of 10 faults caught). The ``table`` case depends on the OPEN
reaching the tracker while the scanner still reads, after the close and the bench's
settling. Records come out in the order they are written, so the case also fails when
the ``DISPLACED`` record does not come out among the ring's 200 NAK records. On the RTL
it came out after 157 to 166 of them for ``i``'s ring and after 158 to 163 for ``t``'s at
seeds 1 to 9, and a scratch bench that waits 400 core cycles before the OPEN fails there
(after 200 of 200).

The scanner's other patch for the queue head's write, to the slot after the scanner's
(``ahead_slot``), matters only when the scanner steps past an ACKed slot onto the next
one in the cycle in which that slot's retired record leaves the queue, for example after
two frames in a row were retired while both records waited in the queue, the first
ACKed. A probe found the patch's
condition true four times in ``frames`` (``i``'s ring, slots 79 to 82), each time in a
cycle without a step, so no run reaches it and a copy without the patch passes every
run. The review's R19 finding asked for that case. It is not in the bench.

Open
----

Mutants 5 and 110 survive, for the reasons in the section above, and mutant 21 survives
at a release, where the extra bench does not count. Mutant 22, a link unit's frame type
register without reset, was proved equivalent in ``tests-1`` and both ``tests-3`` runs
and stayed undecided in ``tests-2``. That register is reloaded at every SOF and SOAF
before any lane reads it, so we expect no test to reach it. In ``scan_mode`` a sub-cycle
rx reset clears the write side's drop count but not counters 10 and 11, because the core
never sees the reset. The interface does not cover that case, so ``apb`` clears the
counts with full rx resets before it checks them. The ``trigger`` run now checks that a
``TRIG_CTRL.last`` above the top stage acts as the top stage, which the interface's
register table does not yet state.
