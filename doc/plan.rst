.. ----------------------------------------------------------------------
.. plan.rst
.. Specification of the argyle_ser link layer
.. ----------------------------------------------------------------------

=====================================
Argyle-SER link layer specification
=====================================

.. sectnum::


Design overview and data flow
=============================

Argyle-SER (``argyle_ser``) is the forward-channel link layer of an automotive
PAM4 display serializer. It is one flat ASAP7 block of about 50,000 placed
cells and eight SRAM macros, timed at 1.0 GHz at the SS corner (0.63 V,
100 C). Both PHYs are outside the block. A 17 GBd speed grade builds the
same design with a core clock of 1.0625 GHz (section 18).

Four eDP lanes enter on the west edge. Each lane is decoded and descrambled in
its own clock and crosses into the core clock through an elastic buffer. The
deskew aligns the four lanes, drops blanking and hands 32-bit tokens through a
line buffer to the framer. The framer packs them into numbered frames with a
CRC-32 and writes them into a replay buffer of eight 256x64 SRAMs. The transmit
scheduler reads frames out, resends them after a negative acknowledgment, and
sends fill frames when nothing else is ready. Each frame is encoded with
RS(240,224), Gray-mapped to PAM4, precoded with 1/(1+D) mod 4 and filtered by a
transmit FIR into sixteen 8-bit DAC codes per core cycle on the east edge.

The display's deserializer answers on a 625 Mbps back channel, which enters on
the east edge. It carries acknowledgments, tap-update requests and
configuration packets that read and write the register space. A 256-bit bus of
a neighbouring block passes north to south through two pipeline stages in the
core clock.

The data flow is shown below. ``link_ctrl`` passes register accesses to
``csr`` and tap updates to ``tap_engine``, and exchanges slot and sequence
state with the framer and the scheduler.

::

   laneN_data -> lane_rx -> lane_fifo -> deskew -> line_buffer -> framer
                                                                    |
                                                                    v
                                        tx_scheduler <------- replay_buffer
                                              |
                                              v
   dac_code <- tx_fir <- pam4_mapper <- rs_encoder
                  ^
                  |
              tap_engine <- csr <- link_ctrl <- bc_fifo <- bc_rx <- bc_data

   stream_in -> stream_pipe stage 1 -> stream_pipe stage 2 -> stream_out

Rates
-----

The line carries 16 PAM4 symbols, or 32 bits, in every core cycle. The rates
that size the buffers follow from that and from the eDP lane rate, as shown
below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Quantity
     - Value
     - Derivation
   * - Line word
     - 32 bits a cycle
     - 16 symbols x 2 bits at 1.0 GHz, so 32 Gbps
   * - Line frame
     - 60 ns
     - 60 words (56 stored and 4 RS parity), 960 symbols
   * - Payload capacity
     - 28.8 Gbps
     - 54 payload words x 32 bits every 60 ns
   * - eDP payload
     - 25.92 Gbps
     - 4 lanes x 202.5 MHz x 32 data bits after 8b/10b decoding
   * - Token rate
     - 0.81 a cycle
     - one 32-bit column of four lane bytes every 1.235 ns
   * - Frame fill time
     - 66.7 ns
     - 54 tokens at 0.81 a cycle, so 0.9 frame in each 60 ns frame time
   * - Framer build time
     - about 62 cycles
     - One full frame, so at most 0.87 payload word a cycle

The line carries one frame after another without a gap, and a full-rate eDP
stream fills 90% of its payload capacity. The rest is fill frames and
replays. The framer is slower than the line, since it spends about 62 cycles
on a frame that the line sends in 60, so it sets the usable payload rate
(section 7). Throughput at ``dac_code`` is 16 symbols in every core cycle,
replays included.


Clocks, resets and modes
========================

Clocks
------

The block has six clocks, all asynchronous to one another. The periods and
uncertainties below are the ones used by the constraints and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 18 16

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Pin
   * - ``core_clk``
     - TX PHY divider
     - 1.000 ns
     - 30 ps / 10 ps
     - east, centre
   * - ``lane0_clk`` to ``lane3_clk``
     - eDP clock recovery, 202.5 MHz with 0.5% down-spread
     - 4.938 ns
     - 148 ps / 10 ps
     - west, beside each lane
   * - ``bc_clk``
     - back-channel recovery, 78.125 MHz
     - 12.800 ns
     - 384 ps / 10 ps
     - east, beside ``bc_data``

The lane period is the one at the top of the down-spread. Setup uncertainty is
3% of each period. The 17 GBd grade runs ``core_clk`` at 0.941 ns with 28.3 ps
of setup uncertainty and changes no other clock (section 18).

Modes
-----

Two modes are constrained and signed off. In ``func`` both ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and every clock runs at
10.000 ns (100 MHz) with 300 ps setup and 10 ps hold uncertainty. Clock gates
have their SE input tied to ``scan_en``, so gated clocks run during shift.

Domain resets
-------------

Each clock domain has its own active-low reset port (``core_rst_n``,
``lane0_rst_n`` to ``lane3_rst_n``, ``bc_rst_n``). The port asserts
asynchronously and is released through ``reset_sync``, two flops in that
domain's clock that the port asserts asynchronously. The output of
``reset_sync`` drives the synchronous reset of every other flop of the domain,
so that each of them can become an ASAP7 scan flop, which has no asynchronous
clear. Because of the two-flop release, the first edge at which the logic of a
domain works normally is the third rising edge of its clock after the port
rises. In ``test_mode`` a multiplexer inside ``reset_sync`` passes the port
reset straight through, so scan controls every reset.

Elastic-buffer resets
---------------------

Five elastic buffers cross between domains: four ``lane_fifo`` (written in a
lane clock, read in ``core_clk``) and one ``bc_fifo`` (written in ``bc_clk``,
read in ``core_clk``). Each side of a buffer has its own ``buffer_reset``
block, so that a reset of either domain reaches both sides even when the other
side's clock is slow or stopped, and no pointer of one side is cleared while
the other side may still use it.

Each ``buffer_reset`` works in the following steps.

1. The raw clear is the AND of the two active-low port resets of the buffer's
   domains. It clears the side's ``reset_sync`` asynchronously, and the
   ``reset_sync`` output is released in the side's own clock.

2. Two further plain flops in the side's clock retime that output into the
   side's reset request. The pointers and flags see a reset only through the
   request and the registered ``side_reset``, so a reset that falls just
   before a clock edge cannot clear some pointer bits on one edge and the
   rest on the next.

3. The write side is the leader. Its ``side_reset`` is set by the
   ``reset_sync`` output and by its request, and stays set until it has seen
   the read side's ``side_reset`` high through a ``sync_2ff``. Since the
   ``reset_sync`` output asserts with the port, ``side_reset`` is set from
   the first write-clock edge after any reset is asserted and cannot fall
   before that reset's request has ended.

4. The read side is the follower. Its ``side_reset`` is set by its request and
   stays set until it has seen the leader's ``side_reset``, through a
   ``sync_2ff``, first high and then low.

5. The read side is ready when its ``side_reset`` is low. The write side is
   ready when its own ``side_reset`` is low and the read side's, as
   synchronized, is low too.

While a side is not ready it holds its pointers, its pointer synchronizers and
its flags at zero and accepts nothing. The write side drops an entry offered
while it is not ready and marks the next entry that it writes with ``gap``.
Each side clears its pointers only while in reset, and its peer leaves reset
only after seeing that, so no stale pointer is used.

With the read clock faster than the write clock, as in every buffer of the
block, the steps hold for any sequence of resets of either domain at any
spacing and length. A reset asserted before the handshake of an earlier one
has completed starts it again, and the handshake completes once both clocks
run and no reset is held. The read side never takes an entry that the write
side wrote before its last clear.

Reset of one domain alone
-------------------------

The table below gives what a reset of one domain alone clears and what follows
after it ends.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - After release
   * - One lane
     - ``lane_rx`` of that lane and both sides of its ``lane_fifo``
     - The deskew sees the lane invalid and drops lock, with an end token if a
       line was active, and the framer closes the frame in progress. The lane
       searches for symbol lock again and is valid from the first SR after
       lock. The deskew locks again when all four lanes are valid and aligned.
   * - ``bc``
     - ``bc_rx`` and both sides of ``bc_fifo``
     - Packets in flight are lost and nothing else. A lost ACK is covered by
       the next cumulative ACK, a lost NAK by the replay timer.
   * - ``core``
     - Every core flop, the core sides of all five elastic buffers and, through
       the handshake, their far sides
     - Registers and FFE taps take their reset values and the replay buffer is
       empty. The scheduler sends fill frames for the quiet period and then the
       restart frame (section 9.5).

While the core's synchronized reset is asserted, ``stream_out`` is 0 and
``dac_code`` holds the idle code 8'h80 on all 16 positions. Both come from
synchronous resets, so they take these values from the first ``core_clk`` edge
that sees the reset.


Units and pipeline
==================

Every unit is one module. Synchronizers, reset synchronizers, clock gates and
the SRAM are behind wrappers. The units and their domains are listed below in
the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Domain
     - Function
   * - ``lane_rx`` (x4)
     - ``laneN_clk``
     - Symbol lock on K28.5, four 8b/10b decoders with disparity and code-error
       flags, eDP descrambler, lane valid from the first SR after lock
   * - ``lane_fifo`` (x4)
     - write lane, read core
     - Elastic buffer of 16 entries of four symbols, Gray pointers both ways
   * - ``deskew``
     - core
     - Aligns the four lanes over up to 16 symbols of skew, drops blanking and
       makes 32-bit tokens with line and picture marks
   * - ``line_buffer``
     - core
     - FIFO of 64 tokens between deskew and framer, one in and one out per
       cycle, with its count
   * - ``framer``
     - core
     - Builds data, control and restart frames with sequence number and CRC-32
       and writes them into replay slots
   * - ``replay_buffer``
     - core
     - Eight ``sram_256x64``, 72 frame slots, write and read phases on
       alternate cycles
   * - ``tx_scheduler``
     - core
     - Chooses a resent, new or fill frame at each frame boundary and reads it
       out at one word a cycle
   * - ``rs_encoder``
     - core
     - Shortened RS(240,224), 16 parity bytes after each 224 message bytes
   * - ``pam4_mapper``
     - core
     - Gray mapping and 1/(1+D) mod-4 precoding of 16 symbols a cycle by
       parallel prefix
   * - ``tx_fir``
     - core
     - ``FIR_TAPS`` taps at 16 positions, four copies of the active taps,
       8-bit DAC codes, taps loaded at frame starts
   * - ``tap_engine``
     - core
     - FFE taps with bounded updates, serial computation of the combined taps
       into shadow registers
   * - ``bc_rx``
     - ``bc_clk``
     - Byte register, packet parser with CRC-8, one buffer entry per packet
   * - ``bc_fifo``
     - write bc, read core
     - Elastic buffer of 8 packet entries, Gray pointers both ways
   * - ``link_ctrl``
     - core
     - ACK and NAK handling, window, replay timer, quiet period, dispatch of
       every back-channel entry
   * - ``csr``
     - core
     - Register space, counters and the read queue of four responses
   * - ``stream_pipe``
     - core
     - Two register stages of the 256-bit pass-through

The transmit pipeline from a replay read to the DAC pins is given below. Each
stage has a fixed latency, so a frame's words reach ``dac_code`` in the order
and at the spacing at which the scheduler chose them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - Replay read, from the accepted request to data at the scheduler
     - 3
   * - Scheduler output
     - 1
   * - ``rs_encoder``
     - 1
   * - ``pam4_mapper``
     - 1
   * - ``tx_fir``, three stages including the one-symbol look-ahead
     - 3
   * - DAC output register
     - 1

The wrappers are ``sync_2ff``, ``reset_sync``, ``buffer_reset``,
``clock_gate`` (an ASAP7 ICGx1 cell with SE on ``scan_en``) and
``sram_256x64`` (one ``fakeram_256x64``, in which a write replaces the whole
word). Every flop outside ``reset_sync`` has a synchronous reset or none. Every
input port is registered in its own clock right after its pin, and
``dac_code`` and ``stream_out`` come straight from registers.

The main parameters are given below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Parameter
     - Value
     - Meaning
   * - ``FIR_TAPS``
     - 9
     - Combined transmit taps, 8 to 14 accepted, set from the placed cell
       count (section 16)
   * - ``SHAPE_TAPS``
     - ``FIR_TAPS`` - 3
     - Fixed spectral-shaping taps
   * - ``SCAN_CHAINS``
     - 16
     - ``scan_in[15:0]`` and ``scan_out[15:0]``
   * - ``LANE_FIFO_DEPTH``
     - 16 entries
     - ``lane_fifo``
   * - ``BC_FIFO_DEPTH``
     - 8 entries
     - ``bc_fifo``
   * - ``LINE_BUFFER_DEPTH``
     - 64 tokens
     - ``line_buffer``
   * - ``SLOTS``
     - 72
     - Replay slots of 28 SRAM entries
   * - ``QUIET_CYCLES``
     - 4096
     - Core cycles of fill after a core reset
   * - ``READ_QUEUE``
     - 4
     - Register read responses waiting for a control frame


Lane receiver
=============

Each ``lane_rx`` receives 40 bits per lane clock. Bit b of word n is line bit
40n + b, and a 10-bit symbol is in 8b/10b order abcdeifghj with a first. The
receiver searches every bit offset from 0 to 9 for K28.5 of either disparity
and locks at the first one found. While locked, a word with any code error is
counted, and four consecutive words each with a code error drop lock and
restart the search. The word in which lock is found is not judged, because
the disparity of its symbols ahead of the comma is unknown.

The four symbols of a word are decoded with the standard 8b/10b tables and
running disparity. One ``error`` flag per word marks any invalid code or
disparity error in its four symbols. The control symbols used are BS (K28.5,
blanking start), SR (K28.0, scrambler reset, sent in place of every 512th BS)
and BE (K27.7, blanking end). Other K codes are carried and ignored.

The descrambler is the eDP LFSR x^16 + x^5 + x^4 + x^3 + 1 of 16 bits. It is
set to 16'hFFFF at SR, so that the symbol after SR is descrambled from FFFF,
and every other symbol advances it by eight steps. A D symbol is XORed with the
eight output bits and a K symbol is not. The step and its check sequence are
given in the Argyle-SER interface specification, section 3.2.

A lane is valid from the entry that holds the first SR after symbol lock until
lock is lost or the lane is reset. Words before that SR are descrambled from an
unknown state, so they never reach a frame. Because SR replaces only every
512th BS, a lane can take up to 512 lines to become valid after lock.

Each lane clock, the receiver offers one entry to its ``lane_fifo``. An entry
is ``{error, valid, sym3, sym2, sym1, sym0}`` with ``sym = {k, byte[7:0]}`` and
``sym0`` first in time, 38 bits. The write side adds ``gap`` as bit 38.

The depth of 16 entries follows from the occupancy below. An entry arrives
every 4.94 core cycles and the deskew takes one column per core cycle, so a
locked lane stays nearly empty. The largest occupancy is the 16 symbols of
skew that the deskew holds (4 entries), the round trip of the Gray pointers
through two synchronizers (3 entries) and the entry being written, or 8 of 16.


Deskew, tokens and line buffer
==============================

Deskew
------

The deskew pops ``lane_fifo`` entries and works one column per core cycle. A
column is the same symbol position on all four lanes, and forms one 32-bit word
with lane L's byte at bits [8L+7:8L]. The lanes deliver 0.81 column per core
cycle, so the deskew keeps up.

While unlocked, each lane discards symbols until a BS or SR is at its head, and
a lane with a BS or SR at its head waits for the others. An entry with no BS
or SR left in it, or one that is not valid, is dropped whole, so that a lane
with a backlog catches up at four symbols a cycle. A waiting lane gives up its
BS or SR and searches on once its ``lane_fifo`` holds six entries behind the
one it reads. Those 24 symbols cover 16 symbols of skew, one entry of four
symbols and the pointer synchronizer, so 16 symbols of skew lock at any clock
phase. When all four lanes are valid and hold a BS or SR at the head, the
deskew locks.

After lock is lost, each lane first empties its buffer before it searches.
Entries written before an overflow or before a reset of another lane could
otherwise align with newer ones. The line after a loss of lock may be lost as
well, and the lines after it are carried.

While locked, a column is consumed when every lane has a symbol. The deskew
treats each column as given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Column
     - Action
   * - All BS or SR
     - Blanking starts, with an end token if a line was active.
   * - The column after a BS or SR column (VB-ID)
     - Bit 0 of lane 0's byte set marks vertical blanking, so the next line
       starts a picture.
   * - All BE
     - An active line starts.
   * - All D in an active line
     - A data token, since no stuffing is removed. The first of a line is a
       line start, or a picture start if the last VB-ID had bit 0 set.
   * - All D outside an active line
     - Ignored, so blanking content never reaches a frame.
   * - One other K code on all lanes, inside or outside an active line
     - Ignored, and an active line goes on.
   * - Any other column, such as mixed K and D, different K codes, or an
       entry with ``gap`` set or ``valid`` clear
     - Lock is lost, with an end token if a line was active.

An entry with ``error`` set is counted once in LANE_ERRORS, when its first
symbol is taken in a locked column, and its data is used as it is. Entries
dropped while the deskew is unlocked are not counted.

Tokens
------

A token is ``{kind[1:0], data[31:0]}``. The kinds are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Kind
     - Name
     - Meaning
   * - 00
     - data
     - A payload word within a line
   * - 01
     - line start
     - The first payload word of a line
   * - 10
     - picture start
     - The first payload word of the first line of a picture
   * - 11
     - end
     - Line end or loss of lock, no payload

Line buffer
-----------

The deskew stalls while ``line_buffer`` is full, and the lanes cannot be
stalled, so the buffer must never fill in normal operation. The deskew is
stopped once the buffer holds more than 61 tokens, which leaves room for the
token in flight and for the end token that it must send when a lane drops
out. The framer takes no
tokens while it builds a control or restart frame, which takes about 62
cycles. Either starts only when the buffer holds fewer than 8 tokens, so the
buffer reaches at most 7 + 62 x 0.81 = 57.2 tokens.

A full data frame takes 54 tokens in about 62 cycles, or 0.87 token a cycle,
so the buffer drains at only 0.06 token a cycle at the full lane rate. A short
frame takes as long as a full one, because the framer writes its zero payload
word by word, so every line that ends part-way through a frame costs the
framer a frame time. The margin is therefore thin. The bench saw the lane
buffers overflow at 97% load with many short lines, where load is the frame
demand as a share of one frame per 60 ns. A frame every 62 cycles is 97% of
the line's frame rate.


Frame format and frame types
============================

Every frame is 56 words of 32 bits when stored and 60 words on the line. Its
layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0
     - Start word
   * - 1 to 54
     - Payload, zero beyond the valid count
   * - 55
     - CRC-32 of words 0 to 54
   * - 56 to 59
     - RS parity, on the line only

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
     - The first payload word is a line start
   * - [19]
     - picture_start
     - The first payload word is a picture start
   * - [25:20]
     - count
     - Valid payload words, 0 to 54
   * - [31:26]
     - zero
     - 0

The CRC word is the standard reflected CRC-32 (initial value and final XOR
FFFFFFFF) over the 220 bytes of words 0 to 54, each word little-endian with
byte 0 at bits [7:0].

The four frame types are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Type
     - Numbered and stored
     - Use
   * - fill
     - no
     - Sent when no other frame is due. Start word 8'hD5 with every other
       field 0, payload 0.
   * - data
     - yes
     - Up to 54 tokens of one line, with the line and picture marks of its
       first token.
   * - control
     - yes
     - One to four register read responses, payload word i =
       ``{data[15:0], 8'h00, addr[7:0]}``, count = number of responses.
   * - restart
     - yes
     - The first numbered frame after a core reset, seq 0, count 0, in slot 0.
       It sets the deserializer's base.

A data frame never spans two lines, and the count and marks let the
deserializer place every frame in its line and picture. After a dropped frame
the picture is damaged only up to the next line or picture start.


Framer rules
============

The framer takes tokens from ``line_buffer`` and builds one frame at a time
into a free slot, on the write phases of the replay buffer. A slot is free
when fewer than 72 frames are stored and the scheduler is not reading it
(section 9.7). In normal operation the framer builds data frames.

1. A data frame starts with the next token when a slot is free. Its
   line_start and picture_start bits copy the kind of its first token.

2. The frame takes data tokens until it holds 54. It is closed early, with the
   rest of its payload zero, at an end token or when the next token is a line
   start or picture start. An end token is not stored.

3. When the frame is closed, its count and CRC are set and the framer reports
   it built to ``link_ctrl``, which makes it available to the scheduler.

The framer writes SRAM entry e of a slot as ``{word 2e+1, word 2e}``. Entries
1 to 26 are written as their payload words arrive, then entry 27 with word 54
and the CRC, and entry 0 with the start word last, because the count in the
start word is known only when the frame closes. The frame is reported built
when entry 0 has been written. A full frame takes about 62 cycles: the start
cycle, 54 payload cycles, and the last two entries on the next write phases.

The CRC is computed as the words are produced, with the start word entered
with a count of 0. The CRC-32 of a message of fixed length is linear in the
message bits, so each set bit of the count changes the final CRC by a fixed
32-bit pattern, and the framer adds these patterns to the CRC when the frame
closes.

A control frame is built only between two frames, only after the restart
frame, only when ``line_buffer`` holds fewer than 8 tokens and only when a
slot is free. It takes every queued read response (one to four) and is
numbered and stored like a data frame, so a lost read response is replayed in
order. A control frame and a data frame that could both start go in that
order. Control frames are also built while the framer discards tokens in drop
mode or while it waits for the first line start after the restart frame.

The special cases are below.

* No free slot when a frame would start with a token. The framer enters drop
  mode, adds one to OVERFLOW_COUNT and discards that token and every data
  token after it. It resumes at the next line start or picture start that
  finds a free slot. A line start that finds no slot counts once more, so
  OVERFLOW_COUNT counts each line that is cut or lost.

* Quiet period after a core reset. The framer discards tokens and builds
  nothing until ``link_ctrl`` asks for the restart frame. It builds the
  restart frame into slot 0 once ``line_buffer`` holds fewer than 8 tokens,
  still discarding tokens while it waits, and then resumes data frames at the
  next line start or picture start. Read responses wait in the queue until the
  restart frame has been built.

* Loss of deskew lock. The end token closes the frame in progress.


Replay buffer and slots
=======================

The replay buffer holds eight ASAP7 ``fakeram_256x64`` macros, 2048 entries of
64 bits. A stored frame of 56 words fills 28 entries, so the buffer has room
for 72 slots.

::

   72 slots x 28 entries = 2016 entries of 2048
   72 frames x 60 ns     = 4.32 us of line time

The 4.32 us exceed the specification's 4 us of frames, and so do the 4.07 us
of the 17 GBd grade (section 18). Slot s starts at entry
28s, and entry e of it is at address 28s + e, with bank = address[10:8] and
row = address[7:0]. A frame is therefore read from one bank at a time, or from
two where its slot crosses a bank boundary. The framer forms 28s as
32s - 4s, and ``link_ctrl`` keeps 7s beside its slot counters (section 9.7).
The 32 entries above 2015 are unused.

The write phase is on even cycles and the read phase on odd cycles, counted by
a phase flop that the core reset clears. Each phase moves 64 bits, so writes
and reads each run at one word a cycle on single-port SRAMs. A line frame of 60
cycles has 30 read phases and needs 28, a load of 0.93. At the full lane rate
the framer writes 0.9 x 28 = 25.2 entries per 30 write phases, a load of 0.84.
Read data is registered after the bank multiplexer and once more for
transport, and reaches the scheduler exactly 3 cycles after the accepted read
request. The scheduler leaves reset at frame position 59, so its first frame
boundary falls in the second cycle after the release, which is a read phase.
A frame of 60 cycles keeps every later boundary on a read phase.

The macros' Liberty view is typical only, so sign-off derates them by 10%, and
every figure that rests on them is an estimate. Each macro adds 1.8 mW to the
IR-drop analysis.


Go-back-N replay
================

Pointers and scheduling
-----------------------

Sequence numbers are 8 bits. ``link_ctrl`` keeps four pointers: base (the
oldest unacknowledged frame), next_send, sent_end (one past the highest frame
ever sent) and next_build. Counted from base, they always stay in the order
base <= next_send <= sent_end <= next_build. At most 72 frames are stored, far
fewer than the 256 sequence numbers, so go-back-N is unambiguous. A number n
lies in the window when

::

   (n - base) mod 256  <  (sent_end - base) mod 256

When nothing is unacknowledged, base equals sent_end and the window is empty.
A test written as n in [base, sent_end - 1] with modulo arithmetic would make
the empty window 256 numbers wide (section 17, counterexample 2).

The line carries one 60-word frame after another. A frame in flight is always
finished with its CRC and parity, so the deserializer can find every frame by
counting words and a NAK never cuts a frame. At each frame boundary the
scheduler sends, in this priority:

1. the frame at next_send, when next_send differs from sent_end (a resend),

2. otherwise a new built frame at next_send, when next_send differs from
   next_build and the frames sent and not yet acknowledged (next_send - base)
   are fewer than the effective window limit,

3. otherwise a fill frame.

The effective window limit is WINDOW_LIMIT, or 1 until the restart frame is
acknowledged.

Acknowledgments
---------------

ACKs and NAKs are applied by the rules below. An ACK or NAK outside the window
is counted in WINDOW_ERRORS and ignored.

1. An ACK n is cumulative. When n lies in the window, base becomes n + 1. If
   next_send lies between base and n, it becomes n + 1 as well, so a replay
   under way skips the frames that the ACK acknowledges and never reads a slot
   that the ACK has freed (counterexample 1).

2. A NAK n in the window makes base n, which acknowledges every frame before
   n, and makes next_send n, so the replay starts from n at the next frame
   boundary. A NAK during a replay restarts the replay from its own number.
   NAK_COUNT counts every accepted NAK.

3. In an ACK+NAK packet the ACK is applied first, and the NAK is checked
   against the window that the ACK leaves, so after an accepted ACK the NAK
   is accepted only beyond it. An ACK outside the window leaves the window
   unchanged, so a NAK in it is applied, counts in NAK_COUNT and starts the
   replay. WINDOW_ERRORS counts one for each half outside the window, and two
   when both halves are.

Several updates of next_send can fall in one cycle. They take effect in the
priority below.

1. An accepted NAK n sets next_send to n.

2. A replay timeout sets next_send to base, but only in a cycle in which no
   ACK or NAK is applied.

3. An accepted ACK n with next_send between base and n sets next_send to
   n + 1.

4. A frame taken by the scheduler advances next_send by one.

A NAK in the cycle in which the scheduler takes a frame does not stop that
frame, which is sent whole. If the taken frame was new, sent_end still
advances past it, so the replay from n resends it too.

``link_ctrl`` takes one ``bc_fifo`` entry per cycle whenever one is present,
and never waits for ``csr``, ``tap_engine`` or a slot. A read that arrives
with the read queue full is refused and counted, so reads can never hold back
the ACKs that free slots.

Replay timer
------------

While CONTROL bit 0 is set, the replay timer counts core cycles in which base
differs from sent_end. It is cleared while it is disabled and while nothing
is unacknowledged, up to and including the cycle in which the scheduler takes
the first unacknowledged frame, and in the cycle of every applied ACK or NAK
and of its own timeout. It fires 16 x REPLAY_TIMEOUT + 2 cycles after the last
cycle that cleared it, with a REPLAY_TIMEOUT of 0 taken as 1, and sets
next_send to base. The count is 0 in the cycle after a clearing cycle, and
the timeout is registered from the cycle in which the count reaches
16 x REPLAY_TIMEOUT.

This resends everything unacknowledged and covers a lost NAK. While a frame
stays unacknowledged, one timeout follows another every
16 x REPLAY_TIMEOUT + 2 cycles, 18 at a REPLAY_TIMEOUT of 0 or 1. The default
timeout is 256 x 16 + 2 = 4,098 cycles, or 4.1 us, which is longer than the
round-trip bound of 2.16 us below plus one frame, so an ACK on its way never
causes a resend.

A timeout in a cycle in which an ACK or NAK is applied is dropped, and the
ACK or NAK clears the timer. The ACK moves base in that cycle, so a timeout
applied with it would leave next_send behind base (counterexample 5).

Window and round-trip bound
---------------------------

The slots hold the frames sent and not yet acknowledged, the frames built and
not yet sent, and the frame that the framer is filling. Suppose U frames are
unacknowledged when a NAK names the oldest of them. The scheduler resends all
U, which takes U frame times, and the lanes deliver 0.9 frame in each frame
time, which waits in slots. Replay without loss therefore needs

::

   U + 0.9 U + 1 <= 72,  so  U <= 71 / 1.9 = 37.4

The frame in flight when the NAK arrives is finished first, which adds one
frame time and 0.9 frame of backlog.

::

   U + 0.9 (U + 1) + 1 <= 72,  so  U <= 70.1 / 1.9 = 36.9

A replay without loss at the full eDP rate therefore holds for U = 36 frames.
U is the ACK round trip (from the last symbol of a frame at ``dac_code`` to its
ACK applied in ``link_ctrl``) measured in frame times, so the round trip is
bounded at 36 x 60 ns = 2.16 us. The deserializer must meet that bound,
although the slots hold 4.32 us of frames. In the 17 GBd grade the bound is
the same 36 frame times, 2.03 us (section 18.4). The window limit defaults to
36. It can be set from 1 to 71, and writes outside that range are clamped. Its
maximum of 71 leaves one slot for the frame that the framer is filling.

A line that ends part-way through a frame closes a short frame, so a line can
take one frame more than its bytes fill. Its horizontal blanking, which carries
no payload, gives that time back whenever it lasts 216 byte times (66.7 ns at
the full lane rate, or 72 pixels at 24 bits) or longer.

When no slot is free at the start of a data frame, the framer drops it as
described in section 7. No stored frame is ever overwritten.

Quiet period and restart frame
------------------------------

A core reset clears the sequence numbers while ACKs and NAKs for frames sent
before it may still be on their way. A stale ACK 0 could otherwise acknowledge
the new restart frame, which also has number 0, and later stale ACKs could free
frames that were never received. After a core reset the scheduler therefore
sends fill frames for ``QUIET_CYCLES`` = 4096 core cycles, and ``link_ctrl``
discards every ACK and NAK in that time without counting it.

The quiet period must outlast the latest stale packet. The last frame sent
before the reset left ``dac_code`` no later than the reset. Its ACK or NAK
reaches ``link_ctrl`` at most one round trip later, and that includes any time
for which the deserializer holds the ACK back (section 9.6). A packet still in
transit adds the back-channel latency.

::

   round-trip bound                          2160 ns
   packet on the back channel, 5 x 12.8 ns     64 ns
   bc_rx and bc_fifo write, 3 x 12.8 ns        38.4 ns
   synchronizer, read and decode, 5 cycles      5 ns
   total                                     2267 ns  <  4096 ns

The margin is 1.8 us, and the quiet period starts only when the reset is
released, which adds the length of the reset itself. A power of two keeps the
counter a plain 12-bit count. Section 18.4 gives the sum for the 17 GBd
grade.

At the end of the quiet period ``link_ctrl`` asks the framer for the restart
frame (type restart, seq 0, count 0, slot 0). Until the restart frame is
acknowledged the effective window limit is 1, so only the restart frame is
sent, and it is resent by the timer or by a NAK 0. Only ACK 0, alone or as the
ACK half of an ACK+NAK packet, acknowledges it. The window is empty until the
restart frame is sent and then holds only 0, so an ACK 1 or a NAK 1 is counted
in WINDOW_ERRORS and ignored, although it would imply that frame 0 was
received. The acknowledgment sets STATUS bit 6, and normal operation follows
with base = 1.

Deserializer rules
------------------

The replay rules above hold only if the display's deserializer answers as
follows.

1. It sends an ACK only in answer to a good numbered frame: the restart frame,
   the data or control frame that it expects, or a duplicate. It must answer
   every good duplicate with an ACK of the newest frame that it has received
   in order. A full window whose ACKs were lost is otherwise never opened,
   since no new frame may be sent and the timer resends only duplicates.

2. It sends no ACK for a fill frame, and none unprompted, such as a periodic
   repeat of its last ACK. After a core reset such an ACK 0 would acknowledge
   a restart frame that was corrupted on the line (counterexample 3).

3. It may send a NAK for a corrupted frame or for a numbered frame that
   follows a gap.

4. It may hold a pending ACK back to acknowledge several frames at once, but
   the ACK must still be applied within the round-trip bound of 2.16 us,
   counted from the last symbol at ``dac_code`` of the newest frame that it
   acknowledges. The quiet period covers that bound with 1.8 us to spare
   (2.03 us and 1.7 us in the 17 GBd grade). An ACK held past the end of the
   quiet period would acknowledge the next restart frame before that frame
   was received (counterexample 4).

A deserializer that cannot keep rule 2 needs a packet type of its own for the
restart acknowledgment.

Link-control pipeline
---------------------

``link_ctrl`` handles a back-channel entry in the three core cycles below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Read and decode
     - The entry is taken from ``bc_fifo`` in the first cycle in which it is
       present and decoded into a register. WRITE, READ and TAP entries go on
       to ``csr`` and ``tap_engine`` from this register.
   * - Window check
     - The ACK and NAK numbers are checked against the window and turned into
       offsets from base.
   * - Apply
     - The pointers and their slots take their new values, and the outputs to
       the framer and the scheduler are registered.

The window check uses the base that the apply stage writes in the same cycle.
A number n passes when d <= (n - base) mod 256 < (sent_end - base) mod 256,
where d is the move of base in that cycle, and its offset is counted from the
moved base. Without this bypass, two ACKs in consecutive cycles are both
checked against the old base, and the second, applied with its offset against
the new base, leaves base and its slot one frame apart (counterexample 6). The
check uses sent_end from before a frame taken in the same cycle.

next_send, sent_end and next_build are kept as offsets from base, each from 0
to 72. Base, next_send and next_build each have their slot in a mod-72
counter, and the apply stage forms the slot of a named frame as the slot of
base plus its offset. Base and next_send also carry a quarter address, 7 x
slot. The first entry of a slot, 28 x slot, is the quarter address with two
zero bits appended, so no multiplier sits in the NAK path.

The outputs to the scheduler (``next_frame_stored`` and the address of the
frame at next_send) and to the framer (``slot_free`` and ``build_slot``) are
registered from the values that the pointers take at the same clock edge. They
include every update of the cycle and are never one cycle older than the
pointers. An offer registered from the old pointers could name a frame whose
slot an ACK has just freed (counterexample 7).

The scheduler reads the slot of a frame that it has taken for 55 cycles.
``slot_free`` is clear while ``build_slot`` is that slot, even after an ACK
has freed it, so the framer never overwrites a frame that is being read
(counterexample 8). The case arises only when all 72 slots were held as the
frame was taken. A frame that finds no free slot for this reason is dropped
and counted in OVERFLOW_COUNT like any other, although fewer than 72 frames
are then stored.


Encoder, mapper and precoder
============================

RS encoder
----------

The code is RS(240,224), shortened from RS(255,239), over GF(2^8) with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 2. The
generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15), and the code
is systematic with parity m(x) x^16 mod g(x). The 224 message bytes are the 56
stored words in order, byte 0 of word 0 first and the coefficient of highest
degree. The encoder takes one word a cycle and puts out the 16 parity bytes as
words 56 to 59, highest degree first, four to a word with the first in bits
[7:0].

Mapper and precoder
-------------------

Word bits 2k and 2k+1 form symbol k (k = 0 to 15, symbol 0 first in time),
with bit 2k as the MSB. The Gray map is 00 to 0, 01 to 1, 11 to 2 and 10 to 3.
The precoder computes p_k = (g_k - p_(k-1)) mod 4, where p_(-1) is the last
symbol of the previous cycle, 0 after reset. The specification requires the
precoder state to cross all 16 positions in one core cycle, so the 16 values
are formed by a parallel prefix over the mod-4 differences rather than a chain
of 16 subtractions. Precoded symbol p drives the levels -3, -1, +1 and +3 for
p = 0, 1, 2 and 3.


Transmit FIR and taps
=====================

FIR
---

The FIR has ``FIR_TAPS`` combined taps c_j, j = 0 to ``FIR_TAPS`` - 1, where
tap j has delay j - 1. Its output for line symbol n is

::

   out(n)  = sum over j of c_j x a(n + 1 - j)
   code(n) = clamp(out(n) + 128, 0, 255)

where a(m) is the level of line symbol m. Tap 0 is the pre-cursor, so the FIR
looks one symbol ahead. It has three pipeline stages and the DAC output
register, 4 cycles from the mapper's symbols to ``dac_code`` including the
look-ahead.

Tap computation
---------------

The combined taps join the adapted FFE (pre, main, post1 and post2) with the
fixed spectral-shaping filter for the vehicle's emission limits. The FFE taps
ffe[0..3] are 8-bit signed, with reset values 0, 40, 0 and 0. Main is bounded
to 0 to 127 and the others to -64 to 63. The shaping filter has ``SHAPE_TAPS``
= ``FIR_TAPS`` - 3 taps from the binomial row ``FIR_TAPS`` - 4, so
s_i = C(``FIR_TAPS`` - 4, i). Its taps add up to 2^(``FIR_TAPS`` - 4), which
the combination divides out with rounding.

::

   acc_j = sum over i = 0..3 with 0 <= j - i <= FIR_TAPS - 4 of ffe[i] x s_(j-i)
   c_j   = (acc_j + 2^(FIR_TAPS - 5)) >>> (FIR_TAPS - 4)

The FFE has four taps and the shaping filter ``FIR_TAPS`` - 3, so their
convolution has exactly ``FIR_TAPS`` taps. The magnitude of each acc_j is at
most (64 + 127 + 64 + 64) x 2^(``FIR_TAPS`` - 4), so no c_j exceeds 319 in
magnitude and 10 signed bits hold every tap. At the reset FFE values and
``FIR_TAPS`` = 9, s = (1, 5, 10, 10, 5, 1) and
c = (0, 1, 6, 13, 13, 6, 1, 0, 0). Their magnitudes add up to 40, so out(n)
stays within -120 to 120 and the codes within 8 to 248.

The tap engine recomputes every c_j serially on any FFE change, one multiply
and add per cycle, into shadow registers. The computation has
T = 4 x (``FIR_TAPS`` - 3) terms, 24 at 9 taps. For a change in cycle c the
last shadow write is at the edge that ends cycle c + T + 3, within the
4 x ``FIR_TAPS`` cycles allowed, and ready is set from cycle c + T + 6, two
cycles after that write. The engine writes no shadow register while ready is
set. A change that arrives while it computes, including the two cycles after
the last write, restarts the computation. A change that arrives while ready
is set is held as pending until the swap, and the computation then starts
again with the current FFE values.

Every accepted FFE write and every TAP update counts as a change, also when
the saturated value equals the old one, so it always leads to a new
computation and a swap. A TAP packet whose index b1 is above 3 is ignored and
not counted.

After a core reset the active taps are zero and their level offset is 128, so
every DAC code is 8'h80. The FIR's pipeline registers have no reset, so the
DAC register is held at the idle code for two more cycles after the release,
until values computed from the cleared taps reach it. The tap engine computes
the set for the reset FFE values like a change in the last reset cycle, so
ready rises T + 6 cycles after the release, which is 30 cycles at 9 taps and
26 to 50 over the accepted range of 8 to 14. The first frame's start word
reaches the FIR before that, so the first swap comes at the start word of the
second frame. ``dac_code`` stays at the idle code until that swap, and no code
computed with non-zero taps depends on symbols from before the reset.

Tap swap
--------

The active taps fan out to every FIR position, so the FIR keeps four copies,
one for each group of four positions. All four copies load from the shadow
registers in the same cycle, when the start word of any frame enters the FIR
while ready is set, and ready then clears. The codes of the start word's 16
symbols and of every later symbol use the new taps. A frame is never cut, so a
swap always finds either a complete set or none.

The transfer from shadow to active registers is a multicycle path of setup 2
and hold 1, for the following reason. A load at edge L needs ready, which
rises two cycles after the last shadow write, so the last change of any shadow
register is at edge L - 3 or earlier, and the shadows are stable through the
two cycles before the load. The path therefore has two cycles for setup. Ready
stays set until edge L and the engine writes no shadow while ready is set, so
the first possible change after the load is at edge L + 1. The shadows are
thus also stable for the cycle after the load, and the path keeps the normal
single-cycle hold check. An assertion in the RTL checks that no shadow
register changes in the two cycles before a load. The bench run
``+test=taps`` times tap writes against frame boundaries and NAKs from the
ports and compares the DAC codes with the reference model.

The exception follows the procedure of the *pdVerse STA Mentor Guide*, expert
question 27, on confirming and safely fixing a genuine multicycle path that was
never constrained. The path is shown to exist from shadow to active registers,
no other exception is found on it, the cycle count comes from the design above,
``-setup 2`` is paired with ``-hold 1``, and the timing report is checked to
show that the exception covers exactly these paths. Its written reason stands
beside it in the SDC.


Acknowledgment latency
======================

The specification allows at most 3 ``bc_clk`` cycles plus 20 core cycles from
the last byte of a NAK at the back-channel pins to the first resent symbol at
the DAC pins, for a NAK that arrives at a frame boundary.

::

   3 x 12.8 ns + 20 x 1.0 ns = 58.4 ns

In the 17 GBd grade the budget is 57.22 ns (section 18.4).

The stages of the RTL are given below, counted from the ``bc_clk`` edge that
launches the last byte to the ``core_clk`` edge that puts symbol 0 of the
resent start word on ``dac_code``. The NAK is applied at the edge just before
a frame boundary, and the first core edge after the buffer write comes within
1 ns of it.

.. list-table::
   :header-rows: 1
   :widths: 56 16 14 14

   * - Step
     - Domain
     - Edges
     - Total (ns)
   * - Byte register
     - ``bc_clk``
     - 1
     - 12.8
   * - Parser and CRC-8 into the entry register
     - ``bc_clk``
     - 1
     - 25.6
   * - ``bc_fifo`` write and Gray pointer
     - ``bc_clk``
     - 1
     - 38.4
   * - Pointer synchronizer, head read straight from storage
     - core
     - 2
     - 40.4
   * - NAK decode
     - core
     - 1
     - 41.4
   * - Window check
     - core
     - 1
     - 42.4
   * - Apply, offer registered from the new pointers
     - core
     - 1
     - 43.4
   * - SRAM read, requested at the boundary from the offer registers
     - core
     - 1
     - 44.4
   * - Bank multiplexer and transport registers
     - core
     - 2
     - 46.4
   * - Scheduler word register
     - core
     - 1
     - 47.4
   * - RS encoder
     - core
     - 1
     - 48.4
   * - Mapper and precoder
     - core
     - 1
     - 49.4
   * - FIR, symbol history and two adder stages
     - core
     - 3
     - 52.4
   * - DAC output register
     - core
     - 1
     - 53.4

The path takes 3 ``bc_clk`` cycles plus the synchronizer phase plus 15 core
cycles, at most 53.4 ns. A synchronizer that resolves one cycle late adds a
core cycle, and so can the Gray bus delay of at most 500 ps and the difference
in insertion delay between the two clock trees, since each only moves the
capture to a later core edge. The worst case is therefore 54.4 ns, 4 ns under
the budget. The frame cadence of 60 cycles is even, so every frame boundary
falls on the same read phase and the boundary read never waits for one.

The workload bench run measures the latency from the ports. It sends 17 NAKs
that name an unacknowledged frame while no replay is active, with the last
byte at 12 phases 5 ns apart over the frame period and then at 5 phases
0.8 ns apart after the best one. It reports the smallest latency, which
belongs to the NAK that just makes a frame boundary, and fails above 58.4 ns.
In CI at commit 93fed76 it reported 52.5 ns at the 1.000 ns core period.

The acknowledgment latency report (``make nak-latency-report``) times every
NAK of that sweep at each stage register, over eight seeds, on the RTL and
on the final netlist, and judges the worst sample that met a frame boundary,
less any core cycles spent waiting for one. On the RTL and the final
netlist of release 1.3, run r13a, it gave 53.4 ns, or 3 ``bc_clk`` cycles
and 15.0 core cycles, against 58.4 ns, as on every earlier release
(runs/acceptance_reports.rst). That is the stage
count above with the synchronizer's best phase; the report does not simulate
a synchronizer that resolves a cycle late.

Floorplan
=========

Outline
-------

The outline is a rectangle, 3:2 wide east to west, at 52% utilization, fixed
at RTL freeze. Utilization counts the placed standard cells (tap cells
included, fillers not) and the macros over the core area, as the flow's core
utilization does. The floorplan script computed the outline from the
synthesized area of the frozen RTL, and the result is committed as a floorplan
setting (die 202.122 x 134.730 um, core 198.882 x 132.570 um, 27,231.9 um2 of
die). The floorplan stage reports the planned utilization of the current
netlist against it, and ``make outline`` computes a new one.

::

   core area A = (cell area + 8 x 16.72 x 42.0) / 0.52
   width       = sqrt(1.5 A),  height = width / 1.5

The estimate and the figures of the first synthesis are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Source
     - Cell area (um2)
     - SRAM area (um2)
     - Core area (um2)
     - Core (um)
   * - Estimate, 50,000 cells at 0.15 um2
     - 7,500
     - 5,618
     - 25,227
     - 194.5 x 129.7
   * - Run place-taps9, FIR_TAPS 9, scan flops and 3,620 taps
     - 7,968
     - 5,618
     - 26,366
     - 198.9 x 132.6

SRAM island
-----------

The eight macros form an island of two rows by four columns in the centre
band. Each macro is 16.72 x 42.0 um with all its pins on the left edge on M4.
Columns 1 and 3 are mirrored, so the pins of column 0 face west, those of
columns 1 and 2 face one shared middle channel, and those of column 3 face
east. Every pin channel is at least 8 um wide, for hold buffers.

::

   width  = 4 x 16.72 + 3 x 8 = 90.9 um
   height = 2 x 42.0 + 4      = 88.0 um

The rows are 4 um apart, since no pins face the gap. At the estimated outline
this leaves (129.7 - 88.0) / 2 = 20.9 um north and south of the island for the
two stages of ``stream_pipe``. In run fin2 these bands also hold parts of the
lane 0 and lane 3 buffers, most of the replay buffer's logic and part of
``tx_scheduler`` (Regions, below).

Regions
-------

The regions follow the data flow from west to east. The centre band is at
least 90.9 um wide at any outline, and the West and East regions share the rest
in proportion to their cell area from the first synthesis. Their bounds are
given below, and the contents are listed where the placement of run fin2 puts
them. The estimate counts from the core's west edge. The bounds of run
place-taps9 are die coordinates, in which the core spans x = 1.6 to 200.5 um,
as are all unit positions below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Region
     - x, estimate (um)
     - x, run place-taps9 (um)
     - Contents
   * - West
     - 0 to 42
     - 1.6 to 50.1
     - Four lane slices, lane 0 north, each with its receiver against the
       west edge, its ``lane_fifo`` east of the receiver and its own clock
       tree. ``line_buffer`` across the whole width between lanes 1 and 2,
       and the deskew along the east end.
   * - Centre
     - 42 to 134
     - 50.1 to 141.0
     - SRAM island, ``stream_pipe`` stage 1 between the island and the north
       edge and stage 2 between the island and the south edge. The east parts
       of the ``lane_fifo`` of lanes 0 and 3 share these two bands at their
       west end. Most of the replay buffer's logic lies along the island's
       south edge and in the gap between its rows. The pass-through pins lie
       over this band.
   * - East
     - 134 to 194.5
     - 141.0 to 200.5
     - ``framer`` at the west end, beside the island's east pin channel.
       ``tx_fir`` north of y = 50 um, from the framer to the east edge.
       South of the FIR, ``bc_rx`` and ``bc_fifo`` along the south edge at
       the west end, ``link_ctrl``, ``csr`` and ``tx_scheduler`` north of
       them, ``tap_engine`` and the mapper's output register against the
       FIR, and ``rs_encoder`` in the south-east corner.

Each elastic buffer keeps both of its sides and its synchronizers together, so
that its Gray buses stay short. The lane buffers lie east of their receivers,
next to the deskew, and those of lanes 0 and 3 reach into the centre band.

The regions set the island's position only, and the placer is free inside
the core. The West region's share of the width counts the framer's area, but
the placer puts the framer east of the island, as it did in run routed-2. The
line buffer's frame words cross the island to reach the framer, as the replay
reads do, on M6 and around the island's ends.

The placed position of each unit in run fin2 is given below. The figures were
read from fin2's placed database, in the copy made by a rebuild of release
1.0 from the same committed files at the same thread count. Cells
are assigned to units by the floorplan picture's rule, with each of the
picture's units split by module instance. A register belongs to the unit that
its instance name gives, and a logic cell to the unit of the nearest such
register that it feeds, or else of the one that drives it. A cell's position
is its centre in die coordinates. A unit that the placer split has a row for
each part, and its scattered cells are counted on a row of their own.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 18 18

   * - Unit
     - Part
     - Cells
     - x (um)
     - y (um)
   * - Lane 0 receiver
     - West
     - 1,920
     - 1.9 to 35.5
     - 101.7 to 133.5
   * - Lane 1 receiver
     - West
     - 1,969
     - 1.9 to 27.1
     - 76.8 to 112.2
   * - Lane 2 receiver
     - West
     - 1,952
     - 1.9 to 25.0
     - 19.6 to 59.3
   * - Lane 3 receiver
     - West
     - 1,974
     - 1.9 to 43.7
     - 1.2 to 23.9
   * - Lane 0 ``lane_fifo``
     - West
     - 1,225
     - 18.2 to 50.1
     - 111.6 to 133.0
   * -
     - Centre, north of the island
     - 1,076
     - 50.1 to 68.8
     - 113.0 to 132.4
   * -
     - Scattered
     - 8
     -
     -
   * - Lane 1 ``lane_fifo``
     - West
     - 2,303
     - 14.2 to 49.5
     - 85.2 to 112.2
   * -
     - Scattered
     - 1
     -
     -
   * - Lane 2 ``lane_fifo``
     - West
     - 2,310
     - 16.1 to 49.8
     - 15.8 to 43.3
   * - Lane 3 ``lane_fifo``
     - West
     - 307
     - 26.2 to 50.1
     - 3.4 to 20.7
   * -
     - Centre, south of the island
     - 1,996
     - 50.1 to 83.8
     - 1.8 to 23.1
   * - ``line_buffer``
     - West
     - 6,831
     - 2.4 to 50.0
     - 41.4 to 87.3
   * -
     - Gap between the SRAM rows
     - 116
     - 58.2 to 81.1
     - 66.6 to 69.3
   * -
     - Scattered
     - 4
     -
     -
   * - Deskew
     - West
     - 617
     - 25.0 to 49.9
     - 23.1 to 124.9
   * -
     - Centre
     - 216
     - 50.1 to 117.8
     - 11.5 to 122.7
   * -
     - Scattered
     - 4
     -
     -
   * - ``stream_pipe`` stage 1
     - Centre, north of the island
     - 1,024
     - 49.7 to 141.0
     - 110.8 to 133.5
   * - ``stream_pipe`` stage 2
     - Centre, south of the island
     - 768
     - 49.9 to 141.1
     - 1.2 to 23.1
   * - Replay buffer logic
     - Centre, south of the island
     - 742
     - 53.1 to 141.0
     - 14.4 to 23.6
   * -
     - Gap between the SRAM rows
     - 427
     - 58.8 to 131.9
     - 66.6 to 69.3
   * -
     - East
     - 239
     - 141.1 to 154.5
     - 20.1 to 86.5
   * -
     - Scattered
     - 30
     -
     -
   * - ``framer``
     - East
     - 2,040
     - 141.2 to 154.9
     - 35.0 to 105.2
   * -
     - Gap between the SRAM rows
     - 250
     - 61.8 to 132.8
     - 66.6 to 69.3
   * -
     - Scattered
     - 116
     -
     -
   * - ``tx_fir``
     - East, north of y = 50 um
     - 11,887
     - 148.0 to 200.3
     - 50.1 to 131.1
   * -
     - East, south of y = 50 um
     - 260
     - 145.0 to 200.0
     - 35.8 to 49.8
   * - ``tap_engine``
     - East, south of the FIR
     - 751
     - 160.2 to 192.7
     - 32.0 to 52.5
   * -
     - East, inside the FIR
     - 120
     - 147.6 to 182.3
     - 78.7 to 91.7
   * - ``csr``
     - East, south of the FIR
     - 1,213
     - 141.9 to 191.5
     - 26.6 to 57.4
   * -
     - Scattered
     - 11
     -
     -
   * - ``link_ctrl``
     - East
     - 2,042
     - 141.9 to 178.0
     - 15.0 to 63.9
   * - ``tx_scheduler``
     - East
     - 207
     - 141.9 to 175.4
     - 20.9 to 63.3
   * -
     - Centre, south of the island
     - 53
     - 96.6 to 140.8
     - 19.8 to 23.1
   * - Mapper output register
     - East
     - 33
     - 170.6 to 191.5
     - 38.2 to 53.1
   * - ``rs_encoder``
     - East, south-east corner
     - 1,745
     - 160.2 to 194.6
     - 12.3 to 47.4
   * -
     - Scattered
     - 30
     -
     -
   * - ``bc_rx``
     - East, south edge
     - 218
     - 144.3 to 167.0
     - 11.5 to 21.5
   * -
     - East, at the back-channel pins
     - 14
     - 197.5 to 200.3
     - 9.6 to 30.1
   * - ``bc_fifo``
     - East, south edge
     - 578
     - 140.9 to 165.3
     - 10.9 to 27.4

The mapper has no register under its own instance name, since its output
register takes the name of the net that it drives (``symbols``). The rule
therefore counts its logic with the units around it, and the table lists the
output register instead. The framer's scattered cells lie in the Centre and
West regions.

Pins and routing
----------------

The pins are placed by edge as below. Pins on the west and east edges are on
M4 and those on the north and south edges on M5, each at a pitch of 48 nm.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Ports
     - Pins
     - Length used at 48 nm
   * - West
     - Four lanes of 40 data bits, clock and reset, lane 0 north
     - 168
     - 8.1 um of 129.7
   * - East
     - ``dac_code``, ``core_clk``, ``core_rst_n`` at the centre, back channel
       in the south part
     - 140
     - 6.7 um of 129.7
   * - North
     - ``stream_in``
     - 256
     - 12.3 um of 194.5
   * - South
     - ``stream_out`` over the centre band, test ports in the west part
     - 290
     - 13.9 um of 194.5

The block has 854 ports, of which 32 are scan data ports, and every edge has
ample room. Signal routing uses M1 to M7. The pass-through nets run north to
south on M5 and M7 over the island, which obstructs only M1 to M4, so the 88 um
crossing needs no detour. The framer's writes and the replay reads cross the
island on M6 and around its ends.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails under the standard-cell rows, M5 and M6 straps,
and M7 straps that carry the block's supply pins. The M5 straps that run over
the island join the macros' M4 supply stripes.

The specification allows a static drop of 3% per rail, which the sign-off
judges at its typical corner, 21 mV of the 0.7 V supply. The sign-off counts
the drop from the block's M7 supply pins to the cell rails. The chip's grid
from its bumps down to those pins adds a drop of its own, so the block's
figure is only part of the 3%.

The analysis adds 1.8 mW to each SRAM's own power, and the logic power comes
from the activity of the sustained workload run. The figures of run r13a, the
signed-off build of release 1.3, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Source
     - Total power (mW)
     - Worst VDD drop (mV)
     - Worst VSS drop (mV)
   * - Sign-off, run r13a (TT, 0.7 V)
     - 56.31
     - 6.66 (0.952%)
     - 6.89 (0.984%)

The limit is shared out between the levels. Of the 18.9 mV that 3% allows at
the 0.63 V SS supply, 9.0 mV is allotted to the block's grid and 9.9 mV at
0.63 V to the chip's grid above the block's M7 pins. Their sum is also within
the 21 mV of 0.7 V. In run r13a the block's grid drops 6.89 mV, 0.984% of
0.7 V and 1.09% of 0.63 V, within the 9.0 mV allotted to it.

The worst point of both rails in r13a is the SRAM clock buffer
``clkbuf_sram_6`` at (98.5, 111.5) um, at the north end of the island's
middle channel, where the M1 and M2 rails are short pieces between the
macros.

The flow's own final report reads 105 mV on r13a's database. It computes
power at the slow corner with propagated default activity, which in run
routed-2 put 16 mW into a 10 x 5 um patch of the CRC-32 logic, so its drop
figure is not a measure of the grid.


Clocking
========

Clock trees
-----------

Every domain must meet 80 ps of skew and 350 ps of insertion delay. The
``core_clk`` pin lies at the centre of the east edge, on the centre line of
the gap between the island's two SRAM rows. The trunk runs west from the pin
on M6, which is horizontal, along that line to the top of the register tree
near the island's centre. Its buffers are placed on the line by the tree
script, and its nets carry a non-default rule of double spacing on M5 and
M6. M7 is vertical in ASAP7, so it cannot carry the trunk, and the layers'
width table allows no double width.

Below the trunk the tree builder clusters the registers into leaves and
joins them by branches on M5 and M6. Branch points that fall on an SRAM are
placed there and then legalized into the channels, the row gap or the
island's edges, so that the branches to the west and to the centre band
keep their length. Left aware of the island, the builder moved every such
point to the island's east edge, and the west half of the tree arrived
60 ps after the east half.

The SRAM clock pins join the register tree, with no separate macro tree.
Each SRAM has a buffer of its own (BUFx16f) in its pin channel, beside its
clock pin, driven from the branch net above the leaf buffer nearest the
pin. An SRAM whose clock arrives more than 10 ps after the mean of the
registers is moved one level up the tree. The SRAMs are therefore clocked
at or before the register mean, which eases their 50 ps input hold, and
their skew is counted with the registers' against the 80 ps limit.

Each lane clock has a local tree in its lane slice, and ``bc_clk`` has one
at the south-east corner. Clock gates are ASAP7 ICG cells with SE tied to
``scan_en``.

Port budgets
------------

Port budgets are counted from the mean clock arrival at the port registers
(``at_mean_arrival`` in the SDC), so insertion delay does not enter them. The
sign-off then holds the registers on the port paths of each clock near their
mean arrival, within 5% of the period or 30 ps for ASAP7, and the plan uses 30
ps, the stricter of the two for every clock here. The port register groups of
``core_clk`` (``stream_pipe`` stages 1 and 2 and the DAC output register) are
therefore balanced to one arrival. The time left inside the block for each port
path is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Ports
     - Period (ps)
     - Uncertainty (ps)
     - External (ps)
     - Left in the block (ps)
   * - ``laneN_data``
     - 4938
     - 148
     - 1750
     - 3040
   * - ``bc_data``
     - 12800
     - 384
     - 4500
     - 7916
   * - ``stream_in``
     - 1000
     - 30
     - 550
     - 420
   * - ``stream_out``
     - 1000
     - 30
     - 550
     - 420
   * - ``dac_code``
     - 1000
     - 30
     - 350
     - 620

Every minimum port delay is 0 ns, and every port has a buffer.

For ``stream_out`` the 1000 - 550 - 30 = 420 ps must hold the clock-to-output
of stage 2, the output buffer and the wire. An RVT scan flop (103 ps
clock-to-output at SS) and the port buffer (45 ps) leave about 270 ps for wire
and OCV, so stage 2 sits within about 20 um of the south pins, and stage 1
likewise of the north pins. Were the SDC to reference the ideal clock instead,
the path would carry the insertion delay too, and 350 ps x 1.05 + 103 + 45 =
515.5 ps would miss 420 ps by 95.5 ps. Stage 2 would then need an insertion
delay under (420 - 103 - 45) / 1.05 = 259 ps.

For ``dac_code`` the same flop and buffer leave about 470 ps of the 620 ps for
wire and OCV, so the DAC output register sits against the east edge beside the
FIR.

Gray pointer buses
------------------

Every Gray pointer bus of the five elastic buffers, in both directions, must
reach its first synchronizer stage within 500 ps of launch, with at most
150 ps between its bits. The SDC bounds each bus with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, with a written reason,
and the project's own script reports the spread from the routed database.


Repair and ECO
--------------

Placement repair builds buffer trees for wide nets on estimated wires. A
buffer that would drive more than 48 loads is copied on the same input, and
its loads are shared out among the copies in groups along the longer side of
their box, so that no leaf of such a tree carries a long run of thin metal.
A fanout bound in the repair itself strung buffers in series and cost setup,
so it is not used.

Hold repair after the tree works at the fast and slow corners together with a
margin of 10 ps over the constraints' 10 ps hold uncertainty. The margin covers
the difference between the tree stage's estimate and the sign-off's extracted
timing, which was at most 9.9 ps on the endpoints that the repair brought to
its margin in run routed-2, apart from SRAM inputs behind long clock wires that
the SRAM buffers at their pins now avoid.

The ECO stage works on the routed database in rounds. Each round extracts the
layout in a session of its own and times both corners on the result. A round
with no setup, hold, slew or capacitance miss passes the database on
unedited. Otherwise it repairs slew first, then setup and hold with 2 ps of
margin, moves only new and resized cells, routes the touched nets and their
neighbours again, and hands the result to the next round. Two rounds may edit,
and a miss left in the third fails the stage.


Scan
====

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Each
chain holds flops of one clock domain only, so no lockup latch is needed, and
is stitched by location after placement. Once the clock tree is built, each
chain is stitched again in an order that keeps every link within one leaf of
the tree or between sibling leaves, since a link from one leaf to a later one
needs hold buffers at the fast corner. A chain keeps its flops, clock and scan
ports. Every domain has at least one chain,
and the chains are allotted to the domains in proportion to their flop counts,
so that the chains are as even in length as the domains allow. The scan ports
are in the RTL with the outputs tied low until stitching. In ``shift`` every
clock runs at 10 ns.

The first stage of each synchronizer is stitched directly ahead of its own
second stage, so its output drives only that flop. No chain ends on a first
stage, which would load the node that may go metastable with the wire to a
scan-out pin.

The allotment from the first synthesis is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Domain
     - Flops
     - Chains
     - Longest chain
   * - From synthesis run ...
     - not yet run
     - not yet run
     - not yet run


Choice of FIR_TAPS
==================

The FIR tap count moves the size of the block more than any other parameter.
It was planned at 10 and is accepted from 8 to 14. The full design was placed
at 8, 9 and 10 taps with the same RTL otherwise (``make place``, 4 threads
each), and 9 taps give the placed cell count nearest the estimate of 50,000
cells, so ``FIR_TAPS`` is 9. Nine taps keep the four FFE taps and a six-tap
binomial shaping filter. The counts below leave out tap cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 24 30

   * - FIR_TAPS
     - Placed cells
     - SLVT share
     - ``core_clk`` WNS at placement
     - Run
   * - 8
     - 48,982
     - not read
     - not read
     - place-taps8, commit a33c1f1 with 8 taps
   * - 9
     - 50,302
     - 6.6%
     - +109.7 ps
     - place-taps9, commit a33c1f1
   * - 10
     - 51,290
     - 5.7%
     - +60.6 ps
     - place-run4, commit b8be8c5

Larger counts were not tried, since each tap adds about 1,000 placed cells
and 10 taps already lie above the estimate.

The bench passes at 9 taps (``signoff run --only design,bench``, 19 of 19
items, commit a33c1f1).


Protocol models
===============

The replay protocol was model-checked with two Murphi models before the RTL of
``link_ctrl``, ``tx_scheduler`` and the replay buffer was written.
``model/messages.m`` holds the messages between serializer and deserializer,
and ``model/pipeline.m`` holds the link-control pipeline cycle by cycle. Both
are run by ``make model`` (``model/run.sh``), outside CI. It translates each
model with rumur 2025.02.02, compiles the C with ``-O2 -mcx16``, runs it on one
thread with a limit of 300 s, and fails on a time-out, an error or a missing
state count. Fields that a state does not use are left undefined, so that
they do not multiply the states.

The results of the last run are given below. Both models pass with every
decision of this section in place.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 14 16

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``model/messages.m``
     - 1,577,994
     - 13,081,588
     - 101 s
     - no error
   * - ``model/pipeline.m``
     - 125,490
     - 8,017,724
     - 125 s
     - no error

Messages model
--------------

The messages model holds the serializer's pointers and slot table, the line
as a queue of frames, the back channel as a queue of packets, and a go-back-N
deserializer. Any of its actions can come next: the framer builds a frame or
drops one for want of a slot, the scheduler sends a frame, the replay timer
expires, WINDOW_LIMIT is written, and the serializer takes a packet. The line
may corrupt a numbered frame or a fill frame, and the deserializer answers that
with nothing, a NAK or an ACK+NAK. The back channel may lose a packet. A core
reset may come at any time, and the frames and packets then in flight,
including an ACK that the deserializer holds, are marked as stale. Power-up is
a core reset while the deserializer expects any number. The faults and resets
can stop at any point, after which the line loses nothing.

Its sizes are reduced as below, at the smallest size at which requests
collide.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Model
     - Design
   * - Sequence numbers
     - 8
     - 256
   * - Slots
     - 4
     - 72
   * - Window limit
     - 1 to 3, written at any time
     - 1 to 71
   * - Frames on the line
     - 2
     - as many as a round trip holds
   * - Packets on the back channel
     - 2
     - as many as a round trip holds

It checks that no stale acknowledgment is accepted, that no acknowledgment is
accepted from a deserializer that has not taken the restart frame, and that no
frame is acknowledged before it is delivered. The scheduler must read only a
slot that holds the frame it names, and the framer must never overwrite a
stored frame. The deserializer must never deliver a frame from before the
reset after the restart frame, nor a new frame before it. The pointers must
stay in order, the window limit must hold (1 until the restart frame is
acknowledged), each slot must be held exactly while its frame is stored, and
the numbers on the line must be unambiguous. From every state a state must be
reachable in which new data is delivered.

It leaves out time. The replay timer may expire whenever a frame is
outstanding, so the timeout's length is not checked, and the quiet period
lasts until every stale frame and packet is gone, so its length rests on the
calculation of section 9.5, not on the model. Fill frames are not queued on
the line. Control frames behave as data frames, and frame content, CRC, read
responses, register writes and tap updates are not modelled.

Pipeline model
--------------

The pipeline model holds ``link_ctrl``'s pointers, slot counters, window check
register and registered outputs, the scheduler's read of a taken frame and
the framer's write of a frame. Each rule is one core cycle with its inputs
chosen freely: a decoded entry (none, ACK, NAK or ACK+NAK) that names a number
from one before base to one past the window, a replay timeout, a frame
boundary, and the start or end of a frame in the framer. Only the bypasses
that this specification states are modelled. It starts with the restart frame
built in slot 0.

Its sizes are 8 sequence numbers, 5 slots, a window limit of 2 and frame
boundaries at least 2 cycles apart instead of 60. The slot count does not
divide the sequence count, as 72 does not divide 256, so every slot comes from
the slot counters. With a window limit of 2 the buffer still fills, because
the framer runs ahead of the line.

It checks that the slot computed for a NAK holds the named frame, that the
scheduler reads a slot that holds the offered frame and that the framer is not
writing, that the offered frame lies between base and sent_end, and that the
window limit holds. The framer must never start into a slot that holds a stored
frame or that the scheduler is reading. The pointers must stay in order, the
slot counters must agree with the slot of base, and every stored frame must be
in its slot. From every state a state must be reachable in which a new frame
is sent.

It leaves out the line and the deserializer, since the entries are chosen
freely, and the ``bc_fifo`` read and decode register, which only delays an
entry. A read of a taken frame lasts until the next boundary instead of 55
cycles. The core reset, the quiet period, the timer's count and WINDOW_LIMIT
writes are not modelled.

Counterexamples and decisions
-----------------------------

The models found the eight counterexamples below while they were written.
Each forced a decision that this specification states, and each scenario is
replayed by a bench run from the ports.

.. list-table::
   :header-rows: 1
   :widths: 4 12 40 26 18

   * - No.
     - Model
     - Scenario
     - Decision
     - Bench run
   * - 1
     - messages
     - The restart frame 0 is sent, and the replay timer expires, so next_send
       becomes 0. The deserializer takes the first copy and returns ACK 0, so
       base becomes 1. next_send stays 0, and the scheduler resends frame 0
       from a slot that is now free and may be under the framer.
     - An accepted ACK n moves next_send to n + 1 when next_send lies between
       base and n (section 9.2).
     - ``+test=restart``
   * - 2
     - messages
     - After the quiet period the restart frame is built in slot 0 and not yet
       sent, so base = sent_end = 0. A corrupted fill frame makes the
       deserializer, which still expects 1 from before the reset, send NAK 1.
       Tested as n in [base, sent_high] with sent_high = 255, NAK 1 is accepted
       and acknowledges a restart frame that was never sent.
     - The window is tested against sent_end and is empty when base equals
       sent_end (section 9.1).
     - ``+test=restart``
   * - 3
     - messages
     - The deserializer expects 1 from before the reset, and the restart frame
       is corrupted on the line. The deserializer repeats ACK 0 unprompted,
       the serializer takes it as the restart acknowledgment and sends frame
       1, and the deserializer delivers frame 1 without the restart frame.
     - The deserializer sends an ACK only in answer to a good numbered frame
       (section 9.6).
     - ``+test=restart``
   * - 4
     - messages
     - A restart frame is on the line when the core is reset. The deserializer
       takes it and holds ACK 0, the quiet period ends, the next restart frame
       is sent, and the held ACK 0 acknowledges it before it has been
       received.
     - The quiet period covers the deserializer's ACK holding time, which the
       deserializer rules bound (sections 9.5 and 9.6).
     - ``+test=resets``
   * - 5
     - pipeline
     - Frame 0 is sent. ACK 0 is applied in the cycle in which the replay timer
       expires. The timeout sets next_send to base = 0 while the ACK sets base
       to 1, so next_send lies behind base.
     - A timeout in a cycle with an applied ACK or NAK is dropped, and
       next_send follows the priority of section 9.2.
     - ``+test=collisions``
   * - 6
     - pipeline
     - Two ACK 0 entries arrive in consecutive cycles. The second is checked
       against the old base 0 while the first is applied, and is then applied
       with offset 0 against the slot of base 1. Base becomes 1 with the slot
       of frame 2, and later NAKs compute the wrong slot.
     - The window check uses the base that the apply stage writes in the same
       cycle (section 9.7).
     - ``+test=collisions``
   * - 7
     - pipeline
     - The restart frame is sent and the replay timer sets next_send to 0. In
       the next cycle ACK 0 is applied, but the offer registered in that cycle
       from the old pointers names frame 0 in slot 0, and the next frame
       boundary takes frame 0 from the slot that has just been freed.
     - The outputs of ``link_ctrl`` are registered from the next values of the
       pointers (section 9.7).
     - ``+test=restart``
   * - 8
     - pipeline
     - Frame m is sent from slot s while the buffer is full, so the next build
       slot is s. While the scheduler reads slot s, ACK m is applied, and the
       framer starts its next frame into slot s over the frame being read.
     - The slot being read is not free, and a frame dropped for that reason
       counts in OVERFLOW_COUNT (section 9.7).
     - ``+test=window``

Scenario 5 needs an ACK applied in exactly the cycle in which the timer
expires. A timer started by an ACK never expires in the cycle of a later ACK,
because bc_clk edges 12.8 ns apart reach the core in steps that are never 2
modulo 16 cycles, so the collisions run starts the timer with the first frame
after an empty window. It places the ACK's last byte from the stage counts of
section 12 and holds core_clk for part of a bc_clk period where no edge fits,
then checks the first resend at ``dac_code``, once with the ACK in the expiry
cycle and once a cycle late. With the timeout applied beside the ACK
(``tests/cases/link_ctrl_timeout_with_ack.patch``) the run fails.

A NAK in the cycle in which the scheduler takes a frame was also checked, and
the rule of section 9.2 (the taken frame is sent, and the replay from n
resends it if it was new) needed no change.

Each model is seen to fail on a patch under ``tests/cases`` that puts a fault
back, applied to a copy of the model and run with ``model/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Patch
     - Fault
     - Failing check
   * - ``model_messages_no_quiet.patch``
     - The quiet period is skipped, so ACKs from before the reset reach the
       window check.
     - stale acknowledgment accepted
   * - ``model_pipeline_nak_window.patch``
     - A NAK that names sent_end, the frame after the last one sent, is
       accepted.
     - slot computed for the NAK does not hold the named frame


Speed grade 17 GBd
==================

Scope
-----

The 17 GBd speed grade is release 1.1 built anew with ``core_clk`` at
1.0625 GHz, which carries 16 symbols a cycle at 17 GBd. Its constraints use a
period of 0.941 ns, 1/1.0625 GHz rounded down to the picosecond, and a setup
uncertainty of 28.3 ps, 3% of the period rounded up. The hold uncertainty of
10 ps, the lane clocks, ``bc_clk`` and the ``shift`` mode are those of the
base grade.

The grade keeps the function of release 1.1 cycle for cycle, and its ports,
registers, outline and pins. The RTL and the register space, ID included,
are those of release 1.1, the die is 202.122 x 134.730 um, and the pins are
placed by the same scripts. The synthesis clock, the constraints and the
sign-off configuration are the grade's own. They are kept in s17/ and
``signoff/argyle_ser_s17.toml``, and the grade builds in build/s17 from the
sources that ``make s17-sources`` writes there.

Period and replay depth
-----------------------

The replay depth sets the shortest period of a grade. The specification
asks the replay buffer to hold the last 4 us of frames. The 2048 SRAM entries
hold 72 slots of 28 entries (section 8), and 72 frames of 60 core cycles
last 4,320 core cycles, so

::

   4320 x period >= 4000 ns,  so  period >= 0.926 ns  (at most 1.08 GHz)

At 1.0625 GHz the slots hold 4.07 us of frames. An 18 GBd grade at
1.125 GHz would hold 3.84 us, and 73 slots, the most that 2048 entries hold,
would still give only 3.89 us there.

Figures of the two grades
-------------------------

The figures of this specification that follow from the ``core_clk`` period
are given below for both grades. Counts in cycles are those of the RTL,
which both grades share. The 17 GBd column uses the constrained period of
0.941 ns, which is 0.02% shorter than 1/1.0625 GHz and so errs on the safe
side of every comparison in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Rule
     - Base grade, 1.000 ns
     - 17 GBd grade, 0.941 ns
   * - Line rate at ``dac_code``
     - 16 symbols a core cycle
     - 16 GBd (32 Gbps)
     - 17 GBd (34 Gbps)
   * - Line frame
     - 60 core cycles
     - 60 ns
     - 56.46 ns
   * - Replay depth, at least 4 us
     - 72 frames of 60 core cycles
     - 4.32 us
     - 4.07 us
   * - ACK round-trip bound
     - 36 frame times, 2,160 core cycles
     - 2.16 us
     - 2.03 us
   * - Replay timer default
     - 256 x 16 + 2 = 4,098 core cycles
     - 4.1 us
     - 3.86 us
   * - What the replay timer must outlast
     - Round-trip bound and one frame, 2,220 core cycles
     - 2.22 us
     - 2.09 us
   * - Quiet period after a core reset
     - ``QUIET_CYCLES`` = 4,096 core cycles
     - 4.1 us
     - 3.85 us
   * - What the quiet period must outlast
     - Round-trip bound, 8 ``bc_clk`` cycles and 5 core cycles
     - 2.27 us
     - 2.14 us
   * - NAK budget
     - 3 ``bc_clk`` cycles and 20 core cycles
     - 58.4 ns
     - 57.22 ns
   * - NAK path of the RTL, worst case
     - 3 ``bc_clk`` cycles and 16 core cycles
     - 54.4 ns
     - 53.46 ns
   * - ACK path from the last byte to its application, worst case
     - 3 ``bc_clk`` cycles and 6 core cycles
     - 44.4 ns
     - 44.05 ns
   * - eDP share of the payload capacity
     - 25.92 Gbps against 54 words a frame
     - 90% of 28.8 Gbps
     - 85% of 30.6 Gbps
   * - Tokens a core cycle
     - 25.92 Gbps of 32-bit tokens
     - 0.81
     - 0.76
   * - Left in the block, ``stream_in`` and ``stream_out``
     - Period less uncertainty and 550 ps
     - 420 ps
     - 362.7 ps
   * - Left in the block, ``dac_code``
     - Period less uncertainty and 350 ps
     - 620 ps
     - 562.7 ps
   * - Scan ports in ``func``, each way
     - A fifth of the period
     - 200 ps
     - 188 ps

Each time in the 17 GBd column is still longer than what it must cover,
and each budget still exceeds the path that it bounds. The derivations
follow.

Bounds at the grade's period
----------------------------

The ACK round-trip bound stays at 36 frame times. The eDP payload rate does
not change, and a frame of the grade lasts 56.46 ns, so the lanes fill
56.46 / 66.7 = 0.85 frame in each frame time instead of 0.9. The sum of
section 9.4 becomes

::

   U + 0.85 (U + 1) + 1 <= 72,  so  U <= 70.15 / 1.85 = 37.9

Thirty-six frames therefore replay without loss with more room than in the
base grade, and WINDOW_LIMIT keeps its default of 36. In time the bound is
36 x 56.46 ns = 2.03 us, which the deserializer must meet in this grade, with
every other rule of section 9.6 unchanged.

The replay timer's default of 4,098 cycles lasts 3.86 us, which is longer than
the round-trip bound and one frame, 2.09 us, so an ACK on its way still never
causes a resend. The quiet period of 4,096 cycles must outlast the latest stale
ACK or NAK, as section 9.5 derives. Its sum at the grade's period is below.

::

   round-trip bound                          2032.6 ns
   packet on the back channel, 5 x 12.8 ns     64 ns
   bc_rx and bc_fifo write, 3 x 12.8 ns        38.4 ns
   synchronizer, read and decode, 5 cycles      4.7 ns
   total                                     2139.7 ns  <  3854.3 ns

The margin is 1.71 us, against 1.83 us in the base grade. The back-channel
part of the sum is counted in ``bc_clk`` cycles, which do not shorten with the
core period.

The NAK budget is 3 x 12.8 ns + 20 x 0.941 ns = 38.4 + 18.82 = 57.22 ns. The
path of section 12 is counted in cycles and does not change. It takes 3
``bc_clk`` cycles plus the synchronizer phase plus 15 core cycles, at most
52.52 ns, and 53.46 ns with a synchronizer that resolves a cycle late. That
leaves 4 core cycles (3.76 ns), as in the base grade.

The lane rate does not change either, so an entry reaches each ``lane_fifo``
every 5.25 core cycles instead of 4.94, and the line buffer reaches at most
7 + 62 x 0.762 = 54.2 tokens while a control frame is built, against 57.2.
Every buffer sized from the token rate has more room than in the base grade.

Restart case at the grade's period
----------------------------------

The bench's restart case sends NAK 1 4,080 ns after a core reset ends. At
1.0 ns that is just before the quiet period ends, while the restart frame is
built and not yet sent. At 0.941 ns the quiet period ends at 3,854 ns, about
240 cycles before the NAK, so the case passes without testing that race. The
restart case therefore also runs at 1.0 ns on the grade's sources and
gate-level netlist, whose function is the same cycle for cycle
(``make s17-restart``). That run has not yet been made, and the weakness
stays listed in the design review.
