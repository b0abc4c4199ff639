.. ----------------------------------------------------------------------
.. full_signoff_routed1.rst
.. Logic and deck groups of sign-off on the first routed run
.. ----------------------------------------------------------------------

==================================================
Logic and deck groups on the first routed database
==================================================

1. Runs
-------

The first routed run (routed-1, RTL of commit a33c1f1) had been signed off
for its timing and layout groups only. The remaining groups were then run
on the same database::

   signoff run signoff/argyle_ser.toml --only gatesim,equiv,rtl,structure,crossings,drc,lvs,...

Gate-level simulation (22 of 22 items), equivalence of the final and the
synthesized netlist, structure and size passed. Crossings, rtl, DRC and LVS
failed, each for a reason of its own, as below.

2. Router patches lost before the final write
---------------------------------------------

The deck and the layout trace failed together::

   fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 2.277 um, ...
   fail rule/V1.M2.EN.2: 16279 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M3.S.6: 1027 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/M2.S.6: 178 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

The ECO stage extracted parasitics and then wrote its database, and
extract_parasitics drops the detailed router's patches. The database that
reached the GDS therefore missed the patch metal that the router had added
for minimum area and via enclosure, which is also the cause of the 14,732
router-checker markers of the first pass. Extraction now runs in a session
of its own (flow/extract.tcl), and the ECO stage reads its SPEF and writes
the database unextracted. The same routed database taken through the new
ECO and final stages was then checked again::

   PASS  lvs          7 of 7 items passed, 163 s
   PASS  drc          3 of 3 items passed, 375 s
   FAIL  routing      5 of 6 items passed, 426 s
           fail pending/*: nothing fails under the pending row argyle_ser:routing: remove the row

The routing check found no marker, so its pending row was removed. The DRC
deck ran on 59 of the die's 294 windows, as the sign-off draws them for a
die of this size.

3. Crossings
------------

With no [[crossing]] entry, the check listed 3,694 crossings. Entries were
added for the reset ports (reset scheme, functional mode), the reset
handshake flags of the elastic buffers, the Gray write and read pointers
(synchronizer, with the side's retimed reset as a clear of the second
stage) and the buffer rows (qualified). Synthesis merges the top bit of
each binary read count with the equal top bit of its Gray code, so the
read-pointer entry names the binary registers too. On the same netlist the
check then passed, 7 of 7 items.

4. RTL against the final netlist
--------------------------------

The rtl check found twelve registers whose next state differed from the
RTL::

   fail registers: 12 of 10580 registers' next states differ from the RTL: dac_code[104], dac_code[112], ...
   note: 12 registers of the RTL have no partner: u_tx_fir.gen_position[1].u_second_tree.gen_level[0].rows[36], ...

Every tap product of the FIR is even, so bit 0 of each position's sum is
bit 0 of the level offset, and the pipeline register that carried it held
the same value in the four positions of a tap copy. Synthesis merged those
four registers into one. Without a reset, the copies can differ in a start
state, so the check could not pair them. The trees now add the upper 11
bits of each sum, and bit 0 runs in two registers for each tap copy (commit
93bad5b). The bench passed bit-exact on the changed RTL, and synthesis kept
10,259 flops.

5. Open
-------

The changed RTL and flow were taken to GDS from a clean checkout in the
second routed run, whose record is second_routed_pass.rst.
