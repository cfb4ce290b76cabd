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

These notes describe the block as released in release 1.1, commit 35d23cc. Its release
run ``release-3`` was one uninterrupted ``make signoff`` from a clean checkout, and
sign-off gave SIGNOFF PASS for ``haarbank_lpc`` in ``func_hi``, ``func_lo`` and
``scan_shift``, with every own check passing. Release 1.0 (commit 11c3948, run
``release-1``) had setup and electrical open, as listed under Sign-off state.

The final database of ``release-3`` is the same file as that of ``eco-4``, the layout on
which those misses were closed. ``eco-4`` is the detailed route ``route-2`` followed by
two rounds of the timing ECO, each of which also sizes or buffers the drivers that
sign-off's extraction shows over a slew or load limit. It was ``release-1``'s build
continued at commit b4dc210, whereas ``release-3`` rebuilt every stage from synthesis.

Every measured figure below was read from ``release-3``: its final database, its
hand-off views, its sign-off run and its own checks. Each figure names its run, except
the outline, pin, supply and macro figures, which are all from ``release-3``. A figure
from an older run says so where it stands. Pin positions, supply pins, macro placement
and scan chains were compared in the files between ``eco-4`` and ``eco-2`` (the layout
of release 1.0) and are the same, so the chip sees no change in them from release 1.0.

Outline and pins
----------------

The die is 2,737 x 1,812.6 um (4.961 mm2) with its origin at the lower left corner. The
core sits 10 um inside it. Pins are on met2 on the north and south edges and on met3 on
the west and east edges. Each edge has a window that the floorplan derives from the
macro rows, and the pins are placed inside it.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 20 20

   * - edge
     - ports
     - layer
     - pins
     - window (um along the edge)
     - pins placed (um, ``release-3``)
   * - west
     - ``rx_i_data``, ``rx_i_k``, ``rx_i_cv``, ``rx_i_valid``
     - met3
     - 81
     - y 913.3 to 1,377.6
     - y 914.3 to 1,023.1
   * - west
     - ``rx_t_data``, ``rx_t_k``, ``rx_t_cv``, ``rx_t_valid``
     - met3
     - 81
     - y 448.9 to 913.3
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
     - x 1,996.1 to 2,706.9
     - x 1,996.6 to 2,014.1

The west windows lie between the two macro rows, the north window between the two
halves of the event queue, and the south window east of the connection table. The
windows are those that the floorplan stage of ``release-3`` logged when it placed the
pins. The placed spans were read from its abstract and its pin map, which agree with
each other and with the pins of its final DEF. The position of every pin, by bus, is in
the view ``haarbank_lpc_pins.txt``, and its exact shape in the abstract.

The abstract
~~~~~~~~~~~~

The abstract LEF blocks nwell, pwell, li1 and met1 to met5 over the whole outline, so
nothing of the chip may route over the block on any layer. Only the pins are open. Each
signal pin carries the antenna gate and diffusion areas of the cells on its port net
(the port buffer, and a diode where the router placed one), so that the chip's antenna
check sees what a wire into the pin is connected to. The metal of the block's own side of
the port net is not stated as a partial area. Every port has a buffer or an output
driver right behind its pin, except ``apb_paddr[1:0]``, which are not read
(``release-3``).

Supply
------

The rails are ``VPWR`` and ``VGND`` at 1.8 V nominal. The block's grid has met1 rails,
met4 straps and met5 straps, and the macros' ``vccd1`` and ``vssd1`` join it. The supply
pins are the ends of the horizontal met5 straps on the west and east edges, 1.6 um wide
and 4 um deep, every 27.2 um per net:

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
     - 95.4 mW, of which 43.6 mW in the macros
     - ``release-3``
   * - static drop, ``VPWR``
     - 0.27% (4.9 mV)
     - ``release-3``
   * - static drop, ``VGND``
     - 0.27% (4.9 mV)
     - ``release-3``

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
     - 75 MHz
     - 37.5 MHz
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
the hand-off SDCs of ``release-3`` (the first row from ``scan_shift``, where the shift
clock takes the same path from the ``clk_hi`` pin). The second and the last row are
differences of those header figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``clk_hi`` pin to ``clk_core_o`` pin
     - 3.16 ns
     - 1.22 ns
   * - ``clk_hi`` pin to the mux output
     - 0.93 ns
     - 0.34 ns
   * - mux output to ``clk_core_o`` pin
     - 2.23 ns
     - 0.88 ns
   * - mux output to the mean of the core registers
     - 1.80 ns
     - 0.72 ns
   * - ``clk_core_o`` after that mean
     - 0.43 ns
     - 0.16 ns

A capture buffer clocked from ``clk_core_o`` therefore sees its clock at least this much
later than our registers, plus its own tree. That adds to its setup margin and takes from
its hold margin, and the hold slack at the east pins below says how much is left. In
``func_lo`` the figures from the mux output on are the same.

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
one, so no phase is shorter than 6.4 ns. The pause is at most about 102 ns from
``func_hi`` to ``func_lo`` and 90 ns the other way. Pairs that arrive while the FIFOs
are full are dropped and counted (counters 10 and 11). Once the new clock runs, both
FIFOs flush, and the first pair of each direction written after its flush leaves with
its bit of ``cap_flush[1:0]`` set (bit 0 for ``i``, bit 1 for ``t``) in the cycle of
its lanes. The two bits come in different cycles, because the directions are
independent. From the marked pair on, nothing of that direction is lost, and the
direction's frame, descrambler, CRC and CONT state start afresh at it, as after reset.
A frame that was open across the switch is therefore cut, and the capture buffer should
treat each ``cap_flush`` bit as the restart of its direction's stream. The run record
Clock switching gives the figures of 50 switches each way.

Resets
------

All four resets are active low, asserted asynchronously and released through a
synchronizer in each domain they reset, so release needs that domain's clock running.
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
     - flip-flops (``release-3``)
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
``scan_out``. Capture cycles with ``scan_mode`` high are not a mode of their own in
sign-off, so their timing at 20 MHz is not checked.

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
worst slack at the ports (in ns, ``release-3``).

.. list-table::
   :header-rows: 1

   * - ports
     - ``func_hi`` setup, ss
     - ``func_hi`` hold, ff
     - ``func_lo`` setup, ss
     - ``func_lo`` hold, ff
   * - ``rx_i`` in
     - +4.757
     - +0.325
     - +11.747
     - +0.325
   * - ``rx_t`` in
     - +4.386
     - +0.107
     - +11.376
     - +0.107
   * - ``apb`` in
     - +1.343
     - +0.179
     - +0.993
     - +0.179
   * - ``apb`` out
     - +8.946
     - +0.177
     - +8.596
     - +0.177
   * - ``cap`` out
     - +4.647
     - +0.243
     - +11.997
     - +0.243

Sign-off's own port figures differ from these. For ``release-3`` we compared them over
every port group, in ``func_hi``, ``func_lo`` and ``scan_shift`` at ss and ff, for setup
and for hold. The hand-off side is the worst slack per group that each of the six SDCs
gives when read alone (``logs/7_sdc_check_*.txt``), and that of the four timing models,
whose constraint and delay tables were evaluated by a short script with the same port
delays and 10 fF on each output, not by a timer. The sign-off side is
the worst of the per-endpoint slacks that sign-off's timing check wrote for that mode and
corner, taking the paths that start at an input of the group or end at an output of it.
Sign-off keeps only the worst path to each endpoint, so a port path that is not the
worst at its register is not in its list. The table gives the view's slack less
sign-off's, in ns, so a positive figure means that the view is the more optimistic.

.. list-table::
   :header-rows: 1

   * - ports
     - SDC, ss
     - SDC, ff
     - model, ss
     - model, ff
   * - ``rx_i`` in
     - +0.094 to +0.132
     - +0.032 to +0.055
     - +0.292 to +0.294
     - +0.099 to +0.129
   * - ``rx_t`` in
     - +0.094 to +0.154
     - +0.048 to +0.051
     - +0.088 to +0.368
     - +0.032 to +0.148
   * - ``apb`` in
     - +0.128 to +0.132
     - +0.050 to +0.051
     - +0.049 to +0.794
     - +0.035 to +0.204
   * - ``apb`` out
     - -0.132 to -0.128
     - -0.051 to -0.050
     - -0.124 to +0.125
     - -0.048 to +0.040
   * - ``cap`` out
     - -0.132 to -0.090
     - -0.051 to -0.036
     - -0.232 to +0.247 (``func_hi``)
     - -0.087 to +0.085 (``func_hi``)
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in
     - +0.090 to +0.132
     - +0.036 to +0.055
     - +0.090 to +0.297 (``func_hi``)
     - +0.046 to +0.123 (``func_hi``)
   * - ``scan_out`` out (``scan_shift``)
     - -0.132
     - -0.051
     - no model
     - no model
   * - resets, setup side (``func_hi`` and ``func_lo``)
     - 0.000
     - 0.000
     - not compared
     - not compared

The SDCs are optimistic on every input, by at most 0.154 ns at ss (``rx_t`` hold) and
0.055 ns at ff, and pessimistic on every output, by at most 0.132 ns at ss and 0.051 ns
at ff. That is about 5% of each clock's mean arrival, because sign-off's SDC names a
reference register near the mean instead of a number, and the 5% OCV derate then applies
to that register's clock path as well. The mean arrivals in the SDC headers are the same
as sign-off's own clock arrival figures, to the 0.1 ps that the headers give, for every
clock at ss and ff. Sign-off's port skew check finds the port registers at most 0.211 ns
from the mean in the functional modes (``rxclk_t`` at ss) and 0.509 ns in
``scan_shift``. The reset figures are the same because neither side sets a delay on
those ports.

The models carry no OCV derate and no driving cell, so they depart further, most on long
input paths. The largest group difference is 0.794 ns on the APB inputs in ``func_lo``
at ss, where the model's worst is +1.660 ns (``apb_paddr[8]``) and sign-off's +0.865 ns
(``apb_paddr[5]`` to the read data register). For ``apb_paddr[5]`` itself the model
gives +1.977 ns, 1.112 ns above sign-off. The models refer the core-clock ports
(``cap_*`` and the scan inputs of the core chains) to ``clk_hi`` or ``clk_lo`` rather
than ``clk_core``. We compared them in ``func_hi`` only, adding the ``clk_hi`` to mux
output delay of the ``scan_shift`` SDC headers, because no view gives that delay on the
``clk_lo`` side. The chip must apply its own OCV derate to the models.

Sign-off meets setup and hold at every port in all three modes. The closest port holds
are ``scan_in[3]`` at +0.048 ns in ``scan_shift`` at ff and ``rx_t_data[26]`` at
+0.059 ns in ``func_hi`` at ff (``release-3``).

Memories
--------

The six macros are sky130 OpenRAM macros on the core clock. Only port 0 is used, and
port 1 is held off.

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
  Sign-off holds them to the SDC's 0.75 ns instead (``[[timing.macro_pin]]``).
- The kit's LEF has no antenna values, so the flow uses a copy with a gate area on every
  input pin.
- DRC and LVS take the macros as the kit's black boxes.

Hand-off views
--------------

``make views`` builds every view into ``build/flow/handoff/`` (``BUILD`` selects another
build) from ``6_final.odb``, the database that ``make signoff`` signs. No view is
committed. The views of release 1.1 are those that ``release-3`` built at commit 35d23cc.
Later commits change the flow, so a build of a later checkout is not release 1.1.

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
     - sign-off's netlist of the final database, without and with supply pins; taps, decap and fill are left out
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
clock arrival at that corner (1.80 ns for the core clock at ss and 0.72 ns at ff,
``release-3``). Each file states those arrivals in its header and sets its units. It
names ports and leaf pins of the hand-off netlist, and it needs the kit's Liberty of its
corner and the SRAMs' Liberty for its library cell names. Latencies are those of
OpenSTA, which counts the core clock's from the mux output, where the SDC creates it. A
tool that adds a generated clock's source latency will place the core clock later (0.93
ns at ss, ``release-3``) and must be told so. OpenSTA itself prints warning 1062 when it
times a functional SDC (the generated clock ``clk_core`` has no path from its master
clock), and starts the core clock at the mux output for that reason. Sign-off's timing
prints the same warning.

``make views`` reads each SDC alone in OpenSTA with the hand-off netlist and fails on any
message, an unmatched object included, and it reads each timing model alone as well.
Their reports are ``logs/7_sdc_check_*.txt`` and ``logs/7_lib_check_*.txt``.

The timing models have no OCV derate, since the chip applies its own, and no arcs
through the macros' typical views reach a port. They are written without a driving
cell, so each arc starts from a sharp edge at its pin, and the chip's own drivers add
the effect of their slew. With a ``buf_4`` on ``clk_hi`` and 10 fF on ``clk_core_o``,
for example, the path to ``clk_core_o`` takes 3.16 ns at ss (the ``scan_shift`` SDC
header, ``release-3``). The rising-edge arc from ``clk_hi`` to ``clk_core_o`` in the
``func_hi`` model at ss gives 2.87 ns at 6.68 fF and 2.93 ns at 24.4 fF, the two table
loads either side of 10 fF (``release-3``). The model's arc was not evaluated at 10 fF
itself.

``clk_core_o`` appears in the models as an output launched by ``clk_hi`` (``func_hi``)
or ``clk_lo`` (``func_lo``), not as a clock, so a chip-level tool does not propagate a
clock through it. At the chip level, create a generated clock on our ``clk_core_o`` pin
with the latency given under Clocks, or time the capture buffer flat with our netlist
and SPEF.

Spare cells (release 1.2's flow, not in release 1.1)
----------------------------------------------------

Release 1.1's layout has no spare cells. The flow for release 1.2 places them after
global placement (Haarbank-LPC plan, section on spare cells), and this section gives them
for a metal-only fix of that layout. Its figures are from ``spares-5``, a continued build
of that flow that passed sign-off; release 1.2's own run has not been made, so they are to
be read again from it.

The layout carries 1,063 spare cells in 112 groups and 231 tie cells (``conb_1``) that
hold their inputs, each flop on a tie of its own. All 1,294 carry dont_touch on the final
database. Every logic cell, the SRAM pin drivers in the channels included, is within
150 um (Manhattan) of a group's centre, at most 140.7 um. A spare is named
``spare_<group>_<kind>_<n>`` and its tie ``spare_<group>_tie_<n>``; outputs are open.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - groups
     - number
     - cells in each group
     - where
   * - ``band001`` and on
     - 101
     - one each of ``sdfrtp_1``, ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``, ``diode_2``
     - on a lattice over the logic band, points without logic dropped
   * - ``rxi``, ``rxt``
     - 2
     - 22 cells: 3 ``sdfrtp_1``, 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``buf_4``, 4 ``diode_2``, and their ties
     - among each rx clock's registers with a reset (1,046, 1,228 um and 1,183, 1,152 um)
   * - ``status``, ``pclk``
     - 2
     - 22 cells, as ``rxi``
     - the pclk side of the status crossing (1,620, 1,280 um) and the densest pclk registers (1,627, 1,083 um)
   * - ``apb``
     - 1
     - 47 cells with their ties, sized for the trigger interrupt's change
     - beside the registers behind ``apb_prdata`` and ``apb_irq`` (1,482, 1,457 um)
   * - ``chan138`` to ``chan143``
     - 6
     - 8 cells each with their ties
     - on rows inside the channels between the SRAMs, beside their pin drivers

In all: 119 ``sdfrtp_1``, 119 ``inv_2``, 120 ``nand2_2``, 112 ``nor2_2``, 109 ``a21oi_2``,
108 ``o21ai_2``, 113 ``mux2_2``, 5 ``xor2_2``, 121 ``buf_4`` and 137 ``diode_2``. A used
spare is taken off its tie, and a used flop joins its domain's scan chain through its scan
input. ``make spares`` prints the groups, their centres, kinds and reach.

Sign-off state
--------------

The sign-off of ``release-3`` gave SIGNOFF PASS for ``haarbank_lpc`` in ``func_hi``,
``func_lo`` and ``scan_shift``, with 28 checks passed and no pending row. The project's
own checks all passed on the same final database.

The two misses of release 1.0 (its layout ``eco-2``) compare as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - ``eco-2`` (``signoff-3``)
     - ``release-3``
   * - setup, ``func_hi``, ss
     - -0.268 ns on 23 endpoints (TNS -3.98 ns), worst from ``u_tracker.ev_lane_valid[0]`` to ``u_evq.g_entry[3].entry[44]``
     - +0.057 ns, worst from ``u_link_i.s3_mark`` to ``u_tracker.s4_detail[4]``
   * - slew
     - 56 pins over 0.75 ns at ss (worst ``_66872_/C1``, 2.015 ns) and 5 at tt
     - 0 pins over in every mode and corner, worst ``u_evq.u_ram_hi.u_sram/addr0[8]`` at 0.125 ns (ss) against 0.75 ns
   * - capacitance
     - 2 pins at ss, ``rebuffer23651/X`` (219.8 fF against 198.7 fF) and ``_66871_/Y`` (59.2 fF against 43.0 fF)
     - 0 pins over in every mode and corner, worst ``u_tracker.u_table_lo.u_sram/dout0[15]`` at 15.34 fF (ss) against 27.56 fF

Setup in ``func_lo`` at ss is met by +0.865 ns, and hold is met in every mode at every
corner, the closest being +0.031 ns in ``scan_shift`` at ff (both ``release-3``). The
project's clock report passes on the final database of ``release-3`` with sign-off's ss
SPEF, with a core clock insertion delay of 3.050 ns to the farthest register and a skew
of 0.416 ns. The ``scan_shift`` constraints hold the four resets inactive, as the tester
does, so that mode has no removal check from the resets. The macro figures rest on
typical views, as said above, and DRC and LVS do not look inside the macros. The clock
switch itself is checked only by simulation without delays, not by static timing (see
the run record Clock switching).
