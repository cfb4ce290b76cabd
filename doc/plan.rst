Haarbank-LPC plan
=================

Haarbank-LPC is the link-layer protocol checker of the storage analyzer's capture chip.
It taps one SAS or SATA link in both directions. The front end deserializes each
direction and hands us two dwords per clock with their K flags and code-violation bits.
We descramble, check CRC-32, decode primitives, follow the connection, run the trigger
sequencer, queue events and count statistics, and pass the dwords on to the capture
buffer as a tagged stream 8 core cycles later. The block is one flat level,
``haarbank_lpc``, in sky130hd at 78.125 MHz, with six SRAM macros and about 38,000
cells.

This plan and the interface description (Haarbank-LPC interface) together are the
specification. The interface description says what is seen at the ports and registers;
this document says how the block is built, clocked and laid out, and derives its sizes
and margins.

Data flow
---------

Each direction (``i``, initiator to target, and ``t``, target to initiator) has its own
front end: a dual-clock FIFO, a link unit and a primitive decoder. The two directions
meet at the connection tracker, which sees the four lanes of a core cycle (``i0``,
``i1``, ``t0``, ``t1``). From there the tagged lanes go to the trigger, the event queue,
the statistics and the output stage.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - stages
     - job
   * - ``lpc_rx_fifo`` (two)
     - write side, S0
     - 8 entries of 81 bits (pair, K, code violation, flush mark), Gray pointers, drop counter, flush handshake
   * - ``lpc_link_rx`` (two)
     - S1 to S3
     - SATA CONT undo, 64-bit descrambler, CRC-32 over 0, 1 or 2 dwords a cycle, frame position, OPEN address frame hash
   * - ``lpc_prim_decode`` (two)
     - S2
     - two-dword primitive decode to the 6-bit code
   * - ``lpc_conn_tracker``
     - S4, S5
     - connection state, credit, ACK/NAK pairing, interlock, SATA handshake, the connection table and both outstanding-frame trackers
   * - ``lpc_trigger``
     - S6 to S8
     - ``TRIGGER_STAGES`` value-and-mask stages against every lane, then the sequencer
   * - ``lpc_event_queue``
     - after S5
     - staging queue and the 512-record queue, APB pop
   * - ``lpc_stats``
     - after S5
     - eighteen 32-bit counters and the snapshot
   * - ``lpc_apb_regs``
     - pclk
     - registers and every crossing to and from the core
   * - ``lpc_out_stage``
     - S6 to S8
     - lane copies, the repeater stage across the die, the east output register
   * - ``lpc_clock_mux``, ``lpc_switch_sequencer``
     -
     - glitch-free core clock mux and the mode switch

Latency
~~~~~~~

S0 is the FIFO read register, the first core register. Each stage below is one register,
so a pair captured at S0 at edge ``n`` is on the east pins after edge ``n+8`` in both
modes, with its trigger bit beside it.

== ================================================================================
S  register contents
== ================================================================================
0  FIFO read data (pair, K, code violations, mark)
1  primitive decode for the link mode, frame position, CONT state, per-lane step and restart flags
2  descrambled dwords, frame type, OPEN candidate and captured address dwords, CRC operation
3  CRC register and residue check settling EOF and EOAF codes, OPEN hash
4  tracker state after the four serial lane updates, per-lane verdicts
5  tagged lanes (violation flag), event records, counter increments
6  trigger match of every stage against every lane; lane copy
7  trigger sequencer advance and fire bits; repeater copy of the lanes
8  east output register: lanes, trigger bits, flush marks
== ================================================================================

The trigger compares at S6 on the tagged S5 lane, so a stage can match the CRC result
and the tracker's verdicts (review finding R1).

Known hard paths
~~~~~~~~~~~~~~~~

The tracker must update connection state for both dwords of a cycle in one cycle,
because the second dword's meaning depends on the first. We keep S4 to the serial chain
of four small updates: each lane's class (RRDY from ``i``, SOF from ``t`` and so on) is
decoded by S3, and the counts have their +1 and -1 candidates ready, so each step is a
select. The trigger's advance at S7 is four chained steps over ``TRIGGER_STAGES``
stages and is built from per-lane next-stage vectors. The CRC register at S3
applies the one-dword step twice in series (about 7.1 ns at the slow corner before
placement), which costs about 1,250 fewer cells per direction than splitting it into
per-dword terms. SRAM read data appears after the falling
edge and goes straight into a register on the next rising edge.

The frame ring's scanner was the longest path after layout (run ``signoff-1``, setup
-0.310 ns in ``func_hi`` on 117 endpoints, 114 of them result bits, 35 cells on the
worst path). It started at the scan pointer, read the slot's result bit out of the
256-bit vector, asked the event slot for a read (through the tracker's arbitration,
which the other ring's pointer also reaches) and came back through the port decision
to the results and the write queue. The ring now keeps the scanned slot's result bit
in a register (``scan_nak``). Each cycle it computes two candidates, the current slot's
bit and the next slot's bit read from the current pointer, patches both with the
cycle's result writes in the same order as the vector update, and takes the one that
the scanner's step selects. The 256-way read is then off the port decision. The ring's behaviour is
unchanged cycle for cycle, and an assertion (``scan_nak_tracks_result``) checks that
the register equals the vector's bit at the pointer in every cycle of every bench run.
The change costs about 330 cells a ring.

Memories
--------

All six macros are sky130 OpenRAM macros on ``clk_core``. Only port 0 is used and port
1 is held off in the wrappers (``lpc_sram_512x32``, ``lpc_sram_256x32``). A request in
cycle ``c`` gives read data from the wrapper's capture register in cycle ``c+2``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - memory
     - macros
     - access
   * - connection table, 512 x 64
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - read at OPEN, written back when the attempt ends, 512 clearing writes after ``rst_n``
   * - outstanding-frame tracker, 256 x 32 per direction
     - 1 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` each
     - written at EOF, read at retirement
   * - event queue, 512 x 64
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - one record written per cycle, read at APB pop

Every memory is behind small request queues, so one access per cycle never stalls the
stream. The outstanding-frame tracker's retirement queue holds 256 one-bit results,
because a legal burst of ACKs retires two frames per cycle while the memory reads one
record per cycle. The connection table keeps one working copy of the open entry; a
second OPEN to the same entry while its write-back is still queued takes the queued
value (the bypass).

The macros' Liberty is typical only, so timing carries a 10% derate on them, and every
figure that rests on it is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - clock
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
     - domain
   * - ``clk_hi``
     - 12.8 ns
     - 12.8 ns, mux side only
     - 50 ns
     - falling-edge enable flip-flops of the mux
   * - ``clk_lo``
     - 25.6 ns, mux side only
     - 25.6 ns
     - 50 ns
     - falling-edge enable flip-flops of the mux
   * - ``clk_core``
     - from ``clk_hi``
     - from ``clk_lo``
     - from ``clk_hi``
     - the core and all six macros
   * - ``rxclk_i``, ``rxclk_t``
     - 13.33 ns
     - 26.67 ns
     - 50 ns
     - FIFO write sides
   * - ``pclk``
     - 20 ns
     - 20 ns
     - 50 ns
     - APB registers

Setup uncertainty is 0.35 ns in ``func_hi`` and ``scan_shift`` and 0.7 ns in
``func_lo``, and hold uncertainty is 50 ps. The rx clocks spread downward, so their
nominal period is the shortest.

We switch clocks rather than qualify cycles, because the capture buffer shares the muxed
clock and counts one cycle per dword pair in both modes.

Clock mux
~~~~~~~~~

The mux is two integrated clock gates and an OR cell. Each gate is enabled from a
two-stage synchronizer clocked on the falling edge of its own clock, whose input is "this
side selected and the other side's enable low". A gate's enable therefore changes only
while its clock is low, and neither clock passes until the other has stopped. The select
comes from the switch sequencer in the core domain, which ``rst_n`` resets to
``func_hi``. ``scan_mode`` forces the ``clk_hi`` gate open and the ``clk_lo`` gate shut.

A switch from ``func_hi`` to ``func_lo`` goes as follows. The sequencer sets the select,
the ``clk_hi`` side drops its enable after two falling edges of ``clk_hi``, the
``clk_lo`` side sees that after two falling edges of ``clk_lo`` and opens its gate at the
next rising edge. The core clock is paused meanwhile, at most about
2 x 12.8 + 3 x 25.6 = 102 ns. The other direction takes at most
2 x 25.6 + 3 x 12.8 = 90 ns. Because each gate's output starts and ends with a whole
high phase of its own clock, no phase is shorter than 6.4 ns. Once the sequencer sees
the new side's enable through its own synchronizer, it flushes both FIFOs.

The switch is glitch-free only if each enable has settled before its gate's latch
closes. The enable register switches on a falling edge and the latch closes on the
next rising edge, so the path from the register to the gate's GATE pin has half a
period of its own clock (6.4 ns for ``clk_hi``, 12.8 ns for ``clk_lo``). The functional
SDCs leave both enables free for this reason and stop the two input clocks at the
mux's output, so both gates are timed against their own clocks in both modes.

FIFO depth
~~~~~~~~~~

The FIFO must carry full throughput when the rx clock runs as fast as the core clock,
with a round trip of the write pointer to the read side and the read pointer back:
1 write, 3 synchronizer stages and 1 read register on the core side, then 2 synchronizer
stages and 1 compare on the write side, about 8 cycles. Eight entries cover it. A
mode switch pauses the core clock for up to 102 ns, while pairs keep arriving every
13.33 ns (about 8 pairs), so a FIFO can overflow during the pause. That is allowed: the
write side drops and counts pairs, and after the flush the new core clock is faster than
its rx clock (78.125 against 75 MHz, 39.06 against 37.5 MHz), so nothing is lost from
the marked pair on.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - rx data into the core
     - FIFO storage written on the rx clock, read under a synchronized Gray write pointer
   * - FIFO read pointer, flush request, core ready
     - Gray pointer or level, two-stage synchronizer
   * - FIFO write pointer into the core
     - Gray pointer, three-stage synchronizer
   * - drop counts (rx to core), configuration and commands (pclk to core), status, snapshots and popped records (core to pclk)
     - closed-loop, change-triggered bus synchronizer (``lpc_bus_sync``), after the reference "Closed Loop Data-sense Qualifier based Bus Synchronizer"
   * - clock select (core to ``clk_hi`` and ``clk_lo`` sides) and enables back
     - two-stage synchronizers on the falling edge of each side, and back into the core
   * - resets
     - asynchronous assert (``presetn``: at falling ``pclk`` edges), synchronized release per domain

The bus synchronizer's source side holds the word in a register of its own, loaded only
while its loop is idle, so a second write to a group waits in the APB register for the
next loop and the core never samples a changing word (review finding R6). Commands carry
a sequence bit that flips with each command, so a command that repeats the last value
still crosses. A loop takes two destination edges and two source edges plus a register
on each side: in ``func_lo`` about 2 x 25.6 + 3 x 20 + 25.6 = 137 ns from APB write to
core update, and back about as long.

In the functional modes every crossing is bounded in the SDC by
``set_max_delay -ignore_clock_latency`` of the faster clock's period, with
``set_false_path -hold``. There are no clock groups except the exclusive pair behind the
mux. In ``scan_shift`` one shift clock is defined on all five clock pins and no crossing
exception applies (review finding R9). The requirements set no port budgets for shift,
so we give the tester 10 ns each way on every port at the 50 ns shift period.

Resets
~~~~~~

Each reset is released through ``lpc_reset_sync`` in each domain that it resets. The core
and rx resets are asynchronous at their pins. ``presetn`` is taken as data on falling
``pclk`` edges, so the APB side enters and leaves reset at the second falling edge after
the pin moves. The release on a falling edge lets the first access after ``presetn`` be
served with one wait state, and the APB registers then have half a ``pclk`` period for
reset recovery. The interface description, section Resets, gives what each reset alone
does at the ports.

Another domain takes a reset as data, through a two-stage synchronizer that the reset
itself does not clear (``lpc_sync``), and acts on it at its own clock edges. The APB side
takes the core's reset and readiness this way, the core takes the APB reset, and each
FIFO's read side takes its write side's reset. An asynchronous clear would reach some
bits of a register between two edges while a register that the reset does not clear
samples them, and the sampling register would take a mix. So a register that another
register samples across a reset changes only at clock edges. The APB registers clear at a
falling ``pclk`` edge, half a period before the rising edges at which the crossings' held
words take them. The rx drop count leaves the write side's asynchronous clear: a drop is
counted one rx edge later from a single-bit register, and the count clears from a
synchronizer of the pin. In the core, ``rst_n`` stops ``clk_core`` in the clock mux as it
clears the registers, so no core edge samples them during that clear.

For the same reason no reset changes a bus synchronizer's held word while the destination
may take it. The source's own reset leaves the loop alone: a loop in flight ends on its
held word, and the source's reset value then crosses in a loop of its own. The
destination's reset leaves it unarmed, and an unarmed destination takes no word. The
source sees the destination unarmed through a synchronizer that no reset clears, clears
its held word and request, and reports that on a cleared flag, which only the source's
own reset drops at once. The destination arms when it sees that flag with the request
low. Its request synchronizer resets to 1, so the low request was sampled after the
reset. A request from before a destination reset is then never taken, even when the
source clock was stopped for the whole reset, as ``clk_core`` is during ``rst_n``, or had
not yet run at power up. The return synchronizer takes no reset. The words that cross
with no copy (the snapshot, the popped record and their answer sequences) take no reset.
Each answer sequence returns to 0 with its crossing's source and, after ``rst_n``, at a
core edge at which its loop is idle, so a loop after either reset carries no old word.

The rx FIFO needs one more step. The rx reset clears the write pointer at once, and the
read side must stop before that cleared pointer reaches its read logic. The write
pointer's synchronizer therefore has three stages against the reset's two, so the read
side sees the reset no later than the cleared pointer even when the reset's first stage
resolves a cycle late. The extra stage adds a core cycle between the FIFO write and S0.
In ``scan_mode`` every reset acts straight from its pin, and the rx reset also clears the
read side directly, because a pulse shorter than a core cycle must still empty it.

A synchronizer needs its reset low for longer than one period of the clock that takes
it, so each reset must stay low for at least 100 ns (about four core cycles in
``func_lo``). The core additionally holds the FIFO write sides off until the connection
table is cleared.

Floorplan
---------

The outline is a rectangle of about 1.5:1, wider than tall, with data in on the west,
out on the east, clocks and APB on the north and scan on the south. The core sits 10 um
inside the die.

Outline at 45% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the placed design of that RTL (run
``place-4``). Utilization counts standard cells, taps and macros over the core area.

==================================== ===================
item                                 area
==================================== ===================
4 x 512 x 32 macros (683.1 x 416.54) 1.138 mm2
2 x 256 x 32 macros (479.78 x 397.5) 0.381 mm2
standard cells and taps, placed      0.681 mm2
total                                2.201 mm2
core at 45%                          4.890 mm2
core, 1.51:1                         2,717 x 1,792.6 um
die (core 10 um inside)              2,737 x 1,812.6 um, 4.961 mm2
==================================== ===================

The die height keeps the macros' top edges 1.1 um above a multiple of the 6.9 um
routing grid, as in the first outline. The placed design then fills 45.3% of the core.
The clock trees, repair buffers and antenna diodes come on top of this figure.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - north row
     - flush with the core's top edge, port 0 facing south. West to east: outstanding-frame tracker ``i``, event queue low half, a window of about 400 um, event queue high half. With 60 um channels the window's centre lies about 140 um east of the die's middle (review finding R12).
   * - north window
     - every clock, reset and APB pin, with the clock mux and APB registers under them, so the core tree starts near the middle of the die. The rx clock trunks run west from here along the band.
   * - south row
     - flush with the core's bottom edge, mirrored so that port 0 faces north. West to east: outstanding-frame tracker ``t``, connection table pair, then the scan pin window.
   * - central band, about 880 um tall
     - west to east: FIFOs next to the rx pins, link units and decoders, tracker and trigger under the middle, output stage against the east pins.

The macros' port-0 address, data and control pins sit on their port-0 edge and on their
west side, 40 to 185 um from that edge. A macro at the west end of a row is set about
100 um in from the core edge, so that those pins face placeable rows, and their drivers
are kept within 50 um (review finding R10). The pins' 40 ps slew limit, which no cell
meets, is listed as a macro pin exception with the SDC's own transition limit. Soft
blockages keep logic out of the 60 um channels between macros.

Spare cells
~~~~~~~~~~~

A logic fix after tape-out should cost only metal masks, so the placement carries groups
of unused cells that a metal-only change can wire in. The mix comes from the fixes that
such a change in this block would need: a register bit with its reset in any of the four
domains (core, ``rxclk_i``, ``rxclk_t`` and ``pclk``), a few gates of next-state or
output logic, a polarity change, a 2:1 select and a buffer for a long net. A new wire
into a spare input can break the antenna rule, and a metal-only change cannot add a
diode, so every group also carries diodes with their pin open.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 12 9 35

   * - cell (``sky130_fd_sc_hd__``)
     - band
     - channel
     - rx, status, pclk
     - APB
     - use
   * - ``sdfrtp_1``
     - 1
     -
     - 3
     - 6
     - register bit with asynchronous reset. It is a scan flop, so a used spare joins its domain's chain by metal alone.
   * - ``inv_2``
     - 1
     - 1
     - 2
     - 4
     - polarity change
   * - ``nand2_2``
     - 1
     - 1
     - 2
     - 5
     - next-state and output logic
   * - ``nor2_2``
     - 1
     -
     - 2
     - 3
     - next-state and output logic
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     -
     - 1 each
     - 4 and 3
     - and-or and or-and terms
   * - ``mux2_2``
     - 1
     - 1
     - 1
     - 2
     - 2:1 select
   * - ``xor2_2``
     -
     -
     - 1
     - 1
     - compare, or inversion under control
   * - ``buf_4``
     - 1
     - 2
     - 1
     - 4
     - long net
   * - ``diode_2``
     - 1
     - 2
     - 4
     - 8
     - antenna repair of a new wire
   * - ``conb_1``
     - 1
     - 1
     - 1
     - 1
     - the group's tie cell, plus one for each spare flop

Every register with a reset in the four domains is a rising-edge flop with an
active-low asynchronous reset, which is what ``sdfrtp_1`` is. The few exceptions (the
falling-edge flops of the reset synchronizers and the clock mux, and a few set flops)
take a spare inverter on the clock or the reset. Gates have drive 2, enough for a new
wire across a group's reach. A band group has no ``xor2_2``, because a compare is rare
in a fix and four ``nand2`` gates of neighbouring groups can stand in for one.

A new wire from the changed logic to a spare should stay within about 150 um, so every
logic cell must have a group centre within 150 um of wire (Manhattan distance). We plan
the groups to 140 um and leave 10 um for legalization. A diamond lattice (rows 140 um
apart, groups 280 um apart in a row, every other row shifted by 140 um) covers the plane
within 140 um with one group per 2 x 140 x 140 um2 = 0.039 mm2. The logic fills the
band and the three open areas beside the macro rows (the north window, the area east of
the event queue's high half and the scan window), about 3.2 mm2, so at least 82 groups
are needed, and the edges of those areas add about 20 more. About 110 groups make about
1,050 spare cells and 230 tie cells, 2.3% of the 46,278 synthesized cells. The reach
rather than a percentage sets this count.

The domain groups go where a fix in their domain would join the logic. Each one sits at
the middle of the densest cluster (the register with the most others within 140 um) of
a set of registers found by query:

* ``rxi`` and ``rxt``: the registers of each rx clock that have a reset (pointers,
  synchronizers and drop counters). The FIFO storage has no reset and is left out, or
  the groups would land among the storage at the west edge.
* ``apb``: the registers behind ``apb_prdata`` and ``apb_irq``, traced back through the
  port buffers. This is the largest group, sized for the trigger interrupt's metal-only
  change (four flops with reset and 15 gates beside the APB read data, the record of
  that change lists them) with a margin.
* ``status``: the ``pclk`` side of the status crossing.
* ``pclk``: the ``pclk`` registers at large, which gathers at the trigger configuration.

The band groups start on the lattice. Each lattice point moves to the nearest free row
stretch (the rows less the channel blockages, 20 um in from each end) and then up to
20 um towards the thinnest logic, where macros and blockages count as full, so that
legalization moves few cells. A band group is dropped when every cell that it serves has
another group in reach (fewest cells first), and groups are added where cells are still
out of reach. The SRAM pin drivers stand in the channels between the macros, where no
free stretch may be in reach. There a small channel group goes on a row inside the
channel, since the channel blockage is soft and only keeps the global placer's logic
out. flow/spares.tcl does this after the timing-driven global placement, its repair and
the SRAM pin drivers, so that every logic cell is in place, and detailed placement then
legalizes the spares with everything else. CI's placement (``PLACE_GLOBAL_ONLY=1``)
runs the same script at the same point before its legalization.

Every input of a spare is tied: ``RESET_B`` high, and every other input (``CLK``,
``D``, ``SCD`` and ``SCE`` included) low. The gates of a group share its tie cell, and
each spare flop has a tie cell of its own, so that an ECO that takes a flop changes no
other spare's tie net (the metal-only recipe reroutes every net whose pins change).
Outputs and diode pins are open. The spares, their tie cells and the tie nets carry
dont_touch, so no repair, sizing, buffer removal or tie split touches them. OpenROAD's
own tree builder stops on a dont_touch flop (ODB-0370), but our tree stage builds its
trees from the loads of the clock root nets, and a flop whose clock pin is tied is no
such load, so the spare flops keep their dont_touch as well. The scan stage leaves out
a spare flop while its clock pin is still on its tie. Note that global_connect skips
dont_touch cells (ODB-0383), so the script connects the spares' supplies before it sets
dont_touch, and every later global_connect warns about them.

An ECO that uses a spare first clears dont_touch on the cell and on the tie nets that it
changes, because odb refuses to disconnect a pin of a dont_touch cell or net (ODB-0370,
ODB-0372), and sets it again on what stays tied. A used flop takes its clock from a leaf
net of its domain's tree and joins that domain's chain through ``SCD`` and ``SCE``. The
scan shift check then counts it like every other flop, and a new input wire that breaks
the antenna rule takes one of the group's diodes.

The cells are named ``spare_<group>_<kind>_<n>``, for example ``spare_band012_nand2_1``,
``spare_apb_sdfrtp_4`` and the tie cells ``spare_rxi_tie_1`` (the gates') and
``spare_rxi_tie_2`` to ``_4`` (the flops'), and the tie nets ``spare_<group>_low`` and
``spare_<group>_high``, with the tie's number appended for a flop's. The spares are not
part of the cell figure, which stays synthesis's. The floorplan check counts their area
in the utilization and prints its share, and leaves spare flops with a tied clock out of
its scan flop count. The scan shift check leaves out only spare flops whose clock is
still on its tie.

``make spares`` prints the count, kinds, groups and positions of the spares of a placed
database (``SPARES_ODB``, by default the placed one) and the largest distance from a
logic cell (the SRAM pin drivers in the channels included) to a group centre. It fails
when that distance is over 150 um, when a spare other than a channel group's lies in a
channel blockage, when a spare input is anywhere but on a tie cell of its own group or
an output or diode pin is connected, when a spare lacks dont_touch, or when a domain
group (``rxi``, ``rxt``, ``apb``, ``status``, ``pclk``) has none of its anchor registers
within 150 um of its centre. ``make test-spares`` removes the band group nearest the
core's centre, lets a spare inverter drive a logic cell's input and moves the ``rxi``
group to the core's south-west corner, and the check must fail on all three.

Run ``spares-1`` placed the design with the first version of the spares (106 groups of
993 spares, the domain groups at the densest register clusters of each clock, one tie
cell a group and the channels left out of the reach) on 4 threads and met every rule of
that version. For the same stage without spares we finished the same run's placement
from its checkpoint before the spare step, which came out identical to the release
build's placement made on 8 threads. Timing is at the slow corner on placement
estimates.

=========================================== ================ ================
figure                                      without spares   with spares
=========================================== ================ ================
spare cells, tie cells, groups                               993, 106, 106
farthest logic cell from a group centre                      141.3 um
utilization (cells, taps and macros)        43.5%            43.8%
setup WNS / TNS, ``func_hi``                +0.083 / 0 ns    +0.091 / 0 ns
setup WNS / TNS, ``func_lo``                +1.873 / 0 ns    +1.873 / 0 ns
hold WNS, both modes                        +0.053 ns        +0.053 ns
scan flops in chains                        9,444            9,444
=========================================== ================ ================

The present version (``spares-probe-2``: flow/spares.tcl run on the release build's
placed database and legalized, no timing) has 1,063 spares and 231 tie cells in 112
groups, six of them in channels, and the farthest of the 53,387 logic cells (74 of them
in channels) is 141.4 um from a group centre. The APB group stands at (1,482, 1,457) um
beside the APB read data registers and the status group at (1,620, 1,280) um.

Power
~~~~~

The grid has met1 rails, met4 straps and met5 straps. The block's supply pins are the
met5 straps' ends on the west and east edges, and the IR analysis is fed only there.
The rails are VPWR and VGND, and the macros' vccd1 and vssd1 join them.

Estimate of the static drop: the macros take 4 x 6 + 2 x 4 = 32 mW, and the logic about
40 mW (an estimate until the workload's power is measured), so about 40 mA flow from
1.8 V. Fed from both ends, a met5 strap 2.58 mm long carries its share of the current
to the middle, where the drop is ``I R / 8`` of the strap. With met5 at 0.0285 ohm per
square, 1.6 um straps at a 100 um pitch (17 per rail) give 46 ohm a strap and about
2.4 mA each, so 14 mV, or 0.8% of the supply, before the met4 and met1 share. The limit
is 3% per rail.

Signals route on met1 to met4.

Clock tree budget
~~~~~~~~~~~~~~~~~

Every clock has a tree of its own design, which the clock tree stage builds from the
placed sinks. The core clock reaches 6,539 register clock pins, the six SRAM clock
pins and the port buffer of ``clk_core_o``, spread over about 2,100 x 1,080 um of the
band. Of those registers, 1,264 sit behind 11 clock gates: eight event queue entries
of 64, two trigger configuration copies of 88 and the statistics snapshot of 576.
Each rx clock has 901 registers, 648 of them behind the eight FIFO entry gates, and
``pclk`` has 1,095, with 176 behind the eight APB gates (four of 32, four of 12).

At the slow corner a ``clkinv_16`` takes about 0.07 ns plus 0.66 ns per pF, and clock
wire on met3 adds 0.2 pF per mm. A driver loaded with 0.3 pF therefore takes about
0.3 ns; at 0.5 pF it takes 0.45 ns, and its slow edge costs the next stage another
0.05 to 0.1 ns. Wire resistance hardly counts at these lengths, so the tree is sized
by load. Every level groups the points below it, cut across the longer side, until no
driver carries more than its limit: 0.12 pF for the leaves (a clock pin slew of at
most 0.18 ns at the slow corner and 0.14 ns at typical, against the sign-off limit of
0.15 ns), 0.35 pF for the next two levels and 0.45 pF above. Each driver then moves
70% of the way towards the driver that feeds it. That takes the long wires off the
few drivers at the top and spreads them over the many below, which cut the latest
arrival by 0.6 ns in trials on the previous layout.

The core insertion delay at the slow corner, on placement parasitics, comes out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - part
     - ns
   * - ``clk_hi`` pin, its buffer and the wire down to the mux
     - 0.37
   * - clock gate of the mux (drive 4)
     - 0.34
   * - OR of the mux (drive 4)
     - 0.33
   * - root inverter beside the OR
     - 0.24
   * - five levels down to the registers, with the levelling delays
     - 1.45 to 1.8
   * - total
     - 2.75 to 3.06

The limit is 3.5 ns, and we aim at 3.3 ns on the routed design, so the tree stage is
held near 3.1 ns. The skew aim is 0.5 ns routed against the limit of 0.6 ns, and about
0.35 ns at the tree stage, since the previous trees lost 0.27 ns of it between the
tree stage and the extracted layout. Skew comes from unequal loads, not from distance,
so the trees are levelled against the timer: from the leaves up, a driver whose
registers come early against its siblings gets a weaker inverter, or an inverter pair,
buffer or delay cell in front of it for a gap over 0.3 ns. Nothing is ever made
faster, so the latest register sets the insertion delay.

Routing still moves the leaves. On route-2, sign-off's slow extraction put the ungated
``rxclk_t`` leaves 0.15 ns earlier than the tree stage had them and the FIFO's gated
leaves 0.06 ns later, which gave 0.616 ns of register skew against 0.5 ns. The ECO's
first session therefore levels the leaves once more on sign-off's own parasitics. Every
leaf whose registers come out earlier than the latest register less the clock's target
gets a clock buffer or delay cell in front of its input, chosen by timing each candidate.
The targets are 0.4 ns for the rx clocks and ``pclk`` and 0.5 ns for the core, so 0.1 ns
is left for the nets that the ECO routes again. Like the tree stage, this only adds
delay, so no insertion delay grows.

A gate with its own subtree takes 1.1 to 1.6 ns from its clock pin to its registers,
of which the gate itself is 0.5 ns, so the gates are fed from the upper levels through
an inverter or a pair of their own. Each tapped net carries one extra inverter pin,
shared by its gates; the statistics gate, with 576 registers, gets its own. The mux's
OR drives the root inverter alone, since one more pin there cost every core register
0.13 ns. Gate subtrees use lighter limits (0.1, 0.25 and 0.3 pF) to make up for the
gate.

In ``scan_shift`` one shift clock enters all five clock pins, so every crossing
between domains has a hold check between two trees with no common path, and each
tree carries its own 5% derate. With equal latencies of about 2.8 ns that still costs
about 0.28 ns, which hold repair covers; the previous trees were 1.4 ns apart. The rx
and ``pclk`` trees therefore get delays at their pins that bring their mean arrival
up to the core's, the rx trees to at most 2.75 ns for their 3.0 ns limit. In the rx
trees the gates feed most of the registers and come out later than the ungated ones,
so the ungated part is held back behind the gate taps by the difference. ``pclk`` has
no insertion limit.

The clock mux's enable and reset flops are the port registers of their own scan
chains (``clk_hi`` and ``clk_lo``), and sign-off holds port registers in shift mode
within 1.5 ns of the shift clock's mean arrival, which is the core's. Their clock
therefore comes from the pin buffer through delay cells of about 2 ns, while the gates
stay on the pin buffer. An enable flop switches on the falling edge and its gate's
latch closes on the next rising edge, so the delay is taken from a half period: in
``func_hi`` 6.4 ns less 2 ns of delay and 0.7 ns of clock to output leaves about
3.7 ns.

The nets between tree drivers (not the leaf nets, for pin access) run on met3 and met4
under a rule of twice the width and spacing (``clock_trunk``, 0.6 um wide at 0.6 um
spacing). The wider wire halves the trunks' resistance and the spacing keeps coupling
off them. A net counts as a trunk when a tree inverter, buffer or delay cell drives it
and every load is another one or a clock gate. The same query runs in the tree stage,
the global route stage, the timing ECO and the clock report, so that nets which the ECO
puts in front of a leaf driver are found too.

The rule has to be carried past two tool limits. The global router stopped with
GRT-0183 (a heap underflow in its 3D maze search) when the repairs at global route ran
under incremental routing with the rule on, while a plain global route with the rule
passed. The global route stage therefore takes the rule off for its repairs, puts it
back on every trunk and routes the whole design again before antenna repair. The
antenna rounds route incrementally with the rule on, and in run ``trunk-1`` they passed
(the global route stage's repair and the detailed route stage's two rounds of 69 and 6
nets), so the error seems tied to the repairs' many small moves rather than to every
incremental route. Each timing ECO session repairs under incremental routing, so it
takes the rule off as well, and the ECO's route step puts it back on every trunk, old
and new, takes every trunk's wires off and lets the detailed router lay them again from
their guides, at each start of the step. Those guides were made without the rule, which
the detailed router widens where it can. A trunk that a start leaves open at the rule
goes without it at the next start, since the router leaves it open however it is laid
again. The clock report fails when a trunk in the final database has the default rule,
or when a trunk's met3 or met4 segment was drawn at the default width.

Size
----

The unit estimates of the architecture add up to 28,200 cells against a planned 38,000,
and the gap (stream registers between units, request queues, both sides of the bus
synchronizers, clock gates) is not assigned (review finding R11). The first synthesis
counted every module at 2, 4 and 6 trigger stages: 67,669, 71,332 and 75,321 cells
(the run record on cell counts has the table). Every figure lies above 38,000, so
``TRIGGER_STAGES`` is 2, the count nearest it, and the planned size is corrected to the
measured 67,700 cells. Nothing was padded or cut. The connection tracker (about 30,000
cells) and the APB registers with their crossings (about 8,000) account for most of the
difference: each outstanding-frame tracker keeps its 256 one-bit retirement results with
two write ports in flip-flops, and each trigger configuration group is held in the APB
register, both sides of its bus synchronizer and the stage's own copy.

Since the closure pass, synthesis propagates constants across unit boundaries on the flat
design before mapping, which removed the constant logic between units and the buffers
that each unit's own mapping had put on its outputs. The flow's netlist now has 46,278
cells at 2 trigger stages (run ``signoff-2``); the per-unit counts above are from the
hierarchical pass, which is kept for the table.

Verification
------------

The specification and the reference model come before the RTL. The self-checking
testbench is written from the specification by someone other than the RTL's authors,
and its reference model is its scoreboard. The tracker's protocol and its pipeline are
model-checked in Murphi (the models and what they leave out are described beside them).
One level means that flat timing is the sign-off timing itself: there is no partition
whose budgets must add up.

Sign-off is the project's ``signoff`` command, configured in ``signoff/``. Our own
scripts cover what it does not measure: the scan shift through every chain, a short
four-state simulation in which no control output is unknown after reset, skew and
insertion delay, latency (from the testbench), utilization, outline aspect, pin sides
and macro orientation, and the clock switching results.
