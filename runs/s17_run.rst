.. ----------------------------------------------------------------------
.. s17_run.rst
.. Runs of the 17 GBd speed grade
.. ----------------------------------------------------------------------

==============================
Runs of the 17 GBd speed grade
==============================

1. Grade and build
------------------

The 17 GBd grade is release 1.1 built anew with core_clk at 941 ps
(1.0625 GHz) and a setup uncertainty of 28.3 ps. Its sources are those of
1.1 (the frozen RTL with eco/rtl.patch) with core_clk's period set to
0.941 ns in its design.json (s17/design.patch), which ``make s17-sources``
writes to build/s17/src. Each ``make s17-X`` runs the 1.0 target X in the
grade's folder, build/s17, where the flow reads the grade's own copy of
every file that s17/ holds under the checkout's path, and the 1.0 file
otherwise. The grade holds these files of its own.

=============================  ================================================
File                           Differs from 1.0 in
=============================  ================================================
s17/constraints/func.sdc       core_clk 941 ps, setup uncertainty 28.3 ps, the
                               bounds of one core period 941 ps, the scan
                               ports' budget 188 ps (a fifth of the period)
s17/constraints/shift.sdc      the bounds of one core period 941 ps
s17/flow/config.mk             synthesis clock 941 ps
s17/grade.mk                   targets, and the ECO stage (section 3)
s17/design.patch               core_clk's period and target 0.941 ns
signoff/argyle_ser_s17.toml    limits of the grade, its files and
                               constraints, scan budget 0.188 ns
=============================  ================================================

The outline, the pin script and every other setting of placement, the
clock trees and routing are those of 1.0. The Makefile gained a switch
(GRADE) that is empty for 1.0 and 1.1, so their stages read the same
input copies as before.

2. Where the grade stands before any run
----------------------------------------

Before any run of the grade, the final database of run eco1e, release 1.1
(build/eco1/final.odb with its extracted
build/eco1/flow/results/asap7/argyle_ser/base/6_final.spef), was timed with
the grade's constraints (s17/constraints/func.sdc and shift.sdc, core_clk
941 ps, setup uncertainty 28.3 ps) by scripts/grade_plan_report.tcl. Setup
was timed at SS and hold at FF in both modes, each corner and mode in an
openroad session of its own, with the SRAM's typical view under the SDC's
derate and the clocks propagated. Each session took 81 to 119 s on three
threads and at most 1.9 GB. ``make s17-plan-report`` runs the four
sessions, by default on the final database of 1.1; a session is run as::

   ODB=build/eco1/final.odb SPEF=build/eco1/flow/results/asap7/argyle_ser/base/6_final.spef \
   SDC=s17/constraints/func.sdc CORNER=slow MODE=func REPORT=build/s17/reports/plan/func_slow.txt \
   openroad -exit -no_init -threads 3 scripts/grade_plan_report.tcl

The same script with the 1.0 constraints (constraints/func.sdc and
shift.sdc) on the same database gave the 1.1 sign-off's figures with no
difference: setup +83.1 ps in functional mode at SS, hold +3.9 ps at FF,
and +318.5 and +3.9 ps in shift mode. Its worst path of each class is the
one that scripts/path_class_report.tcl gave for eco1e, with the same slack.
With a SPEF that is not there, the script stops before it reads anything::

   FAIL  grade_plan  cannot read SPEF = build/eco1/flow/results/asap7/argyle_ser/base/6_final_missing.spef

At the grade's period the four sessions ended::

   PASS  grade_plan  func setup at slow: worst 25.8 ps, 0 failing endpoints, TNS 0.0 ps
   PASS  grade_plan  func hold at fast: worst 3.9 ps, 0 failing endpoints, TNS 0.0 ps
   PASS  grade_plan  shift setup at slow: worst 318.5 ps, 0 failing endpoints, TNS 0.0 ps
   PASS  grade_plan  shift hold at fast: worst 3.9 ps, 0 failing endpoints, TNS 0.0 ps

The table below gives the worst slack, the failing endpoints and their
total negative slack for each class of the path class report. A failing
endpoint is counted once, with its worst path in the class. The SRAM read
and SRAM input figures rest on the SRAM's typical-only view with a 10%
derate and are estimates. In shift mode every clock runs at 10 ns, so the
register and SRAM classes there have about 9 ns of slack.

=============================  ========  =====  ================  =================  ========
Class                          Check     Mode   Worst slack (ps)  Failing endpoints  TNS (ps)
=============================  ========  =====  ================  =================  ========
core_clk register to register  setup SS  func   +25.8             0                  0.0
core_clk register to register  setup SS  shift  +8813.1           0                  0.0
core_clk register to register  hold FF   func   +3.9              0                  0.0
core_clk register to register  hold FF   shift  +3.9              0                  0.0
SRAM read                      setup SS  func   +112.9            0                  0.0
SRAM read                      setup SS  shift  +8900.2           0                  0.0
SRAM read                      hold FF   func   +217.7            0                  0.0
SRAM read                      hold FF   shift  +217.7            0                  0.0
SRAM inputs                    setup SS  func   +193.0            0                  0.0
SRAM inputs                    setup SS  shift  +8980.3           0                  0.0
SRAM inputs                    hold FF   func   +4.7              0                  0.0
SRAM inputs                    hold FF   shift  +4.7              0                  0.0
port inputs                    setup SS  func   +139.8            0                  0.0
port inputs                    setup SS  shift  +3815.3           0                  0.0
port inputs                    hold FF   func   +9.1              0                  0.0
port inputs                    hold FF   shift  +8.7              0                  0.0
port outputs                   setup SS  func   +173.3            0                  0.0
port outputs                   setup SS  shift  +7426.5           0                  0.0
port outputs                   hold FF   func   +30.3             0                  0.0
port outputs                   hold FF   shift  +31.3             0                  0.0
crossings under max delay      setup SS  func   +318.5            0                  0.0
crossings under max delay      setup SS  shift  +318.5            0                  0.0
=============================  ========  =====  ================  =================  ========

The database meets the grade's constraints in both modes at both corners.
Every setup class on core_clk lost 57.3 ps against 1.1 (59 ps of period,
less 1.7 ps of uncertainty), and the worst setup slack fell from +83.1 to
+25.8 ps. The crossings are bounded by the specification's 500 ps on the
Gray buses, which the grade does not change, and hold does not depend on
the period, so those figures are those of 1.1.

The table below lists the 20 worst core_clk endpoints for setup in
functional mode at SS. Stages count the cells on the data path, the
launching register included, and fanout is the most loads on one net of
the path. The longest net is given by its routed length and its delay on
the path, and it crosses the island when its pins lie beyond both the west
and the east edge (or both the south and the north edge) of the box around
the eight SRAMs (x 58.1 to 133.0 um, y 23.8 to 112.1 um). Launch and
capture are the clock latencies of the timer's path report, and the
difference is capture less launch.

====  ===============  =====================  ==========  ======  ======  ====================  ======  ===========  ============  ===============  ============
Rank  Start            End                    Slack (ps)  Stages  Fanout  Longest net, um (ps)  Across  Launch (ps)  Capture (ps)  Difference (ps)  Limited by
====  ===============  =====================  ==========  ======  ======  ====================  ======  ===========  ============  ===============  ============
1     deskew_locked    lane 3 read_entry[6]   +25.8       14      28      57 (24.9)             no      252.3        210.6         -41.7            depth, skew
2     deskew_locked    lane 3 read_entry[17]  +26.6       14      28      57 (23.8)             no      252.3        210.4         -41.9            depth, skew
3     deskew_locked    lane 3 read_entry[22]  +26.9       14      28      57 (24.6)             no      252.3        210.6         -41.7            depth, skew
4     deskew_locked    lane 3 read_entry[18]  +27.6       14      28      57 (25.0)             no      252.3        210.7         -41.6            depth, skew
5     deskew_locked    lane 3 read_entry[21]  +30.0       14      28      57 (23.9)             no      252.3        220.0         -32.3            depth, skew
6     deskew_locked    lane 3 read_entry[8]   +35.3       14      28      57 (23.1)             no      252.3        220.0         -32.3            depth, skew
7     deskew_locked    lane 3 read_entry[24]  +36.0       14      28      57 (25.6)             no      252.3        219.6         -32.7            depth, skew
8     deskew_locked    lane 3 read_entry[11]  +36.7       14      20      60 (26.8)             no      252.3        212.2         -40.1            depth, skew
9     request_bank[1]  selected_data[52]      +37.3       9       43      75 (22.0)             no      263.6        220.1         -43.5            fanout, skew
10    deskew_locked    lane 3 read_entry[13]  +37.5       14      20      60 (25.7)             no      252.3        210.4         -41.9            depth, skew
11    deskew_locked    lane 3 read_entry[31]  +37.5       14      20      60 (26.3)             no      252.3        210.5         -41.8            depth, skew
12    deskew_locked    lane 3 read_entry[0]   +37.7       14      28      57 (25.3)             no      252.3        221.6         -30.7            depth, skew
13    deskew_locked    lane 3 read_entry[5]   +38.0       14      28      57 (20.0)             no      252.3        219.2         -33.1            depth, skew
14    deskew_locked    lane 3 read_entry[30]  +38.2       14      20      60 (26.8)             no      252.3        212.3         -39.9            depth, skew
15    deskew_locked    lane 3 read_entry[1]   +38.4       14      28      57 (25.6)             no      252.3        221.6         -30.7            depth, skew
16    deskew_locked    lane 3 read_entry[25]  +38.9       14      20      60 (23.8)             no      252.3        209.4         -42.9            depth, skew
17    deskew_locked    lane 3 read_entry[29]  +39.2       14      20      60 (27.0)             no      252.3        212.0         -40.2            depth, skew
18    deskew_locked    lane 3 read_entry[12]  +39.2       14      20      60 (26.5)             no      252.3        212.3         -40.0            depth, skew
19    deskew_locked    lane 3 read_entry[16]  +39.2       14      20      60 (24.8)             no      252.3        209.9         -42.4            depth, skew
20    request_bank[1]  selected_data[55]      +39.3       9       43      75 (22.0)             no      263.6        215.9         -47.7            fanout, skew
====  ===============  =====================  ==========  ======  ======  ====================  ======  ===========  ============  ===============  ============

Eighteen of the endpoints are read entries of lane 3's buffer, loaded
through one cone of 14 stages from deskew_locked_reg, in which the cells
take 802.2 ps and the wires 40.3 ps of the 842.5 ps data path. The other
two are the replay buffer's read multiplexer from request_bank[1] (9
stages), whose select net drives 43 loads. On every one of the 20 the
capture clock arrives 31 to 48 ps before the launch clock. The worst path
reads::

           252.29  252.29   clock network delay (propagated)
       28   70.24  967.28 v place4178/Y (BUFx2_ASAP7_75t_L)
                  1094.79   data arrival time
           941.00  941.00   clock core_clk (rise edge)
           210.64 1151.64   clock network delay (propagated)
           -28.30 1123.34   clock uncertainty
            16.28 1139.62   clock reconvergence pessimism
                    25.82   slack (MET)

Read as the grade's plan, the table says that no path needs a different
placement for the island. None of the longest nets crosses it, they are 57
to 75 um long with 20 to 27 ps of wire, and only the replay buffer's select
net (x 49.5 to 80.4 um) reaches 22 um into the island's box from its west
edge. The lane 3 cone is a matter of sizing. Its x1 cells (NAND2x1 at 105.2
ps with four loads, OR3x1 at 77.2 and 72.4 ps, AOI211x1 at 75.9 ps) and the
BUFx2 that drives 28 loads (70.2 ps) are the first candidates for larger
cells and split loads, and the 43-load select net of the replay read is the
second. The clock difference of about 42 ps on the worst endpoints is
larger than the whole margin, so the grade's clock tree, which sets
deskew_locked_reg's clock (252.3 ps) against that of the lane 3 buffer
(209 to 222 ps), matters as much as the sizing. A change of structure is
not needed on these figures. It is the fallback only if the grade's own
build loses the margin on the lane 3 cone, in which the buffer's output
register loads in the same cycle in which the deskew decides the pop, and
such a change has to keep 1.1's function bit for bit. Hold stays at +3.9
ps on a scan-stitch SI path and +4.7 ps on the SRAM write data, as in 1.1,
and depends on the grade's clock tree, not on its period.

These figures are of 1.1's database, placed and sized for 1,000 ps. The
grade's own build re-synthesizes and places at 941 ps, and its figures
will differ. The TT corner, setup at FF and hold at SS were not timed here,
and sign-off was not run.

3. Changes from 1.0 and their reasons
-------------------------------------

Placement, the clock trees and routing ran with 1.0's settings, since the
grade's own placement and global route met the period with room (section
4) and no report called for another setting. Two changes were made to the
ECO stage, each for a reason from a run.

The 1.0 ECO stage routes the whole die again after any edit (52.6 minutes
in run fin2). The grade's rounds are those of ECO 1 (eco/repair_round.tcl
and its route and check), which route only the nets of new and resized
cells and then run the router's check until it finds no marker against
the held wires. The cells of the routed database keep their size and
place in setup repair, and hold repair adds buffers.

ECO 1's round repairs slew with repair_design, which sees no extracted
parasitics and repaired nothing in run s17a's first ECO attempt::

   eco1: round 1, setup 70.3 ps, hold -8.5 ps, 11 slew and 0 capacitance misses
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The eleven pins are scan enable loads of one net, net5726, driven by a
BUFx24 with 53 loads across the FIR, at 321 to 327 ps against 320 ps at
SS. The global route's repair had seen this net under its 15% margin.
Round 2 then found the same misses with no cell to change, and the
router stopped on an empty net list (DRT-0626), which failed the stage.
s17/eco/slew_round.tcl runs ECO 1's round with slew repaired by split
loads. Each net with a slew miss gives its loads over 85% of the limit to
a new buffer placed among them::

   slew_round: net5726, 23 loads over 272 ps to a BUFx12f at 145.99 67.63 um

Round 2 found no miss (section 4).

4. Runs
-------

Run s17a is the first build of the grade. A clone of commit 65f674c beside
the lock, with an empty build folder and an empty HOME, ran ``make s17-grt
NUM_CORES=8``. Its stages through the global route gave the same databases
as a build of the same inputs in the work tree at commit 93fa9ab, but for
the source paths that synthesis writes into the netlist. The clone was
then fast-forwarded to commit 803f838 and ran ``make s17-signoff
NUM_CORES=8 SIGNOFF_ARGS=--record``, whose ECO stage failed on slew
(section 3), and to commit 9895613, where the same target built the ECO
stage and final database and ran the sign-off and the own scripts. The
grade's detailed route ran beside the ECO route of the release check of
1.1 (runs/eco1_run.rst, section 1), with the grade's processes marked to
be killed first on a shortage of memory. The machine's use peaked at
42.1 GB of 47 GB.

The table below gives the figures of each stage. Timing is at SS for
setup and FF for hold, with the grade's constraints, ideal clocks at
placement, global-route parasitics at the global route and extracted
parasitics after routing.

======================  ==============  ==============  ==============  ==============  ==============
Figure                  Placement       Global route    Routed          ECO round 2     Sign-off
======================  ==============  ==============  ==============  ==============  ==============
Setup, func (ps)        +91.6           +39.2           +70.3           +70.3           +70.3
Hold, func (ps)         not timed       +10.0           -8.5            +5.6            +5.6
Slew misses             not read        0               11              0               0
Overflow                not routed      0               none            none            none
Placed cells            50,380          54,488          54,488          54,491          54,491
SLVT share              7.20%           9.27%           9.27%           9.27%           9.27%
Utilization             51.69%          53.97%          53.97%          53.97%          53.97%
======================  ==============  ==============  ==============  ==============  ==============

Hold repair added 1,954 buffers after the clock tree, 175 at the global
route and 2 in the ECO round, 2,131 in all. The ECO stage took 3,163 s,
most of it in three passes of the router's check, whose markers repeated
on one net. The detailed route took 67 minutes and ended with no marker.
Setup at sign-off is better than at the global route, whose parasitic
estimate was pessimistic here as in 1.0's runs.

5. Sign-off of run s17a
-----------------------

The sign-off of run s17a failed::

   SIGNOFF FAIL argyle_ser_s17 (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure has one cause. The rtl and equiv checks found four
registers whose next states differ from the RTL and from the synthesized
netlist::

   4 of 10541 registers' next states differ from the RTL: u_bc_rx.byte_count[0], u_bc_rx.byte_one[6], u_bc_rx.byte_three[6], u_bc_rx.byte_two[6]

The gate-level runs on the final netlist fail, since the back channel
misreads bit 6 of its bytes and with it the ACKs (``BENCH FAIL: restart
frame sent again``), and power and IR drop, which take their activity from
the workload on the final netlist, could not run. The synthesized netlist
passes all twelve runs.

The fan-in of ``u_bc_rx.byte_count[0]_reg`` was written from the
database of each stage. It is right after scan stitching and wrong from
the clock tree stage on, where the input of buffer wire5691, which drives
bit 6 of ``u_bc_rx.data_register`` to the byte decoder and, through two
more buffers, to ``scan_out[4]``, moved from ``u_bc_rx.data_register[6]``
to ``u_bc_fifo.g_row[7].row_data[7]``::

   scanned:  BUFx6f_ASAP7_75t_R wire5691 (.A(_07083_),
   cts:      BUFx6f_ASAP7_75t_R wire5691 (.A(_07075_),

flow/scan_reorder.tcl restitches each chain after the tree and joins its
new last flop to the input of the first buffer on the way back from
scan_out. It walked back through wire5691, whose output also has
functional loads, and moved that buffer to the new tail of chain 4. The
1.0 build has no such buffer on a chain's tail and its equivalence passes
(run rel11). The grade has its own copy of the script
(s17/flow/scan_reorder.tcl), which stops at a net with any load besides
the scan path. The 1.0 script stays as it is, since 1.0 and 1.1 are built
with it.

Timing, layout and every other check passed, as the figures below show.

=================================  ======================================
Figure                             Run s17a, sign-off
=================================  ======================================
Setup, func SS / TT / FF (ps)      +70.3 / not read / +257.9
Setup, shift SS (ps)               +317.4
Hold, func FF / TT / SS (ps)       +5.6 / +16.2 / +19.2
core_clk skew, port window (ps)    46.1, 14.3
Router and DRC markers             0, 0
Clock trees (own script)           56.9 ps skew, 275.7 ps insertion
Gray buses (own script)            158.6 ps worst, 51.9 ps spread
=================================  ======================================

6. Open items
-------------

* The grade is not signed off. Since release 1.2 its sources are those of
  1.2 (the sources of 1.1 with patches/rtl.patch and patches/tb.patch) at
  its period, its shift SDC holds scan_en at the scan flops' SE pins, and
  it uses the base flow's scan_reorder.tcl, which now carries the fix of
  section 5. Its next run therefore starts from synthesis. The fix was
  tried in the work tree at commit a267296 by rerunning the tree stage on
  s17a's scanned database: wire5691 kept ``u_bc_rx.data_register[6]`` as
  its input, and the fan-in of the four registers above equalled that of
  the scanned database. Only these four cones were compared. The own NAK
  script and ``make s17-restart`` failed on s17a's final netlist with the
  same ``BENCH FAIL`` as the gate-level runs (restart frame sent again
  after ACK 0), and the scan shift simulation passed through all 16
  chains. Power, IR drop, the hand-off views, the pin comparison, the
  restart case on the final netlist and the grade's row in
  runs/signoff.csv wait for the next run.
* The ECO stage's check passes take most of its 3,163 s. The repair round
  crashes the router (DRT-0626) when a miss is left and no cell changed,
  which fails the stage as it should but with the router's message.
* The locked bench judges the NAK latency against 58.4 ns, looser than
  the grade's 57.22 ns, which only the own NAK script holds. The bench's
  restart case no longer tests its race at 0.941 ns, which only ``make
  s17-restart`` covers at 1.0 ns, and two faults of the quiet period
  (NAKs not dropped, 4,000 cycles instead of 4,096) pass every run of the
  bench at both periods. The bench runs the grade at 0.942 ns, since it
  rounds each half period to the picosecond.
* The own NAK and four-state scripts share their work folders with 1.0's
  (build/nak_latency, build/xstate). The view SDC's header names
  constraints/func.sdc, which in the grade's build is the copy of
  s17/constraints/func.sdc.
