Release 1.1: run release-3
==========================

Release 1.1 is the layout that ``eco-4`` closed, rebuilt in one run. Run ``release-3`` is
``make signoff THREADS=8`` of commit 35d23cc in a fresh clone whose build folder was an
empty folder under /var/cache. It ran from 00:34:50 to 04:09:57 (12,907 s) on the first
attempt, with no restart, continuation or edit in that checkout. Nothing that the build
reads changed on main while it ran.

The run rebuilt every stage from synthesis: netlist, floorplan, placement, scan chains,
clock trees, global and detailed route, both ECO rounds, fill, the final database, the
GDS and the hand-off views. It then ran sign-off with ``--record`` and the project's own
checks on the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - commit
     - 35d23cc
   * - wall time
     - 12,907 s on 8 threads: synthesis to the routed database 1 h 24 min, the two ECO
       rounds 1 h 17 min, fill and GDS 1 min, views 9 min, sign-off 38 min (DRC the longest
       check at 2,294 s), own checks 7 min
   * - final database ``build/flow/6_final.odb``
     - sha256 5fcc7a50f5b51d2a..., md5 374b9a8ae1d0, the same file as ``eco-4``'s
   * - GDS ``build/flow/6_final.gds``
     - sha256 69a59d4276c3df15...; its layout picture is byte for byte runs/route.png
   * - sign-off verdict
     - SIGNOFF PASS haarbank_lpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   * - runs/signoff.csv
     - written by the run's ``--record``, equal to the committed file (``signoff-7``)
   * - ECO rounds
     - round 1: 383 cells added or changed in the first session (31 sized from sign-off's
       load, 2 buffers, the leaf levelling), round 2: 62; 0 routing violations after each

Own checks
----------

Every own check passed on the final database, and every failure test failed on its bad
input as it must.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - floorplan (``make check-floorplan``)
     - all passed: 43.5% utilization, 6 SRAMs at their edges and grid, channels under soft
       blockages, 456 signal pins on their sides, 9,444 scan flops
   * - floorplan failure test
     - 5 failed on the wrong floorplan, as it must
   * - clock report on the final database with sign-off's ss SPEF
     - all passed: ``clk_core`` 3.050 ns farthest register, 0.416 ns skew, SRAMs 2.834 to
       2.972 ns; ``rxclk_i`` 2.446 ns, 0.381 ns skew; ``rxclk_t`` 2.773 ns, 0.365 ns skew;
       ``pclk`` 0.289 ns skew
   * - clock report failure test (no trees)
     - 8 failed, as it must
   * - scan shift through every chain of the final netlist
     - 9 chains, all passed
   * - scan shift failure tests
     - each of the three bad netlists (a short chain, two flops swapped, a scan input taken from a data bit) failed
   * - reset check on the synthesized and the final netlist
     - all passed on both
   * - reset check failure test
     - 1 failed (an unknown ``cap_flush`` from a flop without its reset)
   * - bench figures
     - latency 8 core cycles in both modes (9,423 and 4,305 pairs), 50 switches each way,
       no phase under 6.4 ns, no dword lost after a mark
   * - bench figures failure tests
     - each failed on its bad log

Hand-off views
--------------

``make signoff`` built the views from the final database: GDS, abstract LEF, pin map,
sign-off's netlists, SPEF at ss, tt and ff, Liberty of ``func_hi`` and ``func_lo`` at ss
and ff (one corner a session) and the plain SDC of each mode at ss and ff. Each of the six
SDCs and four models was read alone in OpenSTA with the kit's views, and each was read
with no message.

.. code-block:: text

   haarbank_lpc_func_hi_ss_100C_1v60.sdc: read alone with no message, 7 clocks
   haarbank_lpc_func_hi_ss_100C_1v60.lib: read alone with no message, 472 pins

Against eco-4 and signoff-7
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``eco-4`` / ``signoff-7``
     - ``release-3``
     - difference
   * - final database (md5)
     - 374b9a8ae1d0
     - 374b9a8ae1d0
     - none
   * - setup ``func_hi`` ss
     - +0.057 ns
     - +0.057 ns
     - none
   * - setup ``func_lo`` ss
     - +0.865 ns
     - +0.865 ns
     - none
   * - hold, worst (``scan_shift`` ff)
     - +0.031 ns
     - +0.031 ns
     - none
   * - slew and load pins over a limit
     - 0
     - 0
     - none
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - none
   * - power (``workload``), IR drop
     - 95.4 mW, 0.27%
     - 95.4 mW, 0.27% (4.9 mV)
     - none
   * - clock report
     - 3.050 / 0.416, 0.381, 0.365, 0.289 ns
     - the same
     - none
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - none
   * - mutants, all and control
     - 28 of 30, 19 of 20 (``signoff-6``)
     - 29 of 30, 19 of 20
     - one more caught
   * - checks passed
     - 28 (``signoff-7``)
     - 28
     - none

The one difference is in the mutant check, which does not read the layout. In
``release-3`` the ``counters`` extra bench caught mutant 21 (the counter carry above bit
17), which ``signoff-6`` counted as a survivor. The survivors are now mutant 5 (a pending
connection bit that no input reaches) and mutant 110 (a push match that needs 256 waiting
results). Why ``signoff-6`` did not count the extra bench was not found.

What was not run
----------------

The integration notes' figures were re-read from this run afterwards. The double-width
clock rule is not in this layout (review finding R24), so the clock report has no trunk
rule check here.
