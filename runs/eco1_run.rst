.. ----------------------------------------------------------------------
.. eco1_run.rst
.. ECO 1 run on the routed 1.0 database
.. ----------------------------------------------------------------------

=====================================
ECO 1 run on the routed 1.0 database
=====================================

1. Run
------

Runs eco1a and eco1b add the REPLAY_TIMEOUTS counter (register 0x0B) to
the routed database of release 1.0. Both were built in a clone of commit 9025c5f with an
empty HOME and eight threads. The clone first rebuilt release 1.0 from
committed files by ``make final`` and signed it off by ``make signoff-1.0``,
which ended::

   SIGNOFF PASS argyle_ser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passing against runs/signoff.csv and the project's
own scripts giving fin2's figures to the last digit (setup +71.4 ps, hold
+4.6 ps, Gray buses 158.1 and 53.5 ps, clock trees 36.8 and 258.9 ps, NAK
53.4 ns, 16 chains of 10,227 flops). The ECO stages then ran by ``make
eco1-final``, and the ECO was signed off by ``make eco1-signoff``. The
clone was fast-forwarded between ECO attempts as the stage scripts were
corrected (section 3); the 1.0 stages did not rerun, since none of their
inputs changed. Run eco1a, with the ECO scripts of commit b9b2a14 (those
of the release commit), held every untouched net while the router ran,
and its sign-off failed on corner spacing (section 3). Trial eco1b kept
the nets beside the open ones as routed nets and stopped in the router's
third pass. The release is eco1a's database.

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
minutes at six threads). No shape changes. Neither DRT-1231 nor the crash
came back in the runs after.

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

The router checks those rules between routed nets but not against special
wiring, so it reported none of them. In run eco1b every net with a wire in
a 2 um bin that an open net's guides reach, or in a bin beside one, keeps
its wire as a routed net (14,802 nets), and only the 39,049 nets away from
the open nets are held. The router then checks and repairs the ECO's
region with its full rules, and rips up there whatever it finds, the
markers of the read-back 1.0 wires included.

The layout of eco1a is in runs/eco1a_final.png. The table below gives the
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
routed nets. Why that pin loses its access was not traced.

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

The edit itself had repaired the new nets on global-route parasitics with
the start cells and untouched nets held (4 slew buffers and 11 hold
buffers). Its own timing read hold -25.5 ps on paths of the 1.0 database
that the extraction of round 1 put at +4.2 ps or more.

5. Results
----------

Sign-off of eco1a (``make eco1-signoff``) passed 26 checks and failed
three::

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
compares the sign-off figures of the 1.0 rebuild and of eco1a.

==========================================  ================  ================
Figure (sign-off)                           1.0 rebuild       eco1a
==========================================  ================  ================
Setup, func, SS / FF (ps)                   +71.4 / +315.7    +79.9 / +315.8
Setup, shift, SS / FF (ps)                  +318.5 / +408.5   +318.5 / +408.5
Hold, func, SS / FF (ps)                    +13.7 / +4.6      +13.7 / +5.1
Hold, shift, SS / FF (ps)                   +13.7 / +4.6      +13.7 / +5.1
core_clk skew (ps)                          34.6              34.1
Placed cells                                54,597            54,912
Registers                                   10,259            10,276
Cell area (um2)                             8,515.5           8,545.7
Wire length (um)                            346,386           351,064
Power (mW)                                  56.47             56.51
IR drop                                     1.29% (9.0 mV)    1.29% (9.0 mV)
Cells added / removed / moved               none              714 / 399 / 0
Nets rerouted                               none              1,765
==========================================  ================  ================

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
final database of eco1a in functional mode with its extracted SPEF, setup
at SS and hold at FF, each corner in a session of its own, and gives the
worst path of each class. The same script on the final database of the
1.0 rebuild gave the figures in the last column. Every class has a path,
and none has negative slack. The table below gives the 1.1 paths.

=====================  =====  ==========================================  ==========================================  ==========  ==========
Class                  Check  Start                                       End                                         1.1 (ps)    1.0 (ps)
=====================  =====  ==========================================  ==========================================  ==========  ==========
core_clk reg to reg    setup  deskew_locked_reg                           g_lane[3].u_lane_fifo.read_entry[6]_reg/D   +79.9       +71.4
core_clk reg to reg    hold   u_link_ctrl.check_nak[0]_reg                u_csr.replay_timeout_count[7]_reg/SI        +5.1        +5.6
SRAM read              setup  g_bank[3] SRAM clk                          u_replay_buffer.selected_data[60]_reg/D     +178.2      +179.3
SRAM read              hold   g_bank[2] SRAM clk                          u_replay_buffer.selected_data[7]_reg/D      +217.9      +217.5
SRAM inputs            setup  next_frame_stored_reg                       g_bank[0] SRAM ce_in                        +249.9      +248.4
SRAM inputs            hold   u_framer.write_data[14]_reg                 g_bank[2] SRAM wd_in[14]                    +8.4        +4.6
Port inputs            setup  stream_in[173]                              u_stream_pipe.stage_one[173]_reg/D          +199.0      +197.2
Port inputs            hold   lane0_data[36]                              g_lane[0].u_lane_rx.data_register[36]_reg   +9.1        +9.1
Port outputs           setup  stream_out[153]_reg                         stream_out[153]                             +228.5      +230.3
Port outputs           hold   stream_out[85]_reg                          stream_out[85]                              +29.9       +30.0
Crossings, max delay   setup  u_bc_fifo write pointer data_in[3]_reg      u_bc_fifo first_stage[3]_reg/D              +318.5      +318.5
=====================  =====  ==========================================  ==========================================  ==========  ==========

What limits each class, from the report's breakdown:

* core_clk register to register, setup: 14 stages of logic (805.5 ps of
  cells, 40.3 ps of wire) from the deskew lock into a lane buffer's read
  entry, with the capture clock 41.6 ps earlier than the launch clock.
  The path of 1.0 (request_bank to selected_data[52], +71.4 ps) reads
  better in 1.1; no cell on it changed, and the cause was not traced.
* core_clk register to register, hold: a scan-stitch path into the SI pin
  of a new register, one flop to the next with 45.7 ps of data path
  against 36.1 ps of clock skew. The SDFH cells' Liberty checks SI in
  every mode.
* SRAM read: the SRAM's clock-to-output (239.8 ps of the 739.3 ps data
  path at SS) and the replay buffer's read multiplexer.
* SRAM inputs, setup: the chip enable's 9 stages against the SRAM's 50 ps
  setup. Hold: the SRAM's 50 ps hold on its write data, with the framer's
  register 13.5 ps earlier on the clock tree than the SRAM pin.
* Port inputs and outputs: the specification's budgets (550 ps on
  stream_in and stream_out) and, at FF, the hold buffers on the lane data
  inputs.
* Crossings: the Gray write pointer of the back-channel buffer, 158.1 ps
  against the 500 ps bound.

7. Weaknesses
-------------

The items below are open.

* Routing and DRC of eco1a fail on 115 corner-spacing misses on M2 and M3
  and 7 end-of-line misses on M4 (sign-off's routing check), and 9
  corner-to-corner misses in the DRC deck's sampled windows, between ECO
  wires and held wires. The cause is known: the router does not check
  those rules against special wiring. The remedy tried in eco1b (nets
  beside the open nets kept as routed nets) stopped with DRT-1231 and was
  taken back, and trial f1, which routed only the misses' 211 nets the
  same way, stopped on the same scan enable pin. Tracing that pin's loss of
  access is the next step.
* The ECO has no row in runs/signoff.csv, so its record check fails.
* ``make signoff`` from a clean checkout was not run end to end at the
  release commit. The 1.0 stages, the ECO stages and both sign-offs ran in
  one clone, fast-forwarded between the ECO's attempts (section 1).
* The edit's pre-route repair sees hold misses on global-route
  parasitics that extraction does not show (-25.5 ps against +4.2 ps), so
  its hold repair cannot be judged there. The rounds after the route judge
  the extracted result.
* The route script's retry reads the pin of a DRT-1231 stop from the
  router's Tcl message, which holds only the code; a DRT-1231 therefore
  fails the stage instead of starting a retry.
* cone_copy.py copies the 34 register inputs that Yosys did not prove equal
  within its limits as changed (all among the 64 CSR read-data inputs).
