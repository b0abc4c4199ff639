.. ----------------------------------------------------------------------
.. hold_buffers.rst
.. Hold buffers by stage, class and corner
.. ----------------------------------------------------------------------

=============================================
Hold buffers of runs routed-2, fin1 and fin2
=============================================

1. Count
--------

The final database of run routed-2 holds 10,502 hold buffers (instances
named ``hold*``, 10,500 BUFx2 and 2 BUFx6f, all RVT) among 62,811 placed
cells. Three repairs inserted them, each with a margin of 15 ps over the
specification's 10 ps hold uncertainty::

   4_1_cts.log         [INFO RSZ-0032] Inserted 10234 hold buffers.
   4_2_shift_hold.log  [INFO RSZ-0032] Inserted 91 hold buffers.
   5_1_grt.log         [INFO RSZ-0032] Inserted 177 hold buffers.

The functional repair after the tree times the SI pins as well. The SI
pin of the SDFH flops has a hold arc without a ``when`` condition besides
its conditional ones, so ``scan_en = 0`` does not turn the check off, and
the functional repair inserted most of the scan-path buffers.

2. Method
---------

Each buffer was given to a stage by name: the names in ``4_1_cts.odb`` are
the functional repair, the further names in ``cts.odb`` the shift-mode
repair and the rest in ``grt.odb`` the repair after global route. Each
buffer chain was traced forward through further hold buffers and
combinational cells to the register, SRAM or port pins that it serves, and
back through buffers to its driver. Its class follows from those pins in
this order: an SRAM input pin, an SI pin (from the ``scan_in`` buffer or
from a flop), a path from an input port (all of which have a minimum input
delay of 0), a synchronizer stage, and register to register otherwise.

For the corner, ``cts.odb`` was timed in two sessions, one with the FF and
one with the SS libraries, with ``func.sdc``, the flow's wire model (M5 for
clock nets) and placement parasitics. Each session timed every endpoint
with the hold buffers in place, then removed all of them (input and output
nets joined) and timed again. A chain was needed by a corner when its
endpoint's slack without it was below the 15 ps margin at that corner. The
177 buffers of the global-route repair were not timed this way.

3. Breakdown
------------

The table below gives the buffers by class and stage.

============================  ==========  =======  ============  ======
Class                         After tree  Shift    Global route  Total
============================  ==========  =======  ============  ======
Scan SI, flop to flop              7,334       10           153   7,497
Input port, min delay 0            2,409       75             8   2,492
SRAM input                           438        3            10     451
Scan SI, from ``scan_in``             29        3             1      33
Synchronizer stage                    16        0             0      16
Register to register                   8        0             5      13
Total                             10,234       91           177  10,502
============================  ==========  =======  ============  ======

The next table gives the 10,325 buffers of ``cts.odb`` by the corner at
which their endpoint failed the margin without them. The last two columns
estimate what each corner alone would have needed, from each chain's
deficit and its measured delay per buffer (11 to 13 ps at FF, 20 to 26 ps
at SS). The same model gives 10,310 buffers for both corners at 15 ps,
against 10,325 inserted.

============================  =======  =====  ====  =======  ========  ========
Class                         FF only  Both   SS    Neither  FF alone  SS alone
============================  =======  =====  ====  =======  ========  ========
Scan SI, flop to flop           6,407    936     0        1     7,338       421
Input port, min delay 0             0  2,484     0        0     2,423     1,181
SRAM input                        157    284     0        0       431       108
Scan SI, from ``scan_in``           3     29     0        0        31        13
Synchronizer stage                 16      0     0        0        16         0
Register to register                5      0     0        3         5         0
============================  =======  =====  ====  =======  ========  ========

The FF corner sets the count. SS alone would have needed about 1,700.

4. Causes
---------

Scan links are 71% of the buffers. The chains were stitched by location
before the tree, so 6,405 of the 10,211 links between flops join flops on
different leaves of the tree. At FF without hold buffers, those links have
a median slack of 5.9 ps and 5,626 of them are under 15 ps. The 3,806
links within one leaf have a median of 18.5 ps and a minimum of 12.2 ps,
so only the margin puts 738 of them under 15 ps. A chain kept within
leaves needs few buffers (section 7).

Input ports take 2,492 buffers for 424 ports. Of these, 1,841 sit on the
256 ``stream_in`` ports, whose endpoints had a median of -73.4 ps at FF
without buffers (7.2 buffers each). The port delay of 0 counts from the
mean core_clk arrival, and the pass-through input stage is clocked up to
55 ps after that mean (the tree report's port registers at -10.6 to
+52.9 ps at FF). Each lane's 40 data ports need about four buffers each
for the same reason at a smaller offset.

The SRAM inputs need the model's 50 ps hold time on every address, data
and control pin (451 buffers, about 0.8 for each of 592 pins).

5. Flow estimate against sign-off
---------------------------------

The hold slack at FF of each endpoint in ``cts.odb`` with placement
parasitics (above) was compared with the sign-off's slack at FF on the
final database with extracted parasitics (``timing/func/FF``). Endpoints
served by the global-route repair were left out. The table gives the
sign-off slack less the flow's, in ps.

=======================================  ======  =====  ====  =====  ======  =====
Endpoints                                Count   Mean   Std   1%     0.1%    Worst
=======================================  ======  =====  ====  =====  ======  =====
All                                      21,236   -1.1   5.6  -19.8   -30.7  -52.2
Repaired, SI                              6,295   +0.1   2.1   -3.2    -5.5   -9.2
Repaired, from an input port                416   +8.8   8.2   -4.2    -7.4   -7.4
Repaired, register D                         99   +3.0   6.5   -9.9    -9.9   -9.9
Repaired, SRAM input                        536   +5.1  10.0  -17.6   -24.1  -24.1
Not repaired, flow slack < 40, SI         3,673   -0.4   1.5   -5.3   -14.1  -30.7
Not repaired, flow slack < 40, reg. D     2,408   +0.4   1.6   -3.9    -7.6  -11.5
=======================================  ======  =====  ====  =====  ======  =====

The largest losses lie on endpoints with slack to spare: output ports and
long ``stream_out`` paths (-52.2 ps on ``scan_out[10]``, flow 128.0 ps),
and scan links from the ``scan_in`` ports, whose reference register the
sign-off picks again on its own database. The SRAM spread comes from the
clock wire between each SRAM's own leaf buffer and its pin, which the
buffer's twin position leaves up to 44 um long: bank 1 reads 31.8 ps on
that wire in the estimate and 38.9 ps extracted, bank 2 31.6 ps and
16.6 ps.

At sign-off the repaired endpoints kept at least 10.1 ps (SI), 13.4 ps
(input ports), 14.4 ps (SRAM) and 19.0 ps (register D). The worst hold
slack of the sign-off, +3.9 ps on ``g_lane[0].u_lane_rx.data_register[39]_reg/SI``
from ``scan_in[0]``, is on an endpoint that the global-route repair had
served.

6. Margin
---------

The margin need only cover the error of the flow's estimate, since the
10 ps uncertainty stays in the constraints. On the endpoints that the
repair brings to the margin, that error was within -9.9 ps everywhere
except at the SRAM inputs, and within -3.2 ps for 99% of the SI links.
A margin of 10 ps covers the worst loss seen outside the SRAMs, and the
repair after global route and the ECO repair on extracted parasitics
remain behind it. By the linear model of section 3, 10 ps would have
needed about 8,440 buffers on ``cts.odb`` and 5 ps about 5,400, against
10,310 at 15 ps. The trial of section 7 gave 8,279 at 10 ps. The SRAM
clock wire should be shortened (the leaf buffer placed at the pin rather
than at its twin) before the margin goes below the 24 ps that the SRAM
inputs lost.

7. Scan chains along the tree
-----------------------------

``flow/scan_reorder.tcl`` restitches each chain after the tree is built.
Every chain keeps its flops, its clock and its scan pins. The flops of a
chain are grouped by leaf, and sibling leaves of one parent net that lie
within 30 um and are clocked within 6 ps of one another are walked as
one group. The groups are visited in columns from the south edge and
back, in whichever direction sums the less lateness between groups, and
each group is walked from its entry to its exit by nearest neighbour and
segment reversal. Merging leaves by arrival alone, without the tree
relation, brought back most of the misses, since the derates of the
separate branches are not removed as common path. The script traces
every chain again after the change and writes the chain list to
``ARGYLE_SCAN_CHAINS``.

The trial database was built from ``scanned.odb`` of routed-2 with the
flow's own clock tree step and ``cts_repair.tcl`` up to its repair, at
two threads. Its clock summary matched that of routed-2 line for line
(core_clk at FF, 71.4 ps skew before the register balance). The repair
was ``repair_timing_helper`` with the flow's settings, in functional
mode only. The links changed as follows.

====================================  ===========  =========
Links between flops (10,211)          By location  Reordered
====================================  ===========  =========
Within one leaf                             3,806      7,949
To a sibling leaf                             952      1,903
To any other leaf                           5,453        359
Scan wire, centre to centre (um)           20,871     37,719
====================================  ===========  =========

The scan wire grows by 16.8 mm, because the leaves of the gated rows of
the line buffer and the lane buffers each spread over the whole region
of their buffer, so a chain that finishes one leaf before the next
crosses that region once for each leaf. Leaves alone, without merging
siblings, gave 38,692 um, with 760 links under 10 ps at FF.

The hold slack of those links at FF before repair is given below in ps.
The worst link after the reorder joins a gated row of the line buffer to
a lane buffer's reset synchronizer (``u_line_buffer.g_row[3]`` to
``g_lane[2].u_lane_fifo.u_read_reset``), a step between groups.

====================  ======  ==========  ==========  =========
Order                 Worst   Under 15    Under 10    Under 0
====================  ======  ==========  ==========  =========
By location, FF        -72.3       6,364       5,174        335
Reordered, FF          -69.6       3,360         375         30
By location, SS        -57.9         332         136         78
Reordered, SS          -47.4          17          13         12
====================  ======  ==========  ==========  =========

The repair then inserted the buffers in the next table. The HB rows
lift the kit's ban on ``*xp*`` cells for the HB delay cells alone
(``unset_dont_use */HB*``). Area is the design area after repair.

============  ======  =======  ============  =========  ===========
Order         Margin  HB       Hold buffers  Area um2   Utilization
============  ======  =======  ============  =========  ===========
By location    15 ps  barred         10,180     14,797          56%
By location    10 ps  barred          8,279     14,658          56%
By location    15 ps  free            7,419     14,811          56%
Reordered      15 ps  barred          6,301     14,514          55%
Reordered      10 ps  barred          3,092     14,280          54%
Reordered      15 ps  free            4,347     14,498          55%
============  ======  =======  ============  =========  ===========

With the HB cells free, the repair chose HB4xp67 for nearly every
buffer (7,393 of 7,419 and 4,322 of 4,347). The count falls by about a
quarter, but the area does not, since each HB4xp67 is 0.378 um wide
against 0.270 um for BUFx2. HB1xp67 (0.216 um) alone was not tried. The reorder with a margin of 10 ps removes 7,088 of the
10,180 buffers and brings the design area from 14,797 to 14,280 um2.
After repair the worst SI slack stood at the margin in every case. The
worst setup slack on core_clk at SS was 30.7 ps by location and 49.9 ps
reordered.

``scripts/scan_shift_sim.sh`` passed on the reordered database of the
last row with the new chain list: 16 chains, 10,227 flops, every bit at
``scan_out`` after its chain's length. ``scripts/check_floorplan.tcl``
passed its chain check on the same database with the new list, and
failed it with the list of the scan stage (``chain 0 differs from the
chain list`` and on).

8. In the flow
--------------

The script was then sourced in a copy of ``cts_repair.tcl`` just ahead
of its repair, after the register balance and its clock summary, and the
clock tree step and ``shift_hold.tcl`` were run as the Makefile runs
them, with ``ARGYLE_SCAN_CHAINS`` given on the make command line. The
table compares the tree stage with that of routed-2.

==========================  ========  ==============
Repair                      routed-2  With reorder
==========================  ========  ==============
Functional, after the tree    10,234           6,354
Shift mode                        91              85
Design area (um2)             14,801          14,518
==========================  ========  ==============

The functional repair found 4,302 endpoints under the margin, against
7,310 in routed-2. The worst setup slack on core_clk at SS after the
tree stage was 49.5 ps, against 30.3 ps in routed-2. On the database
after the shift-mode repair, ``check_floorplan.tcl`` passed its chain
check with the list that the script wrote, and ``scan_shift_sim.sh``
passed (16 chains, 10,227 flops).

9. Not done
-----------

The estimate after global route was not compared with the sign-off. The
shift-mode slacks were not compared, and the shift-mode hold repair was
not run on the trial databases. The corner split covers the database
after the tree, not the 177 buffers of the global-route repair. The
trials stop after the repair of the tree stage, so the effect on routing
and on the sign-off was not measured.

10. Run fin1
------------

Run fin1 was built from a clean checkout of commit 398872b. Against
routed-2, its tree legalizes the branch points around the SRAM island and
drives each SRAM from a buffer at its clock pin, the chains are
restitched along the tree leaves after the tree (section 7), the hold
margin is 10 ps, and wide buffer nets are split at placement.

10.1 Count
~~~~~~~~~~

The hold repairs of fin1 logged the following lines::

   4_1_cts.log         [INFO RSZ-0046] Found 886 endpoints with hold violations.
   4_1_cts.log         [INFO RSZ-0032] Inserted 2050 hold buffers.
   4_2_shift_hold.log  [INFO RSZ-0033] No hold violations found.
   5_1_grt.log         [INFO RSZ-0046] Found 66 endpoints with hold violations.
   5_1_grt.log         [INFO RSZ-0032] Inserted 62 hold buffers.

The database after global route holds 2,112 hold buffers, all BUFx2 (RVT),
against 10,502 in routed-2. The functional repair after the tree found
886 endpoints under its margin, against 7,310 in routed-2 at 15 ps.

The first round of the ECO stage timed the routed database on extracted
parasitics at a worst hold slack of -7.3 ps at FF, on the SI pin of
``g_lane[0].u_lane_rx.data_register[29]_reg`` (-2.5 ps on core_clk), and
repaired it against its 2 ps margin::

   5_4_eco_1.log       eco: round 1, setup 76.8 ps, hold -7.3 ps, 14 slew and 0 capacitance misses
   5_4_eco_1.log       [INFO RSZ-0046] Found 2 endpoints with hold violations.
   5_4_eco_1.log       [INFO RSZ-0032] Inserted 2 hold buffers.

The round's detailed route then ended with 1,193 violations, which
failed the stage::

   5_4_eco_1.log       Error: eco.tcl, 199 eco: round 1 left 1193 routing violations

The round's database was therefore not written, and the two buffers are
in no database of fin1. The ECO database of fin1 is its routed database
unedited (the same file), which holds the 2,112 buffers of the global-route
database under the same names and 54,537 placed cells.

10.2 Method
~~~~~~~~~~~

The method of section 2 was used with the margin of 10 ps, on
``4_1_cts.odb``, ``cts.odb`` and ``grt.odb`` of fin1. Buffers of the ECO
stage would be those named in ``final.odb`` and not in ``grt.odb``. The corner sessions
read ``cts.sdc``, which the tree stage wrote, instead of ``func.sdc``. The
port budgets of ``func.sdc`` count from a reference register that is
chosen when the file is read, and the sessions read it before the
parasitics are estimated, so another register is chosen. With ``func.sdc``
the FF session read a worst hold slack of 8.4 ps (14 endpoints under
10 ps, all from lane and back-channel ports) where the flow had left
10.0 ps. With ``cts.sdc`` it read 10.0 ps at FF and 23.8 ps at SS, as the
flow's summary does. The corner split is the same with either file.

10.3 Breakdown
~~~~~~~~~~~~~~

The table below gives the buffers of fin1 by class and stage.

============================  ==========  =====  ============  ======
Class                         After tree  Shift  Global route  Total
============================  ==========  =====  ============  ======
Input port, min delay 0            1,545      0             4   1,549
Scan SI, flop to flop                341      0            40     381
SRAM input                           135      0            12     147
Scan SI, from ``scan_in``             16      0             3      19
Register to register                  12      0             3      15
Synchronizer stage                     1      0             0       1
Total                              2,050      0            62   2,112
============================  ==========  =====  ============  ======

The next table gives the 2,050 buffers of ``cts.odb`` by the corner at
which their endpoint was under the 10 ps margin without them. The last two
columns are the estimate of section 3 for each corner alone, with 11 to
13 ps for each buffer at FF and 21 to 28 ps at SS. The same model gives
1,967 buffers for both corners, against 2,050 inserted.

============================  =======  =====  ====  =======  ========  ========
Class                         FF only  Both   SS    Neither  FF alone  SS alone
============================  =======  =====  ====  =======  ========  ========
Input port, min delay 0             0  1,545     0        0     1,464       815
Scan SI, flop to flop             326     13     0        2       339         6
SRAM input                        135      0     0        0       135         0
Scan SI, from ``scan_in``           0     16     0        0        16         7
Register to register               12      0     0        0        12         0
Synchronizer stage                  1      0     0        0         1         0
============================  =======  =====  ====  =======  ========  ========

The FF corner still sets the count, but the input ports fail at both
corners, so SS alone would have needed 828 buffers.

10.4 Causes
~~~~~~~~~~~

Input ports now take 73% of the buffers. Their endpoints were under the
margin at FF without buffers on every one of the 424 ports, with a median
of -24.5 ps on the 256 ``stream_in`` ports and -19.5 to -23.9 ps on the
four lanes' data ports. In routed-2 the ``stream_in`` median was
-73.4 ps. The new tree clocks the core_clk port registers between -10.5
and +10.1 ps of their mean at FF, against up to +52.9 ps in routed-2. A
path from a port with a minimum input delay of 0 must still be delayed by
the register's hold time, the 10 ps uncertainty and the margin, which
took 3.6 buffers for each port on average: 971 on ``stream_in``, 552 on
the lane data ports and 22 on ``bc_data``.

The restitched chains leave few scan links to repair. At FF without
buffers, 329 of the 10,211 links between flops were under 10 ps (median
16.1 ps). Under 15 ps there were 3,360, the figure of the reorder trial
in section 7, against 5,626 in routed-2. The worst link, -16.1 ps, joins
``u_framer.frame_sequence[6]_reg`` to ``u_framer.write_data[21]_reg``.

On the SRAM inputs, 115 of the 592 pins were under the margin at FF
without buffers (worst -21.3 ps on bank 7's ``wd_in[23]``), and 147
buffers serve them, against 451 in routed-2 at 15 ps.

10.5 Against routed-2
~~~~~~~~~~~~~~~~~~~~~

The table compares fin1 with routed-2. Both columns are from the final
database and the sign-off report of each run; fin1's final database holds
the same 2,112 hold buffers as its database after global route, since its
ECO round was not kept (closure_run.rst). For the cell counts,
placed cells are the standard cells other than taps and fillers, and
utilization is the area of every instance other than fillers over the
core area. On routed-2's final database these rules give the sign-off's
62,811 cells and 56.2%.

====================================  ========  =========================
Figure                                routed-2  fin1
====================================  ========  =========================
Hold buffers, scan SI flop to flop       7,497                        381
Hold buffers, input port                 2,492                      1,549
Hold buffers, SRAM input                   451                        147
Hold buffers, SI from ``scan_in``           33                         19
Hold buffers, synchronizer                  16                          1
Hold buffers, register to register          13                         15
Hold buffers, total                     10,502                      2,112
Worst hold at FF, func (ps)               +3.9     -7.6 (2 endpoints)
Worst hold at FF, shift (ps)              +3.9     -7.6 (2 endpoints)
Utilization                              56.2%                      54.0%
Power (mW)                                57.4                       56.5
Placed cells                            62,811                     54,537
====================================  ========  =========================

The placed cells fell by 8,274, a little less than the 8,390 hold
buffers, mainly since the split of wide buffer nets at placement added 123
copies. The worst hold figures of routed-2 are ``hold_slack_func_FF_ns``
and ``hold_slack_shift_FF_ns`` of its report, and its utilization and
power are ``utilisation_pct`` and ``power_mw``.

10.6 Delay cells
~~~~~~~~~~~~~~~~

The HB delay cells stay barred, because in the trials of section 7
freeing them (``unset_dont_use */HB*``) made the repair choose HB4xp67,
0.378 um wide against 0.270 um for BUFx2, so the area did not fall with
the count, and on the first reorder trial at 15 ps the worst setup slack
on core_clk at SS after repair fell from 66.0 ps to 44.9 ps.

10.7 Not done
~~~~~~~~~~~~~

The sign-off figures of fin1 in section 10.5 were taken from its report
after the rest of this section was written; the final database's hold
buffers were not counted again. The two ECO buffers were counted from the
log only, and the routing violations that failed the ECO round were not
examined. The
buffers of the global-route repair were not timed by corner, and the
flow's estimate was not compared with the sign-off as in section 5.

11. Run fin2
------------

Run fin2 was built from a clean clone of commit 20ed9d1, and its ECO stage
ran at commit 743a54b. Against fin1, the repair after global route aims 15%
below the slew limit, and the first ECO round repairs hold to 8 ps and then
routes the whole block again from its guides. In fin2 that round found 41
endpoints under 8 ps and inserted 27 hold buffers, the route ended with no
violation, and the second round found no miss, so its database was kept
unedited. The global-route repair added 34 buffers in 18 nets for slew.

The table compares fin2 with fin1. The fin2 figures are those of its
sign-off report. Its buffers were not traced by class, stage or corner as
in section 10.3, so the table gives only the totals.

====================================  =====================  ==============
Figure                                fin1                   fin2
====================================  =====================  ==============
Hold buffers, total                   2,112                  2,153
Hold buffers, ECO stage               none kept              27
Worst hold at FF, func (ps)           -7.6 (2 endpoints)     +4.6
Worst hold at FF, shift (ps)          -7.6 (2 endpoints)     +4.6
Worst hold at TT (ps)                 -2.4                   +15.2
Utilization                           54.0%                  54.0%
Power (mW)                            56.5                   56.5
Placed cells                          54,537                 54,597
====================================  =====================  ==============

Without the 27 buffers of its ECO stage, fin2 holds 2,126 hold buffers,
14 more than fin1. The logs of its earlier repairs were not read, so that
difference is not split by stage.
