.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and formats of argyle_ser
.. ----------------------------------------------------------------------

====================================
Argyle-SER interface specification
====================================

.. sectnum::


The block at its pins
=====================

``argyle_ser`` takes four eDP lanes on its west edge and puts out sixteen
8-bit DAC codes per core cycle on its east edge. The east edge also receives
the back channel, which carries acknowledgments, tap-update requests and
register accesses from the display's deserializer. A 256-bit bus passes from
the north edge to the south edge through two register stages.

Bit 0 of every bus is the first in time. Every port is timed on the rising edge
of its clock. Every input port is registered in its own clock right after its
pin, and every output comes straight from a register. The design behind these
ports is given in the Argyle-SER link layer specification, which this document
cites by section. Section 11 gives the 17 GBd speed grade.


Ports
=====

The ports are listed below. Budgets apply in ``func`` at both corners and are
counted from the mean clock arrival at the port registers. The reset value is
the value that an output takes while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 17 15 18 20

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Reset value
   * - ``laneN_clk`` (N = 0 to 3)
     - 1
     - in
     - none
     - west, beside lane N
     - period 4.938 ns
     - none
   * - ``laneN_rst_n``
     - 1
     - in
     - asserts asynchronously, released in ``laneN_clk``
     - west, beside lane N
     - none
     - none
   * - ``laneN_data[39:0]``
     - 40
     - in
     - ``laneN_clk``
     - west, lane 0 north
     - input 0 to 1.75 ns
     - none
   * - ``core_clk``
     - 1
     - in
     - none
     - east, centre
     - period 1.000 ns (0.941 ns in the 17 GBd grade)
     - none
   * - ``core_rst_n``
     - 1
     - in
     - asserts asynchronously, released in ``core_clk``
     - east, centre
     - none
     - none
   * - ``dac_code[127:0]``
     - 128
     - out
     - ``core_clk``
     - east
     - output 0 to 350 ps
     - 8'h80 in every byte
   * - ``bc_clk``
     - 1
     - in
     - none
     - east, south part
     - period 12.800 ns
     - none
   * - ``bc_rst_n``
     - 1
     - in
     - asserts asynchronously, released in ``bc_clk``
     - east, south part
     - none
     - none
   * - ``bc_data[7:0]``
     - 8
     - in
     - ``bc_clk``
     - east, south part
     - input 0 to 4.5 ns
     - none
   * - ``stream_in[255:0]``
     - 256
     - in
     - ``core_clk``
     - north, centre band
     - input 0 to 550 ps
     - none
   * - ``stream_out[255:0]``
     - 256
     - out
     - ``core_clk``
     - south, centre band
     - output 0 to 550 ps
     - 0
   * - ``scan_en``
     - 1
     - in
     - static
     - south, west part
     - 0 in ``func``, 1 in ``shift``
     - none
   * - ``test_mode``
     - 1
     - in
     - static
     - south, west part
     - 0 in ``func``, 1 in ``shift``
     - none
   * - ``scan_in[15:0]``
     - 16
     - in
     - clock of its chain
     - south, west part
     - ``shift`` only, 100 MHz
     - none
   * - ``scan_out[15:0]``
     - 16
     - out
     - clock of its chain
     - south, west part
     - ``shift`` only, 100 MHz
     - last flop of its chain

In ``func`` the lane clocks run at 202.5 MHz with 0.5% down-spread,
``core_clk`` at 1.000 GHz and ``bc_clk`` at 78.125 MHz, all asynchronous to
one another. Every minimum input and output delay is 0 ns. ``dac_code`` holds
the code of line symbol 16t + k at bits [8k+7:8k] in the cycle that carries
line word t, so the code of symbol 0 of a word is at bits [7:0].


eDP lanes
=========

Lane symbols
------------

Each ``laneN_data`` word carries four 10-bit 8b/10b symbols. Bit b of word n is
line bit 40n + b. A symbol is in the order abcdeifghj with a first. The
receiver searches every bit offset p from 0 to 9 for K28.5 of either
disparity, and locks at the first one found. Symbol m then occupies line bits
10m + p to 10m + p + 9. While locked, four consecutive words that each hold a
code or disparity error drop lock, and the search starts again. The fourth of
them still reaches the deskew as valid with its error flag, so it is counted in
LANE_ERRORS like the three before it when it is taken in a locked column.

The symbols are decoded with the standard 8b/10b tables and running disparity.
The control symbols below have a meaning, and other K codes are carried and
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Symbol
     - Code
     - Meaning
   * - BS
     - K28.5
     - Blanking start
   * - SR
     - K28.0
     - Scrambler reset, sent in place of every 512th BS and treated as a BS
   * - BE
     - K27.7
     - Blanking end, the next symbol starts an active line

Descrambling
------------

The descrambler is a 16-bit LFSR for x^16 + x^5 + x^4 + x^3 + 1. SR sets it to
16'hFFFF, and the symbol after SR is the first descrambled with it. Every
other symbol, K or D, advances it by eight steps. The data bits of a D
symbol are XORed with the outputs of those steps, and a K symbol is not
changed. One step is defined as follows.

::

   out  = lfsr[15]
   lfsr = {lfsr[14:0], 1'b0} ^ (out ? 16'h0039 : 16'h0000)

Data bit i (bit 0 first) is XORed with the output of step i. From 16'hFFFF the
first six bytes of the sequence are 8'hFF, 8'h17, 8'hC0, 8'h14, 8'hB2 and
8'hE7.

From lanes to payload
---------------------

A lane is valid from the first SR after symbol lock until lock is lost or the
lane is reset. The deskew locks when all four lanes are valid and hold a BS or
SR at the same column, and absorbs up to 16 symbols of skew between lanes. Its
rules are given in the Argyle-SER link layer specification, section 5.

Once locked, the payload consists of every D column of an active line, since
no stuffing is removed. An active line starts after a column of four BE
symbols and ends at the next column of four BS or SR symbols. The column after
a BS or SR column is VB-ID, and bit 0 of lane 0's byte set in it marks
vertical blanking, so that the next line starts a picture. A payload word holds
lane L's byte at bits [8L+7:8L]. Blanking and its content never reach a frame,
and outside active lines a column of D symbols is ignored. A column of one
other K code on all lanes is ignored wherever it appears, and an active line
goes on after it. A column that mixes K and D symbols, or mixes K codes, drops
lock and ends the line. A word with a code or disparity error is counted in
LANE_ERRORS and its bytes are used as decoded.

While every ACK is applied within the round-trip bound (section 7.1), every
line whose horizontal blanking lasts at least 54 columns (216 byte times) is
carried whole. With shorter blanking, lines may be lost.


Back channel
============

Packets
-------

``bc_data`` carries one byte per ``bc_clk`` cycle. A packet is five bytes in
consecutive cycles: a header ``{4'hA, type[3:0]}``, three bytes b1 to b3 and a
CRC-8. While no packet is in progress, a byte whose upper four bits are not
4'hA is idle. A byte whose upper four bits are 4'hA starts a packet, and the
next byte after the CRC is the first of the next search. The types are given
below. Unused bytes are sent as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 18 18 24

   * - Type
     - Name
     - b1
     - b2
     - b3
     - Action
   * - 1
     - ACK
     - seq
     - 0
     - 0
     - Acknowledges every frame up to seq
   * - 2
     - NAK
     - seq
     - 0
     - 0
     - Resend from seq
   * - 3
     - ACK+NAK
     - ACK seq
     - NAK seq
     - 0
     - ACK first, then NAK
   * - 4
     - TAP
     - index 0 to 3
     - step, signed
     - 0
     - Bounded FFE tap update
   * - 5
     - WRITE
     - address
     - data[7:0]
     - data[15:8]
     - Register write
   * - 6
     - READ
     - address
     - 0
     - 0
     - Register read, answered in a control frame

The TAP index selects pre, main, post1 or post2. Its step is clamped to -4 to
+4 and added to the tap with saturation at the tap's bounds (section 5). A
TAP packet with b1 above 3 is ignored and not counted.

CRC-8
-----

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (8'h07), an initial value of 0
and no final XOR. It is computed MSB first over the header and b1 to b3. Its
check value for the ASCII string "123456789" is 8'hF4. The packets below are
worked examples.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - Bytes in order
   * - ACK 5
     - A1 05 00 00 29
   * - NAK 40
     - A2 28 00 00 C1
   * - ACK 39 and NAK 40
     - A3 27 28 00 96
   * - TAP main, step -4
     - A4 01 FC 00 24
   * - WRITE WINDOW_LIMIT = 36
     - A5 02 24 00 9D
   * - READ ID
     - A6 00 00 00 8B

A packet with a bad CRC or an unknown type (0 or 7 to 15) is counted in
PACKET_ERRORS and has no other effect. A packet whose fifth byte is sampled at
a ``bc_clk`` edge E is written into the back-channel buffer at edge E + 2, so
3 ``bc_clk`` cycles pass from the edge that launches the last byte to the
write. The core takes one packet per core cycle, far faster than packets
arrive, so the buffer of 8 packets never fills in ``func``.


Register space
==============

The register space has 16-bit registers at 8-bit addresses. WRITE packets write
it and READ packets read it. Unlisted addresses read 0 and ignore writes. Every
register is reset by the core reset. The access types are RW (read and write),
RO (read only, writes ignored) and RC (read only, and any write clears it to 0
whatever its data).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 16'hA75E
     - [15:0] block identity
   * - 0x01
     - CONTROL
     - RW
     - 16'h0001
     - [0] replay timer enable. Only bit 0 is stored, and [15:1] read 0.
   * - 0x02
     - WINDOW_LIMIT
     - RW
     - 36
     - [15:0] most frames sent and not acknowledged, 1 to 71. A write is
       clamped over all 16 bits, so 0 sets 1 and any value above 71, such as
       16'h0100, sets 71.
   * - 0x03
     - REPLAY_TIMEOUT
     - RW
     - 256
     - [15:0] replay timeout in units of 16 core cycles, 0 acts as 1
   * - 0x04
     - STATUS
     - RO
     - 0
     - [0] deskew locked. [4:1] lane N valid as seen by the deskew, lane 0 at
       bit 1. [5] replay active. [6] restart frame acknowledged. [7] taps
       ready. [15:8] read 0.
   * - 0x05
     - OVERFLOW_COUNT
     - RC
     - 0
     - [15:0] frames dropped for want of a free slot, one for each line cut
       or lost
   * - 0x06
     - WINDOW_ERRORS
     - RC
     - 0
     - [15:0] ACKs and NAKs outside the window, two for an ACK+NAK packet
       with both halves outside
   * - 0x07
     - PACKET_ERRORS
     - RC
     - 0
     - [15:0] back-channel packets with a bad CRC or an unknown type
   * - 0x08
     - READS_REFUSED
     - RC
     - 0
     - [15:0] reads refused with the read queue full
   * - 0x09
     - LANE_ERRORS
     - RC
     - 0
     - [15:0] lane words with a code or disparity error, up to four a cycle
   * - 0x0A
     - NAK_COUNT
     - RC
     - 0
     - [15:0] accepted NAKs
   * - 0x0B
     - REPLAY_TIMEOUTS
     - RC
     - 0
     - [15:0] replay timer timeouts not dropped, from release 1.1
   * - 0x10
     - FFE_PRE
     - RW
     - 0
     - [7:0] signed, -64 to 63. [15:8] read 0.
   * - 0x11
     - FFE_MAIN
     - RW
     - 40
     - [7:0] signed, 0 to 127. [15:8] read 0.
   * - 0x12
     - FFE_POST1
     - RW
     - 0
     - [7:0] signed, -64 to 63. [15:8] read 0.
   * - 0x13
     - FFE_POST2
     - RW
     - 0
     - [7:0] signed, -64 to 63. [15:8] read 0.
   * - 0x14
     - TAP_STATUS
     - RO
     - 0
     - [0] shadow taps ready. [1] update pending.

The counters saturate at 16'hFFFF. A write to an FFE register takes data[7:0]
as a signed value and saturates it to the tap's bounds, and data[15:8] is
ignored. STATUS bit 5 is set while frames are being resent, from an accepted
NAK or a timeout until the scheduler has caught up with the highest frame sent.
STATUS bit 7 and TAP_STATUS bit 0 both show the tap engine's ready flag.

REPLAY_TIMEOUTS is present from release 1.1. In release 1.0 the address 0x0B
is unlisted, so it reads 0 and ignores writes. It counts every timeout of the
replay timer that is not dropped for an ACK or NAK (section 7.1), also one
that comes while a replay from base is due and its first frame is not yet
taken. The count is made in the core cycle after the one in which the
timeout is applied, as NAK_COUNT counts in the cycle after the one in which
the NAK is applied. A write in that later cycle clears the register and the
count is lost (section 9).

A read takes the register's value one core cycle after the READ packet is
taken from the back-channel buffer, and queues it with its address. The queue
holds four responses. A read that finds four responses queued is refused, also
in the cycle in which a control frame takes them. The framer sends every
queued response, oldest first, in one control frame, whose payload word i
(i = 1 to 4) is ``{data[15:0], 8'h00, addr[7:0]}``. A control frame is
numbered and resent like a data frame.


Forward channel at dac_code
===========================

Frame stream
------------

The line carries one 60-word frame after another, one word per core cycle, and
frames start exactly 60 cycles apart. Each word becomes 16 line symbols. The
frame layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0
     - Start word
   * - 1 to 54
     - Payload words, zero beyond the count
   * - 55
     - CRC-32 of words 0 to 54
   * - 56 to 59
     - RS parity

The start word has the fields below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Content
   * - [7:0]
     - marker
     - 8'hD5
   * - [15:8]
     - seq
     - Sequence number, 0 in fill frames
   * - [17:16]
     - type
     - 00 fill, 01 data, 10 control, 11 restart
   * - [18]
     - line_start
     - In a data frame, 1 when the first payload word is the first of a
       line, and 0 when the frame starts a picture. 0 in fill, control and
       restart frames.
   * - [19]
     - picture_start
     - In a data frame, 1 when the first payload word is the first of a
       picture. 0 in fill, control and restart frames.
   * - [25:20]
     - count
     - Valid payload words, 0 to 54
   * - [31:26]
     - zero
     - 0

A data frame holds up to 54 payload words of one line and never spans two
lines. It is closed early at a line end, at a loss of lock or before the next
line or picture start, and its marks copy the kind of its first payload word.
A fill frame has every start-word field other than the marker at 0 and a zero
payload. A restart frame has type 11, seq 0 and count 0. Control frames are
described in section 5.

The CRC word is the standard reflected CRC-32, with initial value and final XOR
32'hFFFFFFFF, over the 220 bytes of words 0 to 54. Each word is taken
little-endian, byte 0 (bits [7:0]) first, and the CRC forms the word in the
same order.

Reed-Solomon parity
-------------------

The parity is that of RS(240,224), shortened from RS(255,239), over GF(2^8)
with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 2. The
generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15), and the code
is systematic with parity m(x) x^16 mod g(x). The 224 message bytes are words 0
to 55 in order, byte 0 of word 0 first and the coefficient of highest degree.
The 16 parity bytes follow highest degree first, four to a word, with the
first of each four in bits [7:0].

Line symbols
------------

Word bits 2k and 2k+1 form symbol k (k = 0 to 15, symbol 0 first in time), with
bit 2k as the MSB. Each symbol is Gray-mapped as below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bits (2k, 2k+1)
     - Gray value g
   * - 00
     - 0
   * - 01
     - 1
   * - 11
     - 2
   * - 10
     - 3

The precoder computes p_n = (g_n - p_(n-1)) mod 4 over the continuous stream of
line symbols, across words and frames. Its state after a core reset is 0. The
precoded value p drives the levels below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Precoded p
     - Level a
   * - 0
     - -3
   * - 1
     - -1
   * - 2
     - +1
   * - 3
     - +3

FIR and DAC codes
-----------------

The DAC code of line symbol n is

::

   out(n)  = sum over j = 0 .. FIR_TAPS-1 of c_j x a(n + 1 - j)
   code(n) = clamp(out(n) + 128, 0, 255)

where c_j are the active combined taps (10-bit signed) and a(m) is the level of
line symbol m. ``FIR_TAPS`` is 9.

The combined taps come from the FFE registers ffe[0..3] (pre, main, post1,
post2) and the shaping filter s_i = C(``FIR_TAPS`` - 4, i), i = 0 to
``FIR_TAPS`` - 4.

::

   acc_j = sum over i = 0..3 with 0 <= j - i <= FIR_TAPS - 4 of ffe[i] x s_(j-i)
   c_j   = (acc_j + 2^(FIR_TAPS - 5)) >>> (FIR_TAPS - 4)

At the reset FFE values (0, 40, 0, 0) and ``FIR_TAPS`` = 9 the combined taps
are (0, 1, 6, 13, 13, 6, 1, 0, 0). A core reset sets the active taps to zero
and the tap engine then computes this set like any change, so it becomes active
at the first tap swap after release.

Tap swap
--------

Any FFE change, by a WRITE or a TAP packet, makes the tap engine compute a new
set into shadow registers. Every accepted write or TAP update is a change, also
when the saturated value equals the old one. TAP_STATUS bit 0 is set when the
set is complete, 4 x (``FIR_TAPS`` - 3) + 6 cycles after the change reaches
the tap engine, which is 30 cycles at 9 taps. A TAP packet reaches the tap
engine one core cycle after it is taken from the back-channel buffer, and a
WRITE to an FFE register two core cycles after. The new set becomes active at
the next frame of any type whose start word reaches the FIR. The codes of that
start word's 16 symbols and of every later symbol use the new taps, and every
earlier code uses the old ones. TAP_STATUS bit 0 then clears.

A change while the engine computes restarts the computation. A change while
TAP_STATUS bit 0 is set updates the FFE register at once and sets TAP_STATUS
bit 1. The swap then loads the set computed before that change, and a new
computation with the current FFE values starts after it.

Idle and worked example
-----------------------

While the core is in reset, ``dac_code`` is 8'h80 on all 16 positions. After
release it is held at 8'h80 for two cycles and then computed from active taps
that are zero, so the codes stay 8'h80 until the first tap swap. The set for
the reset FFE values is ready 30 cycles after the release, after the first
frame's start word has reached the FIR, so that swap comes at the start word of
the second frame, and the codes from there on depend only on symbols sent
after the reset. Every frame for the first 4096 core cycles is a fill frame.

A fill frame is the same every time. Its words are given below as a check of
the CRC and parity definitions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Words
     - Value
   * - 0
     - 32'h000000D5
   * - 1 to 54
     - 0
   * - 55
     - 32'h2AFF4667
   * - 56 to 59
     - 32'h87281898, 32'h52EAA960, 32'h3127CB95, 32'h15889D37

The start word 32'h000000D5 has the Gray values (3, 3, 3, 2, 0, 0, ..., 0) for
symbols 0 to 15. With p_(-1) = 0 it is precoded to (3, 0, 3, 3, 1, 3, 1, 3,
..., 1, 3), the levels (+3, -3, +3, +3, -1, +3, -1, +3, ..., -1, +3). A restart
frame has the start word 32'h000300D5 and the CRC word 32'h4A4BCB65.


Link behaviour
==============

Acknowledgments and replay
--------------------------

Data, control and restart frames are numbered with 8-bit sequence numbers and
stored until acknowledged. The window runs from base, the oldest frame not
acknowledged, to the highest frame sent. A number n lies in the window when
(n - base) mod 256 is less than the number of frames sent and not
acknowledged, so the window is empty while every frame sent is acknowledged.

At each frame boundary the scheduler sends a resent frame if a resend is due,
otherwise the next new frame if fewer than WINDOW_LIMIT frames are sent and not
acknowledged, otherwise a fill frame. A frame in flight is always finished.

1. ACK n in the window acknowledges every frame up to n, and base becomes
   n + 1. A replay that has not yet passed n continues from n + 1, so no
   acknowledged frame is resent.

2. NAK n in the window acknowledges every frame before n, counts in NAK_COUNT,
   and starts a replay from n at the next frame boundary. The replay resends
   every frame from n to the highest frame sent, and new frames follow it.

3. In an ACK+NAK packet the ACK is applied first, and the NAK must lie in the
   window that the ACK leaves.

4. An ACK or NAK outside the window is counted in WINDOW_ERRORS and ignored.

5. While CONTROL bit 0 is set, the replay timer counts core cycles while any
   frame sent is not acknowledged. It is cleared in the cycle in which the
   scheduler takes the first unacknowledged frame, in the cycle of every
   applied ACK or NAK and in the cycle of its own timeout. Its timeout comes
   16 x REPLAY_TIMEOUT + 2 cycles after the last cycle that cleared it, with
   a REPLAY_TIMEOUT of 0 taken as 1. Every frame not acknowledged is then
   resent from base, and the timeout counts in REPLAY_TIMEOUTS. While a frame
   stays unacknowledged, one timeout therefore follows another every
   16 x REPLAY_TIMEOUT + 2 cycles, 18 at a REPLAY_TIMEOUT of 0 or 1 and 4,098
   at the reset value. A write that sets REPLAY_TIMEOUT below the count
   already reached makes the timeout due in the next cycle. A timeout in the
   cycle in which an ACK or NAK is applied is dropped and not counted.

The ACK of a frame must be applied within 2.16 us (36 frame times) of the
frame's last symbol at ``dac_code``, so that a replay at the full eDP rate
loses no frame. Of that time, at most 44.4 ns pass from the ACK's last byte at
``bc_data`` to its application, and the rest belongs to the deserializer and
the line. The derivation is in the Argyle-SER link layer specification,
section 9.4, and the rules that the deserializer must keep are in its section
9.6. In the 17 GBd grade the bound is 2.03 us (section 11).

Overflow
--------

When a data frame would start and no slot is free, the frame is dropped. A
slot is free when fewer than 72 frames are stored and the slot is not the one
that the scheduler is reading, so a frame can also be dropped just after an
ACK has freed the slot of a frame still being sent. OVERFLOW_COUNT counts one,
and payload is discarded up to the next line start or picture start, where
framing resumes. A line start that still finds no free slot counts again. No
stored frame is overwritten.

Core reset and restart
----------------------

After a core reset the line carries fill frames for 4096 core cycles, and every
ACK and NAK that arrives in that time is discarded without being counted. The
framer then builds the restart frame (seq 0), as soon as fewer than 8 payload
words wait for it, and the scheduler sends it at the next frame boundary.
Until the restart frame is acknowledged, no other numbered frame is sent, and
the restart frame is resent by the timer or by a NAK 0. Only ACK 0, alone or
in an ACK+NAK packet, acknowledges it. Any other number, such as ACK 1 or
NAK 1, is outside the window and counted in WINDOW_ERRORS. When the restart
frame is acknowledged, STATUS bit 6 is set and base becomes 1. Data frames
start at the first line start or picture start after the restart frame was
built. Register reads queued during the quiet period are sent in a control
frame after the restart frame, without waiting for a line start.


Pass-through
============

``stream_in`` is captured at every ``core_clk`` edge into the first stage and
moved into the second stage at the next edge, which drives ``stream_out``. A
word sampled at edge k is on ``stream_out`` after edge k + 1. The bus is not
interpreted.


Requests that meet
==================

The outcome wherever two requests meet on one address or resource is given
below. Where the table says that the order is free, both outcomes are correct
and the testbench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - WRITE to an FFE register and TAP on the same tap
     - They cannot meet. Packets arrive at least 5 ``bc_clk`` cycles apart and
       the core takes each in the cycle in which it is present, so they apply
       in packet order.
   * - Counter write and increment of that counter in one cycle
     - The counter is cleared and the increment is lost.
   * - READ of a counter and its increment in the cycle in which the read
       takes its value
     - The response holds the value before the increment.
   * - READ with the read queue full
     - Refused, with no response. READS_REFUSED counts one.
   * - READ with the read queue full, in the cycle in which a control frame
       takes the queue
     - Refused, since the queue is judged full at the start of the cycle.
   * - Read response with no free slot
     - The response waits in the queue. The core keeps taking every packet,
       so ACKs still free slots, and the control frame is built when a slot
       is free, between two frames and with fewer than 8 payload words
       waiting.
   * - Control frame and data frame both ready to start
     - The control frame goes first.
   * - ACK and NAK in one packet
     - The ACK is applied first, and the NAK is checked against the window
       that the ACK left. After an accepted ACK, a NAK that does not lie
       beyond it is counted in WINDOW_ERRORS. An ACK outside the window
       leaves the window unchanged, so a NAK in it is applied. WINDOW_ERRORS
       and NAK_COUNT then count one each, and the replay starts. Both halves
       outside the window count two.
   * - ACK for frames that a replay has not yet resent
     - The replay skips them and continues after the ACK's number.
   * - NAK during a replay
     - If in the window, the replay restarts from the NAK's number at the next
       frame boundary. The frame in flight is finished.
   * - NAK in the cycle in which the scheduler takes a frame
     - The taken frame is sent whole, and the replay starts with the named
       frame at the next boundary. If the taken frame was new, the replay
       resends it too.
   * - NAK while a tap swap is pending
     - No interaction. The swap happens at the start word of the next frame
       that reaches the FIR, whether that is the resent frame or another.
   * - ACK or NAK in the cycle in which the replay timer expires
     - The ACK or NAK is applied, the timeout is dropped without a count in
       REPLAY_TIMEOUTS, and the ACK or NAK clears the timer (section 7.1).
   * - FFE change while the tap engine computes
     - The computation restarts with the new values.
   * - FFE change while a computed set waits for its swap
     - The waiting set is loaded at the swap. The new values are computed
       after it (section 6.5).
   * - FFE write of the value that the register already holds
     - It counts as a change, so a new set is computed and swapped in.
   * - Write to WINDOW_LIMIT below the frames now outstanding
     - No new frame is sent until fewer are outstanding. Resends go on.
   * - Framer write and scheduler read on the replay SRAMs
     - They never meet. Writes use even cycles and reads odd cycles.
   * - New frame and the slot of a frame being read after its ACK
     - The slot stays held until the read ends. A data frame that needs it
       is dropped and counted in OVERFLOW_COUNT.
   * - Packet arriving with the back-channel buffer full
     - The packet is lost. This cannot happen while the core runs, because it
       takes one packet per cycle.


Resets and the first transfer after them
========================================

Each domain's reset clears the logic behind its ports, and no port accepts a
transfer while that logic is in reset. The synchronized reset is released in
two clock edges, so the first edge at which a domain works normally is the
third rising edge of its clock after its reset port rises. In ``test_mode``
the reset port drives the logic directly. The behaviour of each port during
and after its domain's reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Port
     - During reset
     - First transfer after release
   * - ``laneN_data``
     - Ignored
     - Sampled from the first ``laneN_clk`` edge after the synchronized reset
       is released (the third after ``laneN_rst_n`` rises), which starts the
       symbol search. Entries are dropped until the lane's elastic buffer
       has completed its reset handshake, and the first entry after that is
       marked as following a gap. No payload reaches a frame
       before the lane is valid again and the deskew has locked.
   * - ``bc_data``
     - Ignored
     - Sampled from the first ``bc_clk`` edge after the synchronized reset is
       released (the third after ``bc_rst_n`` rises), and that byte starts the
       search for a header. A packet whose bytes straddle the reset is lost.
       Its remaining bytes are searched like any others, so one whose upper
       four bits are 4'hA starts a packet that the CRC-8 rejects with a
       probability of 255/256. Packets completed before
       the back-channel buffer has completed its reset handshake are lost.
   * - ``stream_in``
     - Ignored
     - Captured from the first ``core_clk`` edge after the synchronized reset
       is released, which is the third edge after ``core_rst_n`` rises.
   * - ``stream_out``
     - 0, from the first ``core_clk`` edge that sees the reset
     - 0 until the first captured ``stream_in`` word arrives one edge later.
   * - ``dac_code``
     - 8'h80 on every position, from the first ``core_clk`` edge that sees
       the reset
     - 8'h80 until the first tap swap, at the start word of the second fill
       frame. Fill frames follow for 4096 cycles, then the restart frame.
   * - ``bc_data`` after a core reset alone
     - Packets are lost
     - The back-channel buffer accepts packets once its handshake completes.
       ACKs and NAKs are discarded for 4096 cycles. Other packets take effect.
   * - ``laneN_data`` after a core reset alone
     - Entries are dropped
     - The lanes keep their symbol lock and validity. Entries are taken once
       each buffer's handshake completes, and the deskew locks again at the
       next column of BS or SR symbols.

A reset that follows another before the elastic buffers' handshakes have
completed acts as any other reset. Each buffer's handshake starts again and
completes after the last release, and the table above then holds from that
release.

A lane reset alone leaves the other lanes, the back channel and the line
running. The deskew drops lock, the frame in progress is closed, and the line
carries fill frames and replays until the deskew locks again. A back-channel
reset alone loses the packets in flight and nothing else.



Speed grades
============

The block is built in two speed grades, which differ only in the frequency
of ``core_clk``. The 17 GBd grade keeps the function, ports, registers,
outline and pins of release 1.1, so neither a register read nor the frame
stream tells the grades apart. Every count of core cycles in this document
holds for both grades. The times at the ports that follow from the period are
given below, for the 17 GBd grade at its constrained period of 0.941 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - Figure
     - Rule
     - Base grade
     - 17 GBd grade
   * - ``core_clk``
     - period
     - 1.000 ns (1.000 GHz)
     - 0.941 ns (1.0625 GHz)
   * - Line rate at ``dac_code``
     - 16 symbols a core cycle
     - 16 GBd
     - 17 GBd
   * - Frame time at ``dac_code``
     - 60 core cycles
     - 60 ns
     - 56.46 ns
   * - Frames held for replay
     - 72 frames, 4,320 core cycles
     - 4.32 us
     - 4.07 us
   * - ACK round-trip bound (section 7.1)
     - 36 frame times, 2,160 core cycles
     - 2.16 us
     - 2.03 us
   * - ACK's last byte at ``bc_data`` to its application, at most
     - 3 ``bc_clk`` and 6 core cycles
     - 44.4 ns
     - 44.05 ns
   * - Replay timer at the reset value of REPLAY_TIMEOUT
     - 256 x 16 + 2 = 4,098 core cycles
     - 4.1 us
     - 3.86 us
   * - Quiet period after a core reset (section 7.3)
     - 4,096 core cycles
     - 4.1 us
     - 3.85 us
   * - NAK's last byte at ``bc_data`` to the first resent symbol at
       ``dac_code``, at most
     - 3 ``bc_clk`` and 20 core cycles
     - 58.4 ns
     - 57.22 ns

The replay timer and the quiet period stay longer than what they must cover
in both grades. The timer must outlast the round-trip bound and one frame
(2.22 us and 2.09 us), and the quiet period the latest stale ACK or NAK
(2.27 us and 2.14 us). The budgets of section 2 at the ports are the same in
both grades. The derivations are in the Argyle-SER link layer specification,
section 18.
