Release 1.2: run release-6
==========================

Release 1.2 is the layout with spare cells and the clock trunk rule that ``spares-5``
closed, rebuilt in one run. Run ``release-6`` is ``make signoff THREADS=8`` of commit
e201feb in a fresh clone whose build folder was an empty folder under /var/cache. It ran
from 16:09:41 to 20:50:32 (16,851 s) on the first attempt, with no restart, continuation
or edit in that checkout. Nothing that the build reads changed on main while it ran.

The run rebuilt every stage from synthesis: netlist, floorplan, placement with the spare
groups, scan chains, clock trees with the trunk rule, global and detailed route, three ECO
rounds, fill, the final database, the GDS and the hand-off views. It then ran sign-off
with ``--record`` and the project's own checks on the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - commit
     - e201feb
   * - wall time
     - 16,851 s on 8 threads: synthesis to the routed database 1 h 39 min, the three ECO
       rounds 61, 37 and 27 min, fill and GDS 1 min, then views and sign-off 44 min (DRC
       the longest check at 1,942 s, LVS 1,094 s), own checks 12 min
   * - final database ``build/flow/6_final.odb``
     - sha256 2c6813538b4be064..., md5 fc32b4d95525, the same file as ``spares-5``'s
   * - GDS ``build/flow/6_final.gds``
     - sha256 a418f44b8bc6198d...; equal to ``spares-5``'s GDS record for record except
       the library and structure dates in its header; its layout picture is byte for
       byte runs/spares5.png
   * - sign-off verdict
     - SIGNOFF PASS haarbank_lpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   * - runs/signoff.csv
     - written by the run's ``--record`` and committed as it was written
   * - ECO rounds
     - round 1: 582 cells added or changed, round 2: 69, round 3: 10; 0 routing
       violations and 0 open trunks after each

Every stage's database came out byte for byte as ``spares-5``'s (md5 of 3_place
b4e13cd9, 4_cts bf26c2a8, 5_1_grt 2f5347c7, 5_2_route 5fe98e03, 5_3_eco bb3112ff,
5_4_eco 05de3620, 5_5_eco and 6_final fc32b4d9). At 8 threads the flow is therefore
deterministic from synthesis to the final database, third ECO round included.

Own checks
----------

``make signoff`` ended with status 0. Every own check passed on the final database, and
every failure test failed on its bad input, as it must.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - floorplan (``make check-floorplan``)
     - all passed: 43.8% utilization, of which spare cells 0.23%, 6 SRAMs at their
       edges and grid
   * - spare cells (``make spares``, placed database)
     - all passed: 1,063 spare cells and 231 tie cells in 112 groups, 53,387 logic cells
       within 140.7 um of a group centre (limit 150), every domain group anchored
   * - clock report on the final database with sign-off's ss SPEF
     - all passed: ``clk_core`` 3.269 ns farthest register, 0.506 ns skew, SRAMs up to
       3.218 ns; ``rxclk_i`` 2.454 ns, 0.397 ns skew; ``rxclk_t`` 2.493 ns, 0.340 ns
       skew; ``pclk`` 0.274 ns skew; trunk rule on all 251 nets, 5,798 met3 and met4
       segments at the rule's width, no trunk open
   * - clock report failure tests
     - failed on the untreed database, on a trunk without the rule and on a moved trunk
       pin, as they must
   * - scan shift through every chain of the final netlist
     - 9 chains, 9,444 flops, all passed; 119 spare flops with a tied clock left out
   * - reset check on the synthesized and the final netlist
     - all passed on both
   * - bench figures
     - latency 8 core cycles in both modes (9,423 and 4,305 pairs), 50 switches each way,
       no phase under 6.4 ns, no dword lost after a mark

Hand-off views
--------------

``make signoff`` built the views from the final database: GDS, abstract LEF, pin map,
sign-off's netlists, SPEF at ss, tt and ff, Liberty of ``func_hi`` and ``func_lo`` at ss
and ff (one corner a session) and the plain SDC of each mode at ss and ff. Each of the six
SDCs and four models was read alone in OpenSTA with no message.
``python3 scripts/integration_figures.py`` on this build, against ``release-3``, read every
figure of the integration notes with no failure, and its output is the same as on
``spares-5``'s build, line for line, apart from the build paths. The notes now name this
run. runs/switching.rst was regenerated from this run (``make switching-record
SWITCHING_RUN=release-6``).

Against release 1.1
-------------------

From scripts/release_compare.py on the two runs' sign-off folders and builds:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-3``
     - ``release-6``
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
     - round 1: stopped before a pass, stopped before a pass, stopped before a pass, 10 (0), 5 (0); round 2: 2 (369), 5 (0), 4 (0); round 3: 7 (0)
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

Every figure is the same as ``spares-5``'s (runs/trunk_rule.rst), since the layout is the
same, except two. First, ``spares-5``'s first ECO round lists one more route start, a log
left in that build from an earlier attempt. Second, the mutant figure: sign-off's report
figures of the two runs differ only in ``mutants_percent`` and the simulation time.

The mutant check
----------------

The mutant check passed: 28 of 30 caught (at least 85%), and 19 of 20 in the control
draw. In ``spares-5``, on the same sources, it was 29 of 30. The draw differs between the
two runs, for a reason that was not found: ``release-6`` proved 3 mutants equivalent against ``spares-5``'s 4, and drew
mutant 22, which takes the reset off ``u_link_i.frame_type`` (the receive pipeline's frame
type register in the link receiver). That mutant survived. The other survivors are those
of release 1.1, mutant 5 and mutant 110 in the control draw.

No input of the block reaches mutant 22, and no test is written for it. The register is
read only for a lane that the primitive decoder marks as framed, and a lane is framed
only after an SOF or SOAF since reset or the last flush mark. Each SOF or SOAF lane
clears the register in the same cycle (``s1_restart``), and the lanes are taken in order
within the cycle, so the reset value is overwritten before any read. We checked this in
a scratch copy of ``lpc_link_rx`` (with ``lpc_prim_decode`` giving its frame position as
an output). A second register follows the same next-state logic but takes an
unconstrained value at every reset. SymbiYosys proved by k-induction (depth 12, yices,
one helper invariant) that the frame type of both lanes and the open candidates are the
same for both registers in every cycle out of reset. These are the register's only
readers. The helper invariant says the two registers differ only while no lane is
framed and the decoder is out of a frame, or while an SOF in the S1 register is about
to clear them. A copy whose second register is not cleared at SOF failed bounded model
checking at step 2, as it must.

What was not run
----------------

The spare check reads the placed database only. On the final database 5 of 55,071 logic
cells, all added after placement (3 hold cells of the tree stage and 2 scan repeaters),
lie beyond 150 um of a group, at most 173.2 um (scripts/integration_figures.py). No
trigger interrupt ECO was run on this layout.
