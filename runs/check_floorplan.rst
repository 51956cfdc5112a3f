Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` was run on a copy of the placed DEF of the first LANES 4
placement after the channel fix, with two faults put in by hand: u_raw2 turned from MX to N
(R0) and moved down by 119 um, and the pins of tone_data[5] and tone_data[6] swapped. It
exited with 1 and reported each fault:

.. code-block:: text

   ok: core 2100.5 x 3152.5 um (3:2, long edge west)
   ok: utilisation 64.6% (cells 3611013 um2, SRAMs 669653 um2)
   FAIL: u_raw2.u_mem is placed R0, not MX
   FAIL: u_prod0.u_mem overlaps u_raw2.u_mem
   FAIL: u_prod1.u_mem overlaps u_raw2.u_mem
   ok: no cell within 10 um of an SRAM
   FAIL: tone_data[6] is out of order on the west edge
   ok: south pins in order, west to east
   ok: 27376 scan flops, and no plain flop outside the synchroniser
   ok: 8 scan chains of 3422 3422 3422 3422 3422 3422 3422 3422 flops
   check_floorplan: 4 failures

The same script passed on the unchanged DEF. Two faults of the script itself were found on
real layouts and fixed: the chain trace took every output port behind a flop for a chain's
end, and it stopped at inverter pairs that the setup repair had put into chain links.

A second copy, of the placed DEF at two lanes (run f), had one cell moved to 5 um below
u_raw0, inside its halo. The check exited with 1:

.. code-block:: text

   FAIL: u_cov/_17352_ lies within 10 um of u_raw0.u_mem
   check_floorplan: 1 failures

Not tried on a bad input: the utilisation window, the supply pin layers and the routing
layers.
