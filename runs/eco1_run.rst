.. ----------------------------------------------------------------------
.. eco1_run.rst
.. ECO 1 run on the routed 1.0 database
.. ----------------------------------------------------------------------

=====================================
ECO 1 run on the routed 1.0 database
=====================================

1. Run
------

Run eco1 adds the REPLAY_TIMEOUTS counter (register 0x0B) to the routed
database of release 1.0. It was built in a clone of commit @COMMIT@ with an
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
inputs changed.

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
places the new cells, so no start cell moves. @PLACEMENT@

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

With these changes the first attempt routed all @ROUTED_FIRST@ open nets
with no marker::

   [INFO DRT-0199]   Number of violations = 0.
   route: attempt 1 left 0 new markers on 0 nets

The table below gives the router's passes of t1 and of run eco1.

@ROUTE_TABLE@

4. Rounds on extracted parasitics
---------------------------------

@ROUNDS@

5. Results
----------

@RESULTS@

6. Weaknesses
-------------

@WEAKNESSES@
