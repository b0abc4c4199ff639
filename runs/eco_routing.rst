.. ----------------------------------------------------------------------
.. eco_routing.rst
.. Detailed routing in the ECO stage
.. ----------------------------------------------------------------------

==========================================
Detailed routing in the ECO stage
==========================================

1. Runs
-------

Each trial ran one round of flow/eco.tcl on a copy of the routed database
of run fin1 (commit 398872b) with the extraction of fin1's first ECO round,
so that all of them found the same misses and made the same edits::

   eco: round 1, setup 76.8 ps, hold -7.3 ps, 14 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.

Only the way the edited database was routed again differed. The router ran
with eight threads and the routing stage's settings (``-droute_end_iter 64``)
in e2 to e4. Trial e5 was a dry run of the stage as committed in 14d4362,
which stopped at the router call.

2. Cause
--------

In every incremental trial the router's first pass found violations far
from the three new cells. The markers that fin1's own first round left
(build/flow/reports, 5_4_eco_drc_1.rpt) were nearly all between clock nets
and the supply rails or other clock nets on M1 and M2::

   violation type: Metal Spacing
           srcs: net:clknet_0_u_line_buffer.g_row\[30\].row_clock net:VSS
           bbox = (11.0110, 56.6640) - (11.0570, 56.6910) on Layer M2

These nets are clock roots, most of them behind the row clock gates, and
carry double-spacing rules (314 nets, 147 rules from the tree builder and
the trunk's own). Read back
in a new session, the router judges their routed wires by those rules and
rips them up. The routing stage itself had ended with no violation.

With the rules taken off before the router ran (e4), the markers fell from
564 to 28, but the router stopped in the same place each time::

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane_fifo.g_row\[8\].row_data\[22\]_reg/SE does not have access point

No edit touched that flop or its scan enable net (``net5612``, 69 loads).
Its SE pin has an M2 shape across the cell (x = 31.909 to 32.927 um at
y = 100.48 um), beside the lane 1 clock root buffers. With other nets'
wires in place the router found no access point on it, and the retry that
removed the flop's own nets did not change that. The access of that pin
was not traced further.

3. Change
---------

An edited round now removes the wires of every signal and clock net and
routes the whole block again from the global route's guides, with the
routing stage's settings and rules. That is what the routing stage does,
and it ended clean on this design in every run so far. A round takes about
as long as the routing stage (58 minutes in fin1) in place of the few
minutes that an incremental route would take.

4. Results
----------

The table below gives each trial's first pass of the router.

======  ======================================  ============  ===============  ===========================
Run     Wires removed before routing            Markers at    DRT-1231 on the  Outcome
                                                30% / 80%     SE pin
======  ======================================  ============  ===============  ===========================
fin1    none (no iteration limit)               not logged    yes              stopped with 1,193 markers
e2      207 nets of the new cells and the       569 / 1,193   yes, at 19 min   stopped by hand at 50 min
        116 cells beside them
e3      6 nets of the new cells                 290 / 564     yes              stopped by hand in the retry
e4      6 nets, clock rules taken off           11 / 28       yes, at 3 min    stopped by hand in the retry
e5      all 54,858 nets (dry run)               not routed    not reached      reached the router call
======  ======================================  ============  ===============  ===========================

Trials e3 and e4 were stopped to leave memory for run fin2's routing stage,
since two routers together need about 45 GB of the 47 GB. The full route
of an edited round was first run in fin2's ECO stage (closure_run.rst).
