.. ----------------------------------------------------------------------
.. check_floorplan_macro_in_channel.rst
.. Floorplan check on an SRAM moved into a pin channel
.. ----------------------------------------------------------------------

Floorplan check on an SRAM moved into a pin channel
===================================================

1. Purpose
----------

The floorplan and scan check (``scripts/check_floorplan.tcl``) is run once
on a placed database that breaks the floorplan, to see it fail. The bad
database is made from a good placed database by
``tests/cases/macro_in_channel.tcl``, which moves the SRAM of bank 1 (second
column, pins east) 4 um east into the middle pin channel and changes nothing
else.

2. Commands
-----------

The good database is ``build/flow/placed.odb`` from ``make place`` on the
full design (53,012 cells after synthesis, eight SRAMs).

.. code-block:: sh

   SOURCE_ODB=build/flow/placed.odb BAD_ODB=build/flow/macro_in_channel.odb \
     openroad -exit -no_init tests/cases/macro_in_channel.tcl
   PLACED_ODB=build/flow/macro_in_channel.odb FLOW_CONFIG=flow/config.mk \
     OUTLINE=build/flow/outline.mk \
     openroad -exit -no_init scripts/check_floorplan.tcl

3. Result
---------

The check exits with status 1. Its failing lines on the bad database were:

.. code-block:: text

   macro_in_channel: u_replay_buffer.g_bank\[1\].u_sram.u_ram moved from 73.636 to 77.636 um
   FAIL  macro_legal            156 standard cells under a macro
   FAIL  macro_orientation      5 columns and 2 rows, 0 in a wrong orientation
   FAIL  channel_width          u_replay_buffer.g_bank\[1\].u_sram.u_ram channel meets u_replay_buffer.g_bank\[2\].u_sram.u_ram; ...
   FAIL  keep_outs              1 of 8 channels without blockage, 156 rows under or beside a macro
   check_floorplan: FAIL, 4 checks failed on build/flow/macro_in_channel.odb

The table below compares the two databases check by check.

=================  ==============  ==============================
Check              Good database   Macro in the middle channel
=================  ==============  ==============================
outline, aspect    pass            pass
utilization        pass (51.74%)   pass (51.74%)
macro_legal        pass            fail (156 cells under it)
macro_orientation  pass            fail (5 columns)
channel_width      pass            fail (bank 1 meets bank 2)
channel_clear      pass            pass
keep_outs          pass            fail (156 rows under a macro)
port_edges         pass            pass
routing_layers     pass            pass
scan checks        pass            pass
exit status        0               1
=================  ==============  ==============================

A missing database and an outline setting that cannot be read
(``CORE_AREA = 1.620 1.080 two 134.730``) each stop the check with one
``FAIL  check_floorplan`` line and exit status 1.

4. Not checked
--------------

The chain trace (16 chains, one clock each, no chain ending on a
synchronizer's first stage) runs only once the chains are stitched. No
stitched database exists yet, so that part of the check has not been seen
to pass or fail.
