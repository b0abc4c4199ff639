.. ----------------------------------------------------------------------
.. eco1_run.rst
.. ECO 1 run on the routed 1.0 database
.. ----------------------------------------------------------------------

=====================================
ECO 1 run on the routed 1.0 database
=====================================

1. Run
------

Run eco1e is the release run of 1.1. It was built in the clone that had
rebuilt release 1.0 from a clean checkout of commit 2c2ddb8 beside the
lock, with an empty HOME and eight threads (``make signoff-1.0``, 173
minutes, ``SIGNOFF PASS argyle_ser: 29 passed``). The clone was
fast-forwarded to commit 25996c6 and ran ``make signoff NUM_CORES=8``. Make
reran no 1.0 stage, since none of their inputs changed, and built the
ECO's stage and final database on the rebuilt 1.0 database. The ECO's
synthesis and cone plan had been built just before by ``make eco1-plan``
in the same clone, at commit 0d2f47c, whose inputs to those two stages are
those of commit 25996c6. The target then signed off both configurations
and ran the project's own scripts on both. Its first two starts stopped at
once, on a prerequisite that named the ECO's folder before eco/eco1.mk
defines it (commit a8548e8) and on a procedure that the edit still calls
(commit 25996c6). The ECO's sign-off was run a second time beside the
target with ``--record``, which wrote its row into runs/signoff.csv
(section 5).

Runs eco1a to eco1d add the REPLAY_TIMEOUTS counter (register 0x0B) to
the routed database of release 1.0. All were built in one clone of commit
9025c5f with an empty HOME and eight threads. The clone first rebuilt
release 1.0 from committed files by ``make final`` and signed it off by
``make signoff-1.0``, which ended::

   SIGNOFF PASS argyle_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing against runs/signoff.csv and the project's
own scripts giving fin2's figures to the last digit (setup +71.4 ps, hold
+4.6 ps, Gray buses 158.1 and 53.5 ps, clock trees 36.8 and 258.9 ps, NAK
53.4 ns, 16 chains of 10,227 flops). The clone was fast-forwarded between
ECO attempts as the stage scripts were corrected (section 3); the 1.0
stages did not rerun, since none of their inputs changed. The clone lies
away from the lock, so sign-off's lock check had nothing to compare.

Run eco1a (scripts of commit b9b2a14) held every untouched net while the
router ran, and its sign-off failed on corner spacing. Trial eco1b kept the
nets beside the open ones as routed nets and stopped in the router's third
pass. Run eco1c (commit 4ed8a31) added the router's check after each route
and passes that route the nets of its markers again, with a fault in the
hold that its first check found. Run eco1d (commit d30a2be) ran ``make
eco1``, whose recipe then allowed four checks. The fourth check still found
5 markers and the stage failed, as it should. The recipe now allows ten
checks, and the checks and passes from the fourth on, and the rounds after
them, were run by hand with the recipe's commands, from the third pass's
database. From the seventh check on they ran with the scripts of commit
ed5b927, which add the rule for repeated markers (section 3). The
database was then passed to ``make eco1-final`` with the stage's stamp set
by hand. No single ``make eco1`` takes that path: the recipe of commit
ed5b927 applies the rule for repeated markers at the fifth check already,
so its passes from the fifth on differ from eco1d's. Commit 7cd2c69 then
changed what the checks judge (section 3). Neither eco1a nor eco1d signs
off.

2. Edit
-------

The patched RTL is synthesized by the 1.0 synthesis script and settings.
Flat mapping restructures logic far from the patch, so eco/cone_copy.py
compares the register inputs of the two netlists by structure, then by
4,096 random assignments, and proves the rest equal with Yosys in six
parallel jobs. Its report (``make eco1-plan``, 5.8 minutes)::

   cone_copy: 64 registers changed (64 inputs), 17 new registers, 678 gates copied, 695 new nets
   cone_copy: 30 inputs told apart by 4096 random assignments, 3947 restructured inputs proved equal, 34 not proved

The 64 changed registers are the CSR read data (``response_data[0]`` to
``[63]``), whose read multiplexer gains the new address. An input that is
not proved equal is copied as changed, which costs gates and never
function. The edit (eco/functional_eco.tcl) copies the 678 gates, creates
the 17 new registers as SDFH scan flops clocked from a neighbouring
register's leaf net, reconnects the 64 changed inputs and sweeps 399 gates
left without a load. Every start cell is LOCKED while the detailed placer
places the new cells, so no start cell moves. Of the 714 cells that
the ECO adds in all, 80% lie between x = 147.9 and 163.1 um and y = 32.4
and 53.5 um, the free rows among csr and link_ctrl east of the SRAM island
(doc/plan.rst, Regions). The others reach x = 50.1 and 175.3 um and
y = 22.7 and 104.8 um.

Each new flop is stitched after the nearest core_clk chain flop that is
not the last of its chain, so no chain end or scan port changes. Sixteen
went into chain 12 and one into chain 11, each 0.3 to 1.1 um from its
predecessor. The chain file of the ECO (build/eco1/scan_chains.txt) lists
the new order.

3. Incremental routing
----------------------

The route keeps the wires of every net that the edit did not touch. Four
causes stopped or spoiled it in earlier trials, and each was traced before
the script was changed.

Stale pin access. The routed database keeps the access points that the
routing stage chose and each cell's index into that catalog. New cells have
none, and with the two mixed the router stopped with DRT-1231 on a pin that
no edit touched (1.0's trials, runs/eco_routing.rst) or crashed while
writing the points back (a held-route trial, SIGSEGV in
``io::Writer::updateDbAccessPoints``). The route now clears the catalog of
every cell before it runs, so that pin access is computed afresh (3.5
minutes at six threads). No shape changes. The crash came back once in a
pass that kept the first route's points, and DRT-1231 on pins whose old
joint lies away from their access points (below).

Markers of the signed-off wires. Read back in a new session, the router's
own check finds about 700 markers on the signed-off 1.0 wires (end-of-line
keep-out and spacing on M2 to M5, most on one net alone), which neither
sign-off's routing check nor the kit's DRC deck finds. The router rips up
every net near such a marker, clock roots among them, and its first
iteration sweeps the whole die (15 minutes and 20 to 33 GB at eight
threads). The route therefore holds every untouched net as special wiring
while the router runs: its shapes become fixed obstacles, and only the open
nets are routed. The first iteration then took under two minutes at about
8 GB.

Held wires cleared. The router clears the wires of special nets when it
writes its result: in trial t1, 54,107 nets were held and only 1,047 had
wires after the first attempt. Each held net's wire is now detached while
the router runs and attached again after, and its global-route guides are
kept aside and restored.

Shorts at new pins and stored guides. With only the edited nets open, the
router left 45 markers after eight iterations (t1), 37 of them shorts on
M2 at a new cell's pin against a held wire::

   violation type: Short
           srcs: net:_28383_ net:eco1_net_625
           bbox = (157.8910, 42.3000) - (157.9910, 42.3180) on Layer M2

Releasing those nets for a second attempt stopped the router on their
guides, which are those stored with the 1.0 database::

   [ERROR DRT-0218] Guide is not connected to design for net _28535_

and an incremental global route does not renew the guides of a net whose
pins are unchanged (RSZ-0074 on ``_29520_``, found route to 1 of 4 pins).
The edit now also reroutes each start net whose M1 or M2 wires pass within
40 nm of a new cell's pin (297 nets; 30 of the 34 start nets in t1's
markers are among them), and a full global route gives every net new
guides after the edit. Held nets keep their wires whatever their guides.

With these changes the first attempt of run eco1a routed all 1,381 open
nets with no marker in 8.7 minutes, the pin access included::

   [INFO DRT-0199]   Number of violations = 0.
   route: attempt 1 left 0 new markers on 0 nets

Corner spacing against held wires. Sign-off then failed eco1a's routing
check with 115 corner-spacing misses on M2 and M3 and 7 end-of-line misses
on M4, and the DRC deck found 9 corner-to-corner misses in the windows that
it sampled, each between a net that the ECO routed and a held one::

   fail rules/Corner_Spacing/M3: 72 in .../routing/violations.txt: _00022_ and _00026_ at 154.359 42.901 um, ...
   fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (155.26, 79.24) ...

The router does not report those rules against special wiring, so it
reported none of them. In run eco1b every net with a wire in
a 2 um bin that an open net's guides reach, or in a bin beside one, keeps
its wire as a routed net (14,802 nets), and only the 39,049 nets away from
the open nets are held. The router then checks and repairs the ECO's
region with its full rules, and rips up there whatever it finds, the
markers of the read-back 1.0 wires included.

The layouts of eco1a and eco1d are in runs/eco1a_final.png and
runs/eco1d_final.png. The table below gives the
router's passes of trial t1 (every untouched net
held, before the pin-neighbour nets were added), run eco1a and run eco1b.

======  ================================  =======================================  =========================
Run     Nets routed                       Markers after each pass                  Outcome
======  ================================  =======================================  =========================
t1      1,084 (edited nets only)          906, 400, 298, 102, 77, 65, 55, 55, 45   45 markers, retry stopped
                                                                                   on DRT-0218
eco1a   1,381 (with 297 pin neighbours)   1,848, 413, 364, 21, 4, 4, 0             clean in 8.7 minutes
eco1b   1,381, 14,802 kept as routed      2,224, 295                               DRT-1231 in the third
                                                                                   pass, 25 minutes in
======  ================================  =======================================  =========================

Trial eco1b stopped on a pin that its own rip-up left without access::

   [ERROR DRT-1231] Pin response_address\[6\]_reg/SE does not have access point

The retry of the route script did not catch it, since the router's
message to Tcl holds only the code and not the pin. The change was taken
back, and eco1a's route is the one committed. Its corner-spacing misses
stay open (section 7).

Trial f1 then started from eco1a's routed database, removed the wires of
the 211 nets named in sign-off's 122 routing misses and routed them with
eco1b's script, which kept 13,154 nets beside them as routed nets. The
router's passes left 1,159 and then 97 markers, and the third pass
stopped on the same pin as eco1b::

   [ERROR DRT-1231] Pin response_address\[6\]_reg/SE does not have access point

Both stops, and those of 1.0's trials (runs/eco_routing.rst), are on the
scan enable pin of an SDFH flop in a region where the router rips up
routed nets. The cause is traced below.

The router's own check. Read back in a session of its own, eco1a's routed
database gives 822 markers in the router's check (``drt::check_drc``). Of
them, 122 lie between a net that the ECO routed and another wire, and these
are sign-off's 122 routing misses, each at its place. The other 700 are
markers of one net alone and markers between read-back 1.0 wires, which
sign-off does not report. The ECO stage now runs that check after each
route in a session of its own (eco/check_route.tcl) and routes the nets of
its markers again in a pass, until a check finds none (eco/eco1.mk, at most
ten checks). Run in the routing session itself, right after the router, the
check found 3 such markers where the read-back database gave 138, and the
next detailed route in that session stopped (trial r2)::

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Over the routed nets' whole extent the check was killed by the kernel at
30 GB (trial p1, beside a 1.0 route of 21 GB). It therefore runs in tiles of
40 um over the tiles that the routed nets' pins span, 13 tiles in 3.2
minutes at eight threads after the first route of eco1d (about 10 GB at
seven threads in a trial).

Passes with every other net held. Trial p2 routed the 217 nets of the
markers on eco1a's database again with every other net held, as the first
route does. The router ended clean, and the check then found 99 markers on
145 nets, against 138 on 217 before. Held wires hide corner spacing in a
pass as in the first route, so a pass keeps the nets beside the ones that
it routes as routed nets, as eco1b did. A pass also computes the access
points afresh. With those that the first route wrote, the router crashed
writing them back (SIGSEGV in ``io::Writer::updateDbAccessPoints``, first
try of p2).

Joints away from access points. The pin that eco1b and f1 named,
``response_address[6]_reg/SE``, is the scan enable of an SDFH flop, whose
cell has a 1.018 um M2 shape on that pin. The 1.0 wire of its net (net5711)
joins that shape at its west end (x = 144.769 to 144.780 um), while the
pin's access point lies at the east end (x = 145.773 um), both in the 1.0
database and after the access points are computed afresh. The router's
worker takes a pin's access points only inside its own route box, and stops
with DRT-1231 when none is left (``FlexDRWorker::initNet_term_helper``). A
kept net that a worker rips up, with the old joint inside its box and the
access point outside it, stops the router so. Trial p2b stopped the same
way on the D pin of ``u_link_ctrl.base_slot[1]_reg``, whose M2 shape is
0.152 um long, and its retry, which read the pin from the router's log and
released the nets at it, went on. Of the library's cells, only the D and SE
pins of the scan flops and a few inputs of others (NAND3x2, NOR3x2, FAx1,
the clock gates) have an M2 shape. A net on such a pin is now always held
and never kept as a routed net, so the router never rips up a joint away
from an access point. Where a check's marker names such a net, the pass
removes its wire and routes it afresh, to an access point.

Held wires copied by value. The first run with kept nets, eco1c, found
6,400 markers in its first check, 4,546 of them shorts, where eco1a had
138. The wire iterator returns its own shape object, which changes at each
step, and the rewritten hold had kept that object instead of its values, so
every held net was held by its last shape alone (trial p2b ran with that
fault too). The hold now copies each shape's layer and coordinates. The
check failed that run, as it should.

A corner that the router does not report. In run eco1d the checks found
138, 31, 17, 5 and 1 markers after the first route and passes 1 to 4, and
the same single marker after passes 5 and 6, between two nets that both
passes routed::

   violation type: Corner Spacing
           srcs: net:net5389 net:_30633_
           bbox = (147.6180, 50.0810) - (147.6360, 50.0890) on Layer M3

The two nets end in VIA23 cuts on neighbouring M2 and M3 tracks, and the
M3 enclosures of the cuts stand 18 nm apart in x and 8 nm in y, 19.7 nm
corner to corner against the rule's 20 nm. The router reported no marker
there in either pass and routed the two nets alike each time. A check whose
markers name only nets that the check before named now sends back the nets
beside those markers as well (15 nets). The pass after that left 2 markers
on 4 other nets, and the next check found none.

What sign-off found after the passes. The ninth check of eco1d judged the
4 nets of the last pass and found no marker, but sign-off failed eco1d's
routing on 121 misses (9 corner-spacing on M2, 102 on M3 and 2 on M4, 6
end-of-line keep-out and 2 end-of-line spacing on M3 and M4), the DRC deck
found 28 corner-to-corner misses in its windows, and sign-off counted 2,365
nets rerouted against the goal of 2,000 (eco1a: 1,765). The kept nets are
the cause. A net kept along the guides of a long net that a pass routes may
be rerouted by the router, which rips up the read-back 1.0 markers near it,
and a check that judges only the pass's own nets does not see the result.
All 121 misses lie at markers of the router's check on eco1d's database.
Judging every net whose wires differ from the 1.0 database (1,622 nets),
the check counts 59 of them, between a changed net and another wire. The
other 62 lie between two nets whose wires are those of 1.0, such as::

   violation type: Corner Spacing
           srcs: net:_00279_ net:u_replay_buffer.g_bank\[7\].u_sram.read_data\[31\]
           bbox = (120.8700, 68.7110) - (120.8880, 68.7140) on Layer M3

which eco1a's database has as well, while eco1a's sign-off did not report
it. That reading was wrong: the wire of read_data[31] had been rewritten
with a new patch, which the signature of commit 7cd2c69 did not count
(see fixed wires below). The
checks now judge every net that differs from the 1.0 database (commit
7cd2c69). They were run on two databases only, not in a stage: on eco1d's
(59 markers on 83 nets) and on eco1a's route (1,359 changed nets, 138
markers on 217 nets, as eco1d's first check). A pass that keeps nets must
also keep fewer of them, nearer to its markers, so that it reroutes fewer
nets; that was not tried. Trial p3 held instead the 160 nets of the
read-back 1.0 markers in the 13 tiles of the first check (a draft, not
committed). Its pass of eco1a's 217 marker nets kept 9,063 nets, 45 fewer
than eco1d's first pass, and left 1,588 nets that differ from 1.0 and 73
markers on 100 of them, so those markers are not the main cause of the
spread.

The table below gives the router's passes of the runs and trials of this
work.

=======  =====================================  ======================================  ===========================
Run      Nets routed                            Markers of the check after each route   Outcome
=======  =====================================  ======================================  ===========================
r2       1,381, every other net held            3 in the routing session                DRT-0053 in the next route
p2       217 of eco1a's check, others held      99 on 145 nets                          no convergence
p2b      266, 13,041 kept (faulty hold)         none, stopped                           DRT-1231 on a D pin, retry
eco1c    1,381 (faulty hold)                    6,400 on 2,639 nets                     stopped by hand
p3       217, 9,063 kept, 160 held by marker    73 on 100 nets (all changed nets)       one pass, 15.5 minutes
eco1d    1,381, then 217, 42, 22, 6, 2, 2,      138, 31, 17, 5, 1, 1, 1, 2, 0           clean after the ninth check
         15 and 4 in passes 1 to 8
=======  =====================================  ======================================  ===========================

Fixed wires (trials a to i, commit 2c2ddb8 and scripts outside the
repository). The 62 sign-off misses of eco1d between "unchanged" nets were
not between 1.0 wires. Sign-off writes each net's wire as DEF, and
read_data[31] of SRAM bank 7 there carries an M3 patch that the 1.0
database does not have::

   NEW M3 ( 120861 68748 ) RECT ( -9 -34 9 -17 ) ;

The router had rerouted the net along its 1.0 path and added the patch,
which is 3 nm from a via enclosure of ``_00279_``. The check's wire
signature summed path shapes only and so missed it. It now sums the wire's
whole data, patches included. On eco1d's database the corrected check
judged 1,966 changed nets (1,622 before) and found all 121 sign-off
misses at their places among its markers.

The router's reader marks a net fixed when the first path of its wire has
the FIXED type, and it then neither rips the net up nor writes it back,
while it still checks new wires against it with every rule. The type was
set by reading each kept net's DEF statement back with FIXED in place of
ROUTED, and the same statement with ROUTED restored it after the route.
On the 1.0 database, 27,460 nets read back so gave the same wire data,
entry for entry. The table below gives the trials on eco1d's edited
database, each of one route session.

=======  =============================================  =======  ===========================================================
Trial    Nets near the open nets                        Threads  Result
=======  =============================================  =======  ===========================================================
a        all 53,851 routed nets kept as routed nets     4        first iteration unfinished after 13 minutes, 19 GB; stopped
b        14,802 kept as routed nets, the rest held      6        first iteration 7.6 minutes; DRT-1231 on
                                                                 response_address[6]_reg/SE in the third
c        as b, two iterations                           4        1,666 nets changed, 302 markers (check)
e        14,802 fixed, the rest held                    6        DRT-1231 on the same pin in the third iteration
f        10,808 fixed (guide bins without margin),      6        21 minutes; 1,367 nets changed, 228 markers, 4 of
         two iterations                                          them corner spacing (check)
g        pass over f's 105 marker nets, two iterations  6        14 minutes; 188 markers (check)
h        as f, eight iterations, SE nets held           7        DRT-1231 on u_link_ctrl.base_slot[1]_reg/D, third
                                                                 iteration
i        as h, 2,447 nets held whose joint on an M2     7        DRT-1231 on row_data[28]_reg/SI of lane 0 and on
         pin misses its access point                             response_address[6]_reg/SE, third iteration
=======  =============================================  =======  ===========================================================

Fixed wires cured the corner-spacing misses against held wires (4 in f
against 138 after eco1d's first route), but the router stops in its third
iteration, the first whose workers are offset by five gcells, on a pin of a
fixed net whose wire joins the pin's M2 shape away from the access points
that the router computes. Two iterations are safe and leave the route
unfinished: the 228 markers of f are mostly end-of-line keep-out and
shorts between the new nets, and a pass over their nets cut them to 188
only. The held nets of trial i were judged by the preferred access point
alone, which missed net5711 at response_address[6]_reg/SE. These scripts
were not committed; commit 59ff6e1 takes their fixed wires, with the nets
on M2 pins held (below).

Fixed wires with held M2 pins (trial j, commit 59ff6e1). The router's
worker reads, for every net with wires in its route box, the pins that
those wires join inside the box, and takes each pin's access points that
lie inside the box; a pin with none stops the router with DRT-1231
(``FlexDRWorker::initNets_searchRepair`` and ``initNet_term_helper``).
It does so for fixed nets as for routed ones, in every worker that holds a
marker from the second iteration on. Fixing a net thus does not keep the
router from stopping on it, while special wiring is read as obstacles
only. The route now fixes the nets near the open nets, as in trial f,
except those that reach a pin with an M2 shape, which it holds as special
wiring as eco1d did. Trial j ran the route so on eco1d's edited database
at eight threads::

   route: 1381 nets to route
   route: 7506 nets beside them fixed, 46345 held as special wiring (3302 of them near, on M2 pins)
   [INFO DRT-0199]   Number of violations = 2071.
   [INFO DRT-0199]   Number of violations = 246.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   route 1056 s

The third iteration, in which trials e, f, h and i stopped, ran on 246
markers without a stop, and the router ended clean in 17.6 minutes. The
check then found 44
markers against other wires on 37 changed nets, against 138 after eco1d's
first route. Of them, 34 were corner spacing between a changed net and a
held net on an M2 pin, which the router does not see. Such a held net now
goes back to the pass with the changed net beside it, and loses its 1.0
wire.

Run eco1e took the same path, check for check, since its edit gave the
same 1,381 open nets and the route the same counts. The table below gives
its route, checks and passes, with the end time of each session.

=========  =================================  ==================================  ======================  ========
Session    Nets routed                        Router's violations per iteration   Check after it          Ends
=========  =================================  ==================================  ======================  ========
edit       none                               none                                none                    15:53:30
route      1,381; 7,506 fixed, 3,302 near     2,071, 246, 126, 3, 0               44 markers on 65 nets   16:10:53
           ones on M2 pins held
pass 1     65; 5,068 fixed                    258, 11, 13, 3, 3, 0                8 markers on 12 nets    16:28:13
pass 2     12; 2,061 fixed                    47, 0                               3 markers on 2 nets,    16:39:20
                                                                                  repeated
pass 3     15, with the nets beside the       29, 0                               none                    16:50:15
           repeated markers; 1,633 fixed
=========  =================================  ==================================  ======================  ========

Each check took 3.2 to 3.3 minutes.
The three markers that repeated were corner spacing on M2 between VIA12
and VIA23 enclosures of a changed net and of a fixed net beside it, 8 nm
apart in x and 18 nm in y, for example::

   violation type: Corner Spacing
           srcs: net:_15764_ net:_48940_
           bbox = (166.9550, 39.8880) - (166.9630, 39.9060) on Layer M2

The router reported neither while it routed _15764_ against the fixed
wires of _48940_, in two passes. The rule for repeated markers then sent
both nets back with the 11 nets beside the markers, among them the clock
net ``clknet_3_4_0_core_clk_regs``, and the pass after that left none. The
final check judged 1,402 nets that differ from the 1.0 database, and
sign-off counted 1,804 nets rerouted (section 5).

4. Rounds on extracted parasitics
---------------------------------

Each round extracts the routed database in a session of its own and times
both modes at SS and FF on the result, as the 1.0 ECO stage does. Round 1
of eco1a found one slew miss, which repair_design mended with 4 buffers
on two nets; their 7 nets were routed with the others held, with no
marker. Round 2 found no miss, and the stage ended::

   eco1: round 1, setup 79.8 ps, hold 4.2 ps, 1 slew and 0 capacitance misses
   eco1: round 2, setup 79.9 ps, hold 5.1 ps, 0 slew and 0 capacitance misses
   eco1 stage: 860 s

In run eco1d the edit repaired the new nets as in eco1a (710 cells added
in all), and after the route's checks round 1 found no miss::

   eco1: round 1, setup 79.4 ps, hold 2.4 ps, 0 slew and 0 capacitance misses

The ECO stage of eco1d took about 100 minutes of sessions on eight threads,
most of them in the passes (18, 15, 10, 10, 7, 8 and 6 minutes) and the
checks (3.2 minutes after the first route, under a minute after the small
passes). That excludes a pass that the committed rule skips and the time
between the make run and the hand continuation (113 minutes from the edit to
the end of round 1). The goal of 30 minutes is missed.

In run eco1e round 1 found no miss either, and the stage ended::

   eco1: round 1, setup 83.1 ps, hold 3.9 ps, 0 slew and 0 capacitance misses
   eco1: round 1, no miss, database written back without an edit
   eco1 stage: 3757 s

The stage took 62.6 minutes on eight threads, all of it in one make run:
the edit under a minute, the route 17.4, the three passes 14.1, 7.9 and
7.7, the four checks 3.2 each, and round 1 1.5. The first pass ran beside
a CI run of four threads. The goal of 30 minutes is missed. Each pass
spends most of its time in pin access and in the router's first two
iterations, which cover the whole die however few nets are open: pass 2
took 2.6 minutes for pin access and 2.4 and 2.2 for the two iterations,
for 12 nets.

The edit itself had repaired the new nets on global-route parasitics with
the start cells and untouched nets held (4 slew buffers and 11 hold
buffers). Its own timing read hold -25.5 ps on paths of the 1.0 database
that the extraction of round 1 put at +4.2 ps or more.

5. Results
----------

Run eco1e signs off. ``make signoff`` ended with both configurations
passing and every own script passing on both final databases::

   SIGNOFF PASS argyle_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS argyle_ser_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in both, and signoff/pending is empty. In the ECO's
sign-off, frozen passed against the 1.0 final database (ports, pins, pin
order, outline, placement and clock tree, with the exceptions of the
configuration), equivalence against the resynthesized patched netlist,
routing and DRC with no miss, slack in both modes at SS, TT and FF, and
the goals::

   PASS  goals        4 of 4 items passed, 0 s
           note: cells_added = 710, with no bound
           note: cells_removed = 399, with no bound
           note: cells_moved = 0, with no bound

with 1,804 nets rerouted against the goal of at most 2,000. Its record
check passed against the row that the ``--record`` run beside it wrote
into runs/signoff.csv; that run also ended ``SIGNOFF PASS
argyle_ser_eco1: 29 passed`` (record not applicable, since it writes the
row). The project's own scripts on the ECO's sources, final database,
netlist and chains::

   PASS  xstate  no unknown output in 6001 core cycles after reset (rtl)
   PASS  gray_bus  worst bus delay 158.1 ps (limit 500), worst spread 53.5 ps (limit 150), 0 of 20 bus-corners over
   PASS  clock_tree  worst skew 36.4 ps (limit 80), worst insertion 258.9 ps (limit 350), 0 of 12 domain-corners over
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns
   PASS  cell_mix  SLVT 5.72%, aspect 1.5002, utilization 51.70% on build/flow/placed.odb
   PASS  scan_shift  16 chains, 10244 flops, every bit at scan_out after its chain's length

and on release 1.0 they gave fin2's figures again (16 chains of 10,227
flops, clock trees 36.8 and 258.9 ps). The table below compares the
sign-off figures of the 1.0 rebuild and of eco1e.

=========================================  ================  ================
Figure (sign-off)                          1.0 rebuild       eco1e
=========================================  ================  ================
Setup, func, SS / FF (ps)                  +71.4 / +315.7    +83.1 / +315.1
Setup, shift, SS / FF (ps)                 +318.5 / +408.5   +318.5 / +408.5
Hold, func, SS / FF (ps)                   +13.7 / +4.6      +13.7 / +3.9
Hold, shift, SS / FF (ps)                  +13.7 / +4.6      +13.7 / +3.9
core_clk skew (ps)                         34.6              34.1
Placed cells                               54,597            54,908
Cell area (um2)                            8,515.5           8,545.4
Wire length (um)                           346,386           350,963
Vias                                       580,984           587,121
Power (mW)                                 56.47             56.51
IR drop                                    1.29% (9.0 mV)    1.29% (9.0 mV)
Cells added / removed / moved              none              710 / 399 / 0
Nets rerouted (goal at most 2,000)         none              1,804
Routing misses at sign-off                 0                 0
ECO stage, eight threads (goal 30 min)     none              62.6 minutes
=========================================  ================  ================

The hand-off views of 1.1 were built from eco1e's final database in the
same clone by ``make eco1-views eco1-check-views`` (17.6 minutes), and
all 55 items of the view check passed, among them::

   PASS  hold_slack               3.912 ps, sign-off 3.912 ps, difference +0.000 ps (at most 0.5)
   PASS  pin_sides_layers         854 pins on their specified edge, place and layer (east M4, north M5, south M5, west M4)
   PASS  model_port_slacks        840 ports, worst setup difference +2.666 ps (scan_in[3], at most 5.0), hold +12.012 ps (scan_out[3], at most 25.0)
   check_views: PASS, logs in build/reports/eco1/views

The layout of eco1e's final database is in runs/eco1e_final.png. The
runs before eco1e are kept below as they were recorded.

Sign-off of eco1d (``make eco1-signoff SIGNOFF_ARGS=--record``) passed
25 checks and failed three::

   SIGNOFF FAIL argyle_ser_eco1 (not signed off): 25 passed; failed: routing, drc, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Routing and DRC failed on the misses of section 3, and goals on 2,365 nets
rerouted. Every other check passed, gate simulation (24 of 24) among them.
The project's own scripts passed on eco1d's database, netlist and chains::

   PASS  clock_tree  worst skew 38.6 ps (limit 80), worst insertion 258.8 ps (limit 350), 0 of 12 domain-corners over
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns
   PASS  scan_shift  16 chains, 10244 flops, every bit at scan_out after its chain's length

with the four-state check, the Gray buses (158.1 and 53.5 ps) and the cell
mix. The hand-off views built from eco1d's final database (``make eco1-views``)
passed ``make eco1-check-views``, with every view slack within 0.05 ps of
the sign-off's and the timing model's port slacks within 2.8 ps for setup
and 19.9 ps for hold.
The record that the run wrote into runs/signoff.csv was not committed,
since the run failed. Sign-off of eco1a (``make eco1-signoff``) passed 26
checks and failed three::

   SIGNOFF FAIL argyle_ser_eco1 (not signed off): 26 passed; failed: routing, drc, record; not applicable: lock, antenna, rebuilt, levels, faults

Frozen, equivalence against the resynthesized netlist, RTL, gate
simulation (24 of 24), bench, coverage, mutants, crossings, slack in both
modes at SS, TT and FF, clocks, electrical, LVS, IR drop and power passed.
Routing and DRC failed on the corner-spacing misses of section 3. The
record check failed since runs/signoff.csv has no row for the ECO, which
only a run with ``--record`` writes; no such run was made on a failing
sign-off. The project's own scripts all passed on the ECO's database,
netlist and chains::

   PASS  gray_bus  worst bus delay 158.1 ps (limit 500), worst spread 53.5 ps (limit 150), 0 of 20 bus-corners over
   PASS  clock_tree  worst skew 36.4 ps (limit 80), worst insertion 258.9 ps (limit 350), 0 of 12 domain-corners over
   PASS  nak_latency  worst at a frame boundary 53.4 ns RTL, 53.4 ns netlist (3 + 15.0 cycles) against 58.4 ns
   PASS  scan_shift  16 chains, 10244 flops, every bit at scan_out after its chain's length

The four-state check and the cell mix passed as well. The hand-off views
of 1.1, built from eco1a's final database (``make eco1-views``), passed
``make eco1-check-views``::

   PASS  hold_slack               5.100 ps, sign-off 5.100 ps, difference -0.000 ps (at most 0.5)
   PASS  model_port_slacks        840 ports, worst setup difference +2.666 ps (scan_in[3], at most 5.0), hold +12.012 ps (scan_out[3], at most 25.0)
   check_views: PASS, logs in build/reports/eco1/views

The views were made with the flow's view targets on eco1a's database
(``make views VIEWS=build/eco1/views ...``), since the ECO's input copies
were newer than its stamps after trial eco1b and make would have rebuilt
the ECO first. The table below
compares the sign-off figures of the 1.0 rebuild, of eco1a and of eco1d.

==========================================  ================  ================  ================
Figure (sign-off)                           1.0 rebuild       eco1a             eco1d
==========================================  ================  ================  ================
Setup, func, SS / FF (ps)                   +71.4 / +315.7    +79.9 / +315.8    +79.4 / +314.1
Setup, shift, SS / FF (ps)                  +318.5 / +408.5   +318.5 / +408.5   +318.5 / +408.5
Hold, func, SS / FF (ps)                    +13.7 / +4.6      +13.7 / +5.1      +13.7 / +2.4
Hold, shift, SS / FF (ps)                   +13.7 / +4.6      +13.7 / +5.1      +13.7 / +2.4
core_clk skew (ps)                          34.6              34.1              36.2
Placed cells                                54,597            54,912            54,908
Cell area (um2)                             8,515.5           8,545.7           8,545.4
Wire length (um)                            346,386           351,064           351,059
Power (mW)                                  56.47             56.51             56.51
IR drop                                     1.29% (9.0 mV)    1.29% (9.0 mV)    1.29% (9.0 mV)
Cells added / removed / moved               none              714 / 399 / 0     710 / 399 / 0
Nets rerouted (goal at most 2,000)          none              1,765             2,365
Routing misses at sign-off                  0                 122               121
ECO stage, eight threads (goal 30 minutes)  none              14.3 minutes      about 100 minutes
==========================================  ================  ================  ================

Sign-off counts 1,765 nets rerouted against the goal of at most 2,000; the
route script routed 1,388 nets (1,381 in the route and 7 in round 1), and
sign-off counts as well the nets whose pins the edit changed. The ECO
stage (``make eco1``) took 860 s, 14.3 minutes, on eight threads, within
its 30 minutes; the cone comparison before it (``make eco1-plan``) took 5.8
minutes and the synthesis of the patched RTL about 20, beside the 1.0
build. The worst setup path
of 1.0 (request_bank to selected_data in the replay buffer) gained 8.5 ps.
Neither its cells nor its sizes changed; the 297 rerouted neighbour nets
and the new loads are the likely cause, which was not traced.

6. Worst paths by class
-----------------------

``make eco1-path-class-report`` (scripts/path_class_report.tcl) times the
final database of eco1e in functional mode with its extracted SPEF, setup
at SS and hold at FF, each corner in a session of its own, and gives the
worst path of each class (3.2 minutes). The same script on the final
database of the 1.0 rebuild gave the figures in the last column. Every
class has a path, and none has negative slack. The table below gives the
1.1 paths.

=====================  =====  ==========================================  ==========================================  ==========  ==========
Class                  Check  Start                                       End                                         1.1 (ps)    1.0 (ps)
=====================  =====  ==========================================  ==========================================  ==========  ==========
core_clk reg to reg    setup  deskew_locked_reg                           g_lane[3].u_lane_fifo.read_entry[6]_reg/D   +83.1       +71.4
core_clk reg to reg    hold   u_link_ctrl.check_nak[0]_reg                u_csr.replay_timeout_count[7]_reg/SI        +3.9        +5.6
SRAM read              setup  g_bank[3] SRAM clk                          u_replay_buffer.selected_data[60]_reg/D     +170.2      +179.3
SRAM read              hold   g_bank[2] SRAM clk                          u_replay_buffer.selected_data[7]_reg/D      +217.7      +217.5
SRAM inputs            setup  next_frame_stored_reg                       g_bank[0] SRAM ce_in                        +250.3      +248.4
SRAM inputs            hold   u_framer.write_data[61]_reg                 g_bank[6] SRAM wd_in[61]                    +4.7        +4.6
Port inputs            setup  stream_in[173]                              u_stream_pipe.stage_one[173]_reg/D          +197.1      +197.2
Port inputs            hold   lane0_data[36]                              g_lane[0].u_lane_rx.data_register[36]_reg   +9.1        +9.1
Port outputs           setup  stream_out[153]_reg                         stream_out[153]                             +230.6      +230.3
Port outputs           hold   stream_out[85]_reg                          stream_out[85]                              +30.3       +30.0
Crossings, max delay   setup  u_bc_fifo write pointer data_in[3]_reg      u_bc_fifo first_stage[3]_reg/D              +318.5      +318.5
=====================  =====  ==========================================  ==========================================  ==========  ==========

The figures of eco1a's final database, recorded here before, were within
8.1 ps of these in every class (SRAM read setup +178.2 ps there).

What limits each class, from the report's breakdown of eco1e:

* core_clk register to register, setup: 14 stages of logic (802.2 ps of
  cells, 40.3 ps of wire) from the deskew lock into a lane buffer's read
  entry, with the capture clock 41.7 ps earlier than the launch clock.
  The path of 1.0 (request_bank to selected_data[52], +71.4 ps) reads
  better in 1.1; no cell on it changed, and the cause was not traced.
* core_clk register to register, hold: a scan-stitch path into the SI pin
  of a new register, one flop to the next with 46.0 ps of data path
  against 37.3 ps of clock skew. The SDFH cells' Liberty checks SI in
  every mode.
* SRAM read: the SRAM's clock-to-output (239.8 ps of the 747.4 ps data
  path at SS) and the replay buffer's read multiplexer.
* SRAM inputs, setup: the chip enable's 9 stages against the SRAM's 50 ps
  setup. Hold: the SRAM's 50 ps hold on its write data, with the framer's
  register 23.3 ps earlier on the clock tree than the SRAM pin.
* Port inputs and outputs: the specification's budgets (550 ps on
  stream_in and stream_out) and, at FF, the hold buffers on the lane data
  inputs.
* Crossings: the Gray write pointer of the back-channel buffer, 158.1 ps
  against the 500 ps bound.

7. Weaknesses
-------------

The items below are open.

* The ECO stage took 62.6 minutes in eco1e against its goal of 30
  (section 4). The goal is not a sign-off figure, and the miss is listed
  here. Each pass pays for pin access and two iterations over the whole
  die; the passes were not shortened.
* The route stops if a fixed net's old joint lies away from its pin's
  access points on any pin other than one with an M2 shape. No such stop
  was seen in trial j or in eco1e, but only the M2 pins were judged, by
  the cell's pin shapes and not by each joint (section 3). The router has
  no Tcl view of a pin's full list of access points, so the exact test was
  not written.
* Three markers between VIA12 and VIA23 enclosures, 8 by 18 nm apart,
  were not reported by the router in two passes and went only after the
  nets beside them were routed again (section 3). The router's own check
  in a separate session is what finds them; it runs after each route.
* A held net on an M2 pin that meets a changed net in a check loses its
  1.0 wire, and so do the nets beside a repeated marker, a core_clk leaf
  net among them in eco1e. Each is judged by sign-off as a rerouted net
  (1,804 against 1,381 routed by the route).
* The edit's pre-route repair sees hold misses on global-route
  parasitics that extraction does not show (-25.5 ps against +4.2 ps), so
  its hold repair cannot be judged there. The rounds after the route judge
  the extracted result.
* cone_copy.py copies the 34 register inputs that Yosys did not prove equal
  within its limits as changed (all among the 64 CSR read-data inputs).
* The setup gain of 1.0's worst path in the ECO runs (+71.4 to +83.1 ps
  in eco1e) was not traced.
* eco/repair_round.tcl repeats much of flow/eco.tcl, which stays as it is
  with the frozen 1.0 flow.
* The release run reused the 1.0 stages of a clean clone of commit 2c2ddb8
  and the ECO's synthesis and plan from commit 0d2f47c in the same clone
  (section 1). A single ``make signoff`` from a clean checkout of the
  release commit, 1.0 included, was not run; its 1.0 part takes about 175
  minutes and the ECO part, with its synthesis and plan, about 150 more.
