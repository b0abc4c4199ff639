.. ----------------------------------------------------------------------
.. r13_run.rst
.. Release 1.3 run r13a from a clean clone
.. ----------------------------------------------------------------------

=======================
Release 1.3, run r13a
=======================

1. What changed
---------------

Release 1.3 mends a hang of the elastic-buffer reset handshake that
releases 1.0 to 1.2 carry in their RTL. The mend changes a register of the
layout, so the block was laid out anew from its sources, as release 1.2
was.

A core reset asserted again 28 to 58 core cycles after a release, and held
14 to 24 cycles, left the write side of ``bc_fifo`` in reset for good. The
second reset reached the write side's ``reset_sync`` after the first
release had passed it but before the retimed request had followed, so the
request was low for one ``bc_clk`` cycle. The write side, which had seen
the read side in reset, let its ``side_reset`` fall in that cycle and rise
again in the next. The read side, whose own second reset had already
ended, took that one-cycle low for the end of the handshake and left
reset. The write side then waited for a read-side reset that never came,
so every packet was dropped, the restart frame was never acknowledged and
no data frame was sent. A second core reset 12 to 22 cycles after a
release closed a ``lane_fifo`` the same way, and so did a short
``bc_rst_n`` pulse 44 to 56 ns after a back-channel reset.

The write side's ``side_reset`` now also takes its ``reset_sync`` output,
which asserts with the port. It is set from the first write-clock edge
after any reset is asserted and cannot fall before that reset's request
has ended, so the read side never sees a low that belongs to a superseded
reset. The read side is unchanged. The mend is patches/buffer_reset.patch,
applied after the patches of release 1.2 to the copy of the frozen sources
under build/src.

The first form of the mend (commit 78c8263) also sent the read side back
into reset whenever it saw the write side in reset while out of it, as
issue 29 suggested. That alone ended every handshake, but the proof of
section 3 found a sequence in which the read side left reset on a
superseded low and took an entry that the write side then cleared. With
the write side's hold, the read side's re-entry was never reached in
400,000 random reset events of a simulation of the two blocks alone, so
it was dropped before the run.

2. Bench case
-------------

The bench allows at most 12 runs and has 12, so the case sits in the
``resets`` run (patches/buffer_reset_tb.patch). After the existing cases
it asserts two back-channel resets again 44 to 56 ns after their release
for 3 to 9 ns, four core resets again 28 to 46 cycles after their release
for 5 to 16 cycles, two over the issue's whole range of 12 to 60 cycles for
5 to 24, and two at 12 to 16 cycles for 5 to 7, which fall on the lane
buffers. Each pair is followed by a READ that must be answered, and each
core pair by the restart handshake and a line. The spacings and widths are
drawn from the bench's seed. The run's watchdog rose from 60 to 110 us, and
the run now simulates 84 us at seed 1.

The table below gives the bench on the sources with and without
patches/buffer_reset.patch. ``make seed-sweep`` reversed the mend with
RTL_PATCH for the unmended column.

=============================  ======================  ======================
Sources                        Without the mend        With the mend
=============================  ======================  ======================
Bench items                    19 of 20                20 of 20
``resets``                     fail, "1 register       pass
                               reads unanswered after
                               3000 ns" after the
                               second bc pair
Seeds 2 to 11, ``resets``      10 of 10 fail           10 of 10 pass
=============================  ======================  ======================

Coverage passed with 99.47% of lines and 99.17% of branches, and mutants
passed both sets (30 of 30 and 20 of 20). The grade's design, bench, coverage and mutants checks
passed at 0.941 ns. Run on scratch copies of the bench with the other
pairs removed, seeds 1 to 30 of the unmended sources failed 30 of 30 with
the core pairs alone, 30 of 30 with the lane pairs alone and 21 of 30 with
the back-channel pairs alone.

3. Proof of the handshake
-------------------------

tests/buffer_reset_proof.sv holds the two ``buffer_reset`` blocks of one
buffer with four-entry pointers, cleared as ``bc_fifo`` and ``lane_fifo``
clear theirs. Both port resets change at any step. The read clock toggles
at every step and the write clock after two or more, so the write clock is
at least twice as slow with any phase, as every buffer's write clock is
against ``core_clk``. Both resets are held for the first six write-clock
edges, and every other flop starts at any value. The harness asserts that
both sides are ready 14 write-clock edges after the last reset, and that
every entry that the read side takes was written since the write side's
last clear. scripts/buffer_reset_proof.sh (``make buffer-reset-proof``)
proves both with abc pdr, and fails on any other result.

The table below gives the proof on three sources.

================================================  ==========================
Source                                            Result
================================================  ==========================
Release 1.3 (patches/buffer_reset.patch)          PASS, proved in 92 s
Frozen ``rtl/buffer_reset.sv``                    FAIL, write side not ready
                                                  after the quiet period
                                                  (step 90)
Read side's re-entry alone, without the write     FAIL, an entry taken that
side's hold                                       the write side had cleared
                                                  (step 68)
================================================  ==========================

The proof models each synchronizer as two flops, so a metastable flop that
resolves a cycle late is covered only as a change of the input one step
later. It proves the buffer's pointers as the harness restates them, not
the pointer logic of ``bc_fifo`` and ``lane_fifo`` itself.

4. Run r13a
-----------

Run r13a is a clean clone of commit 10eb32b in /var/cache with the lock
beside it and an empty HOME, built from synthesis to GDS by ``make final
NUM_CORES=8``. The table below gives the timing that each stage reported
at ``core_clk`` (5% derates, SS setup, FF hold).

==========================  ============  ===========  ===========
Stage                       Setup, SS     Hold, SS     Hold, FF
==========================  ============  ===========  ===========
Clock tree                  +113.9 ps     +29.0 ps     +10.0 ps
Global route, 0 overflow    +73.1 ps      +30.4 ps     +10.0 ps
Routed, ECO round 1         +92.5 ps      +5.9 ps      +3.3 ps
ECO round 2                 +104.9 ps     +21.3 ps     +7.3 ps
ECO round 3                 +90.1 ps      +21.2 ps     +8.1 ps
Sign-off                    +90.1 ps      +19.2 ps     +7.0 ps
==========================  ============  ===========  ===========

Detailed routing took 69 minutes. The ECO stage's first round found 13 pins
over their slew limit on the extracted routed database, resized or added
36 cells with ``repair_design`` and routed every net again. Its second
round found 17 such pins, resized 3 cells and routed again::

   eco: round 1, setup 92.5 ps, hold 3.3 ps, 13 slew and 0 capacitance misses
   eco: round 2, setup 104.9 ps, hold 7.3 ps, 17 slew and 0 capacitance misses

The pins were the clock gates' SE pins of the line buffer, on the scan
enable net of one BUFx24 (wire5257), up to 321.7 ps against 320 ps at SS.
``repair_design`` times on estimated wires, which read a few ps under the
extraction there, and each full route moved the pins again. The third
round may not route, and would have failed the stage on any miss. While
the second round routed, flow/eco.tcl gained a last-round step (commit
8a8bf21) that moves the driver of each pin over its limit to the next
faster Vt flavour, whose footprint and pins are those of the cell it
replaces, so that no wire changes and the round's extraction stays valid.
Rounds that may edit are unchanged by it. Tried on the first round's
database with the second round's extraction at SS, it swapped wire5257
from BUFx24 R to L and left no slew miss.

The new script was copied over the clone's copy while the second round
was still running it. OpenROAD reads its script as it goes, so once the
second round had written its database and status, it read on into the
longer file at the old offset and stopped::

   Error: eco.tcl, 154 Ambiguous command name "is": is_bus_subscript is_physical_only_master.

The second round's database and its status ("edited") were complete. The
third round was then run by hand with the recipe's two commands
(extraction of the second round's database, then flow/eco.tcl with round 3
and no edit), the database copied to eco.odb as the recipe does, and
``make final`` ran the final stage alone. The third round found no miss,
so the new step did not act::

   eco: round 3, setup 90.1 ps, hold 8.0 ps, 0 slew and 0 capacitance misses
   eco: round 3, no miss, database written back without an edit

The stages took about 3 hours 50 minutes from synthesis to GDS, of which
69 minutes were the first detailed route and 70 and 57 minutes the two
ECO routes.

5. Sign-off
-----------

The clone was brought to commit 8a8bf21, whose changes after 10eb32b are
the bench patch, the proof, documents, the Makefile and flow/eco.tcl (the
last round's new step). None of them reran a stage. ``signoff run
signoff/argyle_ser.toml --record`` (the sign-off half of ``make
signoff``) and ``make own-checks`` (its other half) ran side by side on
the final database. The sign-off ended::

   SIGNOFF PASS argyle_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own script passed: four-state check, Gray buses (worst 154.3 ps,
spread 50.0 ps), clock trees (worst skew 43.6 ps, insertion 285.0 ps), NAK
latency (53.4 ns on the RTL and the final netlist), registers behind clock
gates in shift (135 gates, 4,862 registers), cell mix (6.71% SLVT placed),
scan shift (16 chains, 10,280 flops) and the proof of the reset handshake
(54 s). The record was committed at 9736983, the clone brought to that
commit, and ``signoff run signoff/argyle_ser.toml --release`` on the same
build ended::

   SIGNOFF PASS argyle_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing 21 of 21 figures. The table below compares the sign-off's figures with those of release 1.2.

=============================  ==================  ==================
Figure                         1.2, run r12a       1.3, run r13a
=============================  ==================  ==================
Setup, func, SS                +106.5 ps           +90.1 ps
Setup, shift, SS               +321.2 ps           +320.5 ps
Hold, both modes, FF           +5.7 ps             +7.0 ps
Placed cells                   54,733              54,699
Hold buffers                   1,722               1,710
SLVT share of cells, final     8.2%                8.9%
Utilization, final             54.1%               54.1%
Wire length                    343,159 um          347,117 um
Power, TT workload             56.49 mW            56.31 mW
Static IR drop                 0.95%, 6.6 mV       0.98%, 6.9 mV
Router markers, DRC, LVS       0, 0, 7 of 7        0, 0, 7 of 7
=============================  ==================  ==================

The worst setup path runs from ``deskew_locked_reg`` to lane 1's
``read_entry[5]_reg``. The worst hold path at FF is from ``scan_in[9]`` to
the scan input of a line buffer register. The worst slew is 304.7 ps at FF
of 320 ps, on the line buffer's clock gate SE pin that the ECO rounds
repaired. The worst IR drop is 6.89 mV on VSS at ``clkbuf_sram_6``.

The layout picture of r13a's final database is runs/r13a_final.png.

.. image:: r13a_final.png
   :width: 560
   :alt: Final layout of run r13a, lanes west, SRAM island in the centre, transmit path east

6. Hand-off views
-----------------

The views were written from r13a's final database by ``make views`` and
read back by ``make check-views`` against the report of the ``--record``
sign-off, which passed all 57 items (runs/check_views.rst, section 11).
The mode SDCs give the sign-off's slacks within 0.034 ps. Without OCV in
the model, the derated flat port slacks lay up to 26.1 ps (setup) and
42.6 ps (hold) below the model's at SS, and 14.6 and 27.1 ps at FF, within
the margins of flow/model_margin.txt (30 and 50 ps, 20 and 30 ps).

7. Open items
-------------

* A script was copied over the clone's copy of flow/eco.tcl while a round
  was running it, which stopped that round after its work was written.
  The third round was run by hand with the recipe's commands. A rebuild
  from the committed files runs all three rounds in one ``make final``,
  which was not run end to end for r13a.
* The last-round Vt swap was tried on one database only and did not act
  in r13a.
* 512 of the ``stream_in`` and ``stream_out`` pins lie 0.048 or 0.096 um
  east of their place in r12a, and the SRAMs 0.054 um
  (scripts/compare_lef_pins.py on the two abstracts: names, order, layers
  and directions equal, 512 shapes moved). The cause was not traced.
* Hold buffers are counted on the final database as the instances named
  ``hold*`` (1,710). The flow logs' "Inserted" lines add up to 1,699; the
  difference was not traced.
* The timing model's margins rest on the views of one run; derates that
  the chip's analysis applies to the model's instance were not measured.
* The gate-level runs of the new bench case ran only inside the
  sign-off's gatesim check (24 of 24 items passed).

