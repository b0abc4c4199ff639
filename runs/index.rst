.. ----------------------------------------------------------------------
.. index.rst
.. Table of flow runs of argyle_ser
.. ----------------------------------------------------------------------

===========
Flow runs
===========

Each run that decided something is listed below with the furthest stage it
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
10% on the SRAMs and the specification's uncertainty, ideal clocks before
the tree. Overflow is from a trial global route. DRC is the detailed
router's count and is empty before routing. Area is the standard-cell area
with taps, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - place-run4, FIR_TAPS 10
     - b8be8c5
     - placement
     - +60.6
     - 0
     - not timed
     - 0
     - none
     - 8,082
     - 51,290
   * - place-taps8, FIR_TAPS 8
     - a33c1f1 with 8 taps
     - placement
     - not timed
     - not timed
     - not timed
     - not routed
     - none
     - not read
     - 48,982
   * - place-taps9, FIR_TAPS 9
     - a33c1f1
     - placement
     - +109.7
     - 0
     - not timed
     - 0
     - none
     - 7,988
     - 50,302

   * - routed-1, FIR_TAPS 9
     - a33c1f1
     - GDS, sign-off timing and layout
     - +36.3 (sign-off, SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0 at the router, 14,732 at sign-off's checker
     - 9,061
     - 62,330 (9,892 hold buffers)
   * - routed-2, clean checkout
     - 93bad5b
     - GDS, full sign-off, own scripts
     - +48.2 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 at the router and the deck
     - 9,104
     - 62,811 (10,234 hold buffers)
   * - eco-1, on routed-2 (withdrawn)
     - 33c8a9e
     - ECO stage, flow timing only
     - +53.0 (flow, SS)
     - 0
     - -36.3 (flow, FF)
     - not run
     - 0 at the router
     - not read
     - 62,870 (59 new cells)

The records of these runs are in place_fir_taps.rst, first_routed_pass.rst,
full_signoff_routed1.rst (the logic and deck groups on routed-1) and
second_routed_pass.rst, and, for the floorplan check's failing input,
check_floorplan_macro_in_channel.rst.
