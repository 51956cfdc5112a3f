Verification
============

The top-level testbench drives the tone port from the case files in ``tests/cases/`` and
compares every result and readout word with the words that the reference model wrote for
the case. Besides the data it checks the handshakes, the edge on which ``tone_ready``
rises after reset, and that no third word is taken while both slots are held. It has
twelve runs, listed in ``design.json``.

The run ``backpressure`` with ``+overlap`` streams each procedure while the one before it
is reported, under random gaps and ``res_ready`` stalls. After that case it resets the
block and plays the case ``collision`` with both ports at full rate. The second procedure
of that case starts while the first is being read out and writes path 0 in every second
cycle, so each readout request on path 0 is refused once by an ingest write and retried
(BELPER-FPE interface, Shared resources), up to and including channel 71.

Mutant analysis
---------------

The mutant check of the sign-off command plants one fault at a time in the RTL and runs
the twelve runs on each. Six mutants of its default draw passed every run. We read each
against the RTL to decide whether it can change anything at the ports: the result and
readout words, the timing of ``tone_ready`` and ``res_valid``, or the order of words.

* Mutant 97 can, and the ``collision`` case now catches it.
* Mutants 6, 20, 100 and 101 cannot. Each is described below with the reason.
* Mutant 5 changes a saturated value in the Newton iteration. We found no input that
  carries the change to a result word, and it is still not caught.

With the ``collision`` case in place the check catches 27 of the 30 mutants drawn over all
modules and 18 of the 20 in control logic.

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
     - Only through a seed that is accepted. The sum saturates only where ``|p|`` or
       ``|p'|`` reaches 8,192, which needs ``|z|`` of about 1.8 or more. A seed gets there
       only by a long Newton step into a corner of the ``+-1.5`` box. From there it moves
       back by about 0.1 to 0.3 per iteration, so its sixth step is above ``2^-7`` and it
       is rejected with or without the mutant.
     - Not caught. A search with the reference model, run once and not kept in the
       repository, covered about 33,000 random procedures (one to four paths, noise-free
       to 10 dB SNR, ramped and notched amplitude profiles, 1 and 2 sweeps, orders 1 to
       3). The saturation occurred in 94 of about 200,000 polynomials, in seeds that were
       rejected both with and without the mutant. This is evidence, not a proof.
