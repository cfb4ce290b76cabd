Layout of release 1.3's RTL with the destination-reset repair: run rel9
=======================================================================

Run ``rel9`` is ``make signoff THREADS=8`` of release 1.3's RTL with the repairs of
issue 30 (runs/rtl_repairs.rst, destination resets and sampled words), in a fresh clone
on a new machine whose build folder was empty. It started at 18:04 at 97e2b26 and
stopped three times on faults of the new RTL or of the flow. Each was mended on main,
pulled into the clone, and the make started again; every stage whose inputs had not
changed kept its database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - commit
     - where the make stopped, and the mend
   * - 97e2b26
     - Placement's setup check: ``presetn`` and the rx reset pins now reach the D pins of
       the synchronizers' first stages (``u_apb_reset_sync`` and each FIFO's
       ``u_count_sync``), which check_setup found unconstrained. c68943e gives each of
       these pins a clock in the functional SDCs, under the resets' existing bound.
   * - c68943e
     - The scan stage: synthesis had mapped the APB reset synchronizer's falling-edge
       stages, which take no reset, to rising-edge flops behind an inverter, and the scan
       stage found no clock root for them. 01cdfe0 uses the kit's falling-edge flop with
       its reset tied off (5aae46a drops an unused form).
   * - 5aae46a
     - The route stage's antenna repair, after the 38-minute detailed route: the repair's
       second iteration routes the diodes' nets globally on the detailed route and
       stopped at GRT-0232. b121685 runs one iteration a round, as the ECO's route step
       does.
   * - b121685
     - the ECO, below

Stages to the detailed route
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 44,685 cells at 2 trigger stages (``rel8``: 44,794)
   * - placement
     - setup +0.093 ns after repair (``u_stats.count[415]`` the worst); 1,338 spare cells
       and ties in 116 groups, every logic cell within 139.4 um of one
   * - clock trees
     - ``clk_core`` 2.720 to 3.154 ns, skew 0.434 ns; ``rxclk_i`` 2.650 / 0.240 ns;
       ``rxclk_t`` 2.728 / 0.382 ns; ``pclk`` 2.815 / 0.242 ns (estimates before
       routing; ``rel8``: ``clk_core`` 3.178 / 0.513 ns); ``func_hi`` setup -0.002 ns
       after legalization
   * - global route
     - 0 overflow; setup -0.091 ns (TNS -0.308 ns) after repair, hold +0.078 ns ff
       (``rel8``: -0.100 ns)
   * - detailed route
     - 0 violations after 2,526 s and two antenna rounds (61 and 2 nets), 0 antennas.
       On sign-off's extraction the ECO's first session measured ``func_hi`` ss setup
       +0.019 ns and ff hold +0.072 ns (``rel8``: +0.124 ns)

In the antenna round the global router took the trunk rule off one clock net
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
clk_core_branch1_net``). The ECO's route step puts the rule back on every trunk and lays
them all again, so this matters only for a layout that ends at the route stage.

runs/rel9_route_place.png shows the placement of the detailed route: cells in blue by
density, spare groups in orange, the six macros in grey.

ECO round 1
-----------

The sessions changed 356 cells, 354 of them in the first, which sized 20 drivers from
sign-off's loads and resized 315 cells for slew. On its estimates the first session took
``func_hi`` setup from +0.019 ns to +0.123 ns; ``func_lo`` and ``scan_shift`` were met
before and after. The route step took two starts:

::

   start 1: detailed route stopped at DRT-1231: wires of 4 nets removed (net18611 net18651 net18662 net21018)
   start 2: nets between tree drivers routed again from their guides: 0 of 219
            step detailed_route: 1315 s
            step antenna round 1: 942 s, round 2: 328 s, round 3: 240 s
            nets between tree drivers with a pin off their wire: 0
            routing violations: 0

Start 1 had taken every trunk's wires off before it stopped, so start 2 laid all 219
trunks from their guides, every one at the rule. The round ended at 23:17.

The second round's first session read sign-off's extraction of the first round's
database:

::

   1.1 before slow: setup wns 0.061 tns 0.000, hold wns 0.306 tns 0.000 ns
   1.1 before fast: setup wns 3.162 tns 0.000, hold wns 0.069 tns 0.000 ns
   1.2 before slow: setup wns 0.547 tns 0.000, hold wns 0.306 tns 0.000 ns

That is ``func_hi`` +0.061 ns against the first round's estimate of +0.123 ns. The run
was stopped there at 23:26, when that session had to end, and continued in the next at
23:48 with the same clone, pulled to e267c4c (run records only). Every stage up to the
first round kept its database, and the second round started again from its first
session.

ECO rounds 2 and 3
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - round 2
     - round 3
   * - sign-off's extraction of the round's input
     - ``func_hi`` +0.061 ns, ``func_lo`` +0.547 ns, ff hold +0.069 ns (``scan_shift``
       +0.047 ns)
     - ``func_hi`` +0.058 ns, ``func_lo`` +0.543 ns, ff hold +0.069 ns (``scan_shift``
       +0.051 ns)
   * - sessions
     - 42 cells changed, 41 of them in the first ``func_hi`` session (2 drivers sized
       from sign-off's loads, the rest for slew) and 1 in the second pass; estimate
       ``func_hi`` +0.099 ns
     - 7 cells changed in the first ``func_hi`` session, for slew; estimate unchanged at
       +0.058 ns
   * - route step
     - start 1 laid all 219 trunks from their guides and stopped at DRT-1231 on
       ``u_tracker.ev_memory_record[16]$_DFF_PN0_/RESET_B`` (wires of ``net18611``
       removed); start 2: detailed route 890 s, one antenna round 468 s
     - start 1 as in round 2, the same pin; start 2: detailed route 769 s, no antenna
       round
   * - result
     - 0 routing violations, every trunk at the rule with every pin on its wire; ended
       00:40
     - the same; ended 01:16

Fill, the final database and the GDS followed at 01:17, and the hand-off views at 01:23.

Sign-off and own checks
-----------------------

The first sign-off run, at e267c4c, passed 29 checks and failed ``faults``:

::

   ERROR faults       5 of 6 items passed, 90 s
           error irq_arm_unmarked: patch exited with 1: 1 out of 1 hunk FAILED
   SIGNOFF FAIL haarbank_lpc (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The planted interrupt fault ``irq_arm_unmarked`` is a patch of the status synchronizer's
port list, which the destination-reset repair realigned, so the patch no longer applied.
Release 1.2's configuration had no ``[[fault]]`` entries, and this is the first release
run that checks them. bcaeb4b regenerates the patch's context with the fault unchanged,
and ``signoff --only faults`` on the sources then caught all 6 (339 s). The own checks of
that make all passed.

The clone was pulled to d2ca5cc, which also brings the ``trigger`` run's new
arm-while-armed case and the trigger proof (runs/rtl_repairs.rst), and ``make signoff
THREADS=8`` ran again from 02:10 to 02:53. No flow stage redid: the pulled commits change
only the testbench, the fault patch, the own checks' make file, CI and documents. The
second sign-off run gave:

::

   PASS  bench        19 of 19 items passed, 68 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  slack        66 of 66 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  lvs          11 of 11 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  faults       6 of 6 items passed, 154 s
   SIGNOFF PASS haarbank_lpc: 30 passed; not applicable: frozen, rebuilt, levels, record

and ``make signoff`` ended with status 0, every own check passing. runs/signoff.csv is
this run's ``--record``, committed as written.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - result
   * - final database ``build/flow/6_final.odb``
     - md5 eb63254b6fc7
   * - setup, ss, extracted
     - ``func_hi`` +0.065 ns, ``func_lo`` +0.542 ns, ``scan_shift`` +11.751 ns
   * - hold, ff
     - +0.069 ns in the functional modes, +0.049 ns in ``scan_shift``
   * - clock report, final database with sign-off's ss SPEF
     - ``clk_core`` 3.040 ns farthest register, 0.414 ns skew, SRAMs up to 2.925 ns;
       ``rxclk_i`` 2.434 / 0.267 ns; ``rxclk_t`` 2.473 / 0.268 ns; ``pclk`` skew
       0.237 ns; all 219 trunks at the rule, 6,037 met3 and met4 segments at its width,
       every pin on its wire
   * - routing
     - 2.876 m of wire, 465,853 vias, 0 violations, 0 antennas, 0 DRC, LVS clean (SRAMs
       as black boxes, density not checked)
   * - power and drop
     - 94.9 mW on ``workload``; IR drop 0.27% (4.88 mV on ``VGND``)
   * - mutants
     - 29 of 30 (28 by the design's own bench, 93.3%) and 19 of 20; survivors 5 and 111,
       both known
   * - coverage
     - lines 1,527 of 1,527 and branches 496 of 496
   * - spare cells (placed database)
     - 1,338 spares and ties in 116 groups, every logic cell within 140.4 um of a centre
   * - scan shift, final netlist
     - 9,543 flops in 9 chains, all shift; 123 spare flops with a tied clock left out
   * - reset check, synthesized and final netlist
     - all passed on both
   * - reset crossing check (seed 1)
     - 317 registers and 12 crossing words, 863,599 changes and 54,826 sampled loads
       checked, 84 reset falls inside the setup window
   * - bench figures
     - latency 8 core cycles in both modes (9,724 and 4,418 pairs), 12 to 13 cycles
       from the rx pins, 50 switches each way, no phase under 6.4 ns, no dword lost
       after a flush mark

runs/rel9_route.png is the layout picture from the GDS, made by flow/layout_picture.py as ``make route-picture`` runs it.

Rebuild from a clean checkout: rel10
------------------------------------

``rel10`` is ``make signoff THREADS=8`` of e267c4c in a clean clone whose build folder was
empty, started at 23:49 beside ``rel9``'s continuation. d2ca5cc was pulled into it at
02:11, during the ECO's first round, so that its sign-off reads the regenerated fault
patch; the pulled commits change no flow stage's input. Its databases are the same
files as ``rel9``'s:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - database
     - md5, ``rel9`` and ``rel10``
     - ``rel10`` done at
   * - ``1_synth.v``
     - 49c5915c
     - 
   * - ``3_place.odb``
     - 0e34ca5c
     - 
   * - ``3_scan.odb``
     - 01dfcec7
     - 
   * - ``4_cts.odb``
     - 0ee2bf16
     - 
   * - ``5_1_grt.odb``
     - b82fbb0b
     - 
   * - ``5_2_route.odb``
     - 173ab02d
     - 
   * - ``5_3_eco.odb`` (round 1)
     - c218bdb8
     - 02:51
   * - ``5_4_eco.odb`` (round 2)
     - 8da933c3
     - 03:42
   * - ``5_5_eco.odb`` (round 3) and ``6_final.odb``
     - eb63254b
     - 04:17
   * - ``6_final.v``
     - the same file
     - 04:17

Its logs give the same figures on the way: global route -0.091 ns (TNS -0.308 ns), the
first round's sessions 356 cells, and its route step's start 1 stopped at DRT-1231 on the
same four nets, and rounds 2 and 3 changed 42 and 7 cells. Its sign-off, at d2ca5cc,
gave the same verdict and figures as ``rel9``'s second one, and runs/signoff.csv came out
the same byte for byte; only the simulation time in sign-off's figures differed:

::

   PASS  drc          3 of 3 items passed, 1311 s
   PASS  faults       6 of 6 items passed, 81 s
   SIGNOFF PASS haarbank_lpc: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff`` ended at 05:06 with status 0, every own check passing on the final
database (clock report, floorplan, spares, scan shift, reset check on both netlists, reset
crossing check, bench figures and each failure test). The run took 5 h 17 min on 8
threads, beside ``rel9``'s continuation for its first 3 hours. With the pull, ``rel10`` is
not an untouched run of one commit, but every stage of it ran once, in order, from an
empty build folder.

Release run: rel11
------------------

``rel11`` is ``make signoff THREADS=8`` of 98507b4 in a clean clone whose build folder was
empty, started at 06:18 and left untouched to its end. 98507b4 differs from d2ca5cc only
in documents and run records, so it builds release 1.3. Every database is the same file
as ``rel9``'s and ``rel10``'s. The GDS differs only in the date stamps of its 503 library
and structure headers (compared record by record with those dates left out).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - database
     - md5, as ``rel9``'s
     - ``rel11`` done at
   * - ``1_synth.v``
     - 49c5915c
     - 06:20
   * - ``3_place.odb``
     - 0e34ca5c
     - 06:35
   * - ``3_scan.odb``
     - 01dfcec7
     - 06:36
   * - ``4_cts.odb``
     - 0ee2bf16
     - 06:43
   * - ``5_1_grt.odb``
     - b82fbb0b
     - 06:51
   * - ``5_2_route.odb``
     - 173ab02d
     - 08:08
   * - ``5_3_eco.odb`` (round 1, 356 cells)
     - c218bdb8
     - 09:25
   * - ``5_4_eco.odb`` (round 2)
     - 8da933c3
     - 10:15
   * - ``5_5_eco.odb`` (round 3) and ``6_final.odb``
     - eb63254b
     - 10:48

Its sign-off gave the same verdict, and runs/signoff.csv came out the same byte for
byte:

::

   PASS  lvs          11 of 11 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  faults       6 of 6 items passed, 82 s
   SIGNOFF PASS haarbank_lpc: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff`` ended at 11:34 with status 0, after 5 h 16 min, and every own check
passed on the final database. Among them, the clock report found all 219 trunks at the
rule, 6,037 segments at its width and every pin on its wire. The reset crossing check
(seed 1) checked 863,599 changes and 54,826 sampled loads, with 84 reset falls inside
the setup window, as in ``rel9``. The bench figures gave a latency of 8 core cycles in
both modes.

Commits after 98507b4 change the testbench, the trigger proof, sign-off's planted faults
and documents, and nothing that a flow stage reads. Run ``head-checks-1`` ran sign-off's
bench, gate simulation and faults checks at b4091bd, on copies of ``rel10``'s synthesized
netlist and final database, which are the same files as ``rel11``'s:

::

   PASS  bench        19 of 19 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 173 s
   PASS  faults       7 of 7 items passed, 206 s

CI at b4091bd ran the other checks whose inputs changed (lock, design, coverage, mutants,
the trigger proof and its failure test) and gave 19 passed, 0 failed. The sign-off's
layout checks were not run again at b4091bd.

Run ``head-checks-2`` took fce2ab9, whose bench adds cases for the event slot's
arbitration and the scanner's patch for the queue head's write (runs/tests.rst), in a
clean clone with a copy of the synthesized netlist of a rebuild in progress, which is
the same file as ``rel9``'s (md5 49c5915c). Sign-off's gate simulation passed every run
on it from three random starts and all ones; its part on the final netlist failed for
want of a final database and was not run:

::

   ERROR gatesim      12 of 13 items passed, 166 s
           error final/build: files.odb: there is no file build/flow/6_final.odb
   PASS  faults       10 of 10 items passed, 527 s

CI at fce2ab9 (``.ci/run`` on a clean clone, empty HOME) gave 19 passed, 0 failed, with
the bench check at 19 of 19 (29.4 s of RTL simulation over the twelve runs), coverage at
100% of lines and branches, and the mutant check at 29 of 30 and 19 of 20 with
survivors 5 and 111, as before. The layout checks were not run again at fce2ab9.

Run ``rel12`` is ``make signoff THREADS=8`` of d33043d in a clean clone with an empty
build folder, started at 04:20, with fce2ab9 pulled in at 05:45 during the detailed
route (the commits between change the bench, planted faults and documents, and no flow
stage's input). It was to give a full sign-off with fce2ab9's bench. Every database it
built is the same file as ``rel9``'s, and it was stopped in the second ECO round, with no
final database, because its end would have come after this work had to land:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - database
     - md5, as ``rel9``'s
     - ``rel12`` done at
   * - ``1_synth.v``
     - 49c5915c
     - 04:22
   * - ``3_place.odb``
     - 0e34ca5c
     - 04:39
   * - ``3_scan.odb``
     - 01dfcec7
     - 04:40
   * - ``4_cts.odb``
     - 0ee2bf16
     - 04:49
   * - ``5_1_grt.odb``
     - b82fbb0b
     - 05:02
   * - ``5_2_route.odb``
     - 173ab02d
     - 06:49
   * - ``5_3_eco.odb`` (round 1)
     - c218bdb8
     - 08:43
