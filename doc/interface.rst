Haarbank-LPC interface
======================

This document specifies what is seen at the ports and registers of ``haarbank_lpc``,
fully enough to verify the block from. The plan (the specification's other half)
explains the pipeline, the clocking and the floorplan behind it.

Conventions
-----------

A dword's byte 0 is bits 7:0 and is the first character on the wire. The K flag of
byte ``b`` of dword ``n`` of a pair is bit ``4n+b`` of ``rx_x_k``, and the same holds
for ``rx_x_cv``. Dword 0 of a pair is the earlier one. The two directions are ``i``
(initiator to target) and ``t`` (target to initiator), and the four lanes of a core
cycle are ``i0``, ``i1``, ``t0`` and ``t1``, taken in that order wherever two lanes of one
cycle meet on one state. The directions are asynchronous to each other before the
FIFOs, so the order is a convention of this block and not a property of the link.

``Dx.y`` is the data byte ``{y[2:0], x[4:0]}``. K28.5 is ``0xBC`` and K28.3 is ``0x7C``.

Ports
-----

Every reset is active low, asserted asynchronously and released through a
synchronizer in each domain that it resets.

============================== ===== ========= ==========================================================
port                           width clock     function
============================== ===== ========= ==========================================================
``clk_hi``                     1               78.125 MHz synthesizer clock, the core clock in ``func_hi``
``clk_lo``                     1               39.0625 MHz synthesizer clock, the core clock in ``func_lo``
``rxclk_i``, ``rxclk_t``       1               front-end clock of each direction, 75 MHz (37.5 MHz low)
``pclk``                       1               APB clock, 50 MHz
``rst_n``                      1               core, clock mux and switch sequencer
``presetn``                    1               APB registers
``rxrst_i_n``, ``rxrst_t_n``   1               FIFO write side of each direction
``rx_i_data``, ``rx_t_data``   64    rx clock  two dwords, dword 0 in bits 31:0
``rx_i_k``, ``rx_t_k``         8     rx clock  K flag per byte
``rx_i_cv``, ``rx_t_cv``       8     rx clock  code violation per byte
``rx_i_valid``, ``rx_t_valid`` 1     rx clock  the pair is valid
``cap_stream``                 176   core      four 44-bit lanes, lane ``i0`` in bits 43:0, ``i1`` in 87:44, ``t0`` in 131:88, ``t1`` in 175:132
``cap_trigger``                4     core      bit n is set beside lane n when the trigger fired on it
``cap_flush``                  2     core      bit 0 (direction ``i``) or 1 (``t``) marks the first pair after a FIFO flush
``clk_core_o``                 1               the muxed core clock, forwarded to the capture buffer
``apb_psel``, ``apb_penable``,   1   pclk      APB3 control
``apb_pwrite``
``apb_paddr``                  12    pclk      byte address, bits 1:0 ignored
``apb_pwdata``                 32    pclk      write data
``apb_prdata``                 32    pclk      read data, from a register
``apb_pready``                 1     pclk      from a register
``apb_pslverr``                1     pclk      from a register
``apb_irq``                    1     pclk      event queue not empty or a trigger fire pending (release 1.3), each where enabled, from a register
``scan_en``                    1               shift enable, also the test enable of every clock gate
``scan_mode``                  1               test mode: core clock from ``clk_hi``, reset synchronizers bypassed
``scan_in``                    9               chain inputs (chains are stitched after synthesis)
``scan_out``                   9               chain outputs, held low in the RTL
============================== ===== ========= ==========================================================

Scan chains 0 to 3 are on the core clock, 4 on ``rxclk_i``, 5 on ``rxclk_t``, 6 on
``pclk``, 7 on ``clk_hi`` and 8 on ``clk_lo`` (the clock mux's enable flip-flops). With
``scan_mode`` low, ``scan_en`` must be low. Once the chains are stitched, each
``scan_out`` bit shows the last flip-flop of its chain, which reset clears, so outside
``scan_shift`` these pins carry no function and must be ignored.

Scan test
---------

The tester enters the scan test with every reset released and then drives the pins
as in the table below for the whole test, shift and capture alike. One shift clock
of 20 MHz goes to all five clock pins. The reset synchronizers are bypassed while
``scan_mode`` is high, so a reset asserted during the test would clear the chains at
once. Resets are therefore held inactive, and the reset logic is tested by the
functional reset sequences instead.

=================================================== ===========================================================
pin                                                 during the scan test
=================================================== ===========================================================
``scan_mode``                                       held high
``scan_en``                                         high while shifting, low for each capture edge
``clk_hi``, ``clk_lo``, ``rxclk_i``, ``rxclk_t``,   the shift clock
``pclk``
``rst_n``, ``presetn``, ``rxrst_i_n``,              held high (inactive)
``rxrst_t_n``
``scan_in``                                         driven after each shift clock edge, like any input below
``rx_*``, ``apb_psel``, ``apb_penable``,            driven by the pattern after each shift clock edge
``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
``scan_out``                                        strobed before each shift clock edge
``cap_*``, ``apb_prdata``, ``apb_pready``,          strobed before the capture edge
``apb_pslverr``, ``apb_irq``
``clk_core_o``                                      the shift clock through the clock mux, not strobed
=================================================== ===========================================================

The ``scan_shift`` constraints state exactly this. The resets are constants, and
every other input and output is timed against the shift clock, with its setup and
hold repaired like any register path.

Lane format
-----------

======= ===== ===============================================================
bits    width field
======= ===== ===============================================================
31:0    32    the dword, descrambled if it is a data dword inside a frame, as received otherwise
35:32   4     its K flags as received
41:36   6     its code (table below)
42      1     the OR of its four code-violation bits
43      1     the tracker's violation flag (a verdict was found on this dword)
======= ===== ===============================================================

A lane with no dword (its direction had no pair that cycle) is all zero, so it has the
code ``NONE``. Four lanes make 176 bits.

Codes
-----

The decoder gives every dword exactly one code. A dword is a primitive when its K flags
are ``0001`` and byte 0 is K28.5 or K28.3. A dword with K flags ``0000`` is data. Any
other K pattern, and K flags ``0001`` with another byte 0, is ``BAD_K``. A primitive
whose value is not in the table for the link mode (``CTRL.sata``) is ``PRIM_UNKNOWN``;
the SAS table is used with ``CTRL.sata`` at 0 and the SATA table with it at 1. ALIGN is
in both.

==== ================ ========================================================================
code name             meaning
==== ================ ========================================================================
0x00 NONE             no dword in the lane
0x01 DATA_IDLE        data dword outside a frame
0x02 DATA_FRAME       data dword inside a frame (after SOF or SOAF, up to EOF or EOAF), CRC dword included
0x04 PRIM_UNKNOWN     primitive not in the table
0x05 BAD_K            neither data nor a primitive
0x08 ALIGN            ALIGN(0) to ALIGN(3)
0x09 NOTIFY           NOTIFY (ENABLE SPINUP)
0x0A OPEN_ACCEPT
0x0B OPEN_REJECT      OPEN_REJECT (BAD DESTINATION)
0x0C CLOSE            CLOSE (NORMAL) or CLOSE (CLEAR AFFILIATION)
0x0D BREAK
0x0E RRDY             RRDY (NORMAL)
0x0F ACK
0x10 NAK              NAK (CRC ERROR)
0x11 DONE             DONE (NORMAL)
0x12 CREDIT_BLOCKED
0x13 AIP              AIP (NORMAL)
0x14 HARD_RESET
0x15 BROADCAST        BROADCAST (CHANGE)
0x16 ERROR
0x20 X_RDY            SATA
0x21 R_RDY            SATA
0x22 R_IP             SATA
0x23 R_OK             SATA
0x24 R_ERR            SATA
0x25 WTRM             SATA
0x26 SYNC             SATA
0x27 HOLD             SATA
0x28 HOLDA            SATA
0x29 CONT             SATA
0x2A DMAT             SATA
0x2B PMREQ_P          SATA
0x2C PMREQ_S          SATA
0x2D PMACK            SATA
0x2E PMNAK            SATA
0x30 SOF              SOF opening a frame outside a frame
0x31 SOF_CUT          SOF inside a frame: the frame before it is cut and counts as a bad-CRC frame
0x32 EOF_GOOD         EOF, the frame's CRC residue is right
0x33 EOF_BAD          EOF, the residue is wrong, or EOF outside a frame
0x34 SOAF             SOAF outside a frame
0x35 SOAF_CUT         SOAF inside a frame, as SOF_CUT
0x36 EOAF_GOOD        EOAF, residue right
0x37 EOAF_BAD         EOAF, residue wrong, or EOAF outside a frame
==== ================ ========================================================================

Codes not listed are never produced. SOF and EOF are the SATA values in SATA mode and
the SAS values in SAS mode; SOAF and EOAF exist only in SAS mode.

Primitive values, as 32-bit dwords (byte 0 in bits 7:0):

================================= ============== ==================================
primitive                         dword          characters
================================= ============== ==================================
ALIGN(0), SATA ALIGN              ``7B4A4ABC``   K28.5 D10.2 D10.2 D27.3
ALIGN(1)                          ``070707BC``   K28.5 D07.0 D07.0 D07.0
ALIGN(2)                          ``616161BC``   K28.5 D01.3 D01.3 D01.3
ALIGN(3)                          ``7B7B7BBC``   K28.5 D27.3 D27.3 D27.3
NOTIFY (ENABLE SPINUP)            ``7F7F7FBC``   K28.5 D31.3 D31.3 D31.3
OPEN_ACCEPT                       ``F0F0F0BC``   K28.5 D16.7 D16.7 D16.7
OPEN_REJECT (BAD DESTINATION)     ``9F9F9FBC``   K28.5 D31.4 D31.4 D31.4
CLOSE (NORMAL)                    ``9B1E02BC``   K28.5 D02.0 D30.0 D27.4
CLOSE (CLEAR AFFILIATION)         ``E46702BC``   K28.5 D02.0 D07.3 D04.7
BREAK                             ``671802BC``   K28.5 D02.0 D24.0 D07.3
RRDY (NORMAL)                     ``181881BC``   K28.5 D01.4 D24.0 D24.0
ACK                               ``818181BC``   K28.5 D01.4 D01.4 D01.4
NAK (CRC ERROR)                   ``9B9B81BC``   K28.5 D01.4 D27.4 D27.4
DONE (NORMAL)                     ``E4E481BC``   K28.5 D01.4 D04.7 D04.7
CREDIT_BLOCKED                    ``676781BC``   K28.5 D01.4 D07.3 D07.3
AIP (NORMAL)                      ``9B9B9BBC``   K28.5 D27.4 D27.4 D27.4
HARD_RESET                        ``020202BC``   K28.5 D02.0 D02.0 D02.0
BROADCAST (CHANGE)                ``8102E4BC``   K28.5 D04.7 D02.0 D01.4
ERROR                             ``FD8102BC``   K28.5 D02.0 D01.4 D29.7
SAS SOF                           ``67E418BC``   K28.5 D24.0 D04.7 D07.3
SAS EOF                           ``9BF018BC``   K28.5 D24.0 D16.7 D27.4
SOAF                              ``611E18BC``   K28.5 D24.0 D30.0 D01.3
EOAF                              ``9F6718BC``   K28.5 D24.0 D07.3 D31.4
SATA X_RDY                        ``5757B57C``   K28.3 D21.5 D23.2 D23.2
SATA R_RDY                        ``4A4A957C``   K28.3 D21.4 D10.2 D10.2
SATA R_IP                         ``5555B57C``   K28.3 D21.5 D21.2 D21.2
SATA R_OK                         ``3535B57C``   K28.3 D21.5 D21.1 D21.1
SATA R_ERR                        ``5656B57C``   K28.3 D21.5 D22.2 D22.2
SATA WTRM                         ``5858B57C``   K28.3 D21.5 D24.2 D24.2
SATA SYNC                         ``B5B5957C``   K28.3 D21.4 D21.5 D21.5
SATA HOLD                         ``D5D5AA7C``   K28.3 D10.5 D21.6 D21.6
SATA HOLDA                        ``9595AA7C``   K28.3 D10.5 D21.4 D21.4
SATA CONT                         ``9999AA7C``   K28.3 D10.5 D25.4 D25.4
SATA DMAT                         ``3636B57C``   K28.3 D21.5 D22.1 D22.1
SATA PMREQ_P                      ``1717B57C``   K28.3 D21.5 D23.0 D23.0
SATA PMREQ_S                      ``7575957C``   K28.3 D21.4 D21.3 D21.3
SATA PMACK                        ``9595957C``   K28.3 D21.4 D21.4 D21.4
SATA PMNAK                        ``F5F5957C``   K28.3 D21.4 D21.7 D21.7
SATA SOF                          ``3737B57C``   K28.3 D21.5 D23.1 D23.1
SATA EOF                          ``D5D5B57C``   K28.3 D21.5 D21.6 D21.6
================================= ============== ==================================

The SATA values follow the SATA link layer's primitive table. The SAS values were typed
from the SAS link layer's primitive encoding table and have not been compared with the
standard's text inside this project; the decoder keeps them in one package so that a
correction touches one place.

Frames, descrambling and CRC
----------------------------

Each direction is followed on its own. A frame opens at SOF or SOAF and closes at EOF or
EOAF. Frame position is carried across cycles and between the two dwords of a pair, so a
data dword in lane 1 after an SOF in lane 0 is ``DATA_FRAME``.

Descrambler
  Data dwords inside a frame are descrambled with a 16-bit Galois LFSR for
  x^16 + x^15 + x^13 + x^4 + 1. The register ``s`` is set to ``0xFFFF`` at every SOF
  and SOAF, in both modes. The mask of one dword takes 32 steps: at step ``j`` (0 to
  31) mask bit ``j`` is ``s[15]``, then ``s = (s << 1) ^ (s[15] ? 0xA011 : 0)`` on 16
  bits. The first mask after a reset of the register is ``0xC2D2768D``. The descrambled
  dword is the received dword XOR its mask. The register steps once per data dword
  inside a frame (the CRC dword included) and not for primitives, ``BAD_K`` dwords, CONT
  fill or dwords outside frames, which pass unchanged.

CRC
  CRC-32 with the polynomial ``0x04C11DB7``, not reflected, dword bit 31 first, over the
  descrambled data dwords of a frame, the CRC dword included. One step over dword ``w``
  is ``r = f(r ^ w)``, where ``f`` shifts the 32-bit value left 32 times, XORing
  ``0x04C11DB7`` after each shift that drops a 1. The register is loaded at SOF or SOAF
  with ``0x52325032`` (SATA) or ``0xFFFFFFFF`` (SAS). In SATA mode the transmitted CRC
  dword equals the register before it, so the residue after it is 0. In SAS mode the
  transmitted CRC dword is that register inverted, so the residue is ``f(0xFFFFFFFF)``.
  EOF or EOAF is ``_GOOD`` when the register after the frame's last data dword equals
  that residue, and ``_BAD`` otherwise, and also when the frame had no data dword.

SATA CONT
  In SATA mode, CONT after a primitive means that the primitive repeats. From CONT on,
  data dwords (which the transmitter fills with junk) take the code of the last primitive
  before CONT, keep their dword and K fields as received, and neither advance the
  descrambler nor enter the CRC. The repetition ends at the next primitive other than
  ALIGN and CONT. CONT and ALIGN keep their own codes. A CONT that follows no primitive
  since the last flush holds nothing, and the junk dwords after it are ``DATA_IDLE``.
  Frame position is not changed by CONT fill. Fill is counted and recorded by the code it
  takes, like any lane of that code. The frame type in a fill lane's ``CRC`` record is
  undefined.

Details that the rules above leave to the decoder:

- In SATA mode only ALIGN(0), which is the SATA ALIGN, decodes as ALIGN; ALIGN(1) to
  ALIGN(3) are ``PRIM_UNKNOWN``.
- ALIGN and CONT never become the held primitive of a CONT repetition, and ``BAD_K``
  neither ends a repetition nor takes the held code. Fill takes the held primitive's
  code as it was given, so fill after an EOF repeats ``EOF_GOOD`` or ``EOF_BAD``.
- An OPEN needs an address frame opened by SOAF and closed by EOAF_GOOD. EOF closing an
  SOAF frame, or EOAF closing an SOF frame, is judged on its residue like any other end.
- Data dwords 1 to 4 of an address frame count data dwords only; a dword that is missing
  in a short frame hashes as zero.
- The frame type of a lane (used by ``CRC`` records and frame records) is 0 on an opening
  SOF or SOAF and inside a frame before its first data dword; a closing or cutting lane
  carries the type of the frame it ends.

A FIFO flush (see below) marks the first pair that follows it. At the marked pair, before
it is decoded, the direction's frame position, descrambler, CRC register and CONT state
are cleared, exactly as after reset.

Connection tracker
------------------

The tracker reads the codes of the four lanes in the order ``i0``, ``i1``, ``t0``,
``t1`` and updates its state for each in turn, so a later lane of a cycle sees the
effect of an earlier one. A lane on which a rule below is broken gets the violation flag
(bit 43) and an event record. Verdicts come only from state held in flip-flops: the link
state, per-direction credit counts (8 bits, saturating at 255 and 0), outstanding-frame
counts (9 bits, 0 to 256), an interlock bit per direction, and in SATA mode a handshake
state per direction. ``d`` is the lane's direction and ``~d`` the other one. A lane can
break more than one rule; the flag is set once and the lane gets one record (see Event
queue).

SAS mode (``CTRL.sata`` = 0). Link state: ``UNSYNC``, ``IDLE``, ``OPENING`` (with the
opener's direction, or by both when OPENs cross), ``CONNECTED`` (with a DONE and a CLOSE
flag per direction).

An OPEN is an address frame whose first data dword has ``0x1`` in bits 3:0 (the address
frame type), ended by ``EOAF_GOOD``. It is seen at its EOAF lane. An address frame with
``EOAF_BAD``, or of another type, is ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 18 44 20

   * - code from ``d``
     - state
     - next state and counts
     - verdict
   * - OPEN
     - ``IDLE``
     - ``OPENING`` by ``d``; table entry read
     - none
   * - OPEN
     - ``UNSYNC``
     - ``OPENING`` by both; table entry read
     - none
   * - OPEN
     - ``OPENING`` by ``~d``
     - ``OPENING`` by both (crossing OPENs, which the link arbitrates)
     - none
   * - OPEN
     - ``OPENING`` by ``d`` or ``CONNECTED``
     - unchanged
     - ``SEQUENCE``
   * - OPEN_ACCEPT
     - ``OPENING`` by ``~d`` or by both
     - ``CONNECTED``; credits, outstanding counts, interlock bits and flags cleared; connections counted; the entry gets one more connection
     - none
   * - OPEN_REJECT
     - ``OPENING`` by ``~d`` or by both
     - ``IDLE``; rejects counted; entry written back unchanged
     - none
   * - OPEN_ACCEPT or OPEN_REJECT
     - ``IDLE``, ``OPENING`` by ``d``, ``CONNECTED``
     - unchanged
     - ``UNEXPECTED``
   * - RRDY
     - ``CONNECTED``
     - credit of ``~d`` plus 1, saturating at 255
     - none
   * - SOF or SOF_CUT
     - ``CONNECTED``
     - credit of ``d`` minus 1, staying at 0
     - ``CREDIT`` if the credit was 0; ``INTERLOCK`` if the interlock bit of ``d`` is set; ``UNEXPECTED`` if DONE from ``d`` was seen
   * - first data dword of a frame
     - ``CONNECTED``
     - the frame is interlocked unless bits 7:0 are ``0x01`` (DATA)
     - ``INTERLOCK`` if interlocked and the outstanding count of ``d`` is not 0
   * - EOF_GOOD or EOF_BAD
     - ``CONNECTED``
     - below 256: outstanding of ``d`` plus 1, a frame record written, interlock bit of ``d`` set if the frame was interlocked; the entry gets one more frame. At 256: nothing
     - ``OVERFLOW`` at 256
   * - ACK or NAK
     - ``CONNECTED``
     - outstanding of ``~d`` minus 1 and its oldest frame record retired; interlock bit of ``~d`` cleared when the count reaches 0
     - ``UNPAIRED`` if the count was 0
   * - DONE
     - ``CONNECTED``
     - DONE flag of ``d`` set
     - none
   * - CLOSE
     - ``CONNECTED``
     - CLOSE flag of ``d`` set; with both set, ``IDLE`` and the entry written back
     - ``SEQUENCE`` if DONE from ``d`` was not seen
   * - RRDY, SOF, SOF_CUT, ACK, NAK, DONE, CLOSE, CREDIT_BLOCKED
     - ``IDLE`` or ``OPENING``
     - unchanged
     - ``UNEXPECTED``
   * - BREAK
     - any
     - ``UNSYNC``; counted as a break unless the state was ``UNSYNC``; entry written back if ``OPENING`` or ``CONNECTED``
     - none
   * - HARD_RESET
     - any
     - ``UNSYNC``; entry written back if ``OPENING`` or ``CONNECTED``
     - none

Everything not in the table changes nothing and gives no verdict. In ``UNSYNC`` no rule
gives a verdict and only OPEN, BREAK and HARD_RESET change the state. An OPEN seen in
``UNSYNC`` leads to ``OPENING`` by both, because a crossing OPEN from the other end may
have been lost with the dwords that caused ``UNSYNC``, and that end may then lose the
arbitration and accept. The tracker enters ``UNSYNC`` at
reset, at every marked pair (after any FIFO flush), and at BREAK and HARD_RESET. On
entry it writes back an open entry and clears its counts, flags and handshake states,
because dwords may have been lost, or the two ends may still be finishing a BREAK
exchange, and a checker must not report violations caused by its own losses. BREAK
goes to ``UNSYNC`` rather than ``IDLE`` for that reason: an OPEN_ACCEPT sent before the
other end saw the BREAK is legal.

Further rules:

- A frame opened by SOAF gets no ``INTERLOCK`` check at its first data dword, but that
  dword classifies it like any frame. A frame with no data dword (type 0) counts as
  interlocked.
- Connections, rejects and breaks are each counted at most once a cycle.

SATA mode (``CTRL.sata`` = 1). The SAS rules are off. Each direction ``d`` has a
transmit handshake state ``IDLE``, ``READY`` (X_RDY seen), ``GRANTED`` (R_RDY from ``~d``
seen), ``FRAME`` (SOF seen), ``WAIT`` (EOF seen).

================== ================================ ============================== ===============
code from ``d``    state                            next state                     verdict
================== ================================ ============================== ===============
X_RDY              ``d`` in ``IDLE``                ``d`` to ``READY``             none
R_RDY              ``~d`` in ``READY``              ``~d`` to ``GRANTED``          none
SOF, SOF_CUT       ``d`` in ``GRANTED``             ``d`` to ``FRAME``             none
SOF, SOF_CUT       ``d`` in any other state         ``d`` to ``FRAME``             ``HANDSHAKE``
EOF_GOOD, EOF_BAD  ``d`` in ``FRAME``               ``d`` to ``WAIT``              none
R_OK, R_ERR        ``~d`` in ``WAIT``               ``~d`` to ``IDLE``             none
R_OK, R_ERR        ``~d`` in any other state        unchanged                      ``HANDSHAKE``, unless a repeat
SYNC               any                              ``d`` to ``IDLE``              none
================== ================================ ============================== ===============

A receiver sends R_OK or R_ERR repeatedly (often under CONT), so an R_OK or R_ERR whose
code equals the previous code of its direction (ALIGN and CONT not counted) is a repeat
and gives no verdict. A marked pair keeps each direction's previous code. In SATA ``UNSYNC`` no verdict is given and the handshake states still follow the table;
the next X_RDY or SYNC from either direction ends ``UNSYNC``.

Connection table
~~~~~~~~~~~~~~~~

The table has 512 entries of 64 bits: bit 63 valid, 62:51 tag, 50:32 connections
(19 bits, wrapping), 31:0 frames (wrapping). An OPEN's index is ``h9`` and its tag
``h12``, both computed from the OPEN frame's destination address (data dwords 1 and 2 of
the address frame) and source address (dwords 3 and 4):

- ``a = {dword 2, dword 1}`` and ``b = {dword 4, dword 3}``; ``lo`` and ``hi`` are the
  smaller and the larger of the two, so the pair is unordered;
- ``x = lo ^ {hi[31:0], hi[63:32]}``;
- ``h9 = x[8:0] ^ x[17:9] ^ x[26:18] ^ x[35:27] ^ x[44:36] ^ x[53:45] ^ x[62:54] ^ {8'b0, x[63]}``;
- ``h12 = x[63:52] ^ x[51:40] ^ x[39:28] ^ x[27:16] ^ x[15:4] ^ {8'b0, x[3:0]}``.

At OPEN the entry is read. If it is valid with the same tag, the connection goes on from
its counts. If it is valid with another tag, the old record is pushed to the event queue
(``DISPLACED``), displacements are counted and the entry restarts with the new tag and
zero counts. If it is not valid, it starts with the new tag and zero counts and no event.
The entry is written back, valid, when the attempt ends: at OPEN_REJECT, at the second
CLOSE, at BREAK or HARD_RESET, and when a marked pair ends it. The table behaves as if
every write-back completed before the next OPEN's read: a second connection to the same
entry sees the first one's counts. An OPEN that follows the last recorded OPEN too
closely is not recorded (see Limits of the records).

After ``rst_n`` the core writes the empty record (all zero) to all 512 entries before it
takes any pair: the FIFO write sides drop and count pairs until then (about 520 core
cycles).

Outstanding-frame trackers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction keeps a circular queue of 256 frame records of 32 bits: bits 31:24 the
frame type (bits 7:0 of the first data dword, 0 if the frame had none), 23:16 a frame
number (the count of that direction's earlier EOFs in the connection that found fewer than
256 outstanding, from 0, wrapping), 15:0 bits 15:0 of the timestamp of the EOF lane. A
record is written at EOF and read when an ACK or NAK retires it. A NAK pushes a ``NAK``
event with the retired record. Retirements wait in a queue of 256 one-bit results (ACK or
NAK), so any legal burst of ACK and NAK is taken, and a slot is not reused before its
record has been read. Records are exact while EOFs are spaced as in legal traffic (see
Limits of the records).

Limits of the records
~~~~~~~~~~~~~~~~~~~~~

Frame records and the connection table are exact for traffic spaced as legal SAS traffic
is. Closer traffic is still followed by every rule, with exact verdicts and counts, and
only the records described here are affected.

A frame record reaches its memory through a write queue of four records, which shares
the memory's single port with the reads of NAKed records. Every record is written while
the direction's EOFs are at least 3 cycles apart, as they are when each frame has 6
dwords or more. An EOF less than 3 cycles after the direction's previous EOF can find
the queue full, and so can any EOF up to 12 cycles after such an EOF. Its record is then
not written: the slot keeps what it held before (the record of the frame one lap
earlier, or an undefined value after power-up), and the ``NAK`` record of that frame
carries bits 31:12 of that older record. The frame is still counted and retired, and
the number and order of ``NAK`` records stay exact while fewer than 256 retired frames
wait for the scanner. Only the cycle in which a ``NAK`` record is read can come later,
because the port is then shared with the queue's writes. Back-to-back frames of 4
dwords (SOF, one data dword, CRC and EOF), for example, bring EOFs 2 cycles apart.
Legal traffic keeps clear of this limit: the shortest SSP frame is 9 dwords (SOF, the
6-dword frame header, the CRC dword and EOF), so one direction's EOFs are at least 4.5
cycles apart, and an SMP connection carries one frame each way.

The connection table follows one attempt at a time. An OPEN seen less than 5 cycles
after the last recorded OPEN is followed by the rules but not recorded: no table read,
no ``DISPLACED`` record and no counts for its entry. An OPEN 5 cycles or more after it
is recorded. One direction's OPENs are always at least 5 cycles apart, because an OPEN
address frame (SOAF, 7 dwords, the CRC dword and EOAF) is 10 dwords, and an OPEN from
the other direction that crosses a recorded one is seen in ``OPENING`` and reads no
entry. Legal traffic meets this limit only when a BREAK, HARD_RESET or FIFO flush ends
an attempt within 5 cycles of its OPEN while the other end's OPEN is already on the way.
The connection that follows is then not counted in the table.

Trigger
-------

There are ``TRIGGER_STAGES`` stages. Stage ``k`` has a 44-bit value and a 44-bit mask
and matches a lane when ``((lane ^ value) & mask) == 0``, where the lane is the tagged
lane as it leaves the tracker (violation flag included, trigger bits not). Every stage is
compared with every lane, also with a lane that holds no dword (all zero). While armed,
the sequencer holds the current stage ``s`` and takes the lanes of a cycle in order: when
stage ``s`` matches the lane, ``s`` advances, and when the last active stage
(``TRIG_CTRL.last``) matches, the trigger fires on that lane. After firing, the trigger
either rearms at stage 0 (``TRIG_CTRL.rearm`` = 1) and goes on with the later lanes of the
same cycle, or disarms. So one cycle can advance several stages, and with rearm can fire
more than once. ``cap_trigger`` bit ``n`` is set in the same cycle as lane ``n`` when the
trigger fired on it, and each fire is counted.

Stage configuration is taken from the APB registers while the trigger is disarmed and at
each arm, so an arm while armed restarts at stage 0 with the configuration and
``TRIG_CTRL`` fields written before it. Lanes that reach the sequencer before the arm
takes effect are still taken by the running sequence. A fire there is set on
``cap_trigger`` and counted, but it comes before the arm, so it does not show in
``STATUS`` bit 2 and does not set ``STATUS.trigger_pending``.

Event queue
-----------

Event records are 64 bits: 63:60 type, 59:58 lane, 57:52 the lane's code, 51:32 detail,
31:0 the timestamp (a 32-bit count of core cycles since ``rst_n``, taken in the
cycle the lane is in the tracker's state stage, S4).

==== ============= =================================================================
type name          detail (51:32)
==== ============= =================================================================
1    UNEXPECTED    ``{state[2:0], outstanding[8:0], credit[7:0]}`` of ``d``
2    CREDIT        same
3    UNPAIRED      same, of ``~d`` (the direction whose frame was to be retired)
4    OVERFLOW      same
5    INTERLOCK     same
6    SEQUENCE      same
7    HANDSHAKE     ``{12'b0, handshake_i[3:0], handshake_t[3:0]}``
8    CRC           ``{frame type[7:0], 12'b0}`` of the direction's frame
9    NAK           retired frame record bits 31:12; lane 0 or 2 (the NAKing direction's lane 0), code NAK; timestamp of the cycle the record is read
10   DISPLACED     other layout: 59:51 index, 50:39 old tag, 38:32 old connections[6:0], 31:0 old frames
11   FLUSH         ``{19'b0, direction}``; lane 0 or 2 (the direction's lane 0); code NONE
==== ============= =================================================================

``state`` is 0 ``UNSYNC``, 1 ``IDLE``, 2 ``OPENING`` by ``i``, 3 ``OPENING`` by ``t``,
4 ``CONNECTED``, 5 ``OPENING`` by both; counts and states are the values before the lane's update. Handshake
states are 0 ``IDLE``, 1 ``READY``, 2 ``GRANTED``, 3 ``FRAME``, 4 ``WAIT``. A ``CRC``
record is written for every EOF_BAD, EOAF_BAD, SOF_CUT and SOAF_CUT, in any tracker
state, and a ``FLUSH`` record for every marked pair, subject to the rule below.

Each lane gets at most one record: the verdict with the lowest type number when it
broke any rule, else ``CRC`` when its code is EOF_BAD, EOAF_BAD, SOF_CUT or SOAF_CUT.
Lane 0 of a marked pair gets ``FLUSH`` in place of any other record. Records of one
cycle enter in lane order. ``NAK`` and ``DISPLACED`` records enter after the lane records
of the cycle in which their memory reads complete, a few cycles after the lane that
caused them. Up to 8 records wait in a staging queue and one per cycle is written to the 512-record queue. A record that finds the
staging queue full, or the 512-record queue full, is dropped and counted (counter 16). A
pop returns the oldest record written, never a partly written one, and records come out
in the order they were written.

Statistics
----------

Eighteen 32-bit counters wrap and are cleared only by ``rst_n`` (counters 10 and 11 only
by their direction's reset, not by ``rst_n``). A snapshot copies all of them at once into
the ``COUNTER`` registers. An increment in the cycle the snapshot is taken appears in the
next snapshot, so none is lost. Counter 15 counts a displacement in the cycle in which its
``DISPLACED`` record enters the staging queue.

== =================================================================
n  counter
== =================================================================
0  dwords of ``i`` (lanes with a code other than NONE)
1  dwords of ``t``
2  frames of ``i`` (EOF_GOOD, EOF_BAD)
3  frames of ``t``
4  bad-CRC frames of ``i`` (EOF_BAD, EOAF_BAD, SOF_CUT, SOAF_CUT)
5  bad-CRC frames of ``t``
6  dwords of ``i`` with a code violation (bit 42)
7  dwords of ``t`` with a code violation
8  verdicts on ``i`` lanes (lanes with bit 43)
9  verdicts on ``t`` lanes
10 pairs of ``i`` dropped at the FIFO write side
11 pairs of ``t`` dropped
12 connections (OPEN_ACCEPT in ``OPENING``)
13 rejects (OPEN_REJECT in ``OPENING``)
14 breaks (BREAK outside ``UNSYNC``; at most one a cycle)
15 table displacements
16 event records dropped
17 trigger fires
== =================================================================

Registers
---------

The APB slave answers every access after one wait state (``apb_pready`` high in the
second cycle of the access phase), with ``apb_prdata`` and ``apb_pslverr`` from
registers. A write to a command register can wait longer, with ``apb_pready`` low,
until the command can be handed to its crossing.

An access to an unmapped address, and any access other than to ``ID`` while the core is
not ready (in reset, initializing its table, or not yet seen ready by the APB side), ends
with ``apb_pslverr`` and has no effect; a read then returns 0. A write to a read-only
register is ignored and, while the core is ready, ends without ``apb_pslverr``.

====== ============= ====== =====================================================================
offset name          access fields
====== ============= ====== =====================================================================
0x000  ID            R      ``0x4C504301``
0x004  CTRL          RW     0 ``sata`` (0 SAS, 1 SATA); 1 ``irq_en``; 2 ``irq_trigger`` (release 1.3)
0x008  MODE          RW     write: 0 ``target`` (0 ``func_hi``, 1 ``func_lo``) issues a switch command; read: 0 last target written, 8 current mode, 9 command pending
0x00C  STATUS        R, W1C 0 core ready, 1 trigger armed, 2 trigger fired since the last arm, 3 event queue not empty, 4 snapshot pending, 5 pop pending, 6 ``trigger_pending`` (release 1.3, write 1 to clear), 8 current mode
0x010  SNAP          RW     write: take a snapshot; read: 0 pending
0x014  POP           RW     write: pop one record; read: 0 pending, 1 the last pop returned a record (0: the queue was empty)
0x018  EVENT_LO      R      last popped record, bits 31:0
0x01C  EVENT_HI      R      last popped record, bits 63:32
0x020  TRIG_CTRL     RW     0 ``arm`` (1 arms, 0 disarms), 1 ``rearm``, 6:4 ``last`` (last active stage, at most ``TRIGGER_STAGES`` - 1)
0x040  TRIG_k        RW     stage k at 0x040 + 0x10 k: +0 value 31:0, +4 value 43:32 in bits 11:0, +8 mask 31:0, +C mask 43:32 in bits 11:0; k = 0 to ``TRIGGER_STAGES`` - 1; the addresses of other stages are unmapped
0x100  COUNTER_n     R      snapshot of counter n at 0x100 + 4 n, n = 0 to 17
====== ============= ====== =====================================================================

Fields not listed read 0 and ignore writes. Reset values are 0. Status bits reflect
the core as last reported across the crossing, so they lag the core by a loop time
(``STATUS`` bit 2 by up to two after an arm, see Trigger interrupt).

Change ``CTRL.sata`` with both directions idle. After a change while pairs flow, the pairs
around it may be decoded and tracked in either mode.

A command is every write to MODE, SNAP, POP or TRIG_CTRL. Each command is delivered to
the core exactly once, even when it repeats the last value, because every command word
carries a sequence bit that flips with each command; the core acts on the flip. A
command write waits (``apb_pready`` low) while the previous command of the same register
is still crossing. A TRIG_CTRL write also waits until every trigger configuration group
has crossed with no write waiting, so the arm always finds the configuration written
before it. "Pending" reads 1 from a command write until the core's answer has crossed
back.

``apb_irq`` is high while ``CTRL.irq_en`` is set and the core reports a non-empty event
queue, or while ``CTRL.irq_trigger`` and ``STATUS.trigger_pending`` are both set and the
APB side sees the core ready (``STATUS`` bit 0). It is a register, so it follows these
bits one pclk cycle later.

Trigger interrupt
~~~~~~~~~~~~~~~~~

The trigger interrupt is present from release 1.3 only. The layouts of releases 1.0 to
1.2 do not have it: there ``CTRL`` bit 2 and ``STATUS`` bit 6 read 0 and ignore writes,
so software can tell the releases apart by writing ``CTRL.irq_trigger`` and reading it
back.

``STATUS.trigger_pending`` is a register on pclk. It is set by a fire that the APB side
sees as new, whether ``CTRL.irq_trigger`` is set or not, and it stays set until the host
clears it or ``presetn`` resets it. The enable only gates its term of ``apb_irq``.

The APB side learns of fires only through the status word, the same word that gives
``STATUS`` bit 2. A fire is newly seen when a status word arrives that shows the fire
status set while the last status word before it, since ``presetn``, showed it clear.
The bit is then set in the next pclk cycle, at most 40 pclk cycles after the fired
dword's cycle on ``cap_trigger``.

The fire status is cleared only by an arm, so the core makes sure that the clear
crosses. From the cycle in which an arm takes effect until its status loop is next
idle, the status word shows the fire status clear, whatever the trigger does meanwhile.
The loop then takes a word with the fire status clear before it can take one with the
fire status set. For example, the event queue turns non-empty while the loop is idle,
and the loop starts with the old fire status in its word. The arm takes effect two core
cycles later and the trigger fires three cycles after that, before the loop returns.
The next word crosses with the fire status clear, and the one after it with the fire
status set, so the fire is newly seen about two loop times after it happened. These
rules follow:

- The first fire after each arm sets the bit, whatever else the status word carries.
- Once the bit has been cleared, the fire that set it never sets it again, although
  ``STATUS`` bit 2 stays set until the next arm and takes several pclk cycles to clear
  after that arm (about 9 in ``func_lo``, more when the status loop is busy).
- A disarm clears neither the fire status nor the pending bit.
- With ``TRIG_CTRL.rearm`` set, only the first fire after each arm sets the bit, since
  the fire status stays set after it. Counter 17 counts every fire.

``STATUS`` bit 2 follows the same word, so from release 1.3 it reads 0 for at least one
status loop after every arm, and a fire within a loop time of its arm shows there up to
one loop time later than in releases 1.0 to 1.2. A loop takes at most 3 pclk cycles and
3 core cycles (137 ns in ``func_lo``).

The host clears the bit by writing 1 to ``STATUS`` bit 6. Writes to the other ``STATUS``
bits, and a write of 0 to bit 6, have no effect. The bit clears at the pclk edge at which
``apb_pready`` rises for the write, so ``apb_irq`` is low in the first cycle after the
access unless the event queue keeps it high. A fire that would set the bit at that same
edge wins and leaves the bit set. A fire that set the bit before that edge is cleared with
the write, because one bit holds any number of fires. A handler should therefore clear the
bit before it arms the trigger again, and may return at once.

The trigger term of ``apb_irq`` is off while the APB side does not see the core ready,
which is exactly when a write that would clear the bit ends with ``apb_pslverr``. The
bit itself is kept, so the interrupt comes back once accesses to the core are served
again.

Crossings seen at the ports
---------------------------

Configuration (CTRL.sata, and each trigger stage as one group) and commands cross to
the core on closed-loop, change-triggered bus synchronizers. The source side holds the
value in a register of its own, loaded only while its loop is idle, so the core takes
only whole written values. A second write to a configuration register while its loop
runs waits in the APB register, and only the last value written before the loop becomes
idle crosses: intermediate values of one register may be skipped. Status, snapshots and
popped records cross back the same way. Drop counts cross from each rx domain to the
core the same way, so counters 10 and 11 lag the write side by a loop time.

Before S0 (the FIFO read register, the first core register) a pair passes two input
registers and its FIFO write on the rx clock, then the write pointer's three-stage
synchronizer on the core clock. With the FIFO empty, a pair sampled at an rx edge is on
the east pins after the 14th or 15th core edge that follows, in both modes.

An rx clock may stop. The pairs sampled at its last two edges then wait in the write
side's input registers until it runs again.

Mode switching
--------------

The core clock is ``clk_hi`` after ``rst_n`` (``func_hi``). A switch command names the
target mode; a command for the mode already running only completes. Otherwise the
switch sequencer moves the mux select, the old clock stops, the new one starts with no
phase shorter than the faster clock's high or low time (6.4 ns), and, once the new clock
runs, both FIFOs flush. Each FIFO's write side marks the first pair written after it sees
its flush, and that pair leaves with ``cap_flush`` set for its direction, in the cycle of
its lanes. From that pair on no dword of that direction is lost. Before it, pairs may be
lost while the core clock was paused and the FIFOs were full. The host must switch only
after the link has changed rate. ``rst_n`` alone returns the block to ``func_hi``.

Resets
------

Every reset must stay low for at least 100 ns. ``rst_n`` and ``rxrst_x_n`` are asserted
asynchronously. ``presetn`` is taken at falling ``pclk`` edges, so ``pclk`` must run while
it is low: the APB side is in reset from the second falling edge after ``presetn`` falls
to the second falling edge after it rises. Another clock domain sees a reset through a
two-stage synchronizer, two or three of its own edges after the pin falls (for
``presetn``, after the APB side enters reset), and acts on it at its own edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``rst_n``
     - Core, switch sequencer and clock mux reset. The core clock restarts from ``clk_hi``. The lanes read NONE. Both FIFOs flush on both sides, and the write sides drop and count pairs until the table is initialized. APB accesses that end from the fourth pclk edge after ``rst_n`` falls end with ``apb_pslverr`` until the APB side sees the core ready. An access that ends at one of the first three edges may be served, and a command among them is then lost with the core's state. Configuration is sent again from the APB registers. The first pair of each direction afterwards is marked. The fire status clears, and a fire still crossing may be lost. ``STATUS.trigger_pending`` and ``CTRL.irq_trigger`` are kept, but the trigger term of ``apb_irq`` is low from the fourth pclk edge after ``rst_n`` falls until the APB side sees the core ready again, and then returns if the bit is still set.
   * - ``presetn``
     - APB registers return to their reset values, and those values cross to the core (CTRL.sata 0, trigger disarmed). The mode and the clock are unchanged and no pair is dropped. During the reset ``apb_pready`` is low. The first access after release is served normally. From release 1.3, ``CTRL.irq_trigger`` and ``STATUS.trigger_pending`` clear. The core keeps its fire status, which crosses back after the reset: a fire status that is set when ``presetn`` ends is not newly seen, and only a fire after a later arm can set the pending bit. A command still crossing when ``presetn`` falls may be lost. A pop may then take its record from the queue, and that record is lost with ``EVENT_LO`` and ``EVENT_HI``.
   * - ``rxrst_i_n`` or ``rxrst_t_n``
     - The direction's write side ignores pairs (it is in reset and counts nothing) and its drop count clears. Counter 10 or 11 shows the cleared count one crossing loop later, once the direction's rx clock runs. The read side flushes. The first pair after release is marked. The other direction is untouched.

An access in the first cycle after a reset ends: after ``presetn`` it is served, and
reads ``CTRL.irq_trigger`` and ``STATUS.trigger_pending`` as 0; after
``rst_n`` it ends with ``apb_pslverr``, because the APB side has not yet seen the core
ready, and the trigger term of ``apb_irq`` stays off until it does; a pair offered in the first rx cycle after ``rxrst_x_n`` ends is taken (if the
core is ready) and marked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - four lanes of one cycle on the tracker
     - taken in the order ``i0``, ``i1``, ``t0``, ``t1``, each seeing the earlier ones
   * - four lanes of one cycle on the trigger
     - the same order; several stages may advance, and with rearm several fires
   * - two connections on one table entry, or an OPEN to an entry whose write-back is still queued
     - the second sees the first's written-back counts (bypass)
   * - event write and APB pop in one cycle
     - the write goes first. The pop is served in the first cycle without a queue write, at most 513 core cycles after it reaches the core, and returns the oldest record present then
   * - more than one event record in a cycle
     - staged in lane order; one per cycle enters the queue; overflow drops and counts
   * - statistics increment and snapshot in one cycle
     - the increment shows in the next snapshot
   * - FIFO write and flush seen in one rx cycle
     - the pair written in that cycle is the marked one
   * - second APB write during a configuration loop
     - waits in the APB register; the last value written crosses next
   * - second command during its loop
     - ``apb_pready`` stays low until the first has crossed
   * - newly seen fire and the write that clears ``STATUS.trigger_pending``, at one pclk edge
     - the fire wins and the bit stays set
   * - arm while the fire status is still set from the last fire
     - the old fire status does not set the pending bit again; the next fire sets it
   * - arm and a change of the status word in one status loop, then a fire
     - the word with the fire status clear crosses first, and the fire sets the pending bit within 40 pclk cycles
   * - arm written before a configuration loop completes
     - the arm waits in the APB domain until every configuration loop is idle
   * - reset of one domain alone, and an access in the first cycle after it
     - see Resets
