.. ----------------------------------------------------------------------
.. r12_run.rst
.. Release 1.2 run r12a from a clean clone
.. ----------------------------------------------------------------------

=======================
Release 1.2, run r12a
=======================

1. What changed
---------------

Release 1.2 mends two defects that releases 1.0 and 1.1 carry in their
RTL, and three items of sign-off and hand-off that were weaker than the
sign-off basis. Each defect changes registers of the layout, so the block
was laid out anew from its sources instead of by a second ECO on 1.1.

The replay timer of ``link_ctrl`` fired only when its count equalled
16 x REPLAY_TIMEOUT. A write that lowered REPLAY_TIMEOUT below the running
count left the timeout undue until the 20-bit count wrapped, about 1 ms
later. The comparison is now "at or past". The input registers
``stream_pipe.stage_one``, ``bc_rx.data_register`` and ``lane_rx``'s
``data_register`` and ``previous_word`` had no reset, so the first normal
cycle of their domain used a word sampled in the last cycle of its reset.
They are now cleared in reset. The RTL search for other comparisons of a
running count with a writable register found one more, the window check,
which compares with "less than" and stays right when WINDOW_LIMIT is
lowered.

Both mends are patches/rtl.patch, applied after ECO 1's eco/rtl.patch to
a copy of the frozen sources under build/src. The bench cases are
patches/tb.patch (section 2).

The shift SDC held scan_en at its port. With the kit's ICG views OpenSTA
then passes no clock through a clock gate, so the registers behind the 135
clock gates had no shift timing. constraints/shift.sdc now holds scan_en
at the scan flops' SE pins and gives the port the tester's 2 ns against
each clock, which times the clock gates' SE pins as well (section 4). The
read-pointer crossing entry of the sign-off configurations named every
bit of the binary read count, and now names only read_binary[4] of
lane_fifo and read_binary[3] of bc_fifo, the bits that synthesis merges
with the equal Gray bit. The sign-off's crossings check passed with the
narrower entry (7 of 7 items).

2. Bench cases
--------------

The bench allows at most 12 runs and has 12, so the cases sit in the runs
they belong with. ``replay_timeouts`` lowers REPLAY_TIMEOUT from 256 to 8
about 2,700 cycles into the count with control frame 1 unacknowledged,
and then from 256 to 100 above the count and to 1 below it. ``resets``
releases a core reset just after a ``core_clk`` edge E0 and requires
``stream_out`` to be 0 after E0+3, and releases a back-channel reset with
the header of a READ sampled at E0+2, which must go unanswered.
``relock_before_sr`` releases a lane with K28.5 in the words sampled at
E0+1 and E0+2, which the comma search must not see.

The table below gives the bench (``signoff run --only design,bench``) on
the sources with and without patches/rtl.patch. Each mend left out alone
failed only its own case.

=============================  ======================  ======================
Sources                        Without patches/rtl     With patches/rtl
=============================  ======================  ======================
Bench items                    18 of 20                20 of 20
``resets``                     fail, lane case first   pass
``replay_timeouts``            fail, "no frame resent  pass
                               within 3000 cycles"
Seeds 2 to 21, both runs       40 of 40 fail           40 of 40 pass
=============================  ======================  ======================

Coverage stayed at 99.5% of lines and 99.2% of branches, and mutants at
100% of both sets. The grade's bench at 0.941 ns passed 20 of 20.

3. Run r12a
-----------

Run r12a is a clean clone of commit 1a043f7 in /var/cache with the lock
beside it and an empty HOME, built by ``make final NUM_CORES=8``. Its
first placement stopped in the project's placement check::

   Error: detail_place.tcl, 42 check_constrained: check_setup in shift is not clean (above)

The check reads shift.sdc on top of func.sdc, and func.sdc's case 0 on the
scan_en port met shift's case 1 on every SE pin (STA-1521). Commit f75ac8d
releases func's case before shift is read. The clone was brought to that
commit and ``make final`` went on from placement. Synthesis and the
floorplan were kept, since their inputs had not changed. The clone was
then brought to commit a2e7772, whose changes after f75ac8d are documents
and patches/tb.patch, and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` ran the sign-off and the own scripts on the same
build.

The stages took 76 minutes from placement to GDS, 56 of them in detailed
routing. The table below gives the timing that each stage reported at
``core_clk`` (5% derates, SS setup, FF hold).

==========================  ============  ===========  ===========
Stage                       Setup, SS     Hold, SS     Hold, FF
==========================  ============  ===========  ===========
Clock tree                  +105.8 ps     +32.9 ps     +10.0 ps
Global route, 0 overflow    +76.8 ps      +33.7 ps     +10.0 ps
Routed, ECO round 1         +106.5 ps     +27.1 ps     +5.2 ps
Sign-off                    +106.5 ps     +23.7 ps     +5.7 ps
==========================  ============  ===========  ===========

The ECO stage's first round found no setup, hold, slew or capacitance miss
on the extracted routed database, so the database passed on unedited and
no second route was run::

   eco: round 1, setup 106.5 ps, hold 5.2 ps, 0 slew and 0 capacitance misses

The sign-off ended::

   SIGNOFF PASS argyle_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
record was committed at 103594b, the clone brought to that commit, and
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` on the same build
ended::

   SIGNOFF PASS argyle_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 21 of 21 figures. A first attempt at it
failed at once, since ``make views`` had been started beside it and both
wrote the patched sources under build/src at the same time (``cp: target
'build/src.new/': No such file or directory``). The sign-off ran again
alone, and the views were written in that first attempt, which had
completed them. The table below compares the sign-off's figures with those
of release 1.1.

=============================  ==================  ==================
Figure                         1.1, run eco1e      1.2, run r12a
=============================  ==================  ==================
Setup, func, SS                +83.1 ps            +106.5 ps
Setup, shift, SS               +318.5 ps           +321.2 ps
Hold, both modes, FF           +3.9 ps             +5.7 ps
Placed cells                   54,908              54,733
Hold buffers                   2,153               1,722
SLVT share of cells            5.72% (1.0)         8.2%
Utilization, final             54.0%               54.1%
Wire length                    346,386 um (1.0)    343,159 um
Power, TT workload             56.51 mW            56.49 mW
Static IR drop                 1.29%, 9.0 mV       0.95%, 6.6 mV
Router markers, DRC, LVS       0, 0, 7 of 7        0, 0, 7 of 7
=============================  ==================  ==================

The worst setup path is ``u_link_ctrl.send_offset[0]_reg`` to
``next_frame_stored_reg``. The worst hold path at FF is
``u_framer.write_data[53]_reg`` to the write data of SRAM bank 2, an
estimate on the SRAM's typical view, and at SS the scan input of a lane 0
register from ``scan_in[0]``. The worst IR drop is at
``clkbuf_sram_6``, 6.62 mV on VSS and 6.42 mV on VDD.

The layout picture of r12a's final database is runs/r12a_final.png.

.. image:: r12a_final.png
   :width: 560
   :alt: Final layout of run r12a, lanes west, SRAM island in the centre, transmit path east

4. Registers behind clock gates in shift
----------------------------------------

scripts/gated_register_report.tcl (``make gated-register-report``, one of
the own scripts) finds every register whose clock passes a clock gate and
requires each to be clocked with finite setup and hold slack under the
shift SDC. The table below gives it on r12a's databases with the shift SDC
of release 1.1 (tests/cases/shift_scan_en_at_port.sdc, scan_en held at its
port) and with that of release 1.2.

=================================  =====================  =====================
Database, corner                   Shift SDC of 1.1       Shift SDC of 1.2
=================================  =====================  =====================
Clock tree, SS, estimated          FAIL, 4,862 of 4,862   PASS, 4,862 timed
                                   with no clock edge
Final, SS, sign-off's SPEF         FAIL, 4,862 untimed    PASS, setup 7500.3 ps,
                                                          hold 27.1 ps
Final, FF, sign-off's SPEF         not run                PASS, setup 7575.6 ps,
                                                          hold 6.8 ps
=================================  =====================  =====================

The 4,862 registers sit behind 135 clock gates: 624 of each lane's 883,
2,142 on ``core_clk`` and 224 on ``bc_clk``. The sign-off's constrained
check found in shift no register clock pin without a clock and no
unconstrained endpoint, and its shift hold at FF is +5.7 ps, the same as
in func.

5. Hand-off views
-----------------

The views of r12a were written from its final database by ``make views``
and read back by ``make check-views`` against its sign-off report, which
passed every item (runs/check_views.rst, section 10). The mode SDCs give
the sign-off's slacks within 0.5 ps. OpenSTA writes the timing model with
the derates set aside, so the model carries no OCV. With the 5% derates
the flat block's port slacks were up to 26.8 ps (setup) and 45.0 ps (hold)
below the model's at SS, and 15.5 and 28.0 ps at FF. flow/model_margin.txt
states 30 and 50 ps at SS and 20 and 30 ps at FF, which the integration
notes give to the chip's analysis, and the check fails when a port
exceeds them (a margin file of 0 ps fails 1,680 port sides).

6. Open items
-------------

* The timing model's margins rest on r12a's views alone. Derates that the
  chip's analysis applies to the model's instance were not measured.
* The core_clk tree's skew with the SRAM clock pins is 63.1 ps at SS,
  against 36.8 ps in release 1.0; the SRAMs are clocked earliest (209.4 ps
  against 272.5 ps at the latest register). The cause was not traced.
* The gate-level runs of the new bench cases ran only inside the
  sign-off's gatesim check (24 of 24 items passed).
