.. ----------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for argyle_ser
.. ----------------------------------------------------------------------

==================================
Argyle-SER chip integration notes
==================================

.. sectnum::


The block
=========

``argyle_ser`` is one flat ASAP7 block with eight SRAM macros, timed at
1.0 GHz at the SS corner (0.63 V, 100 C) and for hold at FF as well. Its die is
202.122 x 134.730 um, its origin at the south-west corner, and it has 854
signal ports and one supply pair. Signal routing uses M1 to M7, so M8 and M9
are free over the whole block for the chip's grid and routes.

These notes describe release 1.3. Its figures are those of run r13a, a
clean-clone build of release 1.3 to GDS whose full sign-off passed. The
clone was made at commit 10eb32b and built from synthesis to GDS by ``make
final NUM_CORES=8``, with the third round of its ECO stage run by hand
with the recipe's commands (run record of r13a, section 4). It was signed
off at commit 8a8bf21 and with the release bars at commit 9736983; the
commits after 10eb32b change documents, the bench patch, scripts, the
Makefile and the ECO stage's last round, and none of them reran a stage.
Every measured figure in these notes is r13a's, and none is kept from an
older run. Section 10 gives the sign-off and what is open. The ports and
their behaviour are specified in the Argyle-SER
interface specification, and the design behind them in the Argyle-SER link
layer specification. Section 11 gives the 17 GBd speed grade, which keeps
the die and the pins.


Pin map
=======

Pins on the west and east edges are on M4 (0.240 x 0.024 um), and those on
the north and south edges on M5 (0.024 x 0.240 um). They are placed by the
floorplan scripts from the data flow, as section 13.4 of the Argyle-SER link
layer specification describes. The table below gives the order of each edge
from its south or west end and the span of the pin centres of each group in
the abstract of r13a.

.. list-table::
   :header-rows: 1
   :widths: 8 7 55 30

   * - Edge
     - Layer
     - Ports, from the south or west end
     - Span in r13a (um)
   * - West
     - M4
     - Four slices of a quarter of the edge, lane 3 south and lane 0 north.
       In each slice ``laneN_data[39:20]``, ``laneN_clk``, ``laneN_rst_n``,
       ``laneN_data[19:0]``.
     - lane 3 y 0.4 to 33.3, lane 2 y 34.1 to 67.0, lane 1 y 67.8 to 100.7,
       lane 0 y 101.4 to 134.3
   * - East
     - M4
     - ``bc_rst_n``, ``bc_data[7:4]``, ``bc_clk``, ``bc_data[3:0]``
     - y 3.5 to 30.2
   * - East
     - M4
     - ``dac_code[63:0]`` (bit 63 first), ``core_rst_n``, ``core_clk``,
       ``dac_code[127:64]`` (bit 127 first)
     - y 35.9 to 132.2, ``core_clk`` at y 67.9
   * - North
     - M5
     - ``stream_in[0]`` to ``stream_in[255]`` over the SRAM island
     - x 50.5 to 141.0
   * - South
     - M5
     - ``stream_out[0]`` to ``stream_out[255]``, bit b at the x of
       ``stream_in[b]``
     - x 50.5 to 141.0
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``
     - x 2.6 to 39.4

The supply pins are described in section 8. The pass-through pins of one bit
share an x coordinate, so the far neighbours north and south can route the
bus straight across the die.


Clocks
======

The six clocks are asynchronous to one another and enter on their own pins.
Their sources and periods are given below, with the periods that the
constraints of each mode use.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 12 14

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Pin
   * - ``core_clk``
     - TX PHY divider, 1.000 GHz
     - 1.000 ns
     - 10 ns
     - east, centre
   * - ``lane0_clk`` to ``lane3_clk``
     - eDP clock recovery, 202.5 MHz with 0.5% down-spread
     - 4.938 ns
     - 10 ns
     - west, in its lane's slice
   * - ``bc_clk``
     - back-channel recovery, 78.125 MHz
     - 12.800 ns
     - 10 ns
     - east, among ``bc_data``

The lane clocks are constrained at the top of their spread, 4.938 ns. The
spread takes the period down to 201.49 MHz (4.963 ns), which the lane
elastic buffers absorb. The bench runs each lane clock with a triangular
profile between the two periods. Setup uncertainty is 3% of each period and
hold uncertainty 10 ps. The 17 GBd grade runs ``core_clk`` at 0.941 ns with
28.3 ps of setup uncertainty (section 11).

Each clock has its own tree, so the block's registers see their clock later
than its pin. The table below gives the sign-off's mean clock arrival at the
port registers of each clock, which the port budgets of section 5 count
from, and the latest sink of each tree from the project's clock-tree script,
both from run r13a. The sinks of a clock are its register and SRAM clock
pins, with the eight SRAMs among those of ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Clock
     - Port registers SS (ps)
     - TT (ps)
     - FF (ps)
     - Latest sink SS (ps)
     - Latest sink FF (ps)
     - Sinks
   * - ``core_clk``
     - 247.1
     - 188.6
     - 157.9
     - 285.0
     - 185.9
     - 6,464
   * - ``lane0_clk``
     - 175.7
     - 128.4
     - 103.6
     - 185.2
     - 112.8
     - 883
   * - ``lane1_clk``
     - 168.2
     - 123.2
     - 99.7
     - 179.2
     - 110.4
     - 883
   * - ``lane2_clk``
     - 169.0
     - 123.6
     - 99.8
     - 179.8
     - 106.6
     - 883
   * - ``lane3_clk``
     - 177.8
     - 129.5
     - 104.1
     - 193.7
     - 112.9
     - 883
   * - ``bc_clk``
     - 150.1
     - 108.8
     - 87.2
     - 160.7
     - 92.4
     - 324

The clock-tree script finds the largest skew in ``core_clk``, 43.6 ps at SS
and 33.9 ps at FF. At SS it lies between two SRAM clock pins, with the SRAM
of bank 4 clocked earliest and that of bank 3 latest, and at FF between a
line-buffer register and the SRAM of bank 3. No other tree has more than
23.0 ps. Every skew is
within the specification's 80 ps and every insertion delay within its
350 ps. The sign-off finds the ``core_clk`` port registers within 27.4 ps of
their mean arrival at SS, 23.6 ps at TT and 22.2 ps at FF (50 ps allowed).


Resets
======

Each clock domain has its own active-low reset port: ``core_rst_n``,
``lane0_rst_n`` to ``lane3_rst_n`` and ``bc_rst_n``. A port asserts its
domain asynchronously and is released inside the block through a two-flop
synchronizer in that domain's clock. The domain works normally from the third
rising edge of its clock after the port rises. Every other flop is cleared on
an edge of its clock, so each clock must run while its reset is held.

No order of release is required. Each elastic buffer clears both of its sides
when either domain's reset is asserted, and accepts entries again once a
handshake between its two sides, which needs both clocks running, has
completed. A reset may follow another at any spacing and be held for any
length. One asserted before the handshake of an earlier reset has completed
starts the handshake again, and it completes after the last release. At
power-up all six resets can be asserted together and released
in any order after the clocks run. The bench releases the four lanes, then
the back channel, then the core. A domain can also be reset alone while the
others run, as section 2.5 of the Argyle-SER link layer specification gives.

While the core is in reset ``dac_code`` holds 8'h80 in every byte and
``stream_out`` is 0. After a core reset the block sends fill frames for 4096
core cycles and then the restart frame, and discards ACKs and NAKs in that
time. The behaviour of each port in the first cycles after its reset is
given in section 10 of the Argyle-SER interface specification.

In ``test_mode`` the synchronizers are bypassed, so each reset port drives
its domain directly.


Port budgets
============

Every input is registered right after its pin and every output comes
straight from a register, each with a port buffer. The budgets below are
those the neighbours must meet, counted from the mean clock arrival at the
block's port registers of section 3. A chip-level analysis with the timing
model sees that arrival in the model's arcs (section 6). Every minimum delay
is 0 ns, so an input may change from the clock edge on, and a neighbour that
captures an output may need no hold time after the edge.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 26 20

   * - Neighbour
     - Ports
     - Clock
     - The neighbour must meet
     - Left in the block
   * - eDP PHY, west
     - ``laneN_data[39:0]``
     - ``laneN_clk``
     - data valid 1.75 ns after the edge
     - 3.04 ns
   * - Back-channel receiver, east
     - ``bc_data[7:0]``
     - ``bc_clk``
     - data valid 4.5 ns after the edge
     - 7.92 ns
   * - TX PHY, east
     - ``dac_code[127:0]``
     - ``core_clk``
     - capture in the 350 ps before the next edge
     - 620 ps
   * - Display-stream block, north
     - ``stream_in[255:0]``
     - ``core_clk``
     - data valid 550 ps after the edge
     - 420 ps
   * - Second link, south
     - ``stream_out[255:0]``
     - ``core_clk``
     - capture in the 550 ps before the next edge
     - 420 ps
   * - Tester, ``shift`` at 100 MHz
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - clock of the chain
     - 2.0 ns each way
     - 7.7 ns
   * - Tester, ``shift`` at 100 MHz
     - ``scan_en``
     - every clock
     - data valid 2.0 ns after the edge
     - 7.7 ns

The figures left in the block are the period less the uncertainty and the
external budget, as section 14.2 of the Argyle-SER link layer specification
derives them. In ``func`` the scan ports are idle and keep 200 ps each way,
and ``scan_en`` is held at 0. In ``shift`` the tester's budget for
``scan_en`` holds against every clock, since ``scan_en`` reaches the clock
gates of every domain. ``test_mode`` is static in each mode and has no
budget. In run r13a every port met its budget in both modes at SS, TT and
FF.

The display's deserializer, which drives the back channel, must also keep
the ACK round trip within its bound. The round trip runs from the last symbol
of a frame at ``dac_code`` to the frame's ACK applied inside the block, and
its bound keeps a replay at the full eDP rate from losing frames. The bound is
36 frame times in both grades and is given below, with the part of it spent
inside the block from the ACK's last byte at ``bc_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 20 30

   * - Grade
     - ``core_clk``
     - Round-trip bound
     - Inside the block, at most
     - Left for the line, the deserializer and the back channel
   * - Base
     - 1.000 ns
     - 2.16 us
     - 44.4 ns
     - 2.116 us
   * - 17 GBd
     - 0.941 ns
     - 2.03 us
     - 44.05 ns
     - 1.989 us

The deserializer may hold an ACK back to acknowledge several frames at once,
but only within this bound. It sends an ACK only in answer to a good numbered
frame, and must answer every good duplicate with an ACK of the newest frame
that it has received in order. These and its other rules are in section 9.6
of the Argyle-SER link layer specification.


Timing model
============

The hand-off views are written from the final database of run r13a: the
abstract, the netlists with and without physical cells, the SPEF of each
corner, the GDS, and an SDC of each mode and a timing model for the slow and
the fast corner. The typical corner has no views. ``make check-views`` read
them back against r13a's sign-off and passed. The model is written with the
clock trees propagated, so every arc of it carries the insertion delay of its
clock up to the register at the port.

The timing model (``make views``) carries no on-chip variation. OpenSTA sets
the constraints' derates aside while it writes a model, so the model's arcs
are the nominal delays of their corner, while the block is signed off with
5% derates on every cell and net. A chip-level analysis with the model must
therefore take the margins below from the setup and hold slack of every path
that starts or ends at a signal port of the block. The margins are kept in
``flow/model_margin.txt``, and ``make check-views`` fails when the flat
block's slack with the 5% derates falls further below the model's at any
port. They were set on the views of release 1.2, as its largest differences
rounded up to the next 5 ps. The table below gives them with the largest
differences measured on the views of run r13a.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup margin (ps)
     - Largest setup difference (ps)
     - Hold margin (ps)
     - Largest hold difference (ps)
   * - SS
     - 30
     - 26.1 (``scan_out[15]``)
     - 50
     - 42.6 (``scan_out[15]``)
   * - FF
     - 20
     - 14.6 (``scan_in[14]``)
     - 30
     - 27.1 (``scan_out[15]``)

The differences are largest at the outputs, because the model takes their
clock-to-output arcs from the late analysis alone, so that at an output its
hold slack exceeds flat timing by up to 20.6 ps at SS even without derates.
The margins were measured with the model's arcs as written. Derates that the
chip's analysis applies to the model's instance were not measured and must
not be counted toward the margins. The six reset ports are outside the
margins. The block bounds them by ``set_max_delay -ignore_clock_latency``,
which a Liberty check arc cannot carry, so through the model their setup
slack is 72 to 134 ps higher than flat timing gives, and the chip must bound
them as the block's SDC does.

The hand-off SDCs give each port delay from the clock's edge at its pin.
They add to it the arrival at the register pin nearest the mean of the
clock, its late arrival to a maximum delay and its early arrival to a
minimum delay, so each SDC holds for its own corner and this layout only.
The header of each SDC lists those pins and arrivals.


Scan
====

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Each
chain holds the flops of one clock domain only, so it needs no lockup latch,
and is shifted by that domain's clock pin. The chains of r13a, as
restitched after the clock tree, are listed below. They hold 10,280 flops.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Chains
     - Clock
     - Flops a chain
     - Contents
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 879
     - lane receiver and write side of its buffer
   * - 4
     - ``bc_clk``
     - 320
     - back-channel receiver and write side of its buffer
   * - 5 to 15
     - ``core_clk``
     - 585 or 586
     - everything else, 6,444 flops

In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 and runs
every clock at 10 ns (100 MHz). ``scan_en`` selects the scan input of every
flop and opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers. In ``func`` both are held at 0. The chains are stitched by
location after placement, as ``flow/scan_stitch.tcl`` does and section 15 of
the Argyle-SER link layer specification gives. Once the clock tree is built,
``flow/scan_reorder.tcl`` stitches each chain again in the order of the tree's
leaves, with the same flops in every chain. The project's scan shift
simulation passed every chain of r13a's final netlist in that order. The
SRAMs stay enabled in ``shift`` with controls that come from the flops being
shifted, so their contents are not kept across a scan shift.

The shift SDC holds ``scan_en`` at the scan flops' SE pins rather than at
its port, so that the clock passes through the 135 clock gates. On r13a's
database the project's gated-register report found all 4,862 registers
behind them timed in ``shift`` at SS and FF, 624 of them in each lane.

Every scan flop of the kit has an inverting output, so a bit reaches
``scan_out`` L clocks after it entered a chain of L flops, inverted when L is
odd. The chain list of each build (``build/flow/scan_chains_cts.txt``) gives the
flops of every chain in order.


Supply
======

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M7 straps
over the full height of the core. The table below gives them as they are in
the abstract of r13a.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 14 50

   * - Pin
     - Straps
     - Width (um)
     - Pitch (um)
     - Position
   * - ``VDD``
     - 19
     - 0.544
     - 10.8
     - centres at x = 4.292 + 10.8 k, y 1.071 to 133.659
   * - ``VSS``
     - 19
     - 0.544
     - 10.8
     - centres 0.672 um west of each ``VDD`` strap

M7 runs north to south in ASAP7, so the chip's grid can join the straps with
M8 straps across the block and V7 cuts where they cross. The block's own grid
(``flow/pdn.tcl``) has M1 and M2 rails under the rows, M5 and M6 straps at a
pitch of 5.4 um and the M7 straps above. The SRAMs bring their supply as M4
stripes, which M5 straps over each macro hand to the M6 straps.

The specification allows a static drop of 3% per rail. The block is one flat
level, and the chip's grid and the block's grid share that limit, since their
drops add. Of the 18.9 mV that 3% allows at the 0.63 V SS supply, 9.0 mV is
allotted to the block's grid, from its M7 pins to the cell rails, and the
chip's share is the other 9.9 mV at 0.63 V, for its grid down to the block's
M7 pins.

In run r13a the sign-off found a worst drop of 6.89 mV on VSS and 6.66 mV on
VDD, at 56.31 mW from the activity of the sustained workload at TT. The VSS
drop is 0.984% of the 0.70 V at which the sign-off analyses the grid and
1.09% of 0.63 V, within the 9.0 mV allotted to the block. The worst point of
both rails is the SRAM clock buffer ``clkbuf_sram_6`` at (98.5, 111.5) um,
at the north end of the island's middle channel. The power includes 37.1 mW
for the SRAMs, from their typical-only view (section 9).


SRAM model
==========

The replay buffer's eight SRAMs are the kit's ``fakeram_256x64``. Its
Liberty view is typical only, with no slow or fast corner, so its timing at
SS and FF is the typical view with a derate of 10% each way in the
constraints, and its power is the typical figure. Every timing and power
figure that passes through an SRAM is therefore an estimate. An SRAM with
views of its own at each corner must take its place, and the block be timed
again, before these figures are final. The SRAM's Verilog model is
behavioural, with no delays.


What is open
============

Release 1.3 is signed off in run r13a, with the pending list empty and the
release bars, after the record of its first sign-off was committed. It
ended::

   SIGNOFF PASS argyle_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 items, 19 of them the recorded figures.

Every one of the project's own scripts passed on the build of r13a: the
four-state simulation, the Gray-bus report (worst 154.3 ps,
spread 50.0 ps, against 500 ps and 150 ps), the clock-tree report (section
3), the acknowledgment latency report (53.4 ns of 58.4 ns at a frame boundary
on the RTL and the final netlist), the gated-register report (section 7),
the cell mix report (6.71% SLVT at placement, against 25%), the scan shift
simulation (16 chains, 10,280 flops) and the proof of the elastic-buffer
reset handshake.

The table below gives the sign-off's figures of r13a against their limits.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Limit
     - Run r13a
   * - Setup, ``func`` at SS
     - at least 0 ps
     - +90.1 ps
   * - Setup, ``shift`` at SS
     - at least 0 ps
     - +320.5 ps
   * - Hold, both modes
     - at least 0 ps
     - +19.2 ps at SS, +13.3 ps at TT, +7.0 ps at FF
   * - Data slew
     - 320 ps
     - worst 292.9 ps at SS and 304.7 ps at FF
   * - Capacitance
     - 23.0 fF
     - worst 15.8 fF at SS and 18.2 fF at FF
   * - Static IR drop, each rail
     - 3%
     - 0.984% (section 8)
   * - DRC, LVS and router
     - none
     - 0 DRC errors, 7 of 7 LVS checks passed, 0 router violations

The block has 54,699 placed cells, of which 1,710 are hold buffers. The
items below are open.

* 512 of the ``stream_in`` and ``stream_out`` pins lie 0.048 or 0.096 um
  east of their place in release 1.2, and the SRAMs 0.054 um, with the same
  scripts. The chip must take the abstract of release 1.3. The cause was
  not traced.

* The SRAM model of section 9. Every timing and power figure that passes
  through an SRAM rests on the typical view, and the block must be timed
  again when views of its own at each corner replace it.
* The timing model carries no OCV, so the chip's analysis must apply the
  margins of section 6 and bound the reset ports as the block's SDC does.
* The DRC deck ran on 59 of the die's 294 windows, and its 26,687 markers in
  16 rules that stock blocks also break were not judged. The kit has no LVS
  deck, so LVS traced the metal and vias of the GDS to the cells' pins and
  extracted no device. Both took the SRAMs as their LEF pins.
* The sign-off's comparison of the netlist with the RTL proves every
  compare point but 9 of 32,457, bit 27 of the back-channel entry and of its
  buffer rows, which rest on 20,000 random cycles. It compares with
  ``scan_en`` and ``test_mode`` at 0, and the scan shift simulation covers
  the chains.
* The power takes its activity from a simulation without cell delays, so it
  leaves out glitch power.


Speed grade 17 GBd
==================

The 17 GBd grade builds the sources of release 1.3 with ``core_clk`` at
0.941 ns (1.0625 GHz). It keeps the function, ports, registers and outline
of release 1.3, with its pins on the edges, layers and order of section 2.
Their exact places come from its own layout, as those of release 1.3 moved
against release 1.2, and ``make s17-compare-pins`` compares them once the
grade is built. Its floorplan,
power grid and scan are built by the same scripts. The grade is not signed
off.

For the chip's integrator the grades differ in the core clock and in what
follows from it. The figures below come from the specification's rules at
the grade's period, as section 18 of the Argyle-SER link layer specification
derives them, and none from a run of the grade.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base grade
     - 17 GBd grade
   * - ``core_clk`` period and setup uncertainty
     - 1.000 ns, 30 ps
     - 0.941 ns, 28.3 ps
   * - Line rate at ``dac_code``
     - 16 GBd
     - 17 GBd
   * - ACK round-trip bound, 36 frame times
     - 2.16 us
     - 2.03 us
   * - Replay depth, 72 frames
     - 4.32 us
     - 4.07 us
   * - Replay timer default, 4,098 core cycles
     - 4.1 us
     - 3.86 us
   * - Quiet period after a core reset, 4,096 core cycles
     - 4.1 us
     - 3.85 us
   * - NAK budget, 3 ``bc_clk`` cycles and 20 core cycles
     - 58.4 ns
     - 57.22 ns
   * - Left in the block, ``stream_in`` and ``stream_out``
     - 420 ps
     - 362.7 ps
   * - Left in the block, ``dac_code``
     - 620 ps
     - 562.7 ps
   * - Scan ports in ``func``, each way
     - 200 ps
     - 188 ps

The budgets that the neighbours must meet (section 5) are the same in both
grades, and the time left inside the block for the ``core_clk`` ports
shrinks with the period.

The grade's timing model, port slacks, clock arrivals and power come only
from a sign-off run of the grade on the sources of release 1.3, which has
not been made. The figures below are not measured. The grade's one build,
run s17a, was made from the sources of release 1.1 and did not pass its
sign-off, so none of its figures is given here.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - 17 GBd grade
   * - Timing model for the slow and fast corners (``make s17-views``)
     - not measured
   * - Mean clock arrival at the port registers, each clock and corner
     - not measured
   * - Port slack, each port group, both modes, SS, TT and FF
     - not measured
   * - Setup and hold slack, both modes
     - not measured
   * - Clock skew and insertion delay, each domain
     - not measured
   * - Power and static IR drop
     - not measured
   * - Acknowledgment latency at a frame boundary, RTL and final netlist
     - not measured
   * - Gray pointer buses, delay and spread
     - not measured
   * - Placed cells, SLVT share and scan chain lengths
     - not measured
   * - Sign-off verdict
     - not signed off

The SRAM model of section 9 is the same in the grade, so its timing and
power figures that pass through an SRAM will be estimates as well.
