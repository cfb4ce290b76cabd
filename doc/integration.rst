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

These notes describe release 1.3, the RTL and flow of commit d2ca5cc on main as laid out
by run ``rel9``. Against release 1.2 it adds the trigger interrupt on ``apb_irq``,
repairs five faults of the RTL and tightens the reset rules, and its layout is new.
``rel9`` was ``make signoff THREADS=8`` in a fresh clone. The make stopped on faults of
the new RTL and of the flow, and once when its session ended, and went on in the same
clone after each mend was pulled, keeping every stage whose inputs had not changed. The
RTL and the flow scripts are the same from b121685, the last mend, to d2ca5cc (run record
Layout of release 1.3's RTL with the destination-reset repair). The final database of
``rel9`` (md5 eb63254b6fc7) gave SIGNOFF PASS at its second sign-off (see Sign-off
state). Every measured figure below was read from ``rel9``. ``python3
scripts/integration_figures.py BUILD`` prints each measured figure of these notes from a
build folder, section by section, and exits with an error on any figure that it cannot
read.

Release 1.2 (commit e201feb, run ``release-6``) stays buildable from its commit.
What changes for the chip between the two is listed first.

Changes from release 1.2
------------------------

The build of ``release-6`` was not available, so ``integration_figures.py --against``
could not be run and the hand-off files of ``rel9`` were not compared file by file with
those of release 1.2. The table compares what the published figures of release 1.2
allow, and the behaviour that the interface description gives for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.3 (``rel9``) against release 1.2 (``release-6``)
   * - trigger interrupt
     - New. With ``CTRL.irq_trigger`` (bit 2) set, ``apb_irq`` also rises for a trigger
       fire and stays high until the host clears ``STATUS.trigger_pending`` (bit 6). The
       interface description gives the rules in its section Trigger interrupt. Software
       can tell the releases apart by writing ``CTRL.irq_trigger`` and reading it back.
   * - resets
     - Every reset must stay low for at least 100 ns, and ``pclk`` must run while
       ``presetn`` is low, because ``presetn`` is taken at falling ``pclk`` edges. After
       ``rst_n`` falls, APB accesses end with ``apb_pslverr`` from the fourth ``pclk``
       edge on (see Resets).
   * - latency from the rx pins
     - One core cycle more between the FIFO write and S0, because the write pointer's
       synchronizer into the core has three stages. A pair sampled at an rx edge is on
       the east pins after the 14th or 15th core edge. From S0 to the east pins it is
       still 8 core cycles.
   * - outline, pins, supply pins
     - The same die, pin counts, layers and windows on every edge, and the same supply
       straps. Inside their windows the ``rx_t`` and east pins are placed elsewhere (see
       Outline and pins). The ``rx_i``, north and south spans are those of release 1.2,
       but single pin positions could not be compared, so every pin must be taken from
       the release 1.3 pin map and abstract.
   * - antenna areas in the abstract
     - Not compared. The chip's antenna check must read the release 1.3 abstract.
   * - macros
     - The same masters, orientations and places.
   * - scan chains
     - The same nine chains on the same clocks, but the seven chains of the core, rx and
       ``pclk`` trees are longer (see Scan test). Patterns must be made from the release
       1.3 chain file.
   * - mode constraints
     - The functional modes give ``presetn`` a zero input delay on ``pclk`` and each rx
       reset pin one on its rx clock, so that the synchronizer stages that these pins
       now reach as data are timed under the resets' existing bound. The hand-off SDCs
       carry these delays. The mode constraints are otherwise those of release 1.2.
   * - core clock
     - About 0.27 ns earlier at the core registers and 0.44 ns earlier at ``clk_core_o``,
       at ss (see Clocks).
   * - spare cells
     - 36 more spares in 4 more groups, placed afresh on the new layout (see Spare
       cells).

The netlist, the GDS, the parasitics and the timing models belong to a new layout of new
RTL, so none of release 1.2's views can stand in for them.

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
     - pins placed (um, ``rel9``)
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
     - y 511.7 to 706.2
   * - east
     - ``cap_stream``, ``cap_trigger``, ``cap_flush``, ``clk_core_o``
     - met3
     - 183
     - y 448.9 to 1,377.6
     - y 475.0 to 1,180.8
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
(``rel9``, sign-off's port table).

Supply
------

The rails are ``VPWR`` and ``VGND`` at 1.8 V nominal. The block's grid has met1 rails,
met4 straps and met5 straps, and the macros' ``vccd1`` and ``vssd1`` join it. The supply
pins are the ends of the horizontal met5 straps on the west and east edges, 1.6 um wide
and 4 um deep, every 27.2 um per net (``rel9``, the same as in release 1.2):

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
     - 94.9 mW, of which 43.6 mW in the macros
     - ``rel9``
   * - static drop, ``VPWR``
     - 0.27% (4.85 mV)
     - ``rel9``
   * - static drop, ``VGND``
     - 0.27% (4.88 mV)
     - ``rel9``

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
header figures. The last column gives release 1.2 for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60 (``rel9``)
     - ff_n40C_1v95 (``rel9``)
     - ss_100C_1v60 (``release-6``)
   * - ``clk_hi`` pin to ``clk_core_o`` pin
     - 2.94 ns
     - 1.14 ns
     - 3.38 ns
   * - ``clk_hi`` pin to the mux output
     - 1.02 ns
     - 0.37 ns
     - 0.95 ns
   * - mux output to ``clk_core_o`` pin
     - 1.91 ns
     - 0.78 ns
     - 2.43 ns
   * - mux output to the mean of the core registers
     - 1.70 ns
     - 0.68 ns
     - 1.97 ns
   * - ``clk_core_o`` after that mean
     - 0.21 ns
     - 0.09 ns
     - 0.46 ns

A capture buffer clocked from ``clk_core_o`` therefore sees its clock at least this much
later than our registers, plus its own tree. That adds to its setup margin and takes from
its hold margin, and the hold slack at the east pins below says how much is left. In
``func_lo`` the figures from the mux output on are the same. The rows are rounded
separately, so they need not add up to the last digit.

The core clock is earlier than in release 1.2. In ``rel9`` the tree stage built the core
tree with five levels, where release 1.2's had six on its placement with the spares. The
difference was not traced further. The project's clock report on the final database with
sign-off's ss SPEF keeps the core tree within the specification's 3.5 ns of insertion
delay and 0.6 ns of skew, and Sign-off state gives its figures for both releases.

The clock mux's gate enables are timed by sign-off in both functional modes, since the
functional SDCs set no case analysis on the gates' GATE pins. The closest is the
``clk_hi`` side's gate, with setup +2.516 ns in ``func_lo`` at ss and hold +7.277 ns at
ff (``rel9``). ``integration_figures.py`` prints both gates in both modes and corners. A
chip-level run with the hand-off SDCs times these paths as well.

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
one, so no phase is shorter than 6.4 ns (sign-off's bench run ``switch``, ``rel9``). The
pause is at most about 102 ns from ``func_hi`` to ``func_lo`` and 90 ns the other way
(Haarbank-LPC plan, section Clock mux). Pairs that arrive while the FIFOs are full are
dropped and counted (counters 10 and 11). Once the new clock runs, both FIFOs flush, and
the first pair of each direction written after its flush leaves with its bit of
``cap_flush[1:0]`` set (bit 0 for ``i``, bit 1 for ``t``) in the cycle of its lanes. The
two bits come in different cycles, because the directions are independent. From the
marked pair on, nothing of that direction is lost, and the direction's frame,
descrambler, CRC and CONT state start afresh at it, as after reset. A frame that was
open across the switch is therefore cut, and the capture buffer should treat each
``cap_flush`` bit as the restart of its direction's stream. In ``rel9`` the project's
bench figures from the ``switch`` run count 50 switches each way and no dword lost after
any of the 101 flush marks of each direction.

Resets
------

All four resets are active low, and each must stay low for at least 100 ns. Each is
released through a synchronizer in every domain that it resets, so release needs that
domain's clock running. ``rst_n``, ``rxrst_i_n`` and ``rxrst_t_n`` are asserted
asynchronously. ``presetn`` is taken at falling ``pclk`` edges, so ``pclk`` must also run
while it is low. The APB side is in reset from the second falling ``pclk`` edge after the
pin falls to the second falling edge after it rises.

At power-up we assert all four with every clock running, release them in any order, and
then read ``STATUS`` (offset 0x00C) until the access ends without ``apb_pslverr`` and
bit 0 (core ready) is set. After ``rst_n`` the core clears its connection table for
about 520 core cycles, and until then the FIFO write sides drop and count pairs and every
APB access but ``ID`` ends with ``apb_pslverr``. In the project's reset check of the
final netlist of ``rel9``, ``STATUS`` showed the core ready at core cycle 569 after
``rst_n``.

Each reset can also be used alone. Its full effect at the ports is in the interface
description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - what the chip sees
   * - ``rst_n``
     - The core clock returns to ``clk_hi``, the east lanes read NONE, and both directions are flushed and marked again. APB accesses that end from the fourth ``pclk`` edge after the pin falls end with ``apb_pslverr`` until the core is ready, and a command among the first three may be lost. ``STATUS.trigger_pending`` is kept, but the trigger term of ``apb_irq`` is off until the APB side sees the core ready again.
   * - ``presetn``
     - The APB registers return to their reset values and these cross to the core, so the trigger is disarmed and ``CTRL.sata`` is 0 (SAS). ``CTRL.irq_trigger`` and ``STATUS.trigger_pending`` clear, and a fire recorded before the reset does not set the pending bit again. The clock mode stays, and no pair is dropped.
   * - ``rxrst_i_n``, ``rxrst_t_n``
     - That direction ignores its pairs and its drop count clears, its read side flushes, and its first pair after release is marked on ``cap_flush``. The other direction is untouched.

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
     - flip-flops (``rel9``)
     - release 1.2 (``release-6``)
   * - 0, 1, 2
     - ``clk_core``
     - 1,647 each
     - 1,635 each
   * - 3
     - ``clk_core``
     - 1,647
     - 1,634
   * - 4
     - ``rxclk_i``
     - 909
     - 901
   * - 5
     - ``rxclk_t``
     - 909
     - 901
   * - 6
     - ``pclk``
     - 1,129
     - 1,095
   * - 7
     - ``clk_hi`` (clock mux enables)
     - 4
     - 4
   * - 8
     - ``clk_lo`` (clock mux enables)
     - 4
     - 4

A full load takes 1,647 shift cycles, 82.35 us at 20 MHz, for 9,543 flip-flops. Every
chain ends on a rising-edge flip-flop, so ``scan_out`` changes after the rising edge of
the shift clock. The chain order, which the tester's patterns need, is in the view
``haarbank_lpc_scan_chains.txt``, one flip-flop a line from ``scan_in`` to
``scan_out``. Seven of the chains are longer than release 1.2's, so its patterns cannot
be reused. The project's scan shift simulation of the final netlist of ``rel9`` shifted
through all nine chains with every flip-flop holding its bit. The spare flip-flops are
in no chain while their clock pin is tied, and a fix that uses one adds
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
worst slack at the ports (in ns, ``rel9``).

.. list-table::
   :header-rows: 1

   * - ports
     - ``func_hi`` setup, ss
     - ``func_hi`` hold, ff
     - ``func_lo`` setup, ss
     - ``func_lo`` hold, ff
   * - ``rx_i`` in
     - +4.765
     - +0.312
     - +11.755
     - +0.312
   * - ``rx_t`` in
     - +4.727
     - +0.339
     - +11.717
     - +0.339
   * - ``apb`` in
     - +1.018
     - +0.236
     - +0.668
     - +0.236
   * - ``apb`` out
     - +8.926
     - +0.189
     - +8.576
     - +0.189
   * - ``cap`` out
     - +4.514
     - +0.193
     - +11.864
     - +0.193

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
more optimistic (``rel9``).

.. list-table::
   :header-rows: 1

   * - ports
     - SDC, ss
     - SDC, ff
     - model, ss
     - model, ff
   * - ``rx_i`` in
     - +0.109 to +0.130
     - +0.042 to +0.050
     - +0.291 to +0.308
     - +0.114 to +0.117
   * - ``rx_t`` in
     - +0.108 to +0.130
     - +0.034 to +0.054
     - +0.291 to +0.308
     - +0.103 to +0.129
   * - ``apb`` in
     - +0.125 to +0.130
     - +0.049 to +0.050
     - +0.004 to +0.648
     - +0.011 to +0.221
   * - ``apb`` out
     - -0.130 to -0.125
     - -0.050 to -0.049
     - -0.058 to +0.172
     - -0.021 to +0.056
   * - ``cap`` out
     - -0.130 to -0.085
     - -0.050 to -0.034
     - -0.266 to +0.271 (``func_hi``)
     - -0.096 to +0.094 (``func_hi``)
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in
     - +0.085 to +0.130
     - +0.034 to +0.061
     - +0.247 to +0.366 (``func_hi``)
     - +0.097 to +0.147 (``func_hi``)
   * - ``scan_out`` out (``scan_shift``)
     - -0.130
     - -0.050
     - no model
     - no model
   * - resets, setup side (``func_hi`` and ``func_lo``)
     - 0.000
     - 0.000
     - not compared
     - not compared

The SDCs are optimistic on every input, by at most 0.130 ns at ss and 0.061 ns at ff,
and pessimistic on every output, by at most 0.130 ns at ss and 0.050 ns at ff. That is
about 5% of each clock's mean arrival, because sign-off's SDC names a reference register
near the mean instead of a number, and the 5% OCV derate then applies to that register's
clock path as well. The mean arrivals in the SDC headers agree with sign-off's own clock
arrival figures within 0.05 ps, for each of the 26 that ``integration_figures.py``
compares. Sign-off's port
skew check finds the port registers at most 0.201 ns from the mean in the functional
modes (``clk_core`` at ss) and 0.481 ns in ``scan_shift``. The reset rows agree because
the hand-off SDCs give the reset pins the same zero input delay as the mode constraints.

The models carry no OCV derate and no driving cell, so they depart further, most on long
input paths. The largest group difference is 0.648 ns on the APB inputs in ``func_lo``
at ss, where the model's worst is +1.190 ns and sign-off's +0.542 ns, both on
``apb_paddr[9]`` (sign-off's path ends at the enable of the clock gate
``u_apb.g_stage[0].g_part[2].u_gate.u_cell`` in the APB registers). Every model figure
of the rx inputs is the more optimistic. On the outputs the models are the more
pessimistic in places, by up to 0.266 ns at ss on the hold of ``cap_stream[17]`` in
``func_hi`` (model +0.515 ns, sign-off +0.781 ns) and by 0.096 ns at ff on the same
port. The models refer the core-clock ports (``cap_*`` and the scan inputs of the core
chains) to ``clk_hi`` or ``clk_lo`` rather than ``clk_core``. We compared them in
``func_hi`` only, adding the ``clk_hi`` to mux output delay of the ``scan_shift`` SDC
headers, because no view gives that delay on the ``clk_lo`` side. The chip must apply its
own OCV derate to the models.

Sign-off meets setup and hold at every port in all three modes. The closest port hold is
``scan_in[2]`` at +0.152 ns in ``func_hi`` and ``func_lo`` and +0.072 ns in
``scan_shift``, all at ff (``rel9``). In release 1.2 the closest port holds were
``rx_t_data[2]`` at +0.039 ns in the functional modes and ``apb_prdata[5]`` at +0.144 ns
in ``scan_shift``.

Memories
--------

The six macros are sky130 OpenRAM macros on the core clock. Only port 0 is used, and
port 1 is held off. They stand where release 1.2 has them (``rel9``).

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
committed. The views of release 1.3 are those that ``rel9`` built with the RTL and flow
of d2ca5cc, and every figure in this section is from those. A build of a later checkout
whose RTL or flow has changed is not release 1.3.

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
clock arrival at that corner (for the core clock, the mean given under Clocks). Each
file states those arrivals in its header and sets its units. It names ports and leaf
pins of the hand-off netlist, and it needs the kit's Liberty of its corner and the
SRAMs' Liberty for its library cell names. Latencies are those of OpenSTA, which counts
the core clock's from the mux output, where the SDC creates it. A tool that adds a
generated clock's source latency will place the core clock later, by the ``clk_hi`` pin
to mux output delay given under Clocks, and must be told so. OpenSTA itself prints
warning 1062 when it times a functional SDC (the generated clock ``clk_core`` has no path
from its master clock), and starts the core clock at the mux output for that reason. Sign-off's timing prints the same warning.

``make views`` reads each SDC alone in OpenSTA with the hand-off netlist and fails on any
message, an unmatched object included, and it reads each timing model alone as well.
Their reports are ``logs/7_sdc_check_*.txt`` and ``logs/7_lib_check_*.txt``. Each of the
six SDCs and four models of ``rel9`` was read with no message.

The timing models have no OCV derate, since the chip applies its own, and no arcs
through the macros' typical views reach a port. They are written without a driving
cell, so each arc starts from a sharp edge at its pin, and the chip's own drivers add
the effect of their slew. For example, the rising-edge arc from ``clk_hi`` to
``clk_core_o`` in the ``func_hi`` model at ss gives 2.613 ns at 10 fF, interpolated
between the table's 2.60 ns at 6.68 fF and 2.66 ns at 24.4 fF. That is about 0.33 ns less
than the ``clk_hi`` pin to ``clk_core_o`` figure under Clocks, which has a ``buf_4`` on
``clk_hi``.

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
else. In ``rel9`` there are 1,099 spare cells in 116 groups and 239 tie cells
(``conb_1``) that hold their inputs. All 1,338 carry dont_touch on the final database,
no spare is used, and every output and diode pin is open.

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 28

   * - groups
     - number
     - cells in each group (``sky130_fd_sc_hd__``)
     - where (group centre)
   * - ``band002`` to ``band168``
     - 105
     - one each of ``sdfrtp_1``, ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``, ``diode_2``, and 2 ties
     - on a lattice over the logic band, points without logic dropped
   * - ``rxi``, ``rxt``
     - 2
     - 22 cells: 3 ``sdfrtp_1``, 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``buf_4``, 4 ``diode_2`` and 4 ties
     - among each rx clock's registers with a reset (548, 922 um and 576, 706 um)
   * - ``status``, ``pclk``
     - 2
     - 22 cells, as ``rxi``
     - the pclk side of the status crossing (1,460, 1,332 um) and the densest pclk registers (1,592, 1,057 um)
   * - ``apb``
     - 1
     - 47 cells: 6 ``sdfrtp_1``, 4 ``inv_2``, 5 ``nand2_2``, 3 ``nor2_2``, 4 ``a21oi_2``, 3 ``o21ai_2``, 2 ``mux2_2``, ``xor2_2``, 4 ``buf_4``, 8 ``diode_2`` and 7 ties, sized for the trigger interrupt as a metal-only change
     - beside the registers behind ``apb_prdata`` and ``apb_irq`` (1,439, 1,691 um)
   * - ``chan138`` to ``chan143``
     - 6
     - 8 cells: ``inv_2``, ``nand2_2``, ``mux2_2``, 2 ``buf_4``, 2 ``diode_2`` and a tie
     - on rows inside the channels between the SRAMs, beside their pin drivers

In all there are 123 ``sdfrtp_1``, 123 ``inv_2``, 124 ``nand2_2``, 116 ``nor2_2``, 113
``a21oi_2``, 112 ``o21ai_2``, 117 ``mux2_2``, 5 ``xor2_2``, 125 ``buf_4`` and 141
``diode_2``. A spare is named ``spare_<group>_<kind>_<n>`` (for example
``spare_band012_nand2_1`` or ``spare_apb_sdfrtp_4``) and its tie ``spare_<group>_tie_<n>``.
Each group's gates share one tie, and each of the 123 spare flops has a tie of its own,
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
``make spares`` checks that on the placed database: there the farthest of 51,771 logic
cells is 140.4 um from a centre (``rel9``). Cells added after placement are not held to
it. On the final database of ``rel9``, 3 of its 53,013 logic cells lie beyond 150 um,
all of them wire repeaters. The scan stage added ``wire23025`` and ``wire23021`` (``buf_16`` near 1,785, 500 um, up to 152.3 um from
a centre), and the global route stage added ``wire23468`` (``buf_8`` at 1,939, 570 um,
155.7 um). A fix on those nets needs a longer wire to its spare.

Sign-off state
--------------

The first sign-off of ``rel9`` on its final database failed its faults check, because
the patch of the fault case ``irq_arm_unmarked`` no longer applied to the RTL, whose
status synchronizer has a realigned port list. Commit bcaeb4b, merged at d2ca5cc,
regenerated the patch's context, with the fault itself unchanged, and the second
sign-off on the same final database gave SIGNOFF PASS for haarbank_lpc in func_hi,
func_lo and scan_shift, with 30 checks passed; frozen, rebuilt, levels and record not
applicable. The figures below are from the report of the first sign-off, whose other 29
checks passed. The project's own checks in the make ran after it and all passed: the
clock report on the final database, the floorplan and spare checks on the placed
database, the reset check of the synthesized and the final netlist, the scan shift
simulation of the final netlist, and the reset crossing check and the bench figures on
the RTL. Each planted bad input failed its check. Against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``release-6`` (release 1.2)
     - ``rel9`` (release 1.3)
   * - setup, ``func_hi``, ss
     - +0.111 ns, worst from ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[5]``
     - +0.065 ns, worst from ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[23]``
   * - setup, ``func_lo``, ss
     - +0.984 ns, from ``apb_paddr[8]``
     - +0.542 ns, from ``apb_paddr[9]`` to the enable of the clock gate ``u_apb.g_stage[0].g_part[2].u_gate.u_cell``
   * - hold, ff
     - +0.035 ns in the functional modes, +0.030 ns in ``scan_shift``
     - +0.069 ns in the functional modes, +0.049 ns in ``scan_shift``
   * - removal, ff (functional modes)
     - +0.068 ns
     - +0.083 ns
   * - slew
     - 0 pins over in every mode and corner, worst ``u_evq.u_ram_hi.u_sram/addr0[8]`` at 0.125 ns (ss) against 0.75 ns
     - 0 pins over in every mode and corner, worst ``u_evq.u_ram_hi.u_sram/addr0[1]`` at 0.142 ns (ss) against 0.75 ns
   * - capacitance
     - 0 pins over in every mode and corner, worst ``u_tracker.u_table_lo.u_sram/dout0[10]`` at 18.16 fF (ss) against 27.56 fF
     - 0 pins over in every mode and corner, worst ``u_tracker.u_table_lo.u_sram/dout0[9]`` at 17.12 fF (ss) against 27.56 fF
   * - ``clk_core``, farthest register / skew (clock report, ss, sign-off's SPEF)
     - 3.269 / 0.506 ns
     - 3.040 / 0.414 ns
   * - ``rxclk_i``, the same
     - 2.454 / 0.397 ns
     - 2.434 / 0.267 ns
   * - ``rxclk_t``, the same
     - 2.493 / 0.340 ns
     - 2.473 / 0.268 ns
   * - ``pclk`` skew, the same
     - 0.274 ns
     - 0.237 ns
   * - clock trunks (clock report)
     - all 251 nets between tree drivers under the rule, every pin joined by its wire
     - all 219 nets between tree drivers under the rule, every pin joined by its wire

The ``scan_shift`` constraints hold the four resets inactive, as the tester does, so
that mode has no removal check from the resets. The macro figures rest on typical
views, as said above, and DRC and LVS do not look inside the macros. Static timing
covers the enable paths into the clock mux's gates, but the switch itself is checked
only by simulation without delays, so a glitch or a short pulse that the gates' and
the OR's own delays could make where one clock stops and the other starts is not covered
(see the run record Clock switching).
