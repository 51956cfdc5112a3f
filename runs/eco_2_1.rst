Release 2.1: layout of the new RTL and its routed ECO
=====================================================

The prefetch change of 2.1 (``f54bd96``) changes the netlist at two lanes, so the flow ran
again from synthesis with the settings of 2.0 (``make eco FLOW_THREADS=8``, about 11
minutes to the routed ECO). This record covers that layout and the three changes that its
routed ECO needed.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - synthesized cells
     - 119,470
     - 119,823
   * - fullest region below the SRAM band
     - 72%
     - 72% (lane 1)
   * - global route overflow after the tree
     - 90 tracks
     - 49 tracks
   * - global route overflow after repair
     - 109 tracks
     - 132 tracks on 127 gcell edges, all with free tracks; of the 125 gcells in the
       congestion report, 86 in the register file and scheduler strip, 35 in the SRAM band
   * - detailed route markers
     - 0
     - 0
   * - ECO figures before the ECO (slow setup, fast hold)
     - +0.108, -0.077 ns
     - +0.088, -0.042 ns

Clock pins of the ECO
---------------------

The ECO gives a register whose clock slew at slow passes 150 ps a cell of its own, fed from
its leaf's input. It used an ``sg13g2_buf_4`` whatever the leaf, and since 2.0 the leaves
behind the clock gates are mostly inverters, so such a register would be clocked from the
opposite phase. The new cell now has the leaf's sense, and any other leaf stops the ECO with
a message naming the pin (``9447cd2``). ``make clock-edges`` walks every register, clock gate
and SRAM clock pin up to ``clk`` and fails on an odd number of inverters.

We ran the ECO on the rebuilt 2.0 layout with the bound lowered to 0.11 ns
(``make eco-clock-trial``), where it takes registers of the register file on ``inv_4`` and
``inv_8`` leaves:

.. list-table::
   :header-rows: 1

   * - ECO at 0.11 ns
     - registers taken
     - clock-edges
     - ECO's own setup figure
   * - old step (``d54abde``)
     - 6
     - FAIL, 6 pins on the falling edge
     - -1.985 ns
   * - new step
     - 7
     - ok
     - +0.179 ns

At the bound of 0.15 ns the step takes no register on either layout, and the 2.0 layout's
routed ECO DEF was byte-equal to the release's (SHA-1 ``731b308f``).

Slew after the hold repair
--------------------------

The first ECO of the new layout added 749 hold delay cells, some at the driver's end of the
raw readout's west hop, about a millimetre of wire each. Sign-off's electrical check then
failed on 18 pins at slow::

   fail slew/func/slow_1p08V_125C: 18 pins over; worst u_out/readout_hop_data[18]$_DFF_P_/D
   0.9633 ns (at most 0.75), hold101684/X 0.9603 ns (at most 0.75)

The ECO now repairs slew and capacitance again whenever a miss is left after the hold
repair, and hold again if that took a path below its margin (``bc5fcd0``). Its own figures
then read slew 0, and sign-off electrical passed 19 of 19.

Hold of the data inputs
-----------------------

With that ECO, ``make handoff`` failed. The hold repair had put an ``sg13g2_dlygate4sd2_1``
straight on ``res_ready``, and the timing model read that pin's hold above flat timing by
24, 27 and 17 ps at slow, typical and fast, against the check's 25 ps, while every other
compared arc agreed within 5 ps::

   FAIL: typ: hold of res_ready is 1.1444 ns in the model and 1.1176 ns in the flat timing

The flow had already repaired the hold of those inputs before the tree, with buffers. Three
ways were tried:

.. list-table::
   :header-rows: 1

   * - ECO
     - result
   * - data and scan inputs left out of the ECO's hold repair
     - views within 1 ps; sign-off hold -0.015 ns at fast, ``scan_in[6]`` to the divider's
       first chain flop
   * - port nets held untouched
     - the delay cell moved behind the input buffer; its views were written from an
       extraction of the earlier layout, so this trial was not judged
   * - tone and ``res_ready`` inputs left out, scan inputs repaired (kept, ``11ded76``)
     - views within 1 ps at every corner, sign-off slack and electrical pass

The kept ECO on ``f54bd96``: sign-off setup +0.105 ns and hold +0.023 ns (``--only
slack,electrical``), 0 router markers, clock-edges ok (18,556 registers, 258 gates, 10
SRAMs). We did not find why the model and flat timing part on a path through a delay cell at
a port. The scan inputs' paths still carry the ECO's delay cells, and only ``scan_in[0]`` is
among the compared ports.

A manual ``make handoff`` without ``VARIANT=eco`` does not extract the ECO's layout again
after a new ECO, so it writes views from stale parasitics. ``make signoff`` calls it with
``VARIANT=eco`` after ``make timing``, which extracts.
