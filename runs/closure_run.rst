.. ----------------------------------------------------------------------
.. closure_run.rst
.. Closure runs fin1 and fin2 from clean checkouts
.. ----------------------------------------------------------------------

==================================
Closure runs fin1 and fin2
==================================

1. Runs
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was run on a fresh clone
of commit 398872b with an empty HOME (run fin1). It synthesized the frozen
RTL of commit 93bad5b, built every stage to GDS, ran ``signoff run`` with
all its groups and then the project's own scripts. Its ECO stage failed in
routing (section 6), and the rest of the run went on from the routed
database by hand.

Run fin2 was a fresh clone of commit 20ed9d1 with an empty HOME, built by
``make signoff views check-views NUM_CORES=8 SIGNOFF_ARGS=--record``. While
its routing stage ran, the clone was fast-forwarded to 14d4362 and then to
743a54b, before the ECO stage copied its inputs. Those commits change only
flow/eco.tcl, so each stage of fin2 is that of 743a54b. The run took 162
minutes: 20 to global route, 58 in the routing stage and 57 in the ECO
stage.

Against routed-2 (commit 93bad5b) the flow changed in the stages below. The
RTL, the constraints, the floorplan, the power grid and the outline are those
of routed-2.

============  ==============================================================
Stage         Change
============  ==============================================================
Placement     buffers with more than 48 loads copied on the same input (fin1)
Clock tree    branch points legalized around the SRAM island, SRAM buffers
              at their pins, trunk on the row gap, port registers balanced
              to their own mean, chains restitched along the leaves, hold
              margin 10 ps (fin1)
Global route  repair aims 15% below the slew limit (fin2)
ECO           rounds of extraction, repair and routing, failing on a miss
              left after two edited rounds (fin1); an edited round repairs
              hold to 8 ps and routes the whole block again (fin2)
============  ==============================================================

fin2's global route gave the same timing as trial g1, which ran the global
route stage of 20ed9d1 on fin1's tree database (core_clk +56.4 ps at SS,
hold +9.9 ps at FF), so its tree stage repeated fin1's.

2. Verdict
----------

fin1's sign-off, with an empty list of open items, ended::

   FAIL  slack        38 of 42 items passed
           fail hold/func/FF: -0.007631 ns (at least 0), scan_in[0] to g_lane[0].u_lane_rx.data_register[29]_reg/SI; 2 of 21184 endpoints miss, by 0.0101 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 14 pins over; worst _57615_/B1 0.3381 ns (at most 0.32), _57949_/B1 0.338 ns (at most 0.32)
   SIGNOFF FAIL argyle_ser (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

fin2's sign-off still held the two pending rows that fin1 had left, and
failed on the rows alone::

   FAIL  electrical   13 of 14 items passed, 178 s
           fail pending/slew/*: nothing fails under the pending row argyle_ser:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed, 179 s
           fail pending/hold/*: nothing fails under the pending row argyle_ser:slack:hold/*: remove the row

The rows were removed (commit 0631666) and the record that the run wrote
was committed (5bc3575). The clone was fast-forwarded to 5bc3575, and
``make signoff SIGNOFF_ARGS=--release`` signed off the same build with the
release bars::

   PASS  slack        42 of 42 items passed, 174 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS argyle_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not compared, since the clone lies outside the folder that
holds it. The main figures are compared below.

==========================  ===============  ===============  ===============
Figure (sign-off)           routed-2         fin1             fin2
==========================  ===============  ===============  ===============
Setup, func, SS             +48.2 ps         +76.8 ps         +71.4 ps
Setup, func, FF             +267.1 ps        +315.3 ps        +315.7 ps
Hold, func, FF              +3.9 ps          -7.6 ps          +4.6 ps
Hold, func, TT              not read         -2.4 ps          +15.2 ps
Port register window        51.5 ps          14.5 ps          13.4 ps
core_clk skew               79.7 ps          35.4 ps          34.6 ps
core_clk mean arrival, SS   231.7 ps         235.3 ps         236.6 ps
Clock-pin slew (TT)         42.6 ps          31.5 ps          31.3 ps
Slew misses                 67 pins          14 pins          none
Placed cells                62,811           54,537           54,597
Cell area                   9,103.9 um2      8,509.6 um2      8,515.5 um2
Utilization                 56.2%            54.0%            54.0%
Power (TT, workload)        57.4 mW          56.5 mW          56.5 mW
IR drop                     0.52% (3.6 mV)   1.29% (9.0 mV)   1.29% (9.0 mV)
Wire length                 338.8 mm         346.3 mm         346.4 mm
DRC, LVS, router            0, 7 of 7, 0     0, 7 of 7, 0     0, 7 of 7, 0
==========================  ===============  ===============  ===============

The shift mode gave the same hold figures as func. The IR drop rose from
routed-2 because clock buffers now stand in the island's channels and
against its edges, where the M1 and M2 rails are short pieces between the
macros: in fin1 the worst VSS point was ``clkbuf_5_3_0_core_clk_regs``
against the south edge of the lower SRAM row (9.05 mV), and the worst VDD
point the SRAM buffer ``clkbuf_sram_6`` in the middle channel (5.9 mV).
The grid was not changed for it, and the figure stays under the 3%.

3. Clock trees
--------------

The figures of this section are fin1's. fin2 repeated its tree stage.

Routed-2's tree builder had moved every branch point that fell on the SRAM
island to the island's east edge, so the west region and the stream stages
north and south of the island hung on branches that started 100 um east of
them (clock_tree_trials.rst). Its registers fell into two groups about
60 ps apart, and the port registers, which lie along the whole island, took
their spread from both. Each SRAM hung on a twin of its nearest leaf buffer,
up to 44 um of wire from its pin.

In fin1 the builder places those branch points on the island and the
detailed placement moves them into the channels, the row gap and the
island's edges. The trunk's buffers are placed on the row gap's centre
line, on which the ``core_clk`` pin lies, and its nets have double spacing.
Each SRAM has a BUFx16f in its pin channel beside its clock pin. The flow's
own figures of ``core_clk`` at SS, midway between early and late arrival,
are given below at each stage.

=======================  ==========  ==========  ============================
Stage (flow, SS)         Skew (ps)   Insertion   Port registers about their
                                                 own mean (ps)
=======================  ==========  ==========  ============================
routed-2, global route   96.2        332.3       not measured so
fin1, tree               31.6        262.2       -13.0 / +11.0
fin1, global route       37.0        280.2       -10.8 / +14.4
fin1, routed, extracted  35.4        250.5       -11.3 / +13.6
=======================  ==========  ==========  ============================

The SRAM clock pins arrived at 240.8 to 253.6 ps at the tree stage, against
registers from 230.7 to 262.2 ps, so no SRAM had to move up the tree. The
sign-off's and the clock-tree script's figures for every domain and corner
are given below, before and after.

The table gives, for each domain and corner, the skew with the SRAM clock
pins and the insertion delay at the latest pin by the project's clock-tree
script (nominal, without derates), and the sign-off's port register window
(the largest offset from the port registers' own mean). The sign-off's own
skew figure, without the SRAM pins, is 35.4 ps in fin1 against 79.7 ps.

==========  ======  ================  ================  ================
Domain      Corner  Skew (ps)         Insertion (ps)    Port window (ps)
                    routed-2 / fin1   routed-2 / fin1   routed-2 / fin1
==========  ======  ================  ================  ================
core_clk    SS      86.6 / 37.8       297.3 / 258.3     51.5 / 14.5
core_clk    FF      80.0 / 27.7       215.1 / 166.1     50.1 / 10.2
lane0_clk   SS      9.5 / 10.5        185.2 / 186.4     2.4 / 2.6
lane0_clk   FF      9.9 / 10.0        110.2 / 111.6     5.6 / 6.3
lane1_clk   SS      17.6 / 19.0       178.4 / 180.4     3.8 / 8.4
lane1_clk   FF      8.1 / 7.9         104.7 / 104.6     5.0 / 4.0
lane2_clk   SS      13.2 / 12.3       180.3 / 180.2     2.6 / 2.2
lane2_clk   FF      10.7 / 9.3        110.2 / 108.6     7.8 / 6.1
lane3_clk   SS      19.5 / 22.4       189.0 / 192.1     7.5 / 10.5
lane3_clk   FF      9.1 / 11.8        108.7 / 111.4     1.3 / 4.5
bc_clk      SS      8.2 / 8.7         159.2 / 161.0     5.4 / 4.9
bc_clk      FF      13.6 / 12.5       99.0 / 100.0      9.6 / 8.9
==========  ======  ================  ================  ================

The clock-tree script passed on fin1 (``clock_tree: PASS``), and on fin2 with
a worst skew of 36.8 ps and a worst insertion of 258.9 ps. Its latest
core_clk pin at SS is a line buffer register (258.3 ps), and no SRAM is the
earliest or the latest pin.

4. Electrical
-------------

Routed-2's 67 slew misses were the far loads of one placement repair
buffer, ``place5320`` (BUFx10) on ``net5319``, which carries the line
buffer's read select ``u_line_buffer.read_pointer[1]`` to 112 loads over
16 x 8 um. Repair had sized it on estimated wires: the far loads read 162 ps
at placement and 225 ps at global route, and 396 ps once routed, since the
last of each branch runs on thin metal. No fanout bound applied, and no
dont_touch was set.

A fanout bound of 32 in the placement repair was tried first (run pre1). The
repair strung BUFx2 buffers of 32 loads five deep on the lane buffers' read
selects::

   g_lane[3].u_lane_fifo.read_binary[1]_reg/QN  place5490  fanout5918 (32)  fanout5917 (32)  place5487  fanout5725 (22)  fanout5724 (25)  fanout5723 (32)

and ``core_clk`` setup at global route fell to +10.3 ps, against +41.5 ps on
the trial without it. It was withdrawn. In fin1 each buffer with more than
48 loads gets copies on the same input, and its loads are shared out in
groups along the longer side of their box (flow/split_wide_nets.tcl)::

   split_wide_nets: 114 buffer nets over 48 loads shared out among 123 added copies

No stage is added. The global route's repair then found no slew miss on the
read selects. One net of 44 loads, below the limit, still read 338.1 ps at
SS once routed (``net5160``, from
``u_tx_fir.gen_window[2].held_select[26]_reg``, 14 pins), and the ECO stage
repaired it with one buffer.

The 44-load net was not wide enough for the copies. Its driver, a BUFx6f
that the placement repair had sized, read 307.5 ps at its far loads on
global-route parasitics, under the limit, so the global route's repair left
it. The slews of all 359 nets that read over 150 ps at global route in fin1
were compared with the sign-off's (runs q1 and q2, on fin1's global-route and
final databases). Routing added at most 18% to all but five of them, and
those five read under 180 ps at global route::

   net      loads  global route  sign-off  driver
   net5160  44     307.5 ps      338.1 ps  BUFx6f_ASAP7_75t_L
   _39563_  45     290.6 ps      297.5 ps  INVx4_ASAP7_75t_R
   net5655  72     154.3 ps      210.8 ps  BUFx24_ASAP7_75t_R   (largest rise, 37%)

The global route's repair now aims 15% below the limit (``SLEW_MARGIN =
15``, 272 ps), which 18% of routing growth brings back to 320 ps. Trial g1
on fin1's tree database repaired 18 nets with 34 buffers, against 8 nets
and 15 buffers before, and the global route's setup and hold were unchanged
(core_clk +56.4 ps at SS, hold +9.9 ps at FF)::

   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 18 nets.

In fin2 the global route's repair buffered those nets before routing, and
no pin read over the limit at sign-off. The figures after are given below.

===========================  ==============  ==============  ==============
Figure (sign-off, func)      routed-2        fin1            fin2
===========================  ==============  ==============  ==============
Worst slew, SS               395.7 ps        338.1 ps        288.3 ps
Worst slew, FF               416.8 ps        342.9 ps        279.7 ps
Pins over 320 ps, SS         67              14              0
Worst capacitance, SS        18.5 fF         17.2 fF         17.3 fF
Worst capacitance, FF        not read        18.2 fF         18.3 fF
Fanout                       no limit        no limit        no limit
===========================  ==============  ==============  ==============

The capacitance limit is 23.0 fF.

Neither Liberty nor the constraints limit fanout, as the sign-off notes.

5. Hold
-------

The hold buffers of routed-2 and fin1 are broken down by stage, class and
corner in hold_buffers.rst. The restitched chains keep most scan links
within a leaf, the margin is 10 ps, and the SRAM buffers at the pins shorten
the SRAM clock wires that the margin had to cover.

=================================  ==========  ============  ==========
Figure                             routed-2    fin1          fin2
=================================  ==========  ============  ==========
Hold buffers, tree stage           10,234      2,050         as fin1
Hold buffers, shift mode           91          0             0
Hold buffers, global route         177         62            62
Hold buffers, ECO                  none        2, unrouted   27
Hold buffers in the final netlist  not read    not read      2,153
Worst hold, func, FF (sign-off)    +3.9 ps     -7.6 ps       +4.6 ps
Worst hold, shift, FF (sign-off)   +3.9 ps     -7.6 ps       +4.6 ps
Placed cells                       62,811      54,537        54,597
Utilization                        56.2%       54.0%         54.0%
Power (TT, workload)               57.4 mW     56.5 mW       56.5 mW
=================================  ==========  ============  ==========

fin1's two hold misses were on the path from ``scan_in[0]`` to the first
flop of chain 0, whose input buffer stands at the south-west corner of the
die. Timed on fin1's global-route database at FF (run q2), that path met
hold by 10.6 ps, since the global route's estimate of the long wire to the
SI pin was 19.5 fF and 18.7 ps, where the routed wire read 10.8 fF and
10.8 ps at sign-off. The data path was 14.5 ps faster once routed, more
than the 10 ps margin, so the ECO stage is where such a miss is found::

   global route (flow, FF)   scan_in_buffer_0/Y  19.5452 fF  50.3 ps slew  arrival 148.1 ps  slack +10.6 ps
   sign-off (FF)             scan_in_buffer_0/Y  10.8323 fF  29.2 ps slew  arrival 123.5 ps  slack  -7.6 ps

The fin1 ECO buffers were inserted but never routed, so fin1's final
netlist does not hold them. fin2's count is of the instances named
``hold*`` in its final netlist.

Delay cells (HB1xp67 to HB4xp67) were tried for hold repair on a trial
database. Repair chose HB4xp67, 0.378 um wide against 0.270 um for BUFx2,
so the area did not fall, and ``core_clk`` setup after repair fell from 66.0
to 44.9 ps, so they stay unused.

6. ECO stage
------------

fin1's ECO round found the two misses on its extraction and repaired them
(1 slew buffer, 2 hold buffers), but its detailed route was called without
the routing stage's iteration limit and stopped after four passes with
1,193 violations. The stage failed as designed after 65 minutes, and fin1's
routed database was passed to the final stage by hand (its copy as the
stage's output, the stage's stamp touched). Trials e2 to e5 on fin1's
routed database then showed why incremental routing did not finish there
(eco_routing.rst): the router judged the clock roots' routed wires by their
double-spacing rules and ripped them up, and it stopped each time with
DRT-1231 on one scan enable pin that no edit had touched. An edited round
now removes every wire and routes the block again from the guides, and
repairs hold to 8 ps first, since a full route moves every hold slack.

In fin2, round 1 timed the extracted routed database::

   eco: round 1, setup 84.5 ps, hold -7.5 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   eco: round 1, 41 new or resized cells, wires of 54837 nets removed for a full route
   [INFO DRT-0199]   Number of violations = 0.

The router's first pass left 19,971 violations and its last none, after
52.6 minutes. Round 2 extracted the result in a session of its own and
found no miss, so the database went on unedited::

   eco: round 2, setup 71.4 ps, hold 4.6 ps, no miss, database written back without an edit

The full route cost 13.1 ps of core_clk setup at SS (84.5 to 71.4 ps)
and moved the worst FF hold from the 8.0 ps to which round 1 had repaired
it to 4.6 ps. The sign-off read the same two figures (+71.4 ps and
+4.6 ps). Round 3, which may not edit, was not needed.

7. Own scripts
--------------

The project's scripts ran after fin2's first sign-off on the same build,
and all passed::

   PASS  xstate  no unknown output in 6001 core cycles after reset (rtl)
   PASS  gray_bus  worst bus delay 158.1 ps (limit 500), worst spread 53.5 ps (limit 150), 0 of 20 bus-corners over, extracted, build/flow/results/asap7/argyle_ser/base/6_final.spef
   PASS  clock_tree  worst skew 36.8 ps (limit 80), worst insertion 258.9 ps (limit 350), 0 of 12 domain-corners over
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns
   PASS  cell_mix  SLVT 5.72%, aspect 1.5002, utilization 51.70% on build/flow/placed.odb
   PASS  scan_shift  16 chains, 10227 flops, every bit at scan_out after its chain's length

The scan shift ran on the chains as the tree stage restitched them
(build/flow/scan_chains_cts.txt). The release sign-off's make at 5bc3575
ended with a failed own-check step. Its log also holds the output of an
earlier make that had been stopped, and the failing script could not be
read from it. ``make own-checks`` was therefore run again alone on the same
build at 5bc3575, and all six passed with the figures above (exit 0).

8. Not checked
--------------

The ECO stage's incremental routing was given up rather than mended: the
DRT-1231 stop on the scan enable pin of
``g_lane[1].u_lane_fifo.g_row[8].row_data[22]_reg`` was not traced to its
cause, and each edited round now costs a full route. The IR drop at the
channel buffers was not mended. The framer's placement east of the island,
against the plan's region table, was noted in the plan and not changed.
fin2 was not rebuilt from a clean checkout of the release commit; its
stages are those of 743a54b, as section 1 gives.
