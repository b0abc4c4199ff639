.. ----------------------------------------------------------------------
.. acceptance_reports.rst
.. Gray-bus and acknowledgment latency reports by run
.. ----------------------------------------------------------------------

================================================
Acceptance reports on routed-2, fin1 and fin2
================================================

1. Run
------

The two acceptance reports were rebuilt and run on the read-only results of
run routed-2 (commit 93bad5b): ``make gray-bus-report OWN_THREADS=2`` on its
final database and SPEF, and ``make nak-latency-report`` on its final
netlist. Both passed. The excerpts of sections 2 and 3 are from those runs.
Section 5 gives the same reports of run fin1 (commit 398872b), written by
``make signoff`` itself in the checkout of that run, and section 6 those of
run fin2, the latest run, which is signed off.

=============================================  ======================  ======================
Figure                                         Before (routed-2)       After (routed-2)
=============================================  ======================  ======================
Gray buses, worst delay                        163.2 ps                163.2 ps
Gray buses, worst spread                       58.2 ps                 58.2 ps
Gray buses, corners                            one session, SS and FF  one session each
NAK latency, figure judged                     52.5 ns, best sample    53.4 ns, worst sample
NAK latency, sources                           RTL                     RTL and final netlist
NAK latency, stages                            not measured            11 stages
=============================================  ======================  ======================

2. Gray pointer buses
---------------------

The report had timed both corners in one session. The kit's fast RVT SIMPLE
Liberty is of a later release than the slow one, and the timer warns that its
XOR, XNOR and half-adder arcs have no match::

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x1_ASAP7_75t_R.

Each corner is now timed in a session of its own. No Gray bus passes through
those cells, so the ten buses give the same figures as before to 0.1 ps. A
bus must also have exactly its pointer width of first stages (5 on a lane
buffer, 4 on the back-channel buffer), or the report fails. The slow corner
and the worst fast rows::

   buffer                 ptr    launch     corner bits       max     min  spread  result
   g_lane[0].u_lane_fifo  write  lane0_clk  slow      5     129.3   104.0    25.2  ok
   g_lane[0].u_lane_fifo  read   core_clk   slow      5     163.2   105.0    58.2  ok
   g_lane[1].u_lane_fifo  write  lane1_clk  slow      5     131.1   103.5    27.6  ok
   g_lane[1].u_lane_fifo  read   core_clk   slow      5     136.5   104.7    31.8  ok
   g_lane[2].u_lane_fifo  write  lane2_clk  slow      5     160.8   111.6    49.2  ok
   g_lane[2].u_lane_fifo  read   core_clk   slow      5     141.8   106.2    35.6  ok
   g_lane[3].u_lane_fifo  write  lane3_clk  slow      5     132.3   106.5    25.8  ok
   g_lane[3].u_lane_fifo  read   core_clk   slow      5     143.4   107.7    35.7  ok
   u_bc_fifo              write  bc_clk     slow      4     155.1   105.0    50.1  ok
   u_bc_fifo              read   core_clk   slow      4     132.7   106.3    26.5  ok
   g_lane[0].u_lane_fifo  read   core_clk   fast      5      81.4    57.3    24.1  ok
   u_bc_fifo              write  bc_clk     fast      4      77.5    53.7    23.8  ok
   PASS  gray_bus  worst bus delay 163.2 ps (limit 500), worst spread 58.2 ps (limit 150), 0 of 20 bus-corners over

Two bad inputs were run on routed-2's placed database with estimated
parasitics. ``tests/cases/gray_stage_far.tcl`` moves one first stage of the
back-channel write pointer 120 um west, and ``tests/cases/gray_bit_missing.tcl``
removes bit 3 of the back-channel read pointer's first stage::

   FAIL  gray_bus  worst bus delay 266.5 ps (limit 500), worst spread 175.9 ps (limit 150), 1 of 20 bus-corners over
   FAIL  gray_bus  slow corner: u_bc_fifo read pointer: 3 first-stage cells in u_bc_fifo.u_read_pointer_sync, 4 expected

3. Acknowledgment latency
-------------------------

The report had judged the bench's own figure, the smallest latency of its
sweep, which belongs to the NAK that makes a frame boundary at the most
favourable phase of ``core_clk``. A probe bound into the bench now times each
NAK at every stage register, and the report takes off the core cycles that
the applied NAK waited for a frame boundary. The worst of these latencies
over eight seeds and 136 samples is judged. The workload test runs on the RTL
and on the final netlist, which gave the same stage times to the ps::

   figure                                              RTL    netlist
   bench figure, largest over the seeds, ns           52.9       52.9
   worst at a frame boundary, ns                      53.4       53.4
   the same in bc_clk + core cycles               3 + 15.0   3 + 15.0
   budget, ns                                         58.4       58.4

   stage                                         module                      clock     edges       ns      min      max
   Byte register                                 bc_rx                       bc_clk        1     12.8     12.8     12.8
   Parser and CRC-8 into the entry register      bc_rx                       bc_clk        1     12.8     12.8     12.8
   Buffer write and Gray pointer                 bc_fifo                     bc_clk        1     12.8     12.8     12.8
   Pointer synchronizer, head read from storage  bc_fifo                     core_clk      2      2.0      1.1      2.0
   NAK decode, window check, apply and offer     link_ctrl                   core_clk      3      3.0      3.0      3.0
   Frame taken at the boundary, SRAM read        tx_scheduler                core_clk      1      1.0      1.0      1.0
   Bank multiplexer register                     replay_buffer               core_clk      1      1.0      1.0      1.0
   Transport and scheduler word registers        replay_buffer, tx_scheduler core_clk      2      2.0      2.0      2.0
   RS encoder                                    rs_encoder                  core_clk      1      1.0      1.0      1.0
   Mapper and precoder                           pam4_mapper                 core_clk      1      1.0      1.0      1.0
   FIR, three stages, and DAC output register    tx_fir                      core_clk      4      4.0      4.0      4.0
   total at a frame boundary                                                                     53.4
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns

The worst case is the one where a ``core_clk`` edge falls at the
``bc_clk`` edge of the buffer write, so the synchronizer takes two full
core cycles. Seed 8 has a NAK that met a boundary with no wait at that
phase, and the bench measured it at 53.4 ns directly. The figure equals the
bound of section 12 of the Argyle-SER link layer specification before its
extra cycle for a late synchronizer, and leaves 5.0 ns of the 58.4 ns.

The old bad input, a report file that failed only for want of its log, was
replaced by two run transcripts. In ``tests/cases/nak_latency_over`` one
synchronizer takes six cycles more, and in ``tests/cases/nak_latency_unmeasured``
the NAK of one sample has no stage times::

   FAIL  nak_latency  worst at a frame boundary 58.9 ns RTL, 58.9 ns netlist (3 + 20.5 cycles) against 58.4 ns
   FAIL  nak_latency  tests/cases/nak_latency_unmeasured/rtl.seed1.txt: no stage times for the NAK launched at 17940.000 ns (52.5 ns sample)

5. Run fin1
-----------

Run fin1 is a clean-checkout build to GDS. Its ECO stage stopped in detailed
routing, so the final stage read the routed database unchanged, and the
project's own scripts of ``make signoff`` ran on that final database, its
SPEF and its netlist. The Gray-bus report passed at both corners, each timed
in a session of its own. The slow corner and the worst fast row::

   buffer                 ptr    launch     corner bits       max     min  spread  result
   g_lane[0].u_lane_fifo  read   core_clk   slow      5     144.8   105.4    39.4  ok
   g_lane[2].u_lane_fifo  write  lane2_clk  slow      5     156.1   111.0    45.1  ok
   u_bc_fifo              write  bc_clk     slow      4     158.4   104.9    53.6  ok
   u_bc_fifo              read   core_clk   slow      4     133.9   104.5    29.4  ok
   u_bc_fifo              write  bc_clk     fast      4      78.9    53.6    25.2  ok
   PASS  gray_bus  worst bus delay 158.4 ps (limit 500), worst spread 53.6 ps (limit 150), 0 of 20 bus-corners over

The worst bus of fin1 is the back-channel write pointer, where routed-2's
was lane 0's read pointer (163.2 ps, spread 58.2 ps).

The acknowledgment latency report ran the workload test over the same eight
seeds on the RTL and on fin1's final netlist, and every netlist sample had
the RTL's stage times to the ps. The figures equal those of routed-2::

   figure                                              RTL    netlist
   bench figure, largest over the seeds, ns           52.9       52.9
   worst at a frame boundary, ns                      53.4       53.4
   the same in bc_clk + core cycles               3 + 15.0   3 + 15.0
   budget, ns                                         58.4       58.4
   margin, ns                                          5.0        5.0
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns

The worst sample is seed 2, with the NAK launched at 8294.1 ns, and its
stages match the table of section 3. The two runs are compared below.

=============================================  ======================  ======================
Figure                                         Routed-2                Fin1
=============================================  ======================  ======================
Gray buses, worst delay                        163.2 ps                158.4 ps
Gray buses, worst spread                       58.2 ps                 53.6 ps
Gray buses, bus-corners over                   0 of 20                 0 of 20
NAK latency, worst at a frame boundary         53.4 ns                 53.4 ns
NAK latency, margin to 58.4 ns                 5.0 ns                  5.0 ns
=============================================  ======================  ======================

The bad inputs of sections 2 and 3 were not run again on fin1.

6. Run fin2
-----------

Run fin2 is a clean-clone build of commit 20ed9d1, whose ECO stage ran at
commit 743a54b. Its ECO stage added 27 hold buffers and routed the whole
block again, and the project's own scripts of ``make signoff`` ran on the
final database, its SPEF and its netlist. Both reports passed. The
Gray-bus report found a worst bus delay of 158.1 ps and a worst spread of
53.5 ps, with 0 of 20 bus-corners over. The acknowledgment latency report
found 53.4 ns at a frame boundary on the RTL and on the final netlist, or
3 ``bc_clk`` cycles and 15.0 core cycles, against 58.4 ns. The rows of
each bus and the stage times of fin2 were not read, and which bus is the
worst is not known.

The three runs are compared below.

=============================================  ==========  ==========  ==========
Figure                                         Routed-2    Fin1        Fin2
=============================================  ==========  ==========  ==========
Gray buses, worst delay                        163.2 ps    158.4 ps    158.1 ps
Gray buses, worst spread                       58.2 ps     53.6 ps     53.5 ps
Gray buses, bus-corners over                   0 of 20     0 of 20     0 of 20
NAK latency, worst at a frame boundary         53.4 ns     53.4 ns     53.4 ns
NAK latency, margin to 58.4 ns                 5.0 ns      5.0 ns      5.0 ns
=============================================  ==========  ==========  ==========

The bad inputs of sections 2 and 3 were not run again on fin2.

7. Not covered
--------------

The netlist run is zero-delay, as the sign-off's gatesim group runs it, so it
counts cycles and leaves the timing of the ports to the sign-off's port
budgets. A synchronizer that resolves one cycle late would add 1 ns, which no
simulation shows. The FIR and the DAC register carry no start flag and are
measured together. The Gray-bus figures use one RC extraction for both
corners, as the kit provides. The probe reads the bench's latency samples
through its ``receiver`` object, so a change of those names in the bench
stops the report until the probe follows.
