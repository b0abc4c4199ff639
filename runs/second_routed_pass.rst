.. ----------------------------------------------------------------------
.. second_routed_pass.rst
.. Clean-checkout build to GDS and full sign-off
.. ----------------------------------------------------------------------

===========================================
Second routed pass from a clean checkout
===========================================

1. Run
------

``make signoff NUM_CORES=8`` was run on a fresh clone of commit 93bad5b
with an empty HOME (run routed-2). It synthesized the frozen RTL, built
every stage to GDS, ran ``signoff run`` with all its groups and then the
project's own scripts. The build and sign-off took 112 minutes. The flow
changes against routed-1 were a leaf buffer of its own for each SRAM clock
pin, extraction in a session of its own ahead of the ECO stage, scan-port
budgets in functional mode and the FIR change of commit 93bad5b.

2. Sign-off verdict
-------------------

The sign-off ended with ``SIGNOFF FAIL``. The groups are summarized in the
table below, with the classes that the closure work follows.

==========================  ==========  ==============================================
Class                       Result      Figure (routed-2)
==========================  ==========  ==============================================
Setup, core_clk             pass        +48.2 ps at SS (request_bank to selected_data)
Setup, other groups         pass        lanes and bc_clk over 2.9 ns, path delays +315 ps
Hold                        pass        +3.9 ps at FF (scan_in[0] to a lane SI pin)
Port budgets                pass        all ports, both modes, three corners
Port register window        fail        core_clk 51.5 ps at SS and 50.1 ps at FF, limit 50
Clock-pin slew              pass        42.6 ps at TT, limit 60
Data slew                   fail        67 pins over 320 ps, worst 395.7 ps at SS
Capacitance and fanout      pass        worst 18.5 fF against 23.0
DRC                         pass        0 judged markers, 26,486 of stock rules
LVS                         pass        7 of 7 items
Routing                     pass        no marker (stale pending row flagged)
Antenna                     n/a         the kit has no antenna rules
IR drop                     pass        0.52% (3.6 mV) at 57.4 mW
==========================  ==========  ==============================================

Equivalence, rtl (7 of 7 items, the FIR change having removed the twelve
unpaired registers of routed-1), crossings, structure, gate-level
simulation, bench, coverage and mutants passed. The record check failed
because runs/signoff.csv did not exist yet, and the routing and sdc checks
flagged pending rows under which nothing failed any more.

The port register window is the sign-off's own mean over the 659 registers
on core_clk port paths (231.7 ps at SS), not the mean over all registers
that the tree stage balances to::

   fail port_skew/func/SS/core_clk: 0.051547 ns (at most 0.05), u_stream_pipe.stage_one[41]_reg/CLK at 0.2833, mean 0.2317; 54 of 659 port registers over

The slew misses are the loads of one placement repair buffer (BUFx10 with
112 loads over 16 x 8 um in the lane region), which repair sized on
estimated wires::

   fail slew/func/SS: 67 pins over; worst _61714_/A 0.3957 ns (at most 0.32), _61715_/A1 0.3956 ns (at most 0.32)

3. Own scripts
--------------

The project's scripts ran after the sign-off on the same build.

==================  ==========  ================================================
Script              Result      Figure
==================  ==========  ================================================
Scan shift          pass        16 chains, 10,227 flops
Four-state          pass        no unknown output in 6,001 core cycles
Gray buses          pass        worst 163.2 ps, spread 58.2 ps
Clock trees         fail        core_clk 86.6 ps skew at SS with SRAM pins
NAK latency         pass        52.5 ns against 58.4 ns
Cell mix            fail        utilization 56.2% on the final database
==================  ==========  ================================================

The clock-tree script counts the SRAM clock pins, and the latest is the
SRAM whose nearest leaf buffer stood 44 um from its pin (297.3 ps against
210.7 ps at the earliest register). The cell-mix script was run on the
final database, where the clock trees and 10,234 hold buffers add four
points to the outline's 52%. It is now run on the placed database, where
that figure is defined.

4. ECO attempt (eco-1)
----------------------

A scripted ECO stage on the routed database of routed-2 was written for
the two sign-off misses (commit 33c8a9e). It measured each port register
against the mean of the port registers, as the sign-off does, and moved
the late ones (more than 30 ps by the flow's figure, which read 6 to 10 ps
below the sign-off's on routed-1) to a twin of their leaf buffer one level
up the tree. It ran repair_design for the slow net and repaired new hold
misses with no margin. Its log::

   eco: 9 leaf nets with port registers over 30.0 ps late
   eco: setup miss 0, hold miss 0, slew miss 1, clock edit 1
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: 59 new or resized cells, 1356 cells beside them, 1964 nets rerouted
   [ERROR DRT-1231] Pin g_lane\[3\].u_lane_fifo.g_row\[4\].row_data\[38\]_reg/SE does not have access point

The router stopped on the SE pin of a lane flop that no edit had touched,
in every trial on the routed-2 database. The stage read the pin's name back from its log,
removed the wires of every cell within 3 um of it, and routed again, which
then converged to no violation. The flow's timing on the extracted result
is compared with routed-2 in the table below.

==========================  ==============  ==============
Figure (flow, extracted)    routed-2        eco-1
==========================  ==============  ==============
core_clk setup, SS          +48.2 ps        +53.0 ps
core_clk hold, SS           +4.5 ps         -2.7 ps
core_clk hold, FF           +3.0 ps         -36.3 ps
core_clk hold TNS, FF       0               -1,282.4 ps
Router violations           0               0
==========================  ==============  ==============

The hold repair of the ECO ran before extraction, with no parasitics on
the new and rerouted clock nets and no margin, so it saw 18 endpoints,
while the extracted layout shows -1,282 ps in total. eco-1 was withdrawn and the
stage returned to the pass-through that built routed-2 (commit cc43793).
The sign-off was not run on eco-1. A next attempt needs a second hold
round on extracted parasitics, or a port register balance to the port
registers' own mean in the tree stage, where hold repair follows anyway.

5. Sign-off of record
---------------------

With eco-1 withdrawn, the same clone (at commit b549a6b, whose flow files
equal those of routed-2) rebuilt the ECO stage as a pass-through and the
final stage, and ran ``signoff run signoff/argyle_ser.toml --record`` and
``make own-checks``. The figures equal those of routed-2, and with the
open items listed the verdict is::

   SIGNOFF OPEN argyle_ser (not signed off): 25 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by that run (``--record``), and later runs'
record check compares with it. The own scripts gave the same results as
above, and the cell mix passed on the placed database (SLVT 5.74%,
utilization 51.63%, aspect 1.5002).

6. Open
-------

The misses below stay open and are listed in signoff/pending.

* core_clk port register window, 51.5 ps at SS against 50 ps.
* Slew of one placement repair buffer's 112 loads, 395.7 ps against 320.
* core_clk skew with the SRAM clock pins, 86.6 ps against 80 ps.

The hand-off views written by ``make views`` have not been checked. The
10,234 hold buffers come from the tree stage's 15 ps hold margin and scan
paths between flops on different leaves, and have not been reduced.
