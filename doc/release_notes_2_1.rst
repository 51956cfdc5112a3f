BELPER-FPE release 2.1
======================

Release 2.1 of ``belper_fpe`` keeps the function of release 2.0 bit for bit at the port,
with the same pins, clock, modes, corners, outline and two rotator lanes. It changes how
the covariance builder reads the product SRAMs, so that a four-lane build meets its solve
bound whenever the next procedure's tones arrive, and it changes the routed ECO, which now
keeps every register on its clock edge. The locked testbench passes on the RTL and the
routed netlist as before, and its twelve logs at two lanes equal those of 2.0 but for wall
time.

Release 2.1 is commit ``179b537`` (tag ``v2.1``). One ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of it, with an empty build folder, built the
layout from synthesis to the routed ECO, passed every project check, wrote the hand-off
views and ended with the sign-off command's release run: **SIGNOFF PASS** with 30 checks
passed and nothing pending, in 1 h 34 min (run record "Release 2.1"). Its ``lock`` check had
nothing to judge in the clone and passes in the working tree. The figures below come from
that run.

What changed against 2.0
------------------------

* Covariance builder. The product prefetch is a circular buffer of ``PREFETCH_DEPTH``
  words from the package: 19 at four lanes, two at two and three. At four lanes a run of
  up to 72 ingest writes on the macro being read no longer stops the frames when it finds
  the buffer full, so the next procedure's tones cost at most 144 cycles instead of about
  one cycle each. The four-lane solve then resolves within 11,962 cycles at most, against
  12,080 on the input that 2.0 failed (BELPER-FPE specification, Covariance builder and
  Cycle budget). Two and three lanes keep two words, which already meet their bounds with
  every collision counted, and 19 words do not fit the frozen outline at two lanes.
* Routed ECO. A register that gets a clock cell of its own gets one of its leaf's sense,
  and any other leaf stops the ECO. Slew is repaired again after the hold repair, and the
  tone and result-ready inputs are left out of that hold repair, whose delay cell on
  ``res_ready`` had put the timing model 27 ps off flat timing.
* New checks. ``make clock-edges`` (CI and ``make signoff``) checks the clock edge of every
  register, clock gate and SRAM. ``tests/unit/bound/run.sh`` (``make test``) plays the next
  procedure's tones against the covariance reads at four and two lanes. Sign-off's goals
  hold the tone rate to at least 0.99 words per cycle.
* Documents. The interface states the handshakes, the ignored payload bits, the hold near
  the 287th tone and when it ends, the refill of a freed slot, when the solve time starts,
  the wait of a queued result word and the readout's timing. The specification's cycle
  budget gives the measured steps at two, three and four lanes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - synthesized cells (sign-off ``synth_cells``)
     - 119,470
     - 119,813
   * - cell area, utilisation after routing
     - 2.518 mm2, 70.1%
     - 2.477 mm2, 69.2%
   * - wire length
     - 8.81 m
     - 8.40 m
   * - power in the workload, typical corner
     - 89.1 mW, of it 24.2 mW in the clock tree
     - 87.7 mW, of it 23.5 mW in the clock tree
   * - static IR drop, fed at the chip's TopMetal2 crossings
     - 0.17% (2.03 mV)
     - 0.21% (2.46 mV)
   * - setup, functional mode (slow, typical, fast)
     - +0.109, +1.396, +1.931 ns
     - +0.105, +1.400, +2.131 ns
   * - hold, functional mode (slow, typical, fast)
     - +0.054, +0.036, +0.028 ns
     - +0.206, +0.124, +0.023 ns
   * - global route overflow after the tree, after repair
     - 90, 109 tracks
     - 49, 132 tracks
   * - clock insertion at the registers, extracted (slow, typical, fast)
     - 2.746 to 3.351, 1.722 to 2.108, 1.149 to 1.423 ns
     - 2.560 to 3.161, 1.599 to 2.063, 1.059 to 1.449 ns
   * - solve at two lanes, workload
     - 11,930 cycles
     - 11,930 cycles
   * - solve at four lanes, worst input found with the next procedure's tones
     - 12,092 cycles (bound 12,000)
     - 11,959 cycles
   * - tone words per cycle, workload
     - 0.9965
     - 0.9965

What was run and what was not
-----------------------------

* Run: the release run above, with the whole sign-off command and every project check
  (lane latency against the model, four-state reset, floorplan, timing per mode and
  corner, fan-out, clock edges, stage balance, scan shift through all 8 chains,
  equivalence of the final netlist, hand-off views against flat timing). ``make test``
  and ``.ci/run`` (8 of 8 steps on a fresh clone of ``f24705f`` with an empty ``HOME``).
* The four-lane and three-lane builds were simulated (the locked testbench, the bound test
  and its search), not laid out.
* The 144 cycles of the four-lane collision budget rest on an argument and on a search of
  about 1,300 timed inputs per lane count, not on a proof. The worst input found leaves 41
  cycles to the bound.
* The kit's extra DRC rules were not run on 2.1's layout. They passed on 2.0's.
* Not run, as for 2.0: crosstalk analysis, scan capture and pattern generation, and checks
  inside the SRAM macros.

Known limitations
-----------------

* Global routing overflows by 49 tracks after the clock tree and 132 after the repairs;
  detailed routing leaves no marker and the layout passes DRC (run record "Release 2.0:
  global route overflow" for the cause).
* Clock insertion is 2.560 to 3.161 ns at slow, above the aim of 2.5 ns.
* The SRAM clock step leaves leaf buffers that drove the SRAMs without a load.
* Hold at fast has 0.023 ns of margin.
* ``tone_ready`` alternates while the filling slot holds 286 distinct tones and no word is
  offered, so a word offered then waits a cycle (BELPER-FPE interface, Slots and
  tone_ready). No test checks that cycle.
* The scan inputs' hold is repaired by the routed ECO with delay cells, and the timing
  model is compared with flat timing on ``scan_in[0]`` only.
* The limitations of 2.0 that concern the function and the bench hold (BELPER-FPE release
  2.0, Known limitations).
