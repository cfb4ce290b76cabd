Timing ECO on route-2 and the release run
=========================================

Runs ``eco-2`` (the ECO stage of 11c3948 on ``route-2``, 8 threads) and ``signoff-3`` (full
sign-off of its final database, not recorded) were made in the working build. Run
``release-1`` is ``make signoff`` of 11c3948 from a clean checkout with an empty build
folder, 8 threads, 10,739 s. It rebuilt the same netlist (same file hash), the same
placement, trees and routes (same slack at every stage) and the same ECO, and its
sign-off (``signoff-4``, with ``--record``) has the same figures as ``signoff-3``. Run
``eco-3`` is the second ECO round of c2ba1c4 on the ``eco-2`` database, made by hand with
``make eco BUILD=...`` at 6 threads, and ``signoff-5`` its full sign-off.

What the ECO does
-----------------

Each session reads sign-off's own ss and ff SPEFs and one mode's SDC. The first session
levels the clock leaves (plan, section on the clock trees), puts a buffer beside any SRAM
data-out pin whose net is over 20 fF, and repairs slew and load with ``repair_design``.
Then setup (functional modes) and hold (every mode) are repaired, the new and changed
cells are legalized with the rest held, their nets lose their wires and are routed
again. The route step restarts on DRT-1231 in a fresh session (twice on route-2).

.. code-block:: text

   clock skew rxclk_i: 0.437 ns before (latest 2.445), 0.367 ns expected after, 1 cells added
   clock skew rxclk_t: 0.616 ns before (latest 2.773), 0.373 ns expected after, 6 cells added
   SRAM receiver: u_tracker.u_table_lo.u_sram/dout0[15] drove 59.3 fF, new buffer ...
   [INFO RSZ-0034] Found 383 slew violations.
   [INFO RSZ-0039] Resized 350 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 65 nets.
   ECO pass 1: 415 cells added, changed or removed
   ECO pass 2: 0 cells added, changed or removed
   nets to route: 1135

The incremental route went from 6,773 violations to 0 in 647 s, and two antenna rounds
(35 and 1 diodes) took 485 s and 265 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``signoff-2`` (route-2)
     - ``signoff-3`` / ``signoff-4`` (eco-2)
     - ``signoff-5`` (eco-3)
     - ``signoff-6`` (eco-4)
   * - setup ``func_hi`` ss
     - -0.161 ns, 6 endpoints
     - -0.268 ns, 23 endpoints
     - +0.034 ns
     - +0.057 ns
   * - hold ``scan_shift`` ff
     - -0.014 ns, 6 endpoints
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - slew pins over 0.75 ns, ss / tt
     - 352 / 0
     - 56 / 5
     - 9 / 3
     - 0 / 0
   * - load pins over the Liberty limit, ss
     - 1 (SRAM ``dout0[15]``, 59.3 fF)
     - 2 (``rebuffer23651/X`` 219.8 fF, ``_66871_/Y`` 59.2 fF)
     - 1 (``rebuffer23651/X`` 225.5 fF)
     - 0
   * - ``rxclk_t`` register skew, own clock report
     - 0.616 ns (miss)
     - 0.367 ns
     - not run
     - 0.365 ns
   * - ``rxclk_i`` register skew
     - 0.437 ns
     - 0.381 ns
     - not run
     - 0.381 ns
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - power, ``workload``
     - 95.2 mW
     - 95.4 mW
     - 95.4 mW
     - 95.4 mW

The leaf levelling landed within 6 ps of its expected figure on ``rxclk_t`` (0.367 ns
against 0.373) and 14 ps on ``rxclk_i`` (0.381 against 0.367).

Cause of the misses
-------------------

The first round repairs on placement estimates for every net that it routes again, and
it routes again every net on a resized or moved cell. On ``eco-2`` some of those nets came
out much longer than estimated. The worst setup path runs through ``rebuffer23651``, a
``buf_2`` that sign-off sees driving 219.8 fF of rerouted wire (1.38 ns), where the ECO's
own timing had +0.067 ns. The slew misses sit on the same few nets (``_66871_/Y`` into
``_66872_/C1``, 2.0 ns).

The second round reads sign-off's extraction of the first round, so it sees those nets as
routed. It first removes the filler and decap cells of the first round's fill, since with
full rows legalization failed (DPL-0036 on 26 cells). It repaired 61 cells and routed 185
nets again, which closed setup (+0.034 ns), but the net of ``rebuffer23651`` still breaks
the load and slew limits (225.5 fF, 1.70 ns at the two clones it drives). That round is
``make eco-round2`` and is not yet the default, so the released layout is ``eco-2``.

Sizing from sign-off's parasitics (``size-probe``, 99f4708)
------------------------------------------------------------

``repair_design`` in the ECO works on placement estimates, and its repair left eco-3's
misses alone because the estimates see those nets as short. The timer's own list of
slew and load misses on sign-off's SPEFs shows 9 pins on four nets:

.. code-block:: text

   clone23650/A                            0.75    1.70   -0.95 (VIOLATED)
   rebuffer23651/X                         0.75    1.70   -0.95 (VIOLATED)
   _38812_/A2                              0.75    1.00   -0.25 (VIOLATED)
   _46098_/B                               0.75    0.92   -0.17 (VIOLATED)
   place16801/A                            0.75    0.89   -0.14 (VIOLATED)
   rebuffer23651/X (max capacitance)       0.20    0.23   -0.03 (VIOLATED)

Three of the four drivers (``nand4_4``, ``o211ai_4``, ``o41ai_4``) are the largest cells
of their families already, so resizing alone cannot close them. Each ECO session now runs
a step ahead of ``repair_design``: every driver of a net with a pin over a limit on
sign-off's parasitics takes the smallest cell of its family whose drive number is at
least twice its own times the worst ratio of value to limit, and a driver that is the
largest of its family gets a buffer beside it, sized by the same rule. A report line that
does not parse stops the session.

``size-probe`` ran the ECO session's first steps on eco-3's database with ``signoff-5``'s
SPEFs (``func_hi``, 4 threads), then this step, ``repair_design`` and the slack report. It
swapped ``rebuffer23651`` to ``buf_12`` and put a ``buf_12`` beside each of the other three
drivers. The timer then counted 0 pins over a limit, on sign-off's parasitics for the
unchanged nets and placement estimates for the three new ones; setup stayed at +0.034 ns
and hold at +0.033 ns (ff). It did not route or extract: the release run is the test.

Two limits of OpenROAD met on the way, each with its workaround in the script: a cell
swap on a net that a SPEF annotates makes the next ``insert_buffer`` stop with EST-0104,
so the swaps are applied after every buffer is in; and ``insert_buffer -load_pins`` stopped
with the same message on these nets where ``-net`` did not.

With this step in every session, the second round (``make eco-round2``) is now the final
database's source.

Two rounds with sizing (``eco-4``, ``signoff-6``)
-------------------------------------------------

``eco-4`` is ``make signoff`` of 99f4708, continued at b4dc210, in a copy of
``release-1``'s clean-checkout build on 8 threads. Synthesis, placement, trees, global and
detailed route had unchanged inputs, so their results were taken as they were; the first
ECO round and everything after it ran again. The first attempt stopped at the start of
the second round, because that round's sub-make looked for the SRAM views in its own
folder (``finish.tcl, 4 cannot read file``); b4dc210 passes it the main build's views.

The first round found 353 pins over a limit on ``route-2``'s extraction (the antenna
diodes of ``signoff-2``), swapped 31 drivers to a larger size and put a buffer beside 2,
then ran the rest of the ECO as before (417 cells added or changed, detailed route
1,177 s, two antenna rounds, two restarts on DRT-1231). Sign-off's extraction of that
database then read setup ``func_hi`` ss -0.453 ns (TNS -7.2) and 62 pins over a limit.
The second round swapped 8 drivers and buffered 3, repaired setup to +0.055 ns on its own
estimates, changed 62 cells and routed 186 nets again (723 s, one antenna round, one
restart).

``signoff-6`` (full sign-off of ``eco-4`` at b4dc210) passed every check but
two items, which said that nothing failed any more under the pending rows for slack and
electrical, so those rows were stale:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 315 s
           fail pending/*: nothing fails under the pending row haarbank_lpc:electrical: remove the row
   FAIL  slack        66 of 67 items passed, 348 s
           fail pending/*: nothing fails under the pending row haarbank_lpc:slack: remove the row
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  lvs          11 of 11 items passed, 1432 s

The worst setup path is ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[4]`` (+0.057 ns,
``func_hi`` ss), and the worst hold path ``u_fifo_i.entries[275]`` to
``u_fifo_i.s0_data[32]`` (+0.031 ns, ``scan_shift`` ff). ``func_lo`` setup is +0.865 ns at
ss. No pin is over a slew or load limit in any mode or corner. The own clock report on
the final database with ``signoff-6``'s ss SPEF passes (``clk_core`` 3.050 ns and 0.416 ns,
``rxclk_i`` skew 0.381 ns, ``rxclk_t`` 0.365 ns, ``pclk`` 0.289 ns).

The pending rows were removed in 9754c2b. ``signoff-7`` is ``signoff run --record`` of
9754c2b on the same final database (6 threads, 2,477 s):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 622 s
   PASS  slack        66 of 66 items passed, 629 s
   PASS  drc          3 of 3 items passed, 2468 s
   SIGNOFF PASS haarbank_lpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its record (runs/signoff.csv) equals ``signoff-6``'s. ``lock`` is not applicable in that
build folder, because the locked limits are not beside it; CI runs the lock check.

Not done
--------

- The own clock report, views and own checks were not run on ``eco-3``.
- In the working build, ``make views`` after a change to the ECO script's content ran the
  ECO again, and that run stopped after its fill with a Tcl error (``eco.tcl, 639 wrong #
  args: extra words after "else"``) that the release run and ``eco-3`` did not show. Its
  cause was not shown. A likely one: each ECO session reads ``flow/eco.tcl`` again, so a
  make run that lasts an hour takes whatever the working tree holds when each session
  starts, and the script was being edited for the second round during that rerun (Tcl
  reports a syntax error only when it reaches the command). Neither committed version has
  an ``if`` with an ``else`` at line 639, and no run from a clean checkout has shown it.
- The sizing step counts a drive number of 0 as the largest of its family: in ``eco-4``'s
  first round ``_38718_`` (``o21ai_0``) got a ``buf_4`` beside it where a larger ``o21ai``
  would have served.
