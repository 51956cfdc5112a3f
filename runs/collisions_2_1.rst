Release 2.1: the next procedure's tones against the covariance reads
====================================================================

At four lanes a procedure could resolve later than the hand-off sheet's 12,000 cycles when
the next procedure's tones arrived as runs on one path while the covariance builder read
that path. We played the case below on the RTL of 2.0 (``d54abde``) with ``LANES = 4`` set
in a copy of the package:

* procedure A, the 288 tones of one clean path, model order 3 and eight sweeps, end word
  accepted in cycle E;
* procedure B path-major in four bursts of 72 tones, from E+160, E+460, E+760 and E+1,060,
  each meeting pass A's reads of its path; B's 288th tone held until the solver takes B.

A's result word came 12,080 cycles after E (``tests/unit/bound/run.sh`` on that RTL,
``BOUND FAIL``). The same bursts sent from E+4,000, during the Jacobi sweeps, give 11,817.

Cause
-----

Ingest writes win on a product SRAM. The builder read each macro at most every second cycle
into a two-word prefetch and takes one word per four-cycle frame, so a run of writes on the
macro being read stopped its frames once the two words were used, about one cycle per tone.
The builder and the rooting engine share their datapaths over time since 2.0, so only the
Jacobi step shrinks with more lanes (3,755, 3,699 and 3,643 cycles at two, three and four
lanes), and the clean four-lane solve of 11,818 cycles leaves 182 for collisions, against up
to 287 tones.

Fix
---

The prefetch is a circular buffer of ``PREFETCH_DEPTH`` clock-gated words (``f54bd96``).
At four lanes it holds 19 words: a run of 72 writes refuses reads for 72 cycles, and the
first read after it reaches a frame three cycles later, so 19 frames fall in those 75 cycles.
A run that finds the buffer full costs nothing. A run that meets an empty buffer still costs
about a cycle a tone. That happens at the start of pass A, and right after a run that
emptied the buffer as the reads changed path, so at most two runs of a procedure cost, at
most 144 cycles.

Two and three lanes keep two words. Their bounds hold with every collision counted, and a
trial layout of the 19-word buffer at two lanes stopped at placement: the regions below the
SRAM band needed 74% of their room, against the flow's bound of 72%
(``FLW-0931 Region below needs 1543857 um2 of cells in 2085340 um2``). The 19 words take
about 1,250 cells in the builder (13,225 against 11,994 at two words, unit synthesis).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (``d54abde``)
     - 2.1 (``f54bd96``)
   * - ``cov_bursts`` at four lanes, procedure A
     - 12,080 (bound 12,000)
     - 11,817
   * - ``cov_bursts`` at two lanes
     - 12,192 (bound 14,000)
     - 12,192
   * - worst found at four lanes (``tests/unit/bound/search.py``)
     - 12,092
     - 11,957 (``cov_runs``)
   * - worst found at three lanes
     - 12,148
     - 12,148
   * - worst found at two lanes
     - 12,204
     - 12,204
   * - workload ``solve_cycles`` at two, three and four lanes
     - 11,930 / 11,874 / 11,818
     - 11,930 / 11,874 / 11,818
   * - block synthesis at two lanes
     - 119,480 cells
     - 119,823 cells

At two lanes the locked testbench's twelve logs are equal to those of 2.0 but for wall time.
The covariance unit test runs at both depths, and its new aimed vectors (a 72-cycle refusal
once per path and pass) failed on the two-word builder at the 19-word bound (2,914 cycles
against 2,385).

Not checked
-----------

* The 144 cycles rest on the argument above and on the search, which played about 1,300
  timed inputs per lane count. No proof covers every order and time.
* The four-lane solve has 43 cycles to spare on the worst input that the search found, and
  41 on the 11,959 cycles that a later search around it found.
* The search found that ``tone_ready`` alternates while the filling slot holds 286 distinct
  tones and no word is offered, so a word offered then waits one cycle. The interface now
  states it. No testbench run checks that cycle.
* The layout is built at two lanes only. The four-lane design was simulated, not synthesized
  as a whole or laid out.
