Haarbank-LPC integration notes
==============================

Haarbank-LPC (``haarbank_lpc``) is a flat hard block in sky130hd. It takes the front
end's two deserialized link directions on its west edge, checks and tags them, and hands
a 176-bit stream to the capture buffer on its east edge, on a core clock that it muxes
from two synthesizer clocks and forwards as ``clk_core_o``. The host reaches it over
APB on the north edge, and the tester over nine scan chains on the south edge. What is
seen at the ports and registers is specified in the interface description (Haarbank-LPC
interface), and how the block is built in the plan (Haarbank-LPC plan). This document
gives what the chip needs to place, power, clock, reset and test the block.

These notes describe release 1.2, the flow of commit e201feb on main. Against release
1.1 it carries spare cells for metal-only fixes, keeps the trunk rule (double-width
wires on the clock trees' inner nets) into the final layout, times the clock mux's gate
enables in both functional modes and runs a third timing ECO round. Its release run
``release-6`` was one uninterrupted ``make signoff`` from a clean checkout, and sign-off
gave SIGNOFF PASS for ``haarbank_lpc`` in ``func_hi``, ``func_lo`` and ``scan_shift``,
with every own check passing (run record Release 1.2). Its final database (md5
fc32b4d95525) is the same file as that of ``spares-5``, the continued build on which the
flow closed. Every measured figure below was read from ``release-6``. ``python3
scripts/integration_figures.py BUILD`` prints each measured figure of these notes from a
build folder, section by section, and exits with an error on any figure that it cannot
read.

Release 1.1 (commit 35d23cc, run ``release-3``) stays buildable from its commit.
What changes for the chip between the two is listed first.

Changes from release 1.1
------------------------

We compared the hand-off files of ``release-6`` with those of ``release-3``
(``integration_figures.py --against``):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.2 (``release-6``) against release 1.1 (``release-3``)
   * - outline, pins, supply pins
     - The same. The pin maps are equal, and the abstracts have the same outline, pin
       shapes and obstructions.
   * - antenna areas in the abstract
     - Differ on 34 signal pins (23 of them ``rx_t_*`` inputs, the others
       ``apb_paddr[5:2]``, ``apb_pwdata[0]``, ``[1]``, ``[5]``, ``cap_stream[130]``,
       ``rx_i_data[23]`` and ``scan_in[3:2]``), since the cells on those port nets differ.
       The chip's antenna check must read the release 1.2 abstract.
   * - macros
     - The same masters, orientations and places.
   * - scan chains
     - The same flip-flops in each chain, with the same lengths and clocks, but 13 of
       them stand at another place in their chain's order (chains 0, 2, 3, 4, 5 and 6).
       Patterns must be made from the release 1.2 chain file.
   * - hand-off SDCs
     - The functional SDCs no longer hold the clock mux's gate enables by case analysis
       (see Clocks). Apart from that the commands are the same and only the numbers differ.
   * - core clock
     - About 0.2 ns later. The mean arrival at the core registers is 1.97 ns at ss
       against 1.80 ns (see Clocks).
   * - spare cells
     - 1,063 spares and 231 tie cells, where release 1.1 has none (see Spare cells).

The netlist, the GDS, the parasitics and the timing models belong to a new layout, placed
with the spares and routed afresh, so none of release 1.1's views can stand in for them.

Outline and pins
----------------

The die is 2,737 x 1,812.6 um (4.961 mm2) with its origin at the lower left corner. The
core sits 10 um inside it (10.12 um west and east, 10.88 um south and 11.96 um north,
on the row grid). Pins are on met2 on the north and south edges and on met3 on the west
and east edges. Each edge has a window that the floorplan derives from the macro rows,
and the pins are placed inside it.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 20 20

   * - edge
     - ports
     - layer
     - pins
     - window (um along the edge)
     - pins placed (um, ``release-6``)
   * - west
     - ``rx_i_data``, ``rx_i_k``, ``rx_i_cv``, ``rx_i_valid``
     - met3
     - 81
     - y 913.25 to 1,377.6
     - y 914.3 to 1,023.1
   * - west
     - ``rx_t_data``, ``rx_t_k``, ``rx_t_cv``, ``rx_t_valid``
     - met3
     - 81
     - y 448.9 to 913.25
     - y 537.5 to 740.2
   * - east
     - ``cap_stream``, ``cap_trigger``, ``cap_flush``, ``clk_core_o``
     - met3
     - 183
     - y 448.9 to 1,377.6
     - y 534.8 to 1,205.3
   * - north
     - the five clocks, the four resets and every ``apb_`` port
     - met2
     - 91
     - x 1,243.0 to 1,623.0
     - x 1,243.2 to 1,622.2
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - met2
     - 20
     - x 1,996.1 to 2,706.88
     - x 1,996.6 to 2,014.1

The west windows lie between the two macro rows, the north window between the two
halves of the event queue, and the south window east of the connection table. The
windows are those that the floorplan stage logged when it placed the pins. The placed
spans were read from the pin map, and the abstract's pin shapes and the final database's
pins give the same span and count for every bus. The position of every pin, by bus, is
in the view ``haarbank_lpc_pins.txt``, and its exact shape in the abstract.

The abstract
~~~~~~~~~~~~

The abstract LEF blocks nwell, pwell, li1 and met1 to met5 over the whole outline, so
nothing of the chip may route over the block on any layer. Only the pins are open. Each
signal pin carries the antenna gate and diffusion areas of the cells on its port net
(the port buffer, and a diode where the router placed one), so that the chip's antenna
check sees what a wire into the pin is connected to. The metal of the block's own side of
the port net is not stated as a partial area. Every port has a buffer or an output
driver right behind its pin, except ``apb_paddr[1:0]``, which are not read
(``release-6``, sign-off's port table).

Supply
------

The rails are ``VPWR`` and ``VGND`` at 1.8 V nominal. The block's grid has met1 rails,
met4 straps and met5 straps, and the macros' ``vccd1`` and ``vssd1`` join it. The supply
pins are the ends of the horizontal met5 straps on the west and east edges, 1.6 um wide
and 4 um deep, every 27.2 um per net (``release-6``, the same as in release 1.1):

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first strap centre (um)
     - last strap centre (um)
   * - ``VPWR``
     - 65, each with a pin at both ends
     - y 38.08
     - y 1,778.88
   * - ``VGND``
     - 66, each with a pin at both ends
     - y 24.48
     - y 1,792.48

Since met5 is blocked over the outline, the chip's grid cannot cross the block. It must
reach the strap ends from the west and the east, and every pin should be fed, because
sign-off's drop assumes a source at each of them.

Power and drop assumed by sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measured the static drop with an ideal source at each of the 262 strap ends
(``signoff/power.toml``), at the power of the testbench's ``workload`` run in ``func_hi``
at the typical corner, with 6 mW added for each 512x32 macro and 4 mW for each 256x32
macro. The specification's limit is 3% per rail.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, ``workload`` (estimate, typical SRAM views)
     - 95.3 mW, of which 43.6 mW in the macros
     - ``release-6``
   * - static drop, ``VPWR``
     - 0.27% (4.87 mV)
     - ``release-6``
   * - static drop, ``VGND``
     - 0.27% (4.85 mV)
     - ``release-6``

These drops are the block's own, from its pins inward. The chip's grid adds its drop up
to those pins, so the two must be budgeted together at the chip level.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - pin
     - source
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
   * - ``clk_hi``
     - synthesizer
     - 78.125 MHz, core clock
     - 78.125 MHz, mux side only
     - 20 MHz shift clock
   * - ``clk_lo``
     - synthesizer, asynchronous to ``clk_hi``
     - 39.0625 MHz, mux side only
     - 39.0625 MHz, core clock
     - 20 MHz shift clock
   * - ``rxclk_i``, ``rxclk_t``
     - front end, spread downward
     - 75 MHz (13.33 ns)
     - 37.5 MHz (26.67 ns)
     - 20 MHz shift clock
   * - ``pclk``
     - host
     - 50 MHz
     - 50 MHz
     - 20 MHz shift clock
   * - ``clk_core_o``
     - the block's clock mux
     - ``clk_hi``
     - ``clk_lo``
     - the shift clock

Both synthesizer clocks must run in both functional modes. Each side of the mux stops
and starts on its own clock's falling edges, and each side's reset synchronizer needs
its own clock to release, so a stopped clock stalls a switch or the release of
``rst_n``.

``clk_core_o`` is the core clock after the mux, forwarded to the capture buffer. The
port budgets of the east pins count from the mean clock arrival at our registers, so the
capture buffer must be balanced to that mean, not to ``clk_core_o``. The forwarded clock
arrives slightly after the mean. The figures below are rising edges with the ports
driven by a ``buf_4`` and ``clk_core_o`` loaded with 10 fF, taken from the headers of
the hand-off SDCs (the first row from ``scan_shift``, where the shift clock takes the
same path from the ``clk_hi`` pin). The second and the last row are differences of those
header figures. The last column gives release 1.1 for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60 (``release-6``)
     - ff_n40C_1v95 (``release-6``)
     - ss_100C_1v60 (``release-3``)
   * - ``clk_hi`` pin to ``clk_core_o`` pin
     - 3.38 ns
     - 1.31 ns
     - 3.16 ns
   * - ``clk_hi`` pin to the mux output
     - 0.95 ns
     - 0.34 ns
     - 0.93 ns
   * - mux output to ``clk_core_o`` pin
     - 2.43 ns
     - 0.97 ns
     - 2.23 ns
   * - mux output to the mean of the core registers
     - 1.97 ns
     - 0.79 ns
     - 1.80 ns
   * - ``clk_core_o`` after that mean
     - 0.46 ns
     - 0.18 ns
     - 0.43 ns

A capture buffer clocked from ``clk_core_o`` therefore sees its clock at least this much
later than our registers, plus its own tree. That adds to its setup margin and takes from
its hold margin, and the hold slack at the east pins below says how much is left. In
``func_lo`` the figures from the mux output on are the same.

The core clock is later than in release 1.1, mostly because its tree has a sixth level
on the placement with the spares, and a little because its inner nets keep the trunk
rule. The project's clock report on the final database with sign-off's ss SPEF gives an
insertion delay of 3.269 ns to the farthest core register and a skew of 0.506 ns
(``release-6``), against 3.050 and 0.416 ns in ``release-3``, within the specification's
3.5 and 0.6 ns. The run record Clock trunk rule, timed mux enables and the ECO's sizing
traces the difference stage by stage.

The clock mux's gate enables are now timed by sign-off in both functional modes, since
the functional SDCs no longer set case analysis on the gates' GATE pins. The closest is
the ``clk_hi`` side's gate, with setup +2.488 ns in ``func_lo`` at ss and hold +7.284 ns
at ff (``release-6``). The run record Clock trunk rule, timed mux enables and the ECO's
sizing gives the table of both gates in both modes and corners. A chip-level run with the
hand-off SDCs times these paths as well.

Switching the core clock
------------------------

The core clock is ``clk_hi`` after ``rst_n``. The host switches it only after the link
has changed rate and the front end's rx clocks run at the new rate:

1. Write ``MODE`` (offset 0x008) with bit 0 set to the target (0 ``func_hi``,
   1 ``func_lo``).
2. Read ``MODE`` until bit 9 (command pending) is 0. Bit 8 then shows the mode now
   running.

A command for the mode already running completes at once. ``presetn`` does not change
the mode, and ``rst_n`` returns the block to ``func_hi``.

During the switch the capture buffer sees the following. ``clk_core_o`` stops low after
a whole high phase of the old clock and starts again with a whole high phase of the new
one, so no phase is shorter than 6.4 ns (sign-off's bench run ``switch``, ``release-6``).
The pause is at most about 102 ns from ``func_hi`` to ``func_lo`` and 90 ns the other
way. Pairs that arrive while the FIFOs are full are dropped and counted (counters 10 and
11). Once the new clock runs, both FIFOs flush, and the first pair of each direction
written after its flush leaves with its bit of ``cap_flush[1:0]`` set (bit 0 for ``i``,
bit 1 for ``t``) in the cycle of its lanes. The two bits come in different cycles,
because the directions are independent. From the marked pair on, nothing of that
direction is lost, and the direction's frame, descrambler, CRC and CONT state start
afresh at it, as after reset. A frame that was open across the switch is therefore cut,
and the capture buffer should treat each ``cap_flush`` bit as the restart of its
direction's stream. The run record Clock switching gives the figures of 50 switches each
way for release 1.1 (``release-3``).

Resets
------

All four resets are active low and released through a synchronizer in each domain they
reset, so release needs that domain's clock running. ``rst_n``, ``rxrst_i_n`` and
``rxrst_t_n`` are asserted asynchronously. ``presetn`` is taken at falling ``pclk`` edges,
so ``pclk`` must also run while it is low, and the APB side enters reset two ``pclk``
cycles after the pin falls.
At power-up we assert all four with every clock running, release them in any order, and
then read ``STATUS`` (offset 0x00C) until the access ends without ``apb_pslverr`` and
bit 0 (core ready) is set. After ``rst_n`` the core clears its connection table for
about 520 core cycles, and until then the FIFO write sides drop and count pairs and every
APB access but ``ID`` ends with ``apb_pslverr``.

Each reset can also be used alone. Its full effect at the ports is in the interface
description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what the chip sees
   * - ``rst_n``
     - The core clock returns to ``clk_hi``, the east lanes read NONE, both directions are flushed and marked again, and APB accesses end with ``apb_pslverr`` until the core is ready.
   * - ``presetn``
     - The APB registers return to their reset values and these cross to the core, so the trigger is disarmed and ``CTRL.sata`` is 0 (SAS). The clock mode stays, and no pair is dropped.
   * - ``rxrst_i_n``, ``rxrst_t_n``
     - That direction ignores its pairs, its read side flushes, and its first pair after release is marked on ``cap_flush``. The other direction is untouched.

Scan test
---------

The block has nine chains of scan flip-flops stitched by location, each on one clock
tree. The tester drives all five clock pins with one 20 MHz shift clock, holds
``scan_mode`` high and the four resets high (inactive) for the whole test, and raises
``scan_en`` for shifting. The interface description, section Scan test, gives every pin
during the test. Only ``scan_out`` is compared while shifting. The functional inputs can
stay static then, since every flip-flop takes its scan input, and they carry the
pattern's values only for a capture edge. ``scan_mode`` bypasses the reset
synchronizers, so a reset asserted during the test clears the chains at once.

Entering the test needs no more than this. The block comes out of reset as at power-up,
and the pins then take their test values. Whatever the core clock does while
``scan_mode`` rises does not matter, because the first load sets every flip-flop.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` to ``scan_out`` bit)
     - clock tree
     - flip-flops (``release-6``)
   * - 0, 1, 2
     - ``clk_core``
     - 1,635 each
   * - 3
     - ``clk_core``
     - 1,634
   * - 4
     - ``rxclk_i``
     - 901
   * - 5
     - ``rxclk_t``
     - 901
   * - 6
     - ``pclk``
     - 1,095
   * - 7
     - ``clk_hi`` (clock mux enables)
     - 4
   * - 8
     - ``clk_lo`` (clock mux enables)
     - 4

A full load takes 1,635 shift cycles, 81.75 us at 20 MHz, for 9,444 flip-flops. Every
chain ends on a rising-edge flip-flop, so ``scan_out`` changes after the rising edge of
the shift clock. The chain order, which the tester's patterns need, is in the view
``haarbank_lpc_scan_chains.txt``, one flip-flop a line from ``scan_in`` to
``scan_out``. The order differs from release 1.1's, as listed above. The 119 spare
flip-flops are in no chain while their clock pin is tied, and a fix that uses one adds
it to its domain's chain (see Spare cells), which changes that chain's length and order.
Capture cycles with ``scan_mode`` high are not a mode of their own in sign-off, so their
timing at 20 MHz is not checked.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the ports, with
each port driven as by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF. A budget is the
part of the period that the outside takes, and the minimum is 0 ns everywhere.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
   * - ``rx_i_*``, ``rx_t_*`` in
     - own rx clock
     - 6.0 ns
     - 12.0 ns
     - 10.0 ns
   * - ``cap_*`` out
     - ``clk_core``
     - 5.1 ns
     - 10.2 ns
     - 10.0 ns
   * - ``apb_*`` in and out
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
     - 10.0 ns
   * - ``scan_in`` in
     - its chain's clock
     - 2.0 ns
     - 2.0 ns
     - 10.0 ns
   * - ``scan_out`` out
     - shift clock
     - not timed
     - not timed
     - 10.0 ns
   * - resets
     -
     - asynchronous
     - asynchronous
     - held inactive

In ``scan_shift`` every port is timed against the one shift clock. The hand-off SDCs
carry these budgets as plain numbers, with the mean arrival of each clock at that corner
folded in. Read alone with the hand-off netlist and SPEF in OpenSTA, they give this
worst slack at the ports (in ns, ``release-6``).

.. list-table::
   :header-rows: 1

   * - ports
     - ``func_hi`` setup, ss
     - ``func_hi`` hold, ff
     - ``func_lo`` setup, ss
     - ``func_lo`` hold, ff
   * - ``rx_i`` in
     - +4.727
     - +0.325
     - +11.717
     - +0.325
   * - ``rx_t`` in
     - +4.581
     - +0.083
     - +11.571
     - +0.083
   * - ``apb`` in
     - +1.458
     - +0.193
     - +1.108
     - +0.193
   * - ``apb`` out
     - +8.879
     - +0.175
     - +8.529
     - +0.175
   * - ``cap`` out
     - +4.288
     - +0.256
     - +11.638
     - +0.256

Sign-off's own port figures differ from these. We compared them over every port group,
in ``func_hi``, ``func_lo`` and ``scan_shift`` at ss and ff, for setup and for hold. The
hand-off side is the worst slack per group that each of the six SDCs gives when read
alone (``logs/7_sdc_check_*.txt``), and that of the four timing models. The models'
constraint and delay tables are evaluated by ``integration_figures.py`` with the same
port delays as the SDC of the mode and corner and 10 fF on each output, not by a timer.
The sign-off side is the worst of the per-endpoint slacks that sign-off's timing check
wrote for that mode and corner, taking the paths that start at an input of the group or
end at an output of it. Sign-off keeps only the worst path to each endpoint, so a port
path that is not the worst at its register is not in its list. The table gives the
view's slack less sign-off's, in ns, so a positive figure means that the view is the
more optimistic (``release-6``).

.. list-table::
   :header-rows: 1

   * - ports
     - SDC, ss
     - SDC, ff
     - model, ss
     - model, ff
   * - ``rx_i`` in
     - +0.097 to +0.149
     - +0.042 to +0.053
     - +0.292 to +0.301
     - +0.110 to +0.118
   * - ``rx_t`` in
     - +0.115 to +0.149
     - +0.044 to +0.053
     - -0.076 to +0.388
     - -0.022 to +0.144
   * - ``apb`` in
     - +0.124 to +0.149
     - +0.049 to +0.053
     - +0.001 to +0.609
     - +0.023 to +0.203
   * - ``apb`` out
     - -0.149 to -0.124
     - -0.053 to -0.049
     - -0.117 to +0.128
     - -0.045 to +0.041
   * - ``cap`` out
     - -0.149 to -0.098
     - -0.053 to -0.040
     - -0.250 to +0.258 (``func_hi``)
     - -0.088 to +0.089 (``func_hi``)
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in
     - +0.099 to +0.149
     - +0.040 to +0.055
     - +0.151 to +0.298 (``func_hi``)
     - +0.068 to +0.124 (``func_hi``)
   * - ``scan_out`` out (``scan_shift``)
     - -0.149 to -0.126
     - -0.053
     - no model
     - no model
   * - resets, setup side (``func_hi`` and ``func_lo``)
     - 0.000
     - 0.000
     - not compared
     - not compared

The SDCs are optimistic on every input, by at most 0.149 ns at ss and 0.055 ns at ff,
and pessimistic on every output, by at most 0.149 ns at ss and 0.053 ns at ff. That is
about 5% of each clock's mean arrival, because sign-off's SDC names a reference register
near the mean instead of a number, and the 5% OCV derate then applies to that register's
clock path as well. The mean arrivals in the SDC headers are the same as sign-off's own
clock arrival figures, to the 0.1 ps that the headers give, for every clock at ss and
ff. Sign-off's port skew check finds the port registers at most 0.156 ns from the mean
in the functional modes (``pclk`` at ss) and 0.651 ns in ``scan_shift``. The reset
figures are the same because neither side sets a delay on those ports.

The models carry no OCV derate and no driving cell, so they depart further, most on long
input paths. The largest group difference is 0.609 ns on the APB inputs in ``func_lo``
at ss, where the model's worst is +1.593 ns and sign-off's +0.984 ns, both on
``apb_paddr[8]`` (sign-off's path ends at the read data register ``apb_prdata[26]``). On
the ``rx_t`` hold side the models are the more pessimistic, by up to 0.076 ns at ss
(``rx_t_cv[6]``), and at ff the model leaves ``rx_t_cv[6]`` only +0.017 ns of hold. The
models refer the core-clock ports (``cap_*`` and the scan inputs of the core chains) to
``clk_hi`` or ``clk_lo`` rather than ``clk_core``. We compared them in ``func_hi`` only,
adding the ``clk_hi`` to mux output delay of the ``scan_shift`` SDC headers, because no
view gives that delay on the ``clk_lo`` side. The chip must apply its own OCV derate to
the models.

Sign-off meets setup and hold at every port in all three modes. The closest port hold is
``rx_t_data[2]`` at +0.039 ns in ``func_hi`` and ``func_lo`` at ff, and in
``scan_shift`` it is ``apb_prdata[5]`` at +0.144 ns at ff (``release-6``). In release 1.1
the closest were ``scan_in[3]`` at +0.048 ns (``scan_shift``) and ``rx_t_data[26]`` at
+0.059 ns (``func_hi``), so the ``rx_t`` inputs leave 20 ps less hold margin now.

Memories
--------

The six macros are sky130 OpenRAM macros on the core clock. Only port 0 is used, and
port 1 is held off. They stand where release 1.1 has them (``release-6``).

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 16 18

   * - instance
     - macro
     - orientation
     - lower left (um)
     - use
   * - ``u_tracker.u_frames_i.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MY
     - 10.1, 1,397.6
     - outstanding frames ``i``
   * - ``u_evq.u_ram_lo.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 549.9, 1,378.6
     - event queue, low half
   * - ``u_evq.u_ram_hi.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 1,633.0, 1,378.6
     - event queue, high half
   * - ``u_tracker.u_frames_t.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R180
     - 10.1, 31.4
     - outstanding frames ``t``
   * - ``u_tracker.u_table_lo.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MX
     - 549.9, 12.4
     - connection table, low half
   * - ``u_tracker.u_table_hi.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MX
     - 1,293.0, 12.4
     - connection table, high half

The macros' views limit what can be claimed about them:

- Their Liberty is typical only (TT, 1.8 V, 25 C). Timing uses it at every corner with a
  10% derate, so every figure that involves a macro is an estimate, and so is the power
  figure above. No port path goes through a macro.
- The Liberty limits the address and mask pins to 40 ps of slew, which no cell meets.
  Sign-off holds these pins (both ports' address pins and the write masks, 128 in all)
  to the SDC's 0.75 ns instead (``[[timing.macro_pin]]``).
- The kit's LEF has no antenna values, so the flow uses a copy with a gate area on every
  input pin.
- DRC and LVS take the macros as the kit's black boxes.

Hand-off views
--------------

``make views`` builds every view into ``build/flow/handoff/`` (``BUILD`` selects another
build) from ``6_final.odb``, the database that ``make signoff`` signs. No view is
committed. The views of release 1.2 are those that ``release-6`` built at commit
e201feb, and every figure in this section is from those. A build of a later checkout whose flow has changed
is not release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - view
     - corner, mode
     - how it is made
   * - ``haarbank_lpc.gds``
     - 
     - the final DEF streamed out with the kit's cell and SRAM layouts (``flow/gds.py``)
   * - ``haarbank_lpc.lef``
     - 
     - ``write_abstract_lef -bloat_occupied_layers``, with the antenna areas of each signal pin added (``flow/handoff.tcl``)
   * - ``haarbank_lpc_pins.txt``
     - 
     - every port bus and supply net by edge and layer, with the span of its pins (``flow/handoff.tcl``)
   * - ``haarbank_lpc_scan_chains.txt``
     - ``scan_shift``
     - the chains as the scan stage stitched them (``flow/scan.tcl``)
   * - ``haarbank_lpc.v``, ``haarbank_lpc.pg.v``
     - 
     - sign-off's netlist of the final database, without and with supply pins, with the spare cells and their ties but without taps, decap and fill
   * - ``haarbank_lpc_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - each extraction corner
     - sign-off's own extraction with the kit's maximum, nominal and minimum rules, from ``signoff run ... --only parasitics`` on this database (``flow/handoff_parasitics.py`` checks that sign-off read this very file)
   * - ``haarbank_lpc_MODE_CORNER.sdc``
     - ``func_hi``, ``func_lo``, ``scan_shift`` at ss_100C_1v60 and ff_n40C_1v95
     - the mode's SDC read on the extracted layout at that corner and written back as plain SDC, with each port delay as a number (``flow/handoff_sdc.tcl``)
   * - ``haarbank_lpc_MODE_CORNER.lib``
     - ``func_hi``, ``func_lo`` at ss_100C_1v60 and ff_n40C_1v95
     - ``write_timing_model`` in a session with that corner alone, on its SPEF, with the clocks and case analysis of the mode's SDC and no driving cell (``flow/handoff_liberty.tcl``)

There is one SDC for each mode and corner, because each port delay includes the mean
clock arrival at that corner (1.97 ns for the core clock at ss and 0.79 ns at ff). Each
file states those arrivals in its header and sets its units. It names ports and leaf
pins of the hand-off netlist, and it needs the kit's Liberty of its corner and the
SRAMs' Liberty for its library cell names. Latencies are those of OpenSTA, which counts
the core clock's from the mux output, where the SDC creates it. A tool that adds a
generated clock's source latency will place the core clock later (0.95 ns at ss) and
must be told so. OpenSTA itself prints warning 1062 when it times a functional SDC (the
generated clock ``clk_core`` has no path from its master clock), and starts the core
clock at the mux output for that reason. Sign-off's timing prints the same warning.

``make views`` reads each SDC alone in OpenSTA with the hand-off netlist and fails on any
message, an unmatched object included, and it reads each timing model alone as well.
Their reports are ``logs/7_sdc_check_*.txt`` and ``logs/7_lib_check_*.txt``. Each of the
six SDCs and four models of ``release-6`` was read with no message.

The timing models have no OCV derate, since the chip applies its own, and no arcs
through the macros' typical views reach a port. They are written without a driving
cell, so each arc starts from a sharp edge at its pin, and the chip's own drivers add
the effect of their slew. With a ``buf_4`` on ``clk_hi`` and 10 fF on ``clk_core_o``,
for example, the path to ``clk_core_o`` takes 3.38 ns at ss (the ``scan_shift`` SDC
header). The rising-edge arc from ``clk_hi`` to ``clk_core_o`` in the ``func_hi`` model
at ss gives 3.106 ns at 10 fF, interpolated between the table's 3.09 ns at 6.68 fF and
3.16 ns at 24.4 fF.

``clk_core_o`` appears in the models as an output launched by ``clk_hi`` (``func_hi``)
or ``clk_lo`` (``func_lo``), not as a clock, so a chip-level tool does not propagate a
clock through it. At the chip level, create a generated clock on our ``clk_core_o`` pin
with the latency given under Clocks, or time the capture buffer flat with our netlist
and SPEF.

Spare cells
-----------

The layout carries groups of unused cells so that a logic fix after tape-out costs only
metal masks (Haarbank-LPC plan, section Spare cells). The flow places them after the
timing-driven global placement, and detailed placement legalizes them with everything
else. In ``release-6`` there are 1,063 spare cells in 112 groups and 231 tie cells
(``conb_1``) that hold their inputs. All 1,294 carry dont_touch on the final database,
no spare is used, and every output and diode pin is open.

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 28

   * - groups
     - number
     - cells in each group (``sky130_fd_sc_hd__``)
     - where (group centre)
   * - ``band002`` to ``band170``
     - 101
     - one each of ``sdfrtp_1``, ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``, ``diode_2``, and 2 ties
     - on a lattice over the logic band, points without logic dropped
   * - ``rxi``, ``rxt``
     - 2
     - 22 cells: 3 ``sdfrtp_1``, 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``buf_4``, 4 ``diode_2`` and 4 ties
     - among each rx clock's registers with a reset (1,047, 1,227 um and 1,183, 1,151 um)
   * - ``status``, ``pclk``
     - 2
     - 22 cells, as ``rxi``
     - the pclk side of the status crossing (1,620, 1,280 um) and the densest pclk registers (1,627, 1,083 um)
   * - ``apb``
     - 1
     - 47 cells: 6 ``sdfrtp_1``, 4 ``inv_2``, 5 ``nand2_2``, 3 ``nor2_2``, 4 ``a21oi_2``, 3 ``o21ai_2``, 2 ``mux2_2``, ``xor2_2``, 4 ``buf_4``, 8 ``diode_2`` and 7 ties, sized for the trigger interrupt's change
     - beside the registers behind ``apb_prdata`` and ``apb_irq`` (1,482, 1,457 um)
   * - ``chan138`` to ``chan143``
     - 6
     - 8 cells: ``inv_2``, ``nand2_2``, ``mux2_2``, 2 ``buf_4``, 2 ``diode_2`` and a tie
     - on rows inside the channels between the SRAMs, beside their pin drivers

In all there are 119 ``sdfrtp_1``, 119 ``inv_2``, 120 ``nand2_2``, 112 ``nor2_2``, 109
``a21oi_2``, 108 ``o21ai_2``, 113 ``mux2_2``, 5 ``xor2_2``, 121 ``buf_4`` and 137
``diode_2``. A spare is named ``spare_<group>_<kind>_<n>`` (for example
``spare_band012_nand2_1`` or ``spare_apb_sdfrtp_4``) and its tie ``spare_<group>_tie_<n>``.
Each group's gates share one tie, and each of the 119 spare flops has a tie of its own,
so a fix that takes a flop changes no other spare's tie net. Every input is tied,
``RESET_B`` high and every other input (``CLK``, ``D``, ``SCD`` and ``SCE`` included)
low.

A metal-only fix uses them as follows. It clears dont_touch on the spares that it takes
and on the tie nets that it changes, since odb refuses to disconnect a pin of a
dont_touch cell or net, takes those inputs off their tie and wires them to the logic,
and sets dont_touch again on what stays tied. A new wire should stay within about 150 um
of the spare. A used flop takes its clock from a leaf net of its domain's tree and joins
that domain's scan chain through ``SCD`` and ``SCE``, so the chain file and the tester's
patterns change with the fix. A new input wire that breaks the antenna rule takes one of
the group's diodes, because a metal-only change cannot add a cell. The base layers, the
grid on met5 and the ports stay as they are, so the abstract's outline and pin shapes do
not change. Release 1.3's trigger interrupt was first planned as such a fix; it is now
part of release 1.3's RTL and is laid out with it.

The plan gives every logic cell a group centre within 150 um (Manhattan), and
``make spares`` checks that on the placed database: there the farthest of 53,387 logic
cells is 140.7 um from a centre (``release-6``). Cells added after placement are not held
to it. On the final database of ``release-6``, 5 of its 55,071 logic cells lie beyond
150 um: three hold delay cells that the tree stage added near the west edge
(``hold23503``, ``hold23508`` and ``hold23515``, ``dlygate4sd3_1`` at about 160, 680 um,
up to 173.2 um from a centre) and two wire repeaters that the scan stage added
(``wire23177`` and ``wire23194``, ``buf_16`` near 1,660, 600 um, up to 159.6 um). A fix on
those nets needs a longer wire to its spare.

Sign-off state
--------------

The sign-off of ``release-6`` gave SIGNOFF PASS for ``haarbank_lpc`` in ``func_hi``,
``func_lo`` and ``scan_shift``, with 28 checks passed and lock, frozen, rebuilt, levels,
faults and record not applicable. The project's own checks all passed on the same final
database (run record Release 1.2). Against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``release-3`` (release 1.1)
     - ``release-6`` (release 1.2)
   * - setup, ``func_hi``, ss
     - +0.057 ns, worst from ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[4]``
     - +0.111 ns, worst from ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[5]``
   * - setup, ``func_lo``, ss
     - +0.865 ns, from ``apb_paddr[5]``
     - +0.984 ns, from ``apb_paddr[8]``
   * - hold, ff
     - +0.059 ns in the functional modes, +0.031 ns in ``scan_shift``
     - +0.035 ns in the functional modes, +0.030 ns in ``scan_shift``
   * - removal, ff (functional modes)
     - +0.053 ns
     - +0.068 ns
   * - slew
     - 0 pins over in every mode and corner, worst ``u_evq.u_ram_hi.u_sram/addr0[8]`` at 0.125 ns (ss) against 0.75 ns
     - 0 pins over in every mode and corner, worst ``u_evq.u_ram_hi.u_sram/addr0[8]`` at 0.125 ns (ss) against 0.75 ns
   * - capacitance
     - 0 pins over in every mode and corner, worst ``u_tracker.u_table_lo.u_sram/dout0[15]`` at 15.34 fF (ss) against 27.56 fF
     - 0 pins over in every mode and corner, worst ``u_tracker.u_table_lo.u_sram/dout0[10]`` at 18.16 fF (ss) against 27.56 fF
   * - ``clk_core``, farthest register / skew (clock report, ss, sign-off's SPEF)
     - 3.050 / 0.416 ns
     - 3.269 / 0.506 ns
   * - ``rxclk_i``, the same
     - 2.446 / 0.381 ns
     - 2.454 / 0.397 ns
   * - ``rxclk_t``, the same
     - 2.773 / 0.365 ns
     - 2.493 / 0.340 ns
   * - ``pclk`` skew, the same
     - 0.289 ns
     - 0.274 ns
   * - clock trunks (clock report)
     - no trunk rule
     - all 251 nets between tree drivers under the rule, every pin joined by its wire

The ``scan_shift`` constraints hold the four resets inactive, as the tester does, so
that mode has no removal check from the resets. The macro figures rest on typical
views, as said above, and DRC and LVS do not look inside the macros. Static timing now
covers the enable paths into the clock mux's gates, but the switch itself is checked
only by simulation without delays, so a glitch or a short pulse that the gates' and
the OR's own delays could make where one clock stops and the other starts is not covered
(see the run record Clock switching).
