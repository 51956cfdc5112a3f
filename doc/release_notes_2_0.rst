BELPER-FPE release 2.0
======================

Release 2.0 of ``belper_fpe`` has the function of release 1.1, bit for bit: the same ports,
clock, modes and corners, two rotator lanes with a lane latency of 13, and 1.1's tone tag
rule (BELPER-FPE interface, Tone-stream words). The locked testbench and its cases are the
ones that 1.1 passed, and every run passes on the RTL and on the routed netlist. What changed
is the hardware outside the lanes, which now shares its operators over the cycles that the
solve leaves free, and with it the cell count, the outline, the power and the solve time.
The RTL is frozen at commit ``876a611``, and its outline is fixed in ``flow/config.mk``.

Release 2.0 is commit ``d8a85a3`` (tag ``v2.0``). One ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with an empty build folder, built the
layout from synthesis to the routed ECO, passed every project check, wrote the hand-off
views and ended with the sign-off command's release run: **SIGNOFF PASS** with 31 checks
passed and nothing pending, in 2 h 23 min (run record "Release 2.0"). Its layout and
figures equal those of the closing run of 2.0 (run record "Release 2.0: closing run"), and
the figures below come from it.

What changed against 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - synthesized cells (sign-off ``synth_cells``, SRAMs one each)
     - 158,598 in its own synthesis; its layout is 1.0's, of 159,667
     - 119,470
   * - registers
     - 22,542 (1.0)
     - 18,488
   * - die
     - 1,930.08 x 2,887.92 um, 5,573,940 um2
     - 1,760.64 x 2,634.66 um, 4,638,700 um2 (-17%)
   * - core, utilisation after routing
     - 1,909.92 x 2,865.24 um, 70.0%
     - 1,740.48 x 2,611.98 um, 70.1%
   * - power in the workload, typical corner
     - 128.4 mW
     - 89.1 mW, of it 24.2 mW in the clock tree
   * - static IR drop, fed at the chip's TopMetal2 crossings
     - 0.13% (1.56 mV)
     - 0.17% (2.03 mV)
   * - solve, worst of four procedures back to back at two lanes
     - 8,487 cycles
     - 11,930 cycles (the hand-off sheet's bound at two lanes: 14,000)
   * - setup, functional mode (slow, typical, fast)
     - +0.256, +1.680, +2.326 ns
     - +0.109, +1.396, +1.931 ns
   * - hold, functional mode (slow, typical, fast)
     - +0.189, +0.119, +0.072 ns
     - +0.054, +0.036, +0.028 ns
   * - setup and hold, scan shift (slow, fast)
     - +2.648, +0.072 ns
     - +0.400, +0.028 ns
   * - scan chains
     - 8, of 2,817 and 2,818 flops
     - 8, of 2,310 and 2,311 flops
   * - clock insertion at the registers, extracted (slow, typical, fast)
     - (not measured on 1.1's extraction)
     - 2.746 to 3.351, 1.722 to 2.108, 1.149 to 1.423 ns

Cells per unit, each counted in place inside the whole-design synthesis, from the first
synthesis of the new RTL on ``cd94611`` (run record "Release 2.0: first synthesis of the new
RTL"). The frozen RTL synthesizes to 238 cells more in all; its count was not split by unit.

=========================================  ========  ========
unit                                       1.1       2.0
=========================================  ========  ========
rooting engine (``fpe_root``)              25,899    13,822
matrix register file (``fpe_mrf``)         23,367    17,124
covariance builder (``fpe_cov``)           20,723    12,225
tone ingest (``fpe_ingest``)               13,277    10,071
sweep scheduler (``fpe_sched``)             6,676     2,566
first-path selector (``fpe_select``)        3,622     1,977
result output (``fpe_out``)                 3,049     1,427
slot control, packet decoder                2,143     2,129
rotator lane 0 (``fpe_lane``)              29,224    28,588
rotator lane 1                             29,262    28,584
top level, SRAM wrappers, ten SRAMs         1,366       719
total                                      158,608   119,232
=========================================  ========  ========

The lanes' RTL is unchanged. The units outside them went from 98,756 to 61,341 cells; each
unit's section of the specification says what it now shares.

The layout is new: units in placement regions along the data flow, the SRAMs in the north
band, the result registers within 61 um of their pins, 660 spare cells in a grid of 7 by 10
tiles. The clock tree is the tree builder's, built with the unit regions in place. The pin
positions, supply straps, clock insertion and power that the chip needs are in the
integration notes (BELPER-FPE integration notes).

What was run and what was not
-----------------------------

* Run: the whole sign-off command on the routed layout, which checks timing in both modes
  at slow, typical and fast with extraction and 5% OCV, the slew, capacitance and fan-out
  limits, routing, DRC with the kit's main rules, LVS, static IR drop, power in the
  workload, the testbench on the RTL and on the routed netlist, mutants and coverage, and
  the equivalence of RTL and netlist; and the project checks (lane latency against the
  model, four-state reset, floorplan, fan-out, stage balance, scan shift through all 8
  chains, equivalence of the final netlist, hand-off views against flat timing, clock
  report at each corner).
* The sign-off command's register check is not a full proof: 866 of its 57,574 compare
  points rest on 20,000 random cycles, as its own note says.
* The kit's extra DRC rules are left out of a release run of a block of this size. Run on
  their own on the release commit's layout, with nothing else on the machine, every main
  and extra rule script ended with no marker, in 2 h 32 min on 8 cores (run record "Release
  2.0: the kit's extra DRC rules"). Density rules were not run.
* Not run: crosstalk analysis (coupling counts as capacitance only), scan capture and
  pattern generation (scan is simulated in shift only), and any check inside the SRAM
  macros, which the kit's decks treat as black boxes.

Hand-off views
--------------

``make handoff`` writes every view from the routed ECO's layout into ``build/handoff/``:
GDS, DEF, the timing and the physical netlist, SPEF at slow, typical and fast, the SDC of
the functional and the scan-shift mode, the LEF abstract, Liberty at slow, typical and
fast (each corner timed in a session of its own), the pin-order list and the scan-chain
description. The LEF, the slow and fast Liberty, the pin-order list and the scan-chain
description are committed in ``handoff/`` and held to the rebuilt ones by sign-off's
``rebuilt`` check. The models lie within 2.5 ps of flat timing on the arcs that
``make views`` compares.

Known limitations
-----------------

* Global routing overflows by 90 tracks after the clock tree and 109 after the repairs, in
  the register file (Metal2 first); detailed routing leaves no marker and the layout passes
  DRC. The cause is the clock trees of the register file's 192 gated parts, whose flops
  spread along its bit columns. Eleven trials at that cause gave at best 20 tracks, with a
  routed layout that missed timing (run record "Release 2.0: global route overflow").
* Clock insertion is 2.746 to 3.351 ns at slow, above the aim of 2.5 ns, with 0.605 ns of
  skew. A designed trunk reached 2.34 to 2.74 ns on placement estimates but took 2.6 times
  the clock cells and overflowed the global route, so the tree builder's tree stays (run
  record "Release 2.0: clock tree").
* The SRAM clock step leaves ten clock leaf buffers (six ``sg13g2_buf_4``, four
  ``sg13g2_buf_8``) without a load. They draw clock power and serve nothing.
* Hold at fast has 0.028 ns of margin, against 0.072 ns in 1.1.
* The limitations of 1.0 and 1.1 that concern the function and the bench hold (BELPER-FPE
  release 1.1, Known limitations): the ``tone_tag`` case's fixed cycle, and the top-level
  ``saturation`` case resting on one seed.
* Placement follows unit regions of 2.0's own floorplan, not the plan's middle and south
  bands.
