Integration notes
=================

These notes are for placing ``belper_fpe`` in the chip. The block has one clock, no
asynchronous domain and one reset, and every wide pin faces the baseband on the west edge.

Outline and pins
----------------

* The die is 1,930.08 x 2,887.92 um and the core 1,909.92 x 2,865.24 um, a 3:2 rectangle
  with the long edge west, sized for 63% with the scan flops counted. The outline is fixed
  since RTL freeze.
* West edge, north to south, each bus LSB first: ``tone_valid``, ``tone_ready``,
  ``tone_header[7:0]``, ``tone_data[63:0]``, ``res_valid``, ``res_ready``, ``res_data[63:0]``.
  The tone group stands beside the SRAM band and the result group further south.
* South edge: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``.
* Signals use Metal1 to Metal5. TopMetal2 is free for the chip.

Power
-----

* The grid is on Metal5 and TopMetal1. The TopMetal1 straps are the block's supply pins
  (VDD and VSS) and must be joined from the chip's TopMetal2.
* The hand-off sheet gives 3% static IR drop per rail. In a hierarchy that budget is
  shared between the block and the chip, since the drops add.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode (6.25 ns)
     - scan shift (40 ns)
   * - ``tone_valid``, ``tone_header``, ``tone_data``, ``res_ready``
     - input delay 2.5 ns
     - 40% of the period
   * - ``tone_ready``, ``res_valid``, ``res_data``
     - output delay 2.8 ns
     - 44.8% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period

Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to load 20 fF. Every output
comes from a flop, and every input lands in a flop after at most one level of decode.
``rst_n`` is asynchronous and released inside the block through a two-flop synchroniser.

Test
----

Scan uses ``sg13g2_sdfrbp`` flops in 8 chains of 2,817 or 2,818 flops between
``scan_in[i]`` and ``scan_out[i]``, shifted at 25 MHz on ``clk`` with ``scan_en`` high.
``scan_en`` also opens every clock gate. The synchroniser is not scanned. The chain
description (``make scan``, ``belper_fpe.scan.json``) gives each chain's ports, length and
flops in shift order, the first next to ``scan_in``.

Hand-off views
--------------

``make eco`` builds the signed-off layout and ``make views`` its views, all in
``build/flow/results/ihp-sg13g2/belper_fpe/eco/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``, ``6_final.def``
   * - netlist, constraints, parasitics
     - ``6_final.v``, ``6_final.sdc``, ``6_final.spef``
   * - abstract
     - ``belper_fpe.lef``
   * - timing at slow, typical and fast
     - ``belper_fpe_slow.lib``, ``belper_fpe_typ.lib``, ``belper_fpe_fast.lib``
   * - scan chains
     - ``belper_fpe.scan.json``

The timing views come from the flow's own extraction, which reads setup about 0.26 ns
better than the sign-off extraction. Their setup and hold arcs include the block's 5% OCV,
their clock-to-output arcs are nominal, and none includes the clock uncertainty, which the
chip adds. The clock reaches the registers 2.1 to 2.9 ns after the ``clk`` pin at the slow
corner, so the chip's tree must allow for that insertion. ``rst_n`` has only a setup arc.
