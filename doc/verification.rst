Verification
============

The top-level testbench drives the tone port from the case files in ``tests/cases/`` and
compares every result and readout word with the words that the reference model wrote for
the case. Besides the data it checks the handshakes, the edge on which ``tone_ready``
rises after reset, and that no third word is taken while both slots are held. It has
twelve runs, listed in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - run
     - cases
     - what it covers
   * - ``workload``
     - ``workload``
     - four procedures back to back at model order 3 and 8 sweeps, then an all-zero
       procedure. Prints ``FIGURE solve_cycles`` (the worst procedure), ``cov_cycles`` (the
       all-zero one) and the tone words per cycle, and gives the activity for power.
   * - ``backpressure``, seed 1
     - ``backpressure``
     - random gaps (30%) and ``res_ready`` stalls (40%), with the first result held until
       both slots are taken
   * - ``backpressure``, seed 2, ``+overlap``
     - ``backpressure``, ``collision``
     - each procedure streams in while the one before it is reported, then a readout
       against ingest writes on the same raw SRAM
   * - ``config_mid``
     - ``config_mid``
     - phasor, settings and window writes in mid-procedure, a phasor rewritten after its
       tone, an unknown configuration type
   * - ``fullscale``
     - ``fullscale``
     - one full-scale path, and the largest reachable covariance sums
   * - ``phases``
     - ``phases``
     - carrier phases of +2.0, -2.6 and +0.9 rad, 1 and 8 sweeps
   * - ``window``
     - ``window``
     - empty window, window above every root, window of every magnitude
   * - ``errors``
     - ``errors``, and ``tone_tag`` in the bench of release 1.1
     - missing and repeated tones, every kind of bad word, a zero covariance with readout,
       then tagged tones against the hold of ``tone_ready`` (release 1.1)
   * - ``near_anchor``
     - ``near_anchor``, ``saturation``
     - a seed that ends in the window but is no root, a direct path just below zero delay,
       then the low saturation of the Newton sum
   * - ``reset_traffic``
     - ``reset``
     - reset in mid-traffic after three quarters of the stimulus, with the next stream's
       first word offered through the reset
   * - ``reset_alone``
     - ``reset``
     - reset on idle ports, then a word offered in the first cycle after release
   * - ``reset_readout``
     - ``backpressure``, ``reset``
     - reset halfway through a readout, then a new stream

Every reset is held for its minimum of 2 cycles (BELPER-FPE interface, Reset).

The run ``backpressure`` with ``+overlap`` streams each procedure while the one before it
is reported, under random gaps and ``res_ready`` stalls. After that case it resets the
block and plays the case ``collision`` with both ports at full rate. The second procedure
of that case starts while the first is being read out and writes path 0 in every second
cycle, so each readout request on path 0 is refused once by an ingest write and retried
(BELPER-FPE interface, Shared resources), up to and including channel 71.

After its own case the run ``near_anchor`` resets the block and plays the case
``saturation``, since the sign-off bench takes at most 12 runs. That case is one
procedure of synthetic products at model order 3, with
the magnitude window open to every value. Seed 7 passes close to a critical point of the
polynomial and jumps to ``z = 1.451 + 1.133j`` at its third step. There both parts of
``p'`` saturate, the real part at ``-2^31``. With the saturated derivative the seed moves
back by only 0.1 to 0.2 a step, so its last step is too large and it is rejected. The
result word counts 10 roots. If that real part were ``-1``, the next step would land near
the root at ``0.54 + 1.39j`` and the count would be 11.

The products come from ``python3 -m model.saturation``. It scores random product sets on
a floating-point copy of the solver, keeps those in which a seed reaches a Horner sum
below -8,192 within four iterations, and runs the reference model on them with the true
saturation and with ``-1``. With its default seed (12) it stops after 75 bit-exact
evaluations, in about 90 seconds, and writes ``tests/cases/saturation/products.hex``. Its
floating-point steps can differ with another numerical library, so the table is kept in
the repository and ``python3 -m model.cases saturation`` builds the case from it. Each
product is set by the phasor of its own tone (L = R = 2047), so the stimulus has 288
phasor writes ahead of the tones. The effect rests on one chaotic jump. A change to the
solver's arithmetic will most likely move it, and the case then still passes but no
longer tells the two apart, so the search must be run again after such a change.

In the bench of release 1.1 the run ``errors`` resets the block after its own case and
plays the case ``tone_tag`` with both ports at full rate, again because the sign-off bench
takes at most 12 runs. The case has three procedures, and the second and third stream in
while the one before them is solved.

.. list-table:: Case ``tone_tag``
   :header-rows: 1
   :widths: 8 62 30

   * - procedure
     - stimulus
     - expected result
   * - 0
     - Model order 2, one sweep, readout, window 15,000 to 18,000. 15 tagged tones with
       tags 1 to 15, one every 19 words, each with other IQ than the untagged tone of its
       pair. A tone with an odd tag comes five words ahead of its pair, one with an even
       tag five words after it. The settings, window, phasor and end words have header
       bits set that their kinds do not use, and dropping any of them would change the
       result word.
     - OK at 27.73 m with the bad-word flag, and a readout of untagged words only
   * - 1
     - The tagged tone (tag 7) stands where the 287th distinct tone would be, so it is
       taken in the cycle in which ``tone_ready`` falls for the hold. Its pair arrives
       untagged after the 287th distinct tone.
     - OK at 45.01 m with the bad-word flag
   * - 2
     - Channel 50 of path 0 arrives only tagged, with tag 9 in mid-procedure and tag 15
       after the 287th distinct tone, where it waits at the port.
     - INCOMPLETE with the bad-word flag

The testbench counts a tagged tone as a bad word in its own bookkeeping. The run fails if
no tagged tone of the case is taken in a cycle in which ``tone_ready`` falls.

Results
-------

These are the results of the closing run (run record "Closing run"). The release run of
1.0 (run record "Release 1.0") built the same layout from a clean checkout and gave the same
results. Rows that name a command are project checks that ``make signoff`` ran before
the sign-off command, and the other rows come from the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - testbench on the RTL
     - all 12 runs pass
   * - testbench on the synthesized and the routed netlist
     - all 24 pass, each from four start states of the registers (three random, all ones)
   * - ``workload`` figures
     - 8,487 cycles for the worst procedure (bound 14,000 at two lanes), 1,182 cycles for
       the all-zero one, 0.9983 tone words per cycle while a slot is filling, 2 lanes,
       lane latency 13
   * - coverage of the RTL
     - 98.8% of lines (1,516 of 1,534), 97.9% of branches (609 of 622)
   * - mutants
     - 28 of 30 caught over all modules (93%), 18 of 20 in control logic (90%)
   * - lane latency against the model (``python3 -m model.schedule --check-only``)
     - pass
   * - four-state reset check (``tests/run_xcheck.sh``)
     - ``XCHECK PASS``
   * - scan shift through every chain (``make scan-shift``)
     - ``SCAN SHIFT PASS``, 8 chains of 2,817 and 2,818 flops
   * - routed netlist against the RTL (``make equiv``)
     - equivalent, with ``scan_en`` at 0
   * - sign-off ``equiv`` and ``rtl``
     - the routed netlist equals the synthesized one on every output, register and macro
       input. In the comparison with the RTL, 1,330 of 69,733 compare points rest on
       20,000 random cycles and are not proved.

Scan is simulated in shift only. No capture cycle and no test pattern has been run.

Mutant analysis
---------------

The mutant check of the sign-off command plants one fault at a time in the RTL and runs
every testbench run on each. Six mutants of its default draw passed every run before the
``collision`` and ``saturation`` cases were added. We read each against the RTL to decide
whether it can change anything at the ports: the result and readout words, the timing of
``tone_ready`` and ``res_valid``, or the order of words.

* Mutant 97 can, and the ``collision`` case now catches it.
* Mutant 5 can, and the ``saturation`` case now catches it in the simulator.
* Mutants 6, 20, 100 and 101 cannot. Each is described below with the reason.

With both cases in place the closing run's check caught mutants 97 and 5, and the
survivors are 6 and 20 of the draw over all modules and 100 and 101 of the draw in control
logic.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - change
     - effect at the ports
     - test or reason
   * - 97
     - ``fpe_out``: ``request_path`` loads the next read path in every cycle instead of
       only with a new request.
     - A readout request that an ingest write refuses, after the read position has moved
       to the next path, is retried on the next path's raw SRAM. Channel 71 of that path
       is then read from the wrong path.
     - Run ``backpressure`` with ``+overlap``, case ``collision``. On the mutant, output
       word 72 of the case (readout word of path 0, channel 71) is wrong. With 0, 8 and 56
       window words ahead of the second procedure's tones instead of 32 the mutant is still
       caught, and with 70 it is not.
   * - 6
     - ``fpe_cov``: ``fifo_count`` loses its asynchronous reset.
     - None. Every run of the builder starts with ``run_start``, which clears the count
       before a group can issue. Before that, ``group_start`` and ``fifo_push`` are held
       low by reset flops (``groups_left``, the grant pipeline), so the count steers
       nothing.
     - Equivalent.
   * - 20
     - ``fpe_lane`` of lane 1: the clock gate enable is held on through ``follow_busy``.
     - None. ``lane_enable`` is high through the whole solve, so the lane clock already
       runs whenever operands are in flight. Outside the solve the extra edges only load
       datapath registers. The valid pipeline is reset and shifts in zeros, and the held
       direction bits change only on a valid steer. Nothing reads the lane outputs before
       the next solve overwrites them.
     - Equivalent, costs power only.
   * - 100
     - ``fpe_root``: bit 3 of ``slot`` is forced to 1 while the engine is in ``DRAIN``.
     - None. ``slot`` is set to 15 in the last ``DRAIN`` cycle. Outside ``NEWTON`` the
       issue kind is forced to none, so the operand registers that ``slot`` steers in
       ``DRAIN`` issue no Horner or Newton operation and reach no divider or seed state.
     - Equivalent.
   * - 101
     - ``fpe_root_divider``: the quotient of the real part also shifts in a cycle that
       takes a new numerator.
     - None. The divider is idle whenever a numerator arrives, because one division
       starts per 16-cycle frame and takes 13 cycles (assertion ``a_divider_free``), so
       the shift branch is not taken in those cycles. The ten following cycles shift in
       all 20 quotient bits in any case.
     - Equivalent.
   * - 5
     - ``fpe_root_cmac``: where the real part of a Horner sum saturates at ``-2^31``, the
       mutant gives ``-1``.
     - The result word, where the changed step decides whether a seed is accepted (the
       count) or where an accepted seed ends (any field). The sum saturates only where
       ``|p|`` or ``|p'|`` reaches 8,192, which needs ``|z|`` of about 1.8 or more. A seed
       gets there by a long Newton step from near a critical point of ``p`` into a corner
       of the ``+-1.5`` box. From the corner it usually creeps back and is rejected either
       way, but with a root near enough, one of the two steps can reach it within the six
       iterations.
     - Run ``near_anchor``, case ``saturation``. The RTL passes it, and a copy of the RTL with this change in
       ``fpe_root_cmac.sv`` fails it on the result word (count 11 for 10). Random
       physical procedures did not find such a case (about 33,000 procedures, no
       accepted seed among 94 saturating polynomials). The search in ``model.saturation``
       found it on synthetic products. Three other seeds of the search found nothing in
       about 740 bit-exact evaluations.

The unit test of the complex multiply-accumulate (``tests/unit/cmac``) checks
``fpe_root_cmac`` apart from the engine's schedule. It issues 8,037 operations from
``tests/unit/cmac/vectors.py`` every second cycle, with idle pairs between some, and drives
noise on every input in the cycles that carry nothing for an operation (b and the flags in
the cycle after issue, the addend outside its cycle). It compares the exact sum and
``sat20(exact >>> 21)`` four cycles after issue, the Horner sum six cycles after, and seven
cycles after either the reused product plus that sum or the sum still held, with the
model's Horner step
(``root._mulz`` and ``root._add``) and projector coefficient. The vectors cover:

* each Horner sum at both bounds, at them and one LSB either side, through the product and
  through the addend, at every setting of ``conj`` and ``round``, and 527 real sums below
  ``-2^31``;
* the reused product plus its sum at, beside and far beyond each bound in each part;
* projector sums of 1 to 24 terms from both projector start values, and accumulations
  from every start value;
* the coefficient at and one LSB either side of both ``sat20`` bounds in each part;
* 3,000 random operations with random start values, accumulations and reuse.

We ran it with seed 1:

* ``bash tests/unit/cmac/run.sh`` passes in the simulator, and so does ``--verilator``.
* ``--break`` fails on the one spoiled expected value.
* ``--mutant re_sum_low``, a copy of the RTL under ``build/`` that gives ``-1`` where the
  real sum saturates low (the change of mutant 5), fails 570 vectors. The seven other
  copies, with ``-1`` in the other part, at the product's saturation or at the high bound,
  fail 503 to 731 vectors each.
* Copies with a coefficient bound moved by one LSB (either bound), the ``8 * 2^36`` start
  dropped, the reuse taking the addend, the accumulation restarting, or the sum loaded in
  every cycle fail on their groups.

The unit test of the rooting engine (``tests/unit/root``) runs the engine and the selector
as the top level wires them, with a model of the register file's read port that returns
noise in every cycle but the one two cycles after a request. It plays 49 vectors from
``tests/unit/root/vectors.py``: the issue cases, constructed polynomials, solved matrices,
``python3 -m model.vectors root`` and ``select``, and the selector alone with records 30 and
82 cycles apart in turn or 35 to 50 apart. Every record and result word must equal the
model's, and besides that:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - seen to fail on
   * - each step that leaves the divider, and ``z`` before it, equals the model's iteration
       of its seed (``root.run_seed`` with a trace), and each seed takes six steps
     - a copy whose division takes the wrong seed of the track (88 steps differ), and a
       copy of the multiply-accumulate whose sum is not held until its next add, from which
       ``d`` is taken a cycle late (94 to 96 steps differ)
   * - a diverging seed in every batch, with the seed of the same row in the next batch
       accepted
     - a copy in which a failure outlives its seed's record
   * - V parts of ``-2^19`` in the signal columns at order 3
     - a copy that negates the first word in 20 bits
   * - at most 5,750 cycles from ``start`` to ``done`` at order 3, at most 96 from ``done``
       to ``sel_done``, records in seed order
     - a copy in which track 1 starts an iteration late (5,849 cycles, records out of order)
   * - roots at the corners of the 1.5 box, and magnitudes whose rounding bit decides the
       quality, in a full window and in one that starts at that quality
     - a copy of the selector without the rounding bit

``bash tests/unit/root/run.sh`` passes in the simulator, and ``--break`` fails on the
spoiled record. The saturation of the reused product cannot be reached through the
engine, because with ``z`` inside the 1.5 box the product of ``b[14] << 3`` stays below
``2^24`` and ``r`` at ``m = 12`` below ``2^25``, so only the multiply-accumulate's own test
covers it.

The unit tests are not part of the sign-off bench, so the sign-off mutant check still
rests on the ``saturation`` case.

Release 1.1
-----------

The bench of release 1.1 is the testbench of 1.0 with its patch, run on the copy of the
sources that ``make tone-tag-sources`` builds (specification, Release 1.1). On the patched
RTL all 12 runs pass in a sign-off run of the change's configuration limited to its design
and bench checks. We also ran the patched bench where it must fail:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - design and case
     - result of the run ``errors``
   * - RTL of 1.0
     - fails on the first result word of ``tone_tag`` in cycle 6,214, with flag 0 and
       status 2 where OK with the flag is expected
   * - routed netlist of 1.0, gate simulation without delays
     - fails on the same word
   * - patched RTL without the new condition (the configuration's fault
       ``tag_condition_removed``)
     - fails on the same word
   * - patched RTL, with the tag-7 tone of procedure 1 one word earlier
     - fails on the check that a tagged tone is taken as ``tone_ready`` falls

``make tone-tag-old`` (``tests/run_tone_tag_old.sh``) repeats the first two rows on every
``make signoff``: it passes only where the bench fails after the case ``tone_tag`` was
loaded. Given the patched RTL and the netlist of 1.1 instead, it fails, because the bench
then passes.

The sign-off mutant check on the patched RTL (``signoff run signoff/tone_tag.toml --only
mutants``) caught 28 of 30 mutants over all modules and 18 of 20 in control logic, as for
1.0. No mutant of its draw lies on the new condition, which is why the configuration plants
that fault itself.

The case leaves these gaps:

* The check on the fall of ``tone_ready`` depends on the exact cycle of the hold. A change
  of that cycle can make it fail wrongly, but never pass wrongly.
* Nothing checks that ``tone_ready`` rises again within a cycle or two after a tagged
  tone.
* A fault that only mistimes the hold would be missed.

The whole sign-off of release 1.1 passed on the ECO's layout (run record "Release 1.1: the
tone tag ECO"). Its ``gatesim`` ran all 12 runs on the patched RTL's synthesis and on the
ECO's netlist, its ``faults`` check planted ``tag_condition_removed`` and saw the bench fail,
and its mutants and coverage equal those of 1.0: 93% of 30 and 90% of 20 caught, 98.8% of
lines and 97.9% of branches.
