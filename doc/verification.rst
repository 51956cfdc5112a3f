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

The bench and its cases are those of release 1.1 and are held by the lock for the whole of
release 2.0, so the model must keep writing them. ``tests/check_cases.sh`` (in ``make
test``) writes every case and the saturation products from the model alone into
``build/cases`` and compares them with ``tests/cases`` byte for byte, in about 85 seconds.
A copy of the model that rounds half down failed it in three files (``fullscale`` and
``reset``). The products come from the floating-point search above, so a numerical library
that steps differently would fail the check as well, and that would have to be looked into.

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

Covariance builder unit test
----------------------------

``tests/unit/cov/run.sh`` drives ``fpe_cov`` alone against a model of the product SRAMs and
their arbiter. It plays the vectors of ``python3 -m model.vectors cov`` (60 by default) after
35 edge vectors from ``tests/unit/cov/vectors.py``, with the expected entries from
``model.cov``. A quarter of the vectors run without refused reads. A quarter refuse the
macro being read for 72 cycles once per path and pass, starting 0 to 3 cycles after the read
of channel 36, as a path of the next procedure can. The rest refuse 25% or 60% of the
reads, with bursts of 8 to 72 cycles on one macro. The test runs at both prefetch depths,
``--depth 2`` and ``--depth 19`` (``tests/run_unit.sh`` runs both). For each vector it
checks:

* every normalised entry and ``cov_zero`` against the model, and no load for a zero trace;
* the load order of the pass tables (specification, Covariance builder), each index once,
  and the partner of a pair loaded in the next cycle with the same data;
* at most 2,385 cycles from ``start`` to ``cov_done`` without refused reads and, at 19
  words, with the eight runs of 72 (2,381 are needed), so a schedule that slips by a frame
  fails; at two words the bound grows by one cycle for each refused read that the
  testbench counts (2,914 cycles with 564 refused reads against 2,949);
* no product SRAM read in two consecutive cycles and no read outside the slot.

Saturation makes the order of additions part of the result, so the edge vectors saturate
sums of every lag, and with it of both passes. For each lag from 1 to 7 and each turn of
1, -1, j and -j, a full-scale path turns by that step every ``k`` channels, so that every
lag-``k`` product points the same way. The last path saturates the sums and its channels
from ``63 + k`` on are negated, so that a sum falls back after it saturated. The generator
compares the saturating sums with exact ones and stops with an error unless some sum
saturates in each lag, part and sign that the lag can reach (the lag-0 sums are real and
never negative). The other edge vectors cover window edges, the first and last channel,
the smallest trace and shifts of ``s <= 0``.

Each check was seen to fail on a bad input, with seed 1 and 95 vectors:

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - command
     - fault
     - vectors failed
   * - ``--break``
     - one expected bit of entry 17 flipped (12 model vectors)
     - 1 of 47
   * - ``--mutant window_late``
     - the take bits ignore the window bits written at the same product
     - 85
   * - ``--mutant no_square``
     - the square leaves its imaginary half at 0
     - 84
   * - ``--mutant no_partner_load``
     - the second index of a pair is never loaded
     - 85
   * - ``--mutant no_clear_b``
     - pass B does not start its slots from zero
     - 85
   * - ``--mutant no_flush``
     - no flush frame at the end of a pass
     - 94
   * - ``--mutant no_saturation``
     - the accumulators wrap
     - 41
   * - ``--mutant frame_gap``
     - one idle cycle between frames
     - 48 (on the cycle bound)
   * - ``--mutant trace_restart``
     - the trace keeps only its last part
     - 85
   * - ``--mutant full_mark_early``
     - the prefetch stops reading one word short of its depth
     - 24 (on the cycle bound)
   * - ``--mutant full_mark_late``
     - one read too many, whose word overwrites the word at the head
     - 83
   * - ``--mutant refusal_ignored``
     - a refused read is counted as granted, so its word is never read
     - 71
   * - ``--mutant tail_no_wrap``
     - the tail pointer does not wrap, so a word is written where no frame takes it
     - 94

A mutant writes its fault into a copy of the RTL under ``build/`` (``tests/unit/cov/mutants.py``).
``--mutants`` runs them all at 19 words and fails if one passes or cannot be built, and
``tests/run_unit.sh`` runs it. At two words ``tail_no_wrap`` is equivalent (a one-bit
pointer wraps by itself), and ``full_mark_early`` (a one-word prefetch) still costs at most
one cycle per refused read, so both pass there. The ``no_saturation`` copy fails on 31 of the 35 edge vectors
(all the saturating ones) and on the 10 full-scale vectors of the model's set.
``--verilator`` runs the same test on Verilator and passes as well.

Solve bound against the next procedure's tones
----------------------------------------------

``tests/unit/bound/run.sh`` (in ``tests/run_unit.sh``) builds the block at four and at two
lanes, from a copy of ``rtl/`` with ``LANES`` set there, and plays two cases of the model
with the words' offer cycles in ``timing.hex``. Procedure A is one clean path, at model
order 3 and eight sweeps. Procedure B follows path-major while A is solved.

* ``cov_bursts``: B's paths in four bursts, from 160, 460, 760 and 1,060 cycles after A's
  end word, each meeting pass A's reads of its path.
* ``cov_runs``: path 0 four cycles after A's end word, paths 1 and 2 back to back from
  576, path 3 from 840. This was the costliest input of the search below at four lanes.

The testbench fails when a result word differs from the model's, when a result word comes
later than the bound (12,000 cycles plus 1,000 per lane removed, from the later of the last
tone and the end word), when B's held 288th tone is taken before A's result word is valid,
or when a word before the 288th tone is not taken in the cycle it is first offered.

.. list-table::
   :header-rows: 1

   * - design
     - case
     - four lanes
     - two lanes
   * - two-word prefetch (rtl/ of ``d54abde``)
     - ``cov_bursts``
     - 12,080, fails
     - 12,192
   * - prefetch by lane count
     - ``cov_bursts``
     - 11,817
     - 12,192
   * - both
     - ``cov_runs``
     - 11,957
     - 12,069

``tests/unit/bound/search.py`` (about five minutes a lane count, outside CI) plays about
1,300 inputs for B at each lane count: the bursts above, each path as one run from the
first cycle after A's end word in several path orders, single runs and pairs of runs timed
against each path's reads in both passes and tuned one cycle at a time, and 24 random
orders. The worst it found is in the specification's cycle budget. It cannot prove that no
worse input exists, and the 144 cycles of the budget rest on the argument given in the
specification (Covariance builder).

The search also found that ``tone_ready`` alternates while the filling slot holds 286
distinct tones and no word is offered, because the hold counts a word that may arrive
whenever ``tone_ready`` is 1. A word offered then waits one cycle. The interface now says
so, and no testbench run checks that cycle.

Unit tests of the tone ingest and the result output
---------------------------------------------------

Release 2.0 rebuilds the ingest's products and the result output, so both have unit tests
of their own (``tests/unit/ingest`` and ``tests/unit/out``, run by ``tests/run_unit.sh``).
They run in the simulator, and ``--verilator`` runs them in Verilator. ``--mutant NAME``
plants one fault in a copy of the RTL under ``build/`` and leaves ``rtl/`` as it is.

The ingest test streams one tone or procedure-end word a cycle through ``fpe_ingest``
and compares every output in every cycle: the raw write strobe, address and word one cycle
after the take, the product write six cycles after it against ``model.ingest.product``,
``end_drained`` six cycles after the end word, ``fill_count`` and ``end_incomplete``. The
phasor is driven only in the cycle in which the calibration read register holds it. The
stream starts with every combination of the tone corners (-2048, 2047, -2047, 0) and the
phasor corners (-32768, 32767, -32767, 0), 4,096 tones, and goes on with random procedures,
half of the parts at a corner, with gaps, repeats and missing tones. With seed 1 and the
default of about 10^6 tones:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``bash tests/unit/ingest/run.sh``
     - 998,946 raw writes and products and 3,472 drains compared, no mismatch
   * - ``--break`` (one expected product spoiled)
     - 1 mismatch
   * - ``--mutant round22`` (imaginary rounding constant halved)
     - 230,594 mismatches
   * - ``--mutant tie`` (real part rounded half down)
     - 1,210 mismatches
   * - ``--mutant swap`` (``k2`` and ``k3`` exchanged in ``Pi - Pr``)
     - 826,411 mismatches
   * - ``--mutant sum39`` (imaginary sum wrapped to 39 bits)
     - 235 mismatches
   * - ``--mutant raw_hold`` (raw word loaded for path 0 only)
     - 1,498,187 mismatches
   * - ``--mutant repeat`` (a repeated tone written again)
     - 2,598 mismatches

No input reaches the ``sat16`` clamp (Tone ingest), so a copy without it passes, and the
test cannot tell the clamp apart from a plain truncation.

The output test drives ``fpe_out`` with a model of slot control, which offers the next
report in the cycle after ``report_done`` or up to 40 cycles later, and a model of the raw
SRAMs whose read data is unknown except in the cycle after the wrapper register loads it.
One report in five has no readout, as an INCOMPLETE procedure does. Each report draws a
mode for ``res_ready`` (high throughout, low 40% of the time, random with stalls of 200
cycles, stalls of exactly one or exactly two cycles, low from the cycle in which word 287
is shown) and one for the ingest writes that refuse reads (none, 30% on each macro, one
macro every second cycle). It checks:

* every accepted word against the expected order, with no loss and no duplicate;
* ``res_data`` and ``res_valid`` held while ``res_ready`` is low;
* one ``report_take`` per report, and ``report_done`` exactly in the cycle after the last
  word is accepted;
* no read of a macro that ingest writes, and none outside the reported slot;
* with ``res_ready`` high and no refused reads, the 288 raw words leave in 288 consecutive
  cycles, and a stall of one cycle (at least 12 cycles apart) costs one cycle;
* the read side never waits more than the round trip of 8 cycles while the spare word is
  empty;
* no read from the 21st cycle of a stall on;
* no raw read and no ``res_valid`` outside a report, from ``report_take`` to
  ``report_done``, and none in the 30 cycles between reset and the first report.

With seed 1 and 200 reports it passes, with 2,639 rewinds and 128 stalls of 200 cycles.
Each broken copy fails: ``no_rewind`` (a refused word is dropped without a rewind) and
``no_compare`` (the index compare removed) on the watchdog after wrong or missing words,
``window7`` on the readout rate (19 errors), ``no_spare_wait`` on 17,081 reads during
stalls, ``spare_full_wait`` (wait whenever the spare word is full) on 4 readouts and
``no_skip`` (no request left out when the spare word fills) on 7 readouts that one-cycle
stalls slowed, and ``early_done`` (``report_done`` when the last word enters the output
stage) on 8,827 errors. ``filled_ready`` (mutant 95 of 2.0's draw, ``spare_filled`` never
set) fails on the same 7 readouts as ``no_skip``, and ``request_valid_set`` (mutant 1,
``request_valid`` reset to 1) on unknown read selects in cycle 1. ``--mutants`` runs all
nine and fails if one passes or cannot be built or run.

Solver and lane unit tests
--------------------------

The solver unit test (``tests/unit/solver/run.sh``) loads 18 matrices into ``fpe_solver``
and runs each to the end: six random matrices at 1 and 8 sweeps, and the six of
``python3 -m model.vectors jacobi`` at 4 to 8 sweeps. It compares the eigenvalues on
``eig_diag`` and every entry of ``V`` with ``model.jacobi``. ``V`` is read through the
eigenvector read port, first with 64 requests back to back in a shuffled order and then
with single requests between idle cycles, so both the two-cycle latency and a request in
every cycle are checked. The test runs at 4, 3 and 2 lanes in Verilator, then in the
simulator from a four-state start and from a random start of every solver flop. The random
start gives the register file a value other than the identity before the load, which
catches an identity that is not written. It prints the round length and the solve cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - round (cycles)
     - 8 sweeps, start to done (cycles)
   * - 4
     - 65
     - 3,643
   * - 3
     - 66
     - 3,699
   * - 2
     - 67
     - 3,755

Assertions in the RTL check that each follower result meets a write strobe of the table
(``write_meets_result``), that no part takes the permutation and a lane write in one
cycle (``one_source``), that the two lanes never write a shared part together and that
its registered bus choice meets each write (``lanes_take_turns``), that a load lands
outside a solve (``load_outside_solve``) and that the read port is used only while the
solver is idle (``read_port_idle``).

We ran each of these bad inputs at two lanes and saw the test fail:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - failure
   * - ``run.sh --break 2`` (one expected eigenvalue spoiled)
     - ``RESULT FAIL 2 of 18 vectors`` (``a[0]`` of vectors 0 and 1), in Verilator and in
       both simulator runs
   * - ``run.sh --break-table role 2`` (one swapped operation keeps its invert flag)
     - ``RESULT FAIL 17 of 18 vectors``, entries of ``V`` a few LSB off, in all three runs
   * - ``run.sh --mutant late_choice 2`` (a shared part takes its bus choice a cycle late)
     - assertion ``lanes_take_turns`` of ``a[0][3].re`` in cycle 615, which stops
       Verilator, and ``RESULT FAIL 18 of 18 vectors`` in both simulator runs
   * - ``run.sh --mutant no_identity 2`` (``V`` is not set to the identity)
     - ``RESULT FAIL 18 of 18 vectors`` in all three runs
   * - ``run.sh --mutant port_early 2`` (the read port picks its port a cycle early)
     - ``RESULT FAIL 18 of 18 vectors`` in all three runs

``python3 -m model.schedule --check-only --break RULE --lanes 2`` fails for each rule:
``order``, ``port``, ``steer``, ``role`` (a swapped operation without the flipped invert
flag) and ``bus`` (a part on two buses of one lane).

The lane unit test (``tests/unit/lane/run.sh``) compares every lane output with
``model.cordic``. Besides its traffic it gives one follower ``(x, y)`` with the invert
flag ``i`` and, in the same cycle, the other two followers ``(y, x)`` with ``1 - i`` on the
same and on another bank, and expects ``(y', x')`` of the first result. This is the
property that lets the register file issue an operation swapped. With ``--break swap`` the
swapped operands keep the flag ``i``, and the test fails (170 and 168 mismatching
cycles with two and four banks).

Release 2.0
-----------

The bench and its cases are those of release 1.1, locked, so every figure below was made
with them unchanged on the merged RTL of 2.0 (commit ``cd94611`` and later, with the RTL of
``5ba5e68``).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``tests/run_bench.sh``
     - 12 of 12 runs BENCH PASS, bit-exact with the model. The workload prints
       ``FIGURE solve_cycles 11930``, ``cov_cycles 2351``, ``lanes 2``,
       ``lane_latency 13`` and ``tone_words_per_cycle 0.9965``
   * - ``tests/run_bench_random.sh``
     - 156 of 156 runs pass from random start states (12 seeds and all ones)
   * - ``tests/run_xcheck.sh``
     - XCHECK PASS (20,000 cycles, 1,156 tone words and a result word taken)
   * - ``tests/run_unit.sh``
     - 13 of 13 pass: the schedule and model checks, the case check, the lane, solver,
       covariance (and its broken copies), rooting, multiply-accumulate, ingest and output
       unit tests, the bench and the four-state check
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - PASS, with 98.9% of lines and 98.1% of branches covered (1.0: 98.8% and 97.9%),
       and 90% of the 30 drawn mutants and 95% of the 20 control mutants caught

The solve now takes 11,930 cycles, against 8,487 in 1.1 and the 12,600 that 2.0 allows,
because the covariance builder and the rooting engine share their datapaths over time. The
ingest takes one tone word a cycle as before, and ``tone_words_per_cycle`` drops from
0.9983 to 0.9965 because a slot is now freed two cycles later, when its last word is
accepted at the port.

Equivalence and the selector's gain table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first full pass the project's equivalence check (``make equiv``) ended without an
answer, on the routed netlist and on the synthesized one alike. Given the synthesis's inner
stages as hints it named the cause: 16 compare points in the selector differed, all behind
``gain_bit``, the read of the 20-bit gain constant at index ``rotation + 4``. The 5-bit index
reaches 31, and a read past bit 19 is x in the RTL. The selector reads the bit only in its
gain phase, at indexes 4 to 19, but the check takes any start state, and as the project
runs it the netlist must agree with every value that the x may take. The gain
constant is now padded to 32 bits with zeros. The bench and its figures are unchanged, and
the check's own job, run by hand on the synthesized netlist of the padded RTL, then gave
EQUIVALENT in 35 s with 4 threads, with or without the hints (1.1's routed netlist took
48 s). The four-state check had not shown the x, because no reachable
state reads past bit 19. On the second full pass ``make equiv`` proved the routed netlist
before and after the ECO in 25 and 26 s.

Its negative test, ``make equiv-test``, changes one gate of the ingest and passes only when
the check reports a difference (exit 1). The gate used to be the first AND gate on a phasor
net. After the product was split into byte partial products, that gate drove bit 0 of a low
partial product, which reaches the product SRAM only through the rounding carry of the
imaginary sum, at one value of its low 24 bits in 2^24. The check then compared no point,
found no relation between the registers and ended after 812 s with no answer (exit 2).

The gate is now picked by structure (``scripts/change_gate.py``). It must drive only the D
pin of a flop, through at most one buffer, whose Q reaches an SRAM input or an output port
through buffers alone. It becomes the gate with the same pins and the other function (AND
and OR, NAND and NOR, AND-OR-invert and OR-AND-invert), and the script fails when no gate
fits. On the routed netlist of the second pass it changes ``u_ingest/_19236_``, an
OR-AND-invert gate at the D pin of ``prod_write_data[0]``, into an AND-OR-invert gate. At
commit ``c29140e`` the check reported the difference at the product SRAM's ``A_DIN[0]``
after 119 s, and ``make equiv`` proved the unchanged netlist in 27 s. With the unchanged
netlist in place of the changed one, ``make equiv-test`` failed (run record "Release 2.0:
the equivalence check's negative test").

Survivors of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off mutant check on the merged 2.0 RTL (``signoff run
signoff/belper_fpe.toml --only lock,design,bench,coverage,mutants``). It caught 27 of 30
mutants over all modules (90%, one set aside and redrawn) and 19 of 20 in control logic
(95%, with mutant 97 proved equivalent). Four mutants passed every bench run. We checked
each one against the RTL. Two of them can change what the ports show, and project checks
outside the locked bench now catch both. The other two cannot change the ports.

On the RTL of 2.1, whose covariance builder changed, the same check (CI's ``mutants`` step
on ``f24705f``) caught 27 of 30 mutants (90%, one set aside and redrawn) and 19 of 20 in
control logic (95%). The survivors are mutants 1, 20, 23 and 95 below, as in 2.0, with
mutant 23 now at ``rtl/fpe_cov.sv`` line 397.

* Mutant 1 (``fpe_out``: ``request_valid`` resets to 1). After reset, the read side holds
  a request that no report made. Its ``request_path``, ``request_channel`` and
  ``request_index`` are the unreset values. The request is granted while reset is still
  low or in the first cycle after it, and the word reaches the output stage about six
  cycles after release. After any readout, ``request_index`` holds 1 or more, so the
  output stage drops the word and the ports show no change. The bench resets only after
  traffic or from a random start, which is why the mutant passed it. At power-up, though,
  ``request_index`` can start at 0. The output stage then takes the stray word as a result
  word, so ``res_valid`` rises with a raw SRAM word and no procedure behind it. If
  ``request_last`` also started at 0, the stage next expects index 1, so it drops the
  first real result word and every word of that readout moves up one place. The output
  unit test shows this in Verilator from a zero start: an unexpected word in cycle 6, then
  raw words where the first report's result word should be. Two checks now catch the
  mutant, and the RTL passes both:

  - In four states, ``res_valid`` becomes unknown and stays unknown. The four-state check
    fails from cycle 8 (``tests/run_xcheck.sh --mutant request_valid_set``).
  - The output test now waits 30 cycles after reset before it offers the first report. It
    fails on any raw read, or any ``res_valid``, outside a report. ``tests/unit/out/run.sh
    --mutant request_valid_set`` fails in cycle 1 in the simulator (unknown read selects)
    and in cycle 6 in Verilator (the stray word).

* Mutant 95 (``fpe_out``: ``!res_ready`` stuck at 0 in ``spare_filled``). ``spare_filled``
  never rises, so the read side never skips the one request that lets a full spare word
  drain. The words at the port and their order do not change, and the bench compares
  only those. Their cycles do change. While the spare word stays full, the next one-cycle
  stall of ``res_ready`` makes the output stage refuse the arriving word, and that costs
  a rewind of about eight cycles. The specification allows one cycle for such a stall
  (Release 2.0, Units, result output). The mutant acts exactly like the output test's
  broken copy ``no_skip`` and fails the same check. The test case is stalls of exactly
  one cycle, at least 12 cycles apart, with no ingest writes. Seven readouts took 368 to
  388 cycles for 288 words with 17 to 23 stalled cycles, where 288 cycles plus the stalls
  are expected. The mutant is now on the test's list as ``--mutant filled_ready``. It
  fails in the simulator and in Verilator, and the RTL passes both.

* Mutant 20 (``fpe_lane`` of lane 1: ``follow_busy[2]`` stuck at 1 in the clock gate
  enable). Lane 1's gate stays open, so the lane is clocked in every cycle. In the RTL it
  is clocked only while ``lane_enable`` is high or an operand is in flight. The lanes are
  unchanged from 1.0. The scheduler and register file around them are new, though, so we
  checked the 1.0 argument again:

  - The mutant adds edges only when no operand is in flight, because ``busy`` covers
    every valid stage and the output register.
  - On those edges the valid pipeline, a reset shift register, shifts in ``lead_valid``
    and ``follow_valid``. Both are low there, so it stays at zero.
  - The followers' held direction bits are written only by a valid steer.
  - Every other lane flop is a plain pipeline stage that loads on every edge. A result
    that leaves with its valid bit has therefore passed only edges that the RTL gives it
    too, and it equals the RTL's result.
  - The register file writes a lane output only on a strobe that meets a valid follower
    result (assertion ``write_meets_result``). The scheduler takes ``lead_magnitude`` only
    in the steps of a leader result.
  - The round token alone sets the cycles of every issue and every sample, so one solve
    shows them for every solve.
  - A reset clears the valid pipeline in both the RTL and the mutant.

  We checked two of these premises with probes in a copy of the solver unit test at two
  lanes. Every operand entered while ``lane_enable`` was high, and each lane's 2,492
  samples of ``lead_magnitude`` all fell in a cycle with ``lead_valid_out`` high. We also
  held both lanes' gates open. The solver test still passed all 18 vectors bit-exact, in
  Verilator and from four-state and random starts, and the four-state check passed too.
  The mutant is equivalent at the ports and costs only clock power.

* Mutant 23 (``fpe_cov``: ``fifo_count`` without its reset). This is mutant 6 of 1.0, and
  its argument still holds for the builder's circular prefetch, in which only
  ``frame_start`` reads the count (besides the assertions), and it needs state ``PASS_A``
  or ``PASS_B``. The word clocks follow ``fifo_tail``, and the head and tail pointers have
  their own reset.

  The builder leaves ``IDLE`` only on ``start``, which is the cycle of ``run_start``, and
  the count is cleared at that same edge. Until then ``fifo_push`` stays low, because
  ``granted_d2`` is a reset flop fed only by grants, and a request needs a state other
  than ``IDLE``. ``word_take`` stays low as well. A reset in mid-pass returns the state to
  ``IDLE`` and clears ``granted_d2``, so nothing reads a stale count before the next
  ``run_start``. A copy without the reset passed the covariance unit test in four states
  (95 of 95 vectors, with the count unknown until the first start) and the four-state
  check at the top level. The mutant is equivalent. It does leave a control flop without
  the asynchronous reset that the specification asks for (Clocks, reset and test), and no
  port shows that.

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
