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
