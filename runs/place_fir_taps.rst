.. ----------------------------------------------------------------------
.. place_fir_taps.rst
.. Placement at three FIR tap counts
.. ----------------------------------------------------------------------

==================================
Placement at three FIR tap counts
==================================

1. Purpose
----------

The FIR tap count moves the size of the block more than any other
parameter. The specification accepts 8 to 14 taps and plans about 50,000
placed cells, so the full design was synthesized and placed at 10 taps and
then at 9 and 8 to find the count nearest that figure.

2. Runs
-------

Each run is ``make place`` on the full design with all four lanes and all
eight SRAMs, changing only ``FIR_TAPS`` in ``rtl/argyle_pkg.sv``. The 10-tap
run used 8 threads (place-run4), the 9 and 8-tap runs 4 threads each, side
by side. Placed cells count every placed standard cell but the 3,500 to
3,630 tap cells and the macros.

The table below gives the counts and the placed timing of core_clk.

=========  ================  =============  ================  ==============
FIR_TAPS   Cells after       Placed cells   core_clk WNS      Trial global
           synthesis                        at placement      route overflow
=========  ================  =============  ================  ==============
10         52,742            51,290         +60.6 ps          0
9          not read          50,302         +109.7 ps         0
8          not read          48,982         not timed         not run
=========  ================  =============  ================  ==============

Nine taps come nearest to 50,000 placed cells (302 over), so ``FIR_TAPS`` is
9 from commit a33c1f1 on. The FIR then combines the four FFE taps with a
six-tap binomial shaping filter. The bench passes at 9 taps (``signoff run
--only design,bench``, 19 of 19 items).

3. Placement at nine taps
-------------------------

The timing report of place-taps9 (``make place-report``) read::

   Vt mix: LVT 26.5%, RVT 66.9%, SLVT 6.6% of placed cells
   Setup core_clk   WNS    109.7 ps  TNS        0.0 ps  0 of 7464 endpoints failing
   Setup bc_clk     WNS   7832.4 ps  TNS        0.0 ps  0 of 329 endpoints failing
   Setup path delay WNS    326.8 ps  TNS        0.0 ps  0 of 308 endpoints failing

Its worst core_clk paths run from the replay buffer's registered bank select
to the read-data register (109.7 ps) and through the line buffer's token
count (125.2 ps). The trial global route used 30.4% of M2 and 25.0% of M3
with no overflow. The floorplan check passed at 51.61% utilization on a
core of 198.9 x 132.6 um (die 202.1 x 134.7 um).

The stream_pipe stages landed where the plan asks. Stage 1 lies between
y = 112.6 and 133.4 um, under the north pins, and stage 2 between 1.4 and
23.0 um, above the south pins.

The layout picture of this run is placed.png. Lane slices are green, the
back channel orange, the first pass-through stage purple and the SRAMs
grey, with their pin channels outlined in red.

4. Not run
----------

Timing of the 8-tap run was not read, because its count already lay further
from 50,000 than the 9-tap run's. No run here has a clock tree, so hold was
not timed.
