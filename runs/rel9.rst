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

That is ``func_hi`` +0.061 ns against the first round's estimate of +0.123 ns. The session
sized or buffered 2 drivers from sign-off's loads and changed 41 cells in all, most of
them for slew. Not reached: the rest of round 2, round 3, fill and the final database,
the GDS, the views, sign-off and the own checks on the final database. The run was
stopped there at 23:26, when the session had to end.
