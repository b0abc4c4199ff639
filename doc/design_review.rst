.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their coverage
.. ----------------------------------------------------------------------

==========================
Argyle-SER design review
==========================

.. sectnum::


Plan review
===========

Before any design work the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets, and reported only faults that
they could show with a failing case. A finding is high when the link hangs,
loses data without a count or cannot recover without a reset, and medium when
a target or a rule is missed in a way that a change of the plan repairs. The
plan was fixed as shown, and the Argyle-SER link layer specification states
the result.

The result column gives the outcome of each covering test or run. The bench
runs are those of ``signoff run --only lock,design,bench,coverage,mutants``
in CI at commit 93fed76, in which all 19 bench items, coverage (99.5% of
lines, 98.9% of branches) and mutants (30 of 30 in the whole draw, 20 of 20
in the control draw) passed, and every bench run also passed at seeds 2 to
21 (runs/bench_seed_sweep.rst). The models are those of ``make model``,
which both pass, as section 17 of the Argyle-SER link layer specification
describes. The floorplan check passes on the placed database and fails on an
SRAM moved into a pin channel (``runs/check_floorplan_macro_in_channel.rst``).
The layout results are those of run fin2, a clean-clone build of commit
20ed9d1 to GDS whose ECO stage ran at commit 743a54b, with the full sign-off,
which passed with the release bars (``runs/closure_run.rst``). Run fin1
(commit 398872b) is named only for comparison.

The findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A tap update arrives while the tap engine is part-way through its
       serial recomputation, and a start word brought forward by a NAK makes
       the FIR load a mix of old and new shadow taps. A shadow written one
       cycle before the load is not timed by the setup-2 path.
     - high
     - Ready rises two cycles after the last shadow write, no shadow is
       written while ready is set, and a swap happens only at a start word
       with ready set.
     - RTL assertion on shadow stability in every bench run, ``+test=taps``
     - pass
   * - R2
     - A register read response sent in an unnumbered frame is corrupted on
       the line, and no NAK can name it.
     - medium
     - Control frames are numbered and stored like data frames and written
       through the framer.
     - ``+test=read_lost``, ``model/messages.m``
     - pass
   * - R3
     - With the output delay against the ideal clock, stage 2 of the
       pass-through needs 350 x 1.05 + 103 + 45 = 515.5 ps against 420 ps.
     - medium
     - Port delays count from the mean clock arrival, the core port registers
       are balanced to one arrival, and both stages sit within about 20 um of
       their pins.
     - Sign-off port budgets and port skew in ``func`` at both corners, CI
       floorplan check of the stage positions
     - Floorplan check passes. Port budgets pass in both modes at every
       corner in fin2, and the port-register window is 13.4 ps at SS
       against 50 ps (51.5 ps in routed-2). Setup passes in fin2 at
       +71.4 ps, and hold at +4.6 ps at FF, where fin1 missed by 7.6 ps.
   * - R4
     - M7 is vertical in ASAP7, so the planned east to west ``core_clk`` trunk
       on M7 cannot be routed.
     - medium
     - Trunk on M6, branches on M5.
     - Sign-off clock skew and insertion of the routed run, CI floorplan check
       of routing layers
     - Routing layers pass. In fin2 core_clk skew is 34.6 ps by the
       sign-off and the worst skew is 36.8 ps by the project's script,
       against 80 ps, and insertion is 258.9 ps at the latest pin. The
       trunk's buffers are placed on the row gap's centre line
       by the tree script and its nets have double spacing; the router
       lays them on M6 and the branches on M5 by its clock layer setting.
   * - R5
     - Four macros of 16.72 um and three pin channels of 8 um need 90.9 um,
       and the centre band was 80 um.
     - medium
     - The centre band is at least 91 um, and the region widths are set from
       the first synthesis.
     - CI floorplan check of macro placement and channels
     - pass
   * - R6
     - After a core reset alone the sequence numbers restart at 0 while the
       deserializer expects its old next number, and a stale cumulative ACK
       can free up to 72 slots of new frames.
     - high
     - A restart frame sets the deserializer's base, and every ACK or NAK
       outside the window or before the restart is acknowledged is ignored.
     - ``+test=restart``, ``model/messages.m``
     - pass
   * - R7
     - A lane reset shorter than one core period, or one given while the core
       clock is slow or stopped, never reaches the read side, and stale
       pointers deliver old words.
     - high
     - Each side of every elastic buffer has its own reset synchronizer,
       asserted by either port and released in its own clock, and ready comes
       from it.
     - ``+test=resets``
     - pass
   * - R8
     - After symbol lock the descrambler is reset only at the next SR, up to
       512 blanking starts later, and the words in between enter numbered
       frames with wrong data.
     - medium
     - A lane is valid from the first SR after lock, and the deskew locks
       only when all four lanes are valid.
     - ``+test=lock_mid``
     - pass
   * - R9
     - During a replay of U frames the lanes add 0.9U frames, so the slots
       overflow above U = 36 with no stated behaviour. A 4 us round trip
       would need 120 slots.
     - medium
     - The round trip is bounded at 36 frames (2.16 us), a window limit
       (default 36, at most 71) stops new frames, and with no free slot the
       framer drops a frame, counts it and resumes at the next line start.
     - ``+test=window``, ``model/messages.m``
     - pass
   * - R10
     - The bench sees only the ports, so the planned bench assertion on the
       shadow taps cannot be written, and the multicycle path is unproved.
     - medium
     - The assertion is in the RTL, the directed test drives tap writes
       against frame boundaries from the ports, and the exception has a
       written reason that cites the STA guide's multicycle-path procedure.
     - As R1, sign-off timing exceptions check
     - Bench passes. The sign-off's exception check passes on the
       placed and routed databases.
   * - R11
     - 7,500 um2 of cells and 5,618 um2 of SRAM over a 200 x 133.3 um core is
       49.2%, not 52%.
     - medium
     - The floorplan script computes the outline from the synthesized area at
       52% and 3:2, 194.5 x 129.7 um at the estimate.
     - CI floorplan check of utilization and aspect, outline at RTL freeze
     - pass. The frozen netlist gives a die of 202.122 x 134.730 um,
       committed as a floorplan setting, at 51.70% placed utilization
       and an aspect of 1.5002 (fin2).
   * - R12
     - With 72 frames unacknowledged the framer has no slot for the next
       frame, and the plan allowed a window of 72.
     - medium
     - The framer starts a frame only into a free slot, and the window limit
       is at most 71.
     - ``+test=window`` with the limit at 71 and ACKs withheld,
       ``model/pipeline.m``
     - pass

The budget review found no failing case in the acknowledgment latency (about
55.4 ns in the worst case against 58.4 ns, so three core cycles spare), the
SRAM bandwidth (0.93 word a cycle read and at most 0.84 written, against 1.0
each), the slot count (2016 of 2048 entries, 4.32 us), the pin count (822
ports and the scan ports at a 48 nm pitch), the pass-through across the
island (about 220 ps unbuffered), the SRAM read path (about 330 ps with the
10% derate), the clock periods and uncertainties, the SLVT share or the IR
drop.

The RTL has since been counted at 15 core cycles plus the synchronizer phase
after the 3 ``bc_clk`` cycles, at most 53.4 ns and 54.4 ns with a lost
synchronizer cycle. The acknowledgment latency report, over the workload
run's sweep at eight seeds, measured at most 53.4 ns at a frame boundary on
the RTL and on the final netlist of fin2, against 58.4 ns
(runs/acceptance_reports.rst).


Second review
=============

The plan was then read against the requirements a second time, and six cases
were found by reasoning alone, with nothing run. All six held for the plan, and
their fixes are part of the specification.

The cases are listed below with the test or run that covers each. Results
are from the runs named in section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - A NAK for frame 40 cuts frame 50 at word 20. A deserializer that counts
       60-word frames then mixes 20 old words with 40 new ones, and one that
       searches for start words can be misled by pixel data equal to a start
       word, NAK a good frame and repeat the same failure without end.
     - high
     - A frame in flight is always finished with its CRC and parity, and the
       named frame starts at the next boundary. The latency limit is measured
       for a NAK that arrives at a boundary.
     - The bench's receiver finds frames only by counting words in every run,
       ``+test=errors``, ``+test=collisions``, ``model/pipeline.m``
     - pass
   * - C2
     - All 72 slots are held, and reads A and B arrive ahead of the only ACK
       that could free a slot. A's response waits for a slot, B waits for the
       register space at the head of the back-channel buffer, and the ACK
       waits behind B, so the link hangs until a reset.
     - high
     - The link control takes every back-channel entry without waiting. Reads
       go into a queue of four responses, and a read that finds it full is
       refused and counted.
     - ``+test=collisions`` with reads and an ACK while all slots are full,
       ``+test=control_frames``
     - pass
   * - C3
     - Frame 0 is sent shortly before a core reset and its ACK is still on the
       way. The restart frame is also number 0, so the stale ACK 0 is taken as
       its acknowledgment, and later stale ACKs free frames that were never
       received. About one reset in seven is exposed.
     - high
     - After a core reset only fill frames are sent for 4096 core cycles, more
       than the 2.16 us round trip and the back-channel latency, and every ACK
       and NAK in that time is discarded. The restart frame follows, with a
       window of 1 until it is acknowledged.
     - ``+test=restart`` with a reset at sequence number 0 and stale ACKs in
       flight, ``model/messages.m``
     - pass
   * - C4
     - ``bc_rst_n`` falls just before a ``core_clk`` edge while the link
       control reads the back-channel buffer. The asynchronous clear reaches
       core logic inside its setup window, pointer bits clear on different
       edges, and a stale entry is executed. Timing checks and zero-delay
       simulation do not show it.
     - high
     - Each side's synchronized reset is retimed through two further flops
       before its pointers use it, and a leader and follower handshake ensures
       that no side clears its pointers while the other may still use them.
       The leader's ``side_reset`` also takes the synchronized reset itself,
       so that a reset asserted again during a handshake cannot end it early.
     - ``+test=resets`` with resets at many phases in mid-traffic and resets
       asserted again during a handshake, sign-off clock-domain crossing
       check, ``make buffer-reset-proof``
     - pass
   * - C5
     - Two register reads during active video. Each control frame takes 56
       write cycles in which no video is taken, so the lane buffers gain 11.3
       entries per frame and reach 20.5 of 16, and pixels are lost mid-line
       without a count.
     - high
     - A line buffer of 64 tokens sits between deskew and framer, and a
       control frame starts only when it holds fewer than 8, so it reaches at
       most 53.4.
     - ``+test=control_frames`` with back-to-back reads during active lines
       at the full lane rate and the largest skew
     - pass
   * - C6
     - A 1280 x 800 picture at 24 bits leaves 48 bytes after 14,222 full
       payloads, and nothing closes that frame, so its pixels and any read
       response wait for the next picture. A dropped frame shifts every later
       pixel, since frames carry no length or picture position.
     - medium
     - Data frames carry a valid count and line start and picture start
       marks, are closed at each line end and loss of lock, and framing
       resumes after a drop at the next line start.
     - ``+test=control_frames`` with lines of 1 to 300 words,
       ``+test=window``, ``+test=lock_mid``
     - pass


Review of the speed grade plan
==============================

The plan of the faster speed grade, the function of release 1.1 built anew
at a shorter ``core_clk`` period on the outline and pins of release 1.0, was
read against the requirements and the released project. The review looked
for faults at limits and mode changes, and against the budgets as the period
moves from 1.000 ns. The grade was first planned at 1.125 GHz (18 GBd). Its
four findings and their fixes are listed below with the test or run that
covers each. Where that test or run has not yet been made, the result column
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The replay slots hold 72 frames of 60 core cycles, 4.32 us at 1.0 ns
       but 3.84 us at 0.888 ns (18 GBd), against the specification's 4 us,
       and the 2048 SRAM entries hold at most 73 slots. No sign-off check or
       bench case measures the depth, so the grade would be signed off
       while it misses the requirement.
     - high
     - The replay depth sets the grade's clock, at most 1.08 GHz. The grade
       is 17 GBd, ``core_clk`` 1.0625 GHz (0.941 ns), where the 72 slots
       hold 4.07 us. Every figure of the specification that follows from
       the period is worked out again for the grade: the depth, the ACK
       round-trip bound (2.03 us), the replay timer default (3.86 us) and
       the quiet period (3.85 us against 2.14 us to cover).
     - The table of both grades in the link layer specification, section
       18.3, and the interface specification, section 11, and the
       round-trip bound of each grade in the integration notes, section 5
     - Figures stated. No run measures the depth, which rests on the
       arithmetic of section 18.2.
   * - S2
     - The lock gains the grade's limits file, which a checkout of commit
       25996c6 lacks, so a 5.5-hour ``make signoff`` there ends SIGNOFF
       FAIL on the lock check of both configurations.
     - high
     - The limits file, copied from the lock unchanged, lands on main alone
       first (commit 4b4b723). The release check of 1.1 runs from that
       commit, whose 1.0 and ECO 1 inputs are those of 25996c6.
     - The release check of 1.1, run rel11, from a clean clone of commit
       4b4b723 (runs/eco1_run.rst, section 1)
     - pass: SIGNOFF PASS for both configurations, the lock check
       included, with every figure equal to release 1.1's
   * - S3
     - The ECO's frozen exceptions and cone plan name cells of the 1.0
       database (``_60615_``, ``place5562``), and the record check holds
       figures only within 2%. An edit of flow/config.mk or constraints/
       that moves 1.0 slightly renames cells and breaks the sign-off of
       1.1, which shows only at the next 5.5-hour check.
     - medium
     - The grade has its own settings, constraints, make rules and source
       patch in s17/ (s17/flow/config.mk, s17/constraints/func.sdc and
       shift.sdc, s17/grade.mk, s17/design.patch) and its own build folder,
       build/s17. Apart from the Makefile, no file that the 1.0 or ECO 1
       stages read is edited, and the Makefile gains a GRADE switch whose
       default leaves every input copy of the 1.0 stages unchanged.
     - ``make`` of the final stamps of 1.0 and ECO 1 in run rel11's clone,
       fast-forwarded to commit 9895613 (runs/eco1_run.rst, section 1)
     - pass: no stage redone, every database as the release check wrote
       it
   * - S4
     - The locked bench sends NAK 1 4,080 ns after a core reset ends, about
       when the quiet period of 4,096 cycles ends at 1.0 ns. At 0.941 ns the
       quiet period ends at 3,854 ns, some 240 cycles before the NAK, and
       the restart case still passes without testing its race.
     - medium
     - The restart case also runs at 1.0 ns on the grade's sources and
       gate-level netlist, whose function is the same cycle for cycle, and
       the weakness is listed (link layer specification, section 18.5).
     - ``make s17-restart``, the restart case at 1.0 ns on the grade's
       sources and final netlist
     - The restart case at 1.0 ns passed on the grade's sources and
       synthesized netlist. On run s17a's final netlist it failed, with
       the scan restitching fault of that run (runs/s17_run.rst, section
       5), so the run on a final netlist is still to come. Weakness
       listed.

The review also noted that the acknowledgment latency report and the
four-state check held a period of 1.0 ns in their text. When they run on the
grade they are to take the period from the grade's settings.
