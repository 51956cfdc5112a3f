BELPER-FPE release 1.0
======================

Release 1.0 of ``belper_fpe`` is commit ``131ef2f``. The block is the carrier-phase
first-path estimator of the digital-key channel-sounding radio, one flat block in IHP
SG13G2 with one clock at 160 MHz. It takes a ranging procedure of 72 channels and four
antenna paths as 64-bit tone words, builds the 8x8 forward-backward covariance,
diagonalises it with a Jacobi solver of two CORDIC rotator lanes, roots the root-MUSIC
polynomial with Newton iterations and returns the earliest path as one 64-bit result word.
Ten SRAMs hold the raw tones, the products and the calibration phasors of two procedures.

The die is 1,930.08 x 2,887.92 um (core 1,909.92 x 2,865.24 um). The tone and result ports
are on the west edge, clock, reset and scan on the south edge, and the supplies are
TopMetal1 straps to be fed from the chip's TopMetal2 grid.

Sign-off
--------

We ran ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` once from a clean checkout
of ``131ef2f`` with an empty build folder. It built the layout from synthesis to the routed
ECO, passed every project check, wrote the hand-off views, and ended with the sign-off
command's release run: **SIGNOFF PASS**, 31 checks passed, nothing pending. The record is
the run record "Release 1.0".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack, functional mode (slow, typical, fast)
     - +0.256, +1.682, +2.327 ns
   * - hold slack, functional mode (slow, typical, fast)
     - +0.189, +0.119, +0.072 ns
   * - scan shift mode (40 ns)
     - setup +2.648 ns (the ``rst_n`` bound), hold +0.072 ns
   * - clock arrival at the registers (slow, typical, fast)
     - 3.39, 2.16, 1.48 ns
   * - power in the workload, typical corner
     - 128.4 mW
   * - static IR drop, fed at the chip's TopMetal2 crossings
     - 0.13% (1.56 mV)
   * - cells
     - 159,667 synthesized, 198,089 placed, 70.0% of the core
   * - solve time, worst of four procedures at two lanes
     - 8,487 cycles (bound 14,000)
   * - mutants caught, coverage
     - 93% of 30 and 90% of 20, 98.8% of lines and 97.9% of branches

The kit's extra DRC rules are left out of a release run of a block of this size, and were
left out here.

Hand-off views
--------------

``make handoff`` writes every view of the signed-off layout into ``build/handoff/`` and
builds the layout first on a clean checkout:

* GDS and DEF,
* the timing netlist and the physical netlist with fill, diodes and supply pins,
* SPEF at slow, typical and fast,
* the SDC of the functional and the scan-shift mode,
* the LEF abstract,
* Liberty at slow, typical and fast,
* the pin-order list and the scan-chain description.

The LEF, the slow and fast Liberty, the pin-order list and the scan-chain description are
committed in ``handoff/``. The release run's ``rebuilt`` check found each equal to the file
that its clean build wrote. The Liberty models agree with flat timing of the layout within
7 ps at the compared ports of every corner. The BELPER-FPE integration notes say how the
chip must place, feed, clock and constrain the block, and what the views leave out.

Known limitations
-----------------

* The block has 159,667 cells at two lanes, 39% over the hand-off sheet's estimate of
  about 115,000. Two lanes is the fewest that the hand-off sheet allows.
* Scan is checked in shift only. No capture cycle, test protocol or pattern set exists.
* The kit's extra DRC rules have not been judged in full. On an earlier layout five of six
  rule scripts ended with no marker and one was killed for lack of memory.
* The SRAMs are black boxes in DRC and LVS, and the layout carries no metal fill.
* Power and IR drop are static, from a simulation without cell delays, so glitch power and
  dynamic drop are not covered. The SRAMs' power rests on their Liberty model.
* The fast Liberty model joins SRAM data characterised at -55 C with cells at -40 C.
* Placement does not follow the floorplan's middle and south bands. Timing closes, but the
  result output lies 2.1 mm from its pins.
* The routed ECO reads the SDC that the flow wrote after the clock tree, so its port
  budgets can differ from sign-off's by tens of picoseconds. It repairs only misses under
  20 ps, and none were left.
* Equivalence of the routed netlist with the RTL is proved with ``scan_en`` at 0. In
  sign-off's comparison with the RTL, 1,330 of 69,733 compare points rest on random cycles.
* Four mutants survive the bench (6, 20, 100, 101). Each is argued equivalent at the ports
  in the BELPER-FPE verification note, by reading, not by proof.
* The top-level ``saturation`` case catches mutant 5 through one chaotic Newton step. A
  unit test of the complex multiplier checks the same saturation directly, but it is not
  part of the sign-off bench.
