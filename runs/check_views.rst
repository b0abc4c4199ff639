.. ----------------------------------------------------------------------
.. check_views.rst
.. Hand-off views of routed-2 to release 1.2 and their check
.. ----------------------------------------------------------------------

==========================================================
Hand-off views of routed-2 to release 1.2 and their check
==========================================================

1. Runs
-------

The hand-off views were written from the final database of run routed-2
(commit 93bad5b) and read back by ``make check-views`` against the
sign-off of record for that run. The views were not written by a full
build: the make variables point the targets at the routed-2 database, GDS
and sign-off report. Every session ran with 2 threads.

.. code-block:: sh

   make -j2 views VIEWS_ODB=<routed-2>/flow/final.odb VIEWS_GDS=<routed-2>/flow/final.gds
   make check-views VIEWS_ODB=<routed-2>/flow/final.odb \
     SIGNOFF_REPORT=<routed-2>/signoff/argyle_ser/report.json

``make views`` runs six sessions, three at each corner, two at a time. It
took 6.4 to 8.3 minutes in three runs from an empty views folder, with
other flows sharing the machine. ``make check-views`` took 1.6 to 1.8
minutes and passed every check, with the same figures in each run.
Sections 2 to 6 concern routed-2. Section 7 gives the views of run fin1,
written by the targets' defaults in the checkout of that run.

2. Mode SDCs
------------

Each mode SDC is written at each corner with the port delays resolved
against the routed clock tree. A delay that the source SDC counts from
``at_mean_arrival`` takes the arrival at the chosen register pin, late for
``-max`` and early for ``-min``, which is what the timer does with a
reference pin. Read back in plain ``sta`` with the final netlist and the
corner's SPEF, the worst slacks below were found. The tolerance is 0.5 ps:
the delays are written to 1 fs and the sign-off extracts with the same
rules, but its item texts carry five significant figures (0.05 ps at 7 ns).

============  ============  ===========  ===========  ==========
Mode, corner  Figure        Read back    Sign-off     Difference
============  ============  ===========  ===========  ==========
func, SS      setup         48.238 ps    48.238 ps    +0.000 ps
func, SS      hold          11.351 ps    11.351 ps    +0.000 ps
func, SS      output setup  215.168 ps   215.170 ps   -0.002 ps
func, SS      output hold   69.822 ps    69.822 ps    +0.000 ps
func, SS      recovery      444.909 ps   444.910 ps   -0.001 ps
shift, SS     setup         315.128 ps   315.128 ps   -0.000 ps
shift, SS     hold          11.351 ps    11.351 ps    +0.000 ps
shift, SS     output setup  7395.439 ps  7395.400 ps  +0.039 ps
shift, SS     output hold   69.822 ps    69.822 ps    +0.000 ps
shift, SS     recovery      4444.909 ps  4444.900 ps  +0.009 ps
func, FF      setup         267.103 ps   267.104 ps   -0.001 ps
func, FF      hold          3.882 ps     3.882 ps     +0.000 ps
func, FF      output setup  300.137 ps   300.140 ps   -0.003 ps
func, FF      output hold   28.191 ps    28.191 ps    +0.000 ps
func, FF      recovery      673.803 ps   673.800 ps   +0.003 ps
shift, FF     setup         407.769 ps   407.769 ps   -0.000 ps
shift, FF     hold          3.882 ps     3.882 ps     +0.000 ps
shift, FF     output setup  7538.434 ps  7538.400 ps  +0.034 ps
shift, FF     output hold   28.191 ps    28.191 ps    +0.000 ps
shift, FF     recovery      4673.803 ps  4673.800 ps  +0.003 ps
============  ============  ===========  ===========  ==========

In every SDC the 92 object queries match, and every loaded net has
parasitics.

The first shift SDC did not match. Its hold slack at FF was 8.35 ps against
the sign-off's 3.88 ps::

   worst slack max 407.7689
   worst slack min 8.3522

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
``scan_en`` held at its port the registers behind clock gates (624 of lane
0's 874) dropped out of the mean clock arrival, and lane 0's reference
arrival moved 4.47 ps later.
For routed-2, fin1 and fin2 the views session read the shift SDC with
``scan_en`` held at the scan flops' SE pins, as the flow's shift hold repair
did, while the SDC written kept the port. The reference pins of both modes
were then the same, as in the sign-off, and the figures above match. The
read-back check applied the same change, which left ``scan_en`` without an
input delay and the 135 clock-gate SE pins unconstrained in shift, and
excused exactly these. From release 1.2 on, the shift SDC itself holds the
SE pins and gives ``scan_en`` its input delays, so the views are written
from it unchanged and ``check_setup`` must find nothing open in either mode
(section 10).

3. Abstract
-----------

The abstract has the die size of the database (202.122 x 134.730 um), 854
signal pins and the VDD and VSS pins on 19 M7 straps each, and obstructions
on M1 to M7. Read with the kit's LEFs into a database of its own, every pin
shape equals the routed database's. Against the port table of the interface
specification (section 2) and the pin layers of the link layer
specification (section 13.4), every pin is on its edge and layer (west and
east on M4, north and south on M5) and within its stated place. The places
are read as fractions of the edge by the check script. The interface
specification itself gives no layer.

4. Timing model
---------------

The model of each corner is read by OpenSTA inside ``tests/model_wrapper.v``
under the statements of the corner's functional SDC that name only ports
and clocks, and compared port by port with flat timing of the final
netlist. Both sides are timed without derates, because OpenSTA sets derates
aside while it writes a model. The model has setup and hold arcs for 440
inputs, setup arcs alone for the 6 reset ports (their hold is cut), no arcs
for ``scan_en`` and ``test_mode`` (held by case analysis), and a
clock-to-output arc for each of the 400 outputs. The differences (model
minus flat) by port group are given below.

============  ====================  ====================  ====================  ====================
Ports         Setup, SS (ps)        Hold, SS (ps)         Setup, FF (ps)        Hold, FF (ps)
============  ====================  ====================  ====================  ====================
laneN_data    -1.8 to -0.2          +3.7 to +5.7          +0.6 to +2.8          -1.5 to +0.9
bc_data       -1.9 to -1.3          +5.5 to +5.9          +0.8                  +0.6 to +0.7
stream_in     -1.9 to +0.8          +0.1 to +3.9          +0.6 to +1.7          -0.9 to +0.2
scan_in       -2.4 to -0.9          +3.7 to +6.6          +0.2 to +2.5          -1.2 to +1.0
dac_code      +1.0 to +1.9          +13.9 to +16.8        -1.2 to -0.9          +8.9 to +10.6
stream_out    +1.0 to +1.8          +13.9 to +18.3        -1.2 to -0.9          +9.2 to +13.3
scan_out      +0.0 to +3.6          +13.6 to +20.8        -3.0 to -0.7          +8.6 to +14.0
============  ====================  ====================  ====================  ====================

The tolerance is 5 ps for setup and 25 ps for hold. The model's arcs are
scalars taken with an ideal edge at every port, while both sides here drive
the ports through BUFx2 (about 55 ps of slew at a clock port), which moves
the first gate and the first clock buffer by a few ps. The kit gives pin
capacitance as a range, and the early analysis takes its low end, so flat
early delays are about 5% shorter than late ones. The model's
clock-to-output arcs come from the late analysis alone, so at the outputs
its hold slack is higher by that spread, up to 20.8 ps at SS.

Three limits of the model concern chip integration. The reset ports are
bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty check
arc cannot hold, so through the model they gain the capture clock's
insertion delay (+119 to +138 ps at SS). The check reports them and does
not judge them. The model carries no OCV: with the SDC's 5% derates the
flat slacks are up to 30.9 ps (setup) and 40.2 ps (hold) below the model's
at SS, 19.0 and 26.9 ps at FF. Paths through the SRAMs rest on their
typical-only Liberty view, so every figure on those paths is an estimate.

5. Netlists and GDS
-------------------

The netlist without physical cells has 62,819 instances. The netlist with
them has 459,120 (396,301 fill, tap and decap cells) and adds the VDD and
VSS ports. The GDS has one top cell, ``argyle_ser``, with the same 459,120
instances of 176 masters, and every master has the kit's layout except
``fakeram_256x64``, for which the kit has an abstract only.

6. Bad inputs
-------------

The check was run once on views with two bad inputs, made from the good
views by ``tests/cases/lef_pin_moved.py`` (``stream_in[0]`` moved from the
north edge to the east edge of the abstract) and
``tests/cases/sdc_delay_changed.py`` (the minimum input delay of
``scan_in[0]`` in the FF functional SDC made 10 ps shorter). Every other
file was a link to the good views.

.. code-block:: sh

   mkdir build/flow/views_bad
   for f in build/flow/views/argyle_ser*; do ln -s ../views/${f##*/} build/flow/views_bad/; done
   SOURCE_LEF=build/flow/views/argyle_ser.lef BAD_LEF=build/flow/views_bad/argyle_ser.lef \
     python3 tests/cases/lef_pin_moved.py
   SOURCE_SDC=build/flow/views/argyle_ser_func_fast.sdc \
     BAD_SDC=build/flow/views_bad/argyle_ser_func_fast.sdc python3 tests/cases/sdc_delay_changed.py
   make check-views CHECKED_VIEWS=build/flow/views_bad VIEWS_ODB=... SIGNOFF_REPORT=...

The target exits with status 2. Its failing lines were:

.. code-block:: text

   lef_pin_moved: stream_in[0] moved from 50.256 134.490 50.280 134.730 (north) to 201.882 33.009 202.122 33.033 (east)
   sdc_delay_changed: scan_in[0] -min 93.956 changed to 83.956
   FAIL  pin_sides_layers         1 pins off their specified edge, place, layer or direction: stream_in[0]: edge east, specified north
   FAIL  abstract_shapes          1 pins differ from the database, 0 not in it: {stream_in[0] at M5 201882 33009 202122 33033, built M5 50256 134490 50280 134730}
   FAIL  hold_slack               -6.118 ps, sign-off 3.882 ps, difference -10.000 ps (at most 0.5)
   check_views: FAIL, logs in build/reports/views

The table below compares the two runs check by check.

======================  ==============  ===========================
Check                   Good views      Bad views
======================  ==============  ===========================
netlists and GDS        pass            pass
pin sides and layers    pass            fail (stream_in[0] east)
abstract read back      pass            fail (one shape differs)
func SDC, FF            pass            fail (hold -6.118 ps)
other SDCs              pass            pass
timing model            pass            pass
exit status             0               2
======================  ==============  ===========================

A typing error in a port pattern and a missing group of output delays,
tried by hand on the SS functional SDC, failed the object, constraint and
output setup checks in the same way.

7. Views of fin1
----------------

Run fin1 (commit 398872b) is a clean-checkout build to GDS. Its ECO stage
stopped in detailed routing, so its routed database was taken to the final
stage unchanged, and the sign-off was run on that final database. The views
were then written in the same checkout and read back against that sign-off.
Nothing of the flow was built again.

.. code-block:: sh

   make -j2 views NUM_CORES=2 PYTHON_EXE=/opt/eda/bin/python3
   make check-views NUM_CORES=2 PYTHON_EXE=/opt/eda/bin/python3

``make views`` took about 7 minutes and ``make check-views`` 1.9 minutes, with
other flows sharing the machine. Every check passed::

   PASS  model_port_slacks        840 ports, worst setup difference +2.532 ps (scan_out[2], at most 5.0), hold +19.886 ps (scan_out[0], at most 25.0)
   PASS  hold_slack               -7.632 ps, sign-off -7.631 ps, difference -0.001 ps (at most 0.5)
   check_views: PASS, logs in build/reports/views

The worst slacks read back from the mode SDCs are given below. The hold slack
at FF is negative in both modes, as in the sign-off, which failed on it. The
check compares the views with the sign-off, not with the limits.

============  ============  ===========  ===========  ==========
Mode, corner  Figure        Read back    Sign-off     Difference
============  ============  ===========  ===========  ==========
func, SS      setup         76.754 ps    76.754 ps    -0.000 ps
func, SS      hold          0.150 ps     0.150 ps     -0.000 ps
func, SS      output setup  230.439 ps   230.440 ps   -0.001 ps
func, SS      output hold   71.432 ps    71.432 ps    -0.000 ps
func, SS      recovery      430.807 ps   430.810 ps   -0.003 ps
shift, SS     setup         318.259 ps   318.259 ps   +0.000 ps
shift, SS     hold          0.150 ps     0.150 ps     -0.000 ps
shift, SS     output setup  7432.611 ps  7432.600 ps  +0.011 ps
shift, SS     output hold   71.432 ps    71.432 ps    -0.000 ps
shift, SS     recovery      4430.807 ps  4430.800 ps  +0.007 ps
func, FF      setup         315.257 ps   315.257 ps   -0.000 ps
func, FF      hold          -7.632 ps    -7.631 ps    -0.001 ps
func, FF      output setup  340.977 ps   340.980 ps   -0.003 ps
func, FF      output hold   30.146 ps    30.145 ps    +0.001 ps
func, FF      recovery      666.490 ps   666.490 ps   -0.000 ps
shift, FF     setup         408.535 ps   408.535 ps   -0.000 ps
shift, FF     hold          -7.632 ps    -7.631 ps    -0.001 ps
shift, FF     output setup  7552.910 ps  7552.900 ps  +0.010 ps
shift, FF     output hold   30.146 ps    30.145 ps    +0.001 ps
shift, FF     recovery      4666.490 ps  4666.500 ps  -0.010 ps
============  ============  ===========  ===========  ==========

In every SDC the 92 object queries match, and every loaded net has
parasitics. In shift, ``scan_en`` and the 135 clock-gate SE pins are again
the only points that ``check_setup`` reports.

The abstract has the die size of the database (202.122 x 134.730 um), 854
signal pins and the VDD and VSS pins on 19 M7 straps each, and obstructions
on M1 to M7. Every pin is on its specified edge, place and layer, and every
pin shape read back equals the database's. The pin spans are those of
routed-2.

The timing model has the same arcs as that of routed-2: setup and hold for
440 inputs, setup alone for the 6 reset ports, none for ``scan_en`` and
``test_mode``, and clock-to-output for the 400 outputs. The differences
(model minus flat) by port group are given below, with the same tolerances
of 5 ps for setup and 25 ps for hold.

============  ====================  ====================  ====================  ====================
Ports         Setup, SS (ps)        Hold, SS (ps)         Setup, FF (ps)        Hold, FF (ps)
============  ====================  ====================  ====================  ====================
laneN_data    -1.8 to -0.3          +4.2 to +5.9          +0.8 to +2.7          -1.4 to +0.6
bc_data       -1.7 to -0.8          +5.2 to +5.6          +1.1 to +1.2          +0.2 to +0.3
stream_in     -1.9 to -1.0          +2.6 to +4.3          +0.5 to +0.9          -0.1 to +0.3
scan_in       -2.3 to +0.8          +3.5 to +6.4          +0.2 to +2.7          -1.4 to +0.7
dac_code      +1.2 to +1.7          +14.6 to +17.8        -1.1 to -0.8          +9.2 to +11.2
stream_out    +1.1 to +1.8          +12.2 to +16.3        -1.1 to -0.7          +8.0 to +10.6
scan_out      +0.4 to +2.5          +9.3 to +19.9         -2.6 to -0.9          +6.5 to +12.1
============  ====================  ====================  ====================  ====================

Through the model the reset ports gain +120.0 to +140.7 ps of setup slack at
SS and +80.1 to +86.3 ps at FF, which the check reports and does not judge.
With the SDC's 5% derates the flat slacks are up to 26.0 ps (setup) and
39.6 ps (hold) below the model's at SS, 13.5 and 24.6 ps at FF.

The netlist without physical cells has 54,545 instances, and the netlist
with them 470,823 (416,278 fill, tap and decap cells). The GDS has one top
cell, ``argyle_ser``, with the same 470,823 instances of 174 masters, and
every master has the kit's layout except ``fakeram_256x64``. The table below
sets the counts of the two runs side by side.

=================================  ==========  ==========
Figure                             Routed-2    Fin1
=================================  ==========  ==========
Instances without physical cells   62,819      54,545
Fill, tap and decap cells          396,301     416,278
Instances in the GDS               459,120     470,823
Masters in the GDS                 176         174
Worst model setup difference, SS   -2.4 ps     +2.5 ps
Worst model hold difference, SS    +20.8 ps    +19.9 ps
check-views exit status            0           0
=================================  ==========  ==========

The bad inputs of section 6 were not run again on fin1's views.

8. Not checked
--------------

The typical corner has no views. The model's arcs were compared only under
the functional SDC, and the shift mode has no model. The GDS was compared
with the netlist by instance and master, not by layout against schematic,
which is the sign-off's check.

9. Views of fin2
----------------

Run fin2 is the signed-off build of release 1.0 (closure_run.rst). Its
``make views check-views`` ran on the same clone after the release
sign-off, with four threads, and took 14.9 minutes. Every check passed::

   PASS  pin_sides_layers         854 pins on their specified edge, place and layer (east M4, north M5, south M5, west M4)
   PASS  supply_pins              VDD, VSS with 19/19 shapes on M7
   PASS  setup_slack              71.381 ps, sign-off 71.381 ps, difference -0.000 ps (at most 0.5)
   PASS  hold_slack               4.606 ps, sign-off 4.606 ps, difference +0.000 ps (at most 0.5)
   PASS  model_port_slacks        840 ports, worst setup difference +2.574 ps (scan_out[1], at most 5.0), hold +19.899 ps (scan_out[0], at most 25.0)
   PASS  model_port_slacks        840 ports, worst setup difference +2.666 ps (scan_in[3], at most 5.0), hold +12.012 ps (scan_out[3], at most 25.0)
   check_views: PASS, logs in build/reports/views

The first model line is the slow corner's, the second the fast corner's.
The mode SDCs of both modes and corners read back within 0.031 ps of the
sign-off's slacks. The physical netlist has 470,679 instances, 416,074 of
them fill, tap and decap cells, and the GDS places all of them.

10. Views of release 1.2
------------------------

The views of release 1.2 were written from the final database of its build
and read back against that build's sign-off report (SIGNOFF PASS), with four
threads in all.

.. code-block:: sh

   make -j2 views VIEWS_ODB=<release 1.2>/flow/final.odb VIEWS_GDS=<release 1.2>/flow/final.gds NUM_CORES=4
   make check-views VIEWS_ODB=<release 1.2>/flow/final.odb \
     SIGNOFF_REPORT=<release 1.2>/signoff/argyle_ser/report.json

``make views`` took 8.0 minutes and ``make check-views`` 2.0 minutes. Every
check passed.

The shift SDC of release 1.2 holds ``scan_en`` at the scan flops' SE pins and
gives the ``scan_en`` port an input delay against each of the six clocks. The
views session writes it as it stands, with the twelve ``scan_en`` delays
resolved like every other port delay, and the check reads it back as
written. ``check_setup`` finds nothing open in either mode at either corner,
with nothing excused. The worst slacks read back are given below, with the
largest difference from the sign-off of the five figures of section 2.

============  ===========  ==========  ======================
Mode, corner  Setup        Hold        Largest difference
============  ===========  ==========  ======================
func, SS      106.474 ps   23.717 ps   0.004 ps
shift, SS     321.194 ps   23.717 ps   0.048 ps (recovery)
func, FF      305.742 ps   5.709 ps    0.004 ps
shift, FF     410.978 ps   5.709 ps    0.050 ps (output setup)
============  ===========  ==========  ======================

The functional SDCs match 92 object queries and the shift SDCs 93, each
one. The abstract, pins, netlists and GDS passed as in section 9, with
54,741 instances without physical cells and 469,640 with them, of 183
masters.

The model has the arcs of section 4. Without derates on either side its port
slacks are within +3.5 ps (setup) and +20.9 ps (hold) of flat timing at SS,
and +3.3 and +13.6 ps at FF. The six reset ports, which the check reports and
does not judge, gain +110.9 to +138.4 ps of setup slack through the model at
SS and +73.8 to +88.5 ps at FF.

The model carries no OCV, and the check now judges that as the item
``model_without_ocv``. With the SDC's 5% derates, the flat block's slack at
every port other than the resets and the two static inputs must be no more
than the margin of ``flow/model_margin.txt`` below the model's. The margins
are the largest differences of this run rounded up to the next 5 ps, and
the integration notes give them to the chip's integrator. The differences
(model minus derated flat) by port group are given below.

============  ==============  ==============  ==============  ==============
Ports         Setup, SS (ps)  Hold, SS (ps)   Setup, FF (ps)  Hold, FF (ps)
============  ==============  ==============  ==============  ==============
laneN_data    11.3 to 16.6    16.6 to 20.8    8.2 to 11.5     6.6 to 9.1
bc_data       10.7 to 14.1    12.1 to 17.2    8.2 to 8.6      4.8 to 6.5
stream_in     16.4 to 23.0    19.5 to 24.5    12.0 to 15.5    8.9 to 12.4
scan_in       10.0 to 18.9    18.7 to 24.3    8.3 to 14.7     7.4 to 12.6
dac_code      17.3 to 21.0    32.2 to 35.5    7.8 to 9.2      20.5 to 23.0
stream_out    17.3 to 20.6    31.1 to 36.5    7.8 to 9.3      20.0 to 23.4
scan_out      16.5 to 26.8    30.1 to 45.0    6.2 to 13.1     17.1 to 28.0
Margin        30              50              20              30
============  ==============  ==============  ==============  ==============

At SS the hold difference of 45.0 ps at ``scan_out[15]`` is above the
40.2 ps of release 1.1's views. The check lines were::

   PASS  model_without_ocv        840 ports, derated flat slack up to 26.836 ps (setup, scan_out[15]) and 45.043 ps (hold, scan_out[15]) below the model's, margin 30.0 and 50.0 ps (model_margin.txt)
   PASS  model_without_ocv        840 ports, derated flat slack up to 15.529 ps (setup, stream_in[30]) and 27.993 ps (hold, scan_out[15]) below the model's, margin 20.0 and 30.0 ps (model_margin.txt)

With the margin file ``tests/cases/model_margin_zero.txt`` (0 ps at both
corners, ``MODEL_MARGIN=tests/cases/model_margin_zero.txt``) the target exits
with status 2. Both ``model_without_ocv`` items fail, with all 1,680 port
sides over at each corner, and the 55 other items pass::

   FAIL  model_without_ocv        840 ports, derated flat slack up to 26.836 ps (setup, scan_out[15]) and 45.043 ps (hold, scan_out[15]) below the model's, margin 0.0 and 0.0 ps (model_margin_zero.txt), 1680 over: {bc_data[0] setup 11.534 ps} ...

The registers behind clock gates were counted on the same database by
``make gated-register-report``, which reads it with the sign-off's extracted
parasitics of the corner and a shift SDC, follows each clock gate's output
through the tree to the register clock pins, and fails on any register
without a clock edge or without a finite setup and hold slack. All 4,862
registers behind the 135 clock gates are timed, among them 624 of each
lane's 883 registers. The shift SDC of commit 447b3be, kept as
``tests/cases/shift_scan_en_at_port.sdc``, holds ``scan_en`` at its port. It
leaves every one of them without a clock edge, and the report fails.

=========================  ======  =====================  ==========================
Shift SDC                  Corner  Result                 Worst setup, hold (ps)
=========================  ======  =====================  ==========================
``constraints/shift.sdc``  SS      pass, 4,862 timed      7500.3, 27.1
``constraints/shift.sdc``  FF      pass, 4,862 timed      7575.6, 6.8
commit 447b3be's           SS      fail, 4,862 untimed    none
=========================  ======  =====================  ==========================


The clone of run r12a then wrote its own views from the same database with
``make -j2 views NUM_CORES=4`` at commit 103594b, and after its release
sign-off ``make check-views`` read them back against that sign-off's
report. Every item passed, with the figures above.

11. Views of release 1.3
------------------------

The clone of run r13a wrote the views of release 1.3 from its final
database with ``make -j2 views NUM_CORES=2`` at commit 8a8bf21, in 6
minutes, and ``make check-views`` read them back against the report of
its ``--record`` sign-off (SIGNOFF PASS), in 1 minute. All 57 items
passed. The mode SDCs give the sign-off's slacks within 0.034 ps, and the
netlists hold 54,707 instances without physical cells and 469,619 with
them, of 175 masters. The timing model's margin item read::

   PASS  model_without_ocv        840 ports, derated flat slack up to 26.102 ps (setup, scan_out[15]) and 42.624 ps (hold, scan_out[15]) below the model's, margin 30.0 and 50.0 ps (model_margin.txt)
   PASS  model_without_ocv        840 ports, derated flat slack up to 14.605 ps (setup, scan_in[14]) and 27.102 ps (hold, scan_out[15]) below the model's, margin 20.0 and 30.0 ps (model_margin.txt)
