First pass to GDS
=================

The runs below took the RTL of 5e718f7 (frozen since) through every stage of the flow
in ``build/flow``, with 8 threads up to global routing and 14 for detailed routing.
Each stage read the checkpoint of the one before. Timing is ``func_hi`` at ss with 5%
OCV unless a line says otherwise; hold is at ff.

Placement
---------

Run ``place-3`` (outline 2,580 x 1,716 um) was the first with ``scan_en`` left free in
the flow. Its repair then buffered the scan enable, which had reached 9,480 pins
through one buffer, and repair on global-route parasitics went from 1,277 s on the old
database to about 2 minutes. It placed at 50.5% utilization, so the outline was
recomputed from its cells at 45% (the plan's outline table) and placement ran again as
``place-4``. Synthesis also stopped splitting the top's ports into single bits, because
sign-off's gate-level simulation could not bind the netlist to the testbench.

.. code-block:: text

   step timing-driven global placement: 1246 s
   wns func_hi 0.260 ns
   tns func_hi 0.000 ns
   utilization 45.3% (cells and taps 681061 um2, macros 1519579 um2, core 4862348 um2)
   wns func_lo 2.652 ns

Scan chains
-----------

The scan stage stitches 9,444 flops into nine chains by location: four on the core
clock (1,635, 1,635, 1,635 and 1,634 flops in vertical stripes), one each on
``rxclk_i`` and ``rxclk_t`` (901), ``pclk`` (1,095), ``clk_hi`` and ``clk_lo`` (4).
Each chain runs in 40 um bands from the south edge, where its ports are, with the
falling-edge flops first, and ends on a flop that reset clears and that is no
synchronizer's first stage. The stage took 64 s and left setup at +0.173 ns and hold at
+0.051 ns. The project's scan shift check passed every chain of its netlist
(``make scan-shift``, 80 s), and the four-state reset check passed on it too, with
``scan_out`` known once the core is ready.

Clock trees
-----------

The trees are now built by the stage itself from inverters (``clkinv_16``, 8 and 4),
with the sinks split at the median at every level and each clock gate tapped at the
tree level whose arrival matches its clock's ungated registers. The tree builder is no
longer called. The stage took 2 minutes. ``make clock-report`` at ss on placement
parasitics:

.. code-block:: text

   FAIL  clk_core  farthest register   3.657 ns  limit 3.50  u_fifo_t.s0_cv[1]$_DFFE_PN0P_/CLK
   PASS  clk_core  register skew       0.520 ns  limit 0.60  6539 register clock pins
   FAIL  clk_core  farthest SRAM       3.654 ns  limit 3.50  u_tracker.u_frames_t.u_sram/clk0
   PASS  rxclk_i   farthest register   2.197 ns  limit 3.00  u_fifo_i.u_drop_sync.g_hold.hold[11]$_DFFE_PN0P_/CLK
   PASS  rxclk_i   register skew       0.347 ns  limit 0.50  901 register clock pins
   PASS  rxclk_t   farthest register   2.156 ns  limit 3.00  u_fifo_t.entries[12]$_DFF_P_/CLK
   PASS  rxclk_t   register skew       0.302 ns  limit 0.50  901 register clock pins
   PASS  pclk      register skew       0.311 ns  limit 0.50  1095 register clock pins

The core clock still misses by 0.16 ns. Of its 3.66 ns, 1.08 ns is the mux (pin buffer
and gate 0.72, the OR into the root 0.36) and 0.62 ns is one second-level inverter that
drives 12 loads (0.51 pF), mostly the branches to the eight event-queue clock gates.
The next run should give those gates a branch of their own. The APB gates with fewer
than 30 registers drive them directly, which leaves 0.40 ns of slew on some ``pclk``
pins at ss. After the tree, repair inserted 159 hold buffers and left setup at
+0.132 ns and hold at +0.051 ns.

Global route
------------

Global routing on met1 to met4 finished without overflow at 25% usage (met1 30.7%,
met2 27.2%, met3 25.5%, met4 13.5%; 4.98 m of wire). On its parasitics setup fell to
-1.467 ns (TNS -568.2), mostly long nets in the tracker's rings that placement had
estimated short. Repair on those parasitics (134 s) brought it back:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - after repair
   * - setup WNS / TNS, ss (ns)
     - +0.132 / 0
     - -1.467 / -568.2
     - -0.286 / -0.944
   * - hold WNS, ff (ns)
     - +0.051
     - -0.009
     - +0.050

Antenna repair took 47 s and left no violation at global route (1,114 nets before).
2,127 pins still break the 0.75 ns slew limit. They lie on nets that a tie cell holds
constant through a few gates, which repair never buffers, so synthesis should sweep
that logic at the next RTL change. Six SRAM ``dout0`` pins exceed their Liberty load
limit of 0.03 pF (0.13 to 0.15 pF). Both stand in the pending list.

Detailed route
--------------

Detailed routing (``route-1``, 14 threads) needed 2,000 s and eleven passes to clear
44,676 violations, most of them met1 shorts in the dense middle of the band (16,951
after the second pass). Two antenna rounds followed, because the router's wires broke
72 nets' ratios that global routing had passed. Each round inserted diodes and routed
again from the start (830 s and 751 s), and after the second no violation and no
antenna was left:

.. code-block:: text

   step detailed_route: 2000 s
   [INFO ANT-0002] Found 72 net violations.
   step antenna round 1: 830 s
   [INFO ANT-0002] Found 2 net violations.
   step antenna round 2: 751 s
   [INFO ANT-0002] Found 0 net violations.
   routing violations: 0

The routed design has 3.74 m of signal wire and 611,412 vias. The finishing stage
filled every gap with decap and fill cells, and the GDS step placed every via of the
DEF. ``runs/route.png`` is the picture of that GDS (``make route-picture``).

The scan shift check passed all nine chains of the routed netlist (177 s), and the
four-state reset check passed on it as well (22 s).

Sign-off
--------

Run ``signoff-1`` is ``signoff run signoff/haarbank_lpc.toml`` in full (12 cores) on the
database and GDS of ``route-1``, in ``func_hi``, ``func_lo`` and ``scan_shift`` at the
three corners. Its verdict and the checks that failed:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 63 s
   OPEN  electrical   9 of 28 items passed, 372 s
   OPEN  slack        62 of 72 items passed, 377 s
   OPEN  gatesim      12 of 24 items passed, 423 s
   OPEN  clocks       41 of 45 items passed, 654 s
   FAIL  lvs          11 of 12 items passed, 1488 s
   FAIL  drc          3 of 4 items passed, 2685 s
   SIGNOFF FAIL haarbank_lpc (not signed off): 10 passed; failed: equiv, rtl, crossings, placement,
     macros, grid, routing, antenna, drc, lvs, corners, parasitics; open: gatesim, structure, power,
     ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Most checks passed outright: lock, design, size, bench, coverage, mutants, equivalence
with the synthesized netlist, RTL against the final netlist, crossings, grid, macros,
placement, routing (no marker, open or short), antennas, parasitics, corners,
constrained, exceptions, sdc, LVS and DRC (the SRAMs as the kit's black boxes, density
not checked). Each check in the FAIL list failed only on its old pending row, which
had listed it as not yet run, so the pending list now holds only what is open. The run
took 45 minutes, most of it DRC. What remains:

* ``slack``: setup in ``func_hi`` at ss is -0.310 ns on 117 endpoints (TNS -13.1),
  the tracker's ring scan pointer to its result vector, which global routing had
  already shown. In ``scan_shift``, hold fails by up to 1.23 ns on 226 endpoints. These
  are the D inputs of the crossings' first synchronizer stages, which shift mode times
  between trees whose latencies differ by about 1.4 ns (rx against core). Removal
  from ``rxrst_i_n`` and output hold at ``apb_prdata`` also fail in that mode.
* ``clocks``: 48 clock pins under the small APB clock gates reach 271 ps of slew at
  tt (limit 150 ps), and the clock mux's enable flops sit 2.47 ns from the shift
  clock's mean in ``scan_shift`` (limit 1.5 ns).
* ``electrical``: 2,811 pins over the slew limit on constant nets, and six SRAM
  ``dout0`` pins over their load limit.
* ``gatesim``, ``power`` and ``ir``: every run failed on the final netlist because
  the testbench still required ``scan_out`` to read zero, which stitched chains no
  longer do. The check was taken out of the testbench (the interface description now
  says the pins carry no function outside ``scan_shift``), and the three checks ran
  again as ``signoff-1b`` (``--only gatesim,power,ir,structure``). All four passed:
  every run from three random starts and all ones on both netlists, 98.0 mW in the
  ``workload`` run (an estimate, since the SRAMs have typical views only) and 0.27%
  (4.8 mV) of static drop with the supplies fed at the met5 strap ends.
* ``structure``: ``apb_paddr[1:0]`` are unread. The interface says they are ignored,
  so they are now allowed with that reason, and ``signoff-1b`` passed the check.

The timing ECO (``make eco``) ran on a copy of ``route-1``. Its own extraction read
setup at +0.009 ns where sign-off read -0.310 ns, so it repaired only hold (123 cells),
and its incremental detailed route stopped with DRT-1010 on non-orthogonal wires near
the port buffers. It was not applied. The stage now reads sign-off's SPEF of each
corner when given, which the next round needs before it can close setup.

The clock report on the routed database with sign-off's ss parasitics gave
``clk_core`` 3.869 ns of insertion and 0.794 ns of skew, and ``rxclk_i`` 0.591 ns of
skew, all over their limits, with 520 drivers left unannotated by that SPEF.
