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

The figures in these notes are those of run fin2, a clean-clone build of
commit 20ed9d1 to GDS whose full sign-off passed with the release bars. The
clone was brought to commit 743a54b while its routing stage ran, before the
ECO stage read its inputs. The commits between change only the ECO script,
so every stage of fin2 is that of 743a54b. Where fin2 gave no figure of its
own, the figure of run fin1 (commit 398872b) is kept and named as fin1's.
Section 9 gives the sign-off and what is open. The ports and their behaviour
are specified in the Argyle-SER interface specification, and the design
behind them in the Argyle-SER link layer specification. Section 10 gives the
17 GBd speed grade, which keeps the die and the pins.


Pin map
=======

Pins on the west and east edges are on M4 (0.240 x 0.024 um), and those on
the north and south edges on M5 (0.024 x 0.240 um). They are placed by the
floorplan scripts from the data flow, as section 13.4 of the Argyle-SER link
layer specification describes. The table below gives the order of each edge
from its south or west end and the span of each group in the abstract of
fin1. The spans were not read again from fin2.

.. list-table::
   :header-rows: 1
   :widths: 8 7 55 30

   * - Edge
     - Layer
     - Ports, from the south or west end
     - Span in fin1 (um)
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
     - x 50.3 to 140.8
   * - South
     - M5
     - ``stream_out[0]`` to ``stream_out[255]``, bit b at the x of
       ``stream_in[b]``
     - x 50.3 to 140.8
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``
     - x 2.6 to 39.4

The supply pins are described in section 7. The pass-through pins of one bit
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
28.3 ps of setup uncertainty (section 10).

Each clock has its own tree, so the block's registers see their clock later
than its pin. The timing model (``make views``) is written with the trees
propagated, so every arc of it carries the insertion delay of its clock up to
the register at the port. The views of fin2 were written from its final
database. The table below gives the sign-off's mean clock arrival at the port
registers of each clock, which the port budgets of section 5 count from, and
the latest sink of each tree from the project's clock-tree script, both from
fin1. Fin2 reported these figures for ``core_clk`` only, and they follow the
table.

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
     - 235.3
     - 179.6
     - 150.3
     - 258.3
     - 166.1
     - 6,447
   * - ``lane0_clk``
     - 174.6
     - 127.6
     - 103.0
     - 186.4
     - 111.6
     - 874
   * - ``lane1_clk``
     - 165.5
     - 121.2
     - 98.1
     - 180.4
     - 104.6
     - 874
   * - ``lane2_clk``
     - 168.9
     - 123.5
     - 99.9
     - 180.2
     - 108.6
     - 874
   * - ``lane3_clk``
     - 176.8
     - 128.7
     - 103.3
     - 192.1
     - 111.4
     - 874
   * - ``bc_clk``
     - 151.6
     - 110.3
     - 88.8
     - 161.0
     - 100.0
     - 324

In fin2 the mean arrival at the ``core_clk`` port registers is 236.6 ps at
SS and 151.2 ps at FF, and the latest sink of any tree is at 258.9 ps. The
project's clock-tree script finds a worst skew of 36.8 ps in fin2, against
80 ps. In fin1 the latest ``core_clk`` sink was a register, where in routed-2
it was an SRAM clock pin, and the script found a ``core_clk`` skew of 37.8 ps
at SS and 27.7 ps at FF, counting the SRAM clock pins. Every insertion delay
of both runs is within the specification's 350 ps.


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
completed. At power-up all six resets can be asserted together and released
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
model sees that arrival in the model's arcs. Every minimum delay is 0 ns, so
an input may change from the clock edge on, and a neighbour that captures an
output may need no hold time after the edge.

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

The figures left in the block are the period less the uncertainty and the
external budget, as section 14.2 of the Argyle-SER link layer specification
derives them. In ``func`` the scan ports are idle and keep 200 ps each way.
``scan_en`` and ``test_mode`` are static in each mode and have no budget. In
fin2 every port met its budget in both modes at SS, TT and FF. The hold check
from ``scan_in[0]`` to the first flop of chain 0, which missed by 2.4 ps at
TT and 7.6 ps at FF in fin1, is closed (section 9).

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


Scan
====

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Each
chain holds the flops of one clock domain only, so it needs no lockup latch,
and is shifted by that domain's clock pin. The chains of fin1, as
restitched after the clock tree, are listed below. Fin2 has the same 16
chains and 10,227 flops, and its chain lengths were not read again.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Chains
     - Clock
     - Flops a chain
     - Contents
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 870
     - lane receiver and write side of its buffer
   * - 4
     - ``bc_clk``
     - 320
     - back-channel receiver and write side of its buffer
   * - 5 to 15
     - ``core_clk``
     - 584 or 585
     - everything else, 6,427 flops

In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 and runs
every clock at 10 ns (100 MHz). ``scan_en`` selects the scan input of every
flop and opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers. In ``func`` both are held at 0. The chains are stitched by
location after placement, as ``flow/scan_stitch.tcl`` does and section 15 of
the Argyle-SER link layer specification gives. Once the clock tree is built,
``flow/scan_reorder.tcl`` stitches each chain again in the order of the tree's
leaves, with the same flops in every chain. The project's scan shift
simulation passed every chain of fin2's final netlist in that order.

Every scan flop of the kit has an inverting output, so a bit reaches
``scan_out`` L clocks after it entered a chain of L flops, inverted when L is
odd. The chain list of each build (``build/flow/scan_chains_cts.txt``) gives the
flops of every chain in order.


Supply
======

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M7 straps
over the full height of the core. The table below gives them as they are in
the abstract of fin1, which was not read again from fin2.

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
drops add. In fin2 the sign-off found 9.0 mV from the M7 pins to the cell
rails, at 56.5 mW from the activity of the sustained workload at TT. That is
1.29% of the 0.70 V at which the sign-off analyses the grid, and 1.43% of the
0.63 V SS supply. The chip's share is therefore 9.9 mV at 0.63 V, for its
grid down to the block's M7 pins. That is the 18.9 mV that 3% allows at
0.63 V less the block's 9.0 mV. The drop is 9.0 mV on VSS and 5.9 mV on VDD,
as in fin1.

The worst points were not read from fin2. In fin1 the
worst VSS point was at a ``core_clk`` tree buffer near (74.1, 23.2) um, and
the worst VDD point at an SRAM clock buffer. The power of fin1 included
37.1 mW for the SRAMs, from their typical-only view (section 8).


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

Fin2 is signed off. Its first sign-off, which wrote the record, ended
SIGNOFF FAIL only because the two rows of the sign-off's pending list had
nothing under them. The rows were removed at commit 0631666, the record was
committed at 5bc3575, and the sign-off was run again on the same build at
that commit with the release bars::

   SIGNOFF PASS argyle_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 figures. Every one of the project's own
scripts passed: the four-state simulation, the Gray-bus report (158.1 ps,
spread 53.5 ps), the clock-tree report (skew 36.8 ps, insertion 258.9 ps),
the acknowledgment latency report (53.4 ns of 58.4 ns on the RTL and the
netlist), the cell mix report (5.72% SLVT) and the scan shift simulation
(16 chains, 10,227 flops). The clock group passed with the ``core_clk`` port
registers within 13.4 ps of their mean arrival at SS (50 ps allowed) and a
sign-off skew of 34.6 ps.

The table below gives the two misses of fin1, both closed in fin2, and the
setup slack of both runs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Item
     - Limit
     - Fin1
     - Fin2
   * - Hold, both modes (in fin1 from ``scan_in[0]`` to the scan input of
       ``g_lane[0].u_lane_rx.data_register[29]_reg``)
     - at least 0 ps
     - -2.4 ps at TT, -7.6 ps at FF (2 endpoints)
     - +15.2 ps at TT, +4.6 ps at FF, +13.7 ps at SS
   * - Data slew
     - 320 ps
     - 14 pins over, worst 338.1 ps at SS and 342.9 ps at FF
     - no pin over, worst 288.3 ps at SS and 279.7 ps at FF
   * - Setup, ``func`` at SS
     - at least 0 ps
     - +76.8 ps
     - +71.4 ps

Two changes of the flow closed them. The repair after global route now aims
15% below the slew limit, and in fin2 it added 34 buffers in 18 nets. The
first round of the ECO stage repaired hold to 8 ps on the routed database,
with 27 hold buffers for 41 endpoints, and routed the whole block again from
its guides with no violation in 52.6 minutes. Its second round found setup at
71.4 ps, hold at 4.6 ps and no miss, so the database passed on unedited. The
worst capacitance is 17.3 fF at SS and 18.3 fF at FF, against 23.0 fF. DRC
found no error, LVS passed 7 of 7 checks and the router left no violation.

The one item still open is the SRAM model of section 8. Every timing and
power figure that passes through an SRAM rests on the typical view, and the
block must be timed again when views of its own at each corner replace it.
The timing model and the port budgets above are those of fin2, and the
insertion delays of the table in section 3 are those of fin1.


Speed grade 17 GBd
==================

The 17 GBd grade is the design of release 1.1 built anew with ``core_clk`` at
1.0625 GHz. It keeps the function, ports, registers, outline and pins of
release 1.1, so the die and the pin map of section 2 hold for it and the
chip's floorplan needs no change between the grades. Its floorplan, power
grid and scan are built by the same scripts.

For the chip's integrator the grades differ in the core clock and in what
follows from it. The figures that exist now are given below. Each comes from
the specification's rules at the grade's period, as section 18 of the
Argyle-SER link layer specification derives them, and none from a run of the
grade.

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

The grade's timing model, port slacks, clock arrivals and power will come
from its own sign-off run, which has not yet been made. The figures below
are open until that run gives them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - 17 GBd grade
   * - Timing model for the slow and fast corners (``make s17-views``)
     - from the grade's sign-off run
   * - Mean clock arrival at the port registers, each clock and corner
     - from the grade's sign-off run
   * - Port slack, each port group, both modes, SS, TT and FF
     - from the grade's sign-off run
   * - Setup and hold slack, both modes
     - from the grade's sign-off run
   * - Clock skew and insertion delay, each domain
     - from the grade's sign-off run
   * - Power and static IR drop
     - from the grade's sign-off run
   * - Acknowledgment latency at a frame boundary, RTL and final netlist
     - from the grade's sign-off run
   * - Gray pointer buses, delay and spread
     - from the grade's sign-off run
   * - Placed cells, SLVT share and scan chain lengths
     - from the grade's sign-off run
   * - Sign-off verdict
     - from the grade's sign-off run

The SRAM model of section 8 is the same in the grade, so its timing and
power figures that pass through an SRAM will be estimates as well.
