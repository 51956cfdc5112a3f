Design review
=============

The plan's design review worked concrete cases through it against the BELPER-FPE hand-off
sheet. Each fault that a case showed is listed with its fix and the test or run that
covers it. A second set of cases came from a later reading of the
plan (C1 and C2), and a third from a review of the layout signed off on commit ``431ea83``
(L1 to L6). The final layout carries the fixes of L1 to L5, and the closing run signed it
off (run record "Closing run"). E1 is the functional change of release 1.1. D1 to D7 come
from the review of release 2.0's plan (specification, Release 2.0), which worked its cycle
budget, the 288th-tone hold, register-file port conflicts, the new outline and the clock
tree under the unit regions through concrete cases. Of their covering tests and runs,
these have been made on 2.0's RTL and first trial: D1 (the output unit test and the bench
pass), D2 (the first synthesis has 119,222 cells), D3 (the spare cells join the region
they start in), D4 (the ingest region is 59% full), D6 (``tests/step_cycles.sh`` gives
11,930 cycles) and D7 (``scripts/check_fanout.tcl`` on the tree's layout: 26 loads at
most). D5's wire timing waits for a routed layout.
G1 and G2 were found in release 2.0 after its release, and G3 to G7 come from a review of
release 2.1's changes, which worked the next procedure's tones, the interface's new
sentences and the routed ECO through concrete cases in simulation and by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Procedure B follows A back to back. B's tones are in by cycle 290 but the solver
       keeps A until about cycle 6,400, so B resolves 14,000 cycles or more after its last
       tone. A testbench that times only the first procedure passes anyway.
     - The ingest holds back the 288th distinct tone of a queued procedure until the solver
       can take its slot.
     - testbench run ``workload``: ``FIGURE solve_cycles`` is the worst of four procedures
       back to back
   * - R2
     - high
     - One strong path gives a near rank-one covariance. Normalising the largest entry to
       full scale overflows ``2|a_01|`` in the first rotation, and the largest eigenvalue
       tends to eight times the entries.
     - Normalise on the trace to at most 2^17, with two guard bits in the CORDIC datapath.
     - testbench run ``fullscale``; ``python3 -m model.check`` raises if a lane operand
       leaves 20 bits
   * - R3
     - high
     - Eighteen micro-rotations from ``i = 0`` reach only 99.9 degrees, so
       ``a_pq = -200,000 + 40,000j`` gives ``|a_pq|`` of 73,732 instead of 203,961. With
       ``a_qq < a_pp`` the half-angle input ``d + r`` cancels and convergence stalls.
     - Quadrant step in every CORDIC; magnitude and half-angle passes on ``|d|`` with the
       sign of ``d`` folded into the followers' invert flag.
     - lane unit test over four quadrants; testbench run ``phases``; off-diagonal norm per
       sweep printed by ``python3 -m model.check``
   * - R4
     - medium
     - Both slots are taken and ``tone_ready`` comes from a flop. The first tone of a third
       procedure arrives in the cycle after the second end word while ready is still high,
       and has nowhere to go.
     - Two-entry skid buffer at the input.
     - testbench run ``backpressure`` (two seeds), which checks every word
   * - R5
     - medium
     - A lane has 144 20-bit add/subtract units at 130 to 160 cells each without a
       full-adder cell, so the block is 150,000 to 170,000 cells at four lanes.
     - Estimates raised. Schedule, register-file ports and floorplan drawn for ``LANES``
       from 2 to 4, chosen at the first synthesis.
     - run record "First synthesis: cells per unit and the choice of LANES"
   * - R6
     - medium
     - 2,192 complex lag products take about 2,200 cycles on one complex multiplier, not
       1,300.
     - Two complex multipliers.
     - testbench run ``workload`` prints ``FIGURE cov_cycles`` from an all-zero procedure
   * - R7
     - medium
     - Scan flops are swapped in after the floorplan and are 16 um2 larger, so 12,000 flops
       push a 63% outline to 67%.
     - The outline is sized from the cell area with scan flops counted.
     - floorplan check in CI, which reports utilisation with the scan flops placed
   * - C1
     - high
     - Model order 1, one noise-free path at delay phase 3.69 rad, window 0.75 to 1.33. The
       seed at 3.14 rad wanders through ``|z|`` of 0.86 down to 0.24 and back to 0.81, ends
       2.83 rad early and is no root, yet lies in the window and wins as the earliest path.
     - A seed is accepted only if its last Newton step is at most 2,048 (Q1.18, about
       0.0078). With no accepted seed the status is NO_PATH.
     - testbench run ``near_anchor``; ``python3 -m model.check`` shows the rejected seeds
   * - C2
     - medium
     - Delay is only known modulo 2 pi. With the key at the anchor, noise moves the direct
       path to -0.01 rad. Read from 0 to 2 pi it becomes 6.27 rad and the reflection at
       0.30 rad is reported. Read from -pi to pi, paths at 3.00 and 3.30 rad swap order.
     - Delays are compared in ``[-G, 2 pi - G)`` with ``G`` = 1/32 turn, and a negative
       delay gives distance 0.
     - testbench run ``near_anchor``; ``python3 -m model.check``
   * - L1
     - medium
     - The routed layout of commit ``431ea83`` reached a clean detailed route from a global
       route that overflowed by 1,365 tracks, and the new RTL's by 3,569, most of it in the
       40 um west margin and the 20 um slots between SRAMs, the only ways through the SRAM
       rows.
     - SRAMs 80 um from the west core edge, the last SRAM of each row against the east core
       edge with a passage of at least 100 um west of it, logic channels of 160 um, tone
       pins inside the raw channel's span, and smaller global-route reserves.
     - run record "Global-route overflow and the SRAM passages"; no overflow in the closing
       run
   * - L2
     - high
     - The flow read setup 0.26 ns better than sign-off on the same layout, because it
       timed both corners on one nominal extraction by another extractor, so repair aimed
       short of sign-off.
     - The flow extracts with OpenRCX and sign-off's corner scaling and cut resistances,
       and scales its estimates per corner.
     - run record "Flow parasitics against sign-off's", ``make timing``; +0.255 against
       +0.256 ns at slow in the closing run
   * - L3
     - low
     - ``fpe_ingest`` read ``seen[tone_path][channel]`` past channel 71 in cycles with no
       tone, an unknown in simulation that the equivalence proof left free.
     - The read is gated by ``channel < CHANNELS``.
     - ``tests/run_xcheck.sh``, ``make equiv``
   * - L4
     - medium
     - The integration notes put the grid on Metal5 and TopMetal1, and IR drop was judged
       with the supply at every TopMetal1 pin shape.
     - The grid is described as built and derived from the block's current. The chip's
       TopMetal2 feed is stated, and sign-off's IR check is fed at exactly its crossings.
     - run record "IR drop with the chip's TopMetal2 feed", sign-off ``ir`` (0.13% in the
       closing run)
   * - L5
     - low
     - A late functional fix would need new base layers, because the core held no spare
       cells.
     - 66 spare groups of gates and a flop, tied and spread over the core.
     - run record "Spare cells"; 66 groups placed in the closing run
   * - L6
     - low
     - Placement does not follow the plan's middle and south bands. On the layout of
       ``431ea83`` the lanes fill the south band, and the covariance builder lies 0.8 to
       1.6 mm from the product SRAMs. On the final layout the lanes flank the register file,
       but the rooting engine lies west of the middle and the result output 2.1 mm from the
       result pins.
     - None in the flow. Placement regions kept the units in the plan's bands, but the clock
       tree built on them had 3.4 ns of skew, so the guides stay a trial.
     - run records "Unit placement against the floorplan" and "Global-route overflow and
       the SRAM passages"
   * - E1
     - high
     - Under the rule of release 1.0 a tagged tone enters the procedure. A tone that the
       baseband captured while its antenna switch was settling is solved as a good tone,
       and the result word gives no sign of it.
     - Release 1.1 drops a tagged tone as a bad word and sets the bad-word flag. The RTL
       change is a patch on a copy of the 1.0 sources, and the layout of 1.0 takes it as a
       metal-only ECO on six spare gates.
     - case ``tone_tag`` in the run ``errors`` of the bench of release 1.1; the fault
       ``tag_condition_removed`` of its sign-off configuration
   * - D1
     - high
     - The output returned its expected index only on a replay. With the readout on and
       ``res_ready`` held high no replay happens, so the read side issues words 0 to 8 and
       waits, and the output waits for word 9 forever. The slot is never freed and
       ``tone_ready`` stays low. With ``report_done`` taken when the read side sends word
       288, a late replay would read the next procedure's raw words.
     - The expected index is returned in every cycle with a separate rewind signal, and the
       round trip is eight cycles. ``report_done`` marks the last word accepted at the port,
       as in 1.1, so no replay can follow it, and only then is the slot freed. Taking it
       when the output stage takes the last word breaks the interface's slot rule (the
       locked bench fails on such a copy).
     - unit test ``tests/unit/out`` (``res_ready`` high for a whole readout, random stalls,
       a stall at word 287, back-to-back readouts); runs ``backpressure`` and ``collision``
       of the bench
   * - D2
     - medium
     - The reserve of 1,900 cells is 3% of the 62,500 re-estimated cells, against estimates
       that hold 7 to 10%. At 7% high the block has 128,975 cells.
     - Each unit is synthesized alone against its budget line before it joins the design,
       and the next two attempts are named with their gains.
     - unit census of each reworked unit; the first synthesis of 2.0 (run record "Release
       2.0: what the units outside the lanes are made of")
   * - D3
     - medium
     - The spare cells are added after detailed placement and belong to no region. About 37
       to 59 of the 66 groups start inside a region and would be pushed to its edge, moving
       clock sinks away from the tree.
     - Spare cells take the region in which they start, as the tree and repair cells do.
     - floorplan record of 2.0 (spare moves and regions; skew at each corner)
   * - D4
     - medium
     - At 10,500 cells the ingest needs about 290,000 um2 at 63%, more than the product
       channel's 247,400 um2 clear of halos. With read registers and repair it would be
       about 88% full.
     - The ingest region extends into the west corridor and the product passage, and every
       region has a density bound.
     - floorplan check per region; global-route overflow of the first trial
   * - D5
     - low
     - With the raw rows against the east edge the first readout wire runs up to 2.7 mm,
       and a hop halfway down the west side lies in a lane's region and would be pushed out.
     - A register at the west end of the raw channel and the hop, each in a small region
       of its own, both counted in the round trip.
     - readout path wire lengths and timing at the slow corner in the first full pass
   * - D6
     - low
     - Three cycle lines close only under unstated choices: a path's refill in the
       covariance passes (up to 64 cycles), the ends of sequential Newton batches (about
       120) and three seeds reaching the serial selector together (about 96 against 60).
     - The prefetch of the next path, overlapped batches and the seeds of each track are
       stated, and the table budgets the larger figures (12,149 cycles, 12,449 with every
       collision).
     - ``tests/step_cycles.sh`` line by line against the table, at model order 3
   * - D7
     - low
     - One round-token flop would drive the permute select of all 192 parts, 384 pins with
       the clock-gate enables, against the limit of 32 loads.
     - The permute select is registered a cycle early in at least six copies.
     - ``make fanout`` on the placed register file and scheduler
   * - G1
     - high
     - At four lanes procedure B's tones arrive path-major in four bursts of 72, each
       meeting the covariance builder's reads of its path in procedure A's pass A. Each
       tone of a burst refuses a read after the two-word prefetch is used, and A resolves
       12,080 cycles after its end word, against 12,000.
     - The prefetch holds 19 words at four lanes (two at two and three lanes), so a run that
       finds it full costs nothing and at most 144 cycles remain.
     - ``tests/unit/bound/run.sh`` (cases ``cov_bursts`` and ``cov_runs``), its search, the
       covariance unit test at both depths (run record "Release 2.1: the next procedure's
       tones against the covariance reads")
   * - G2
     - medium
     - The routed ECO gives a register on an inverter leaf of the clock tree a buffer fed
       from the inverter's input, which clocks it on the falling edge.
     - The new cell has the leaf's sense, and any other leaf stops the ECO.
     - ``make clock-edges``; ``make eco-clock-trial`` (run record "Release 2.1: layout of the
       new RTL and its routed ECO")
   * - G3
     - medium
     - With A's readout flag 1, B's tones are written to the raw SRAM that A's readout reads,
       and raw word 2 comes 73 cycles after raw word 1 with ``res_ready`` held at 1, where
       the interface said one word a cycle.
     - The interface's readout sentence names the exception that its shared-resources table
       already gives.
     - reading of the interface against a simulation of the block
   * - G4
     - low
     - ``res_ready`` low for 12,640 cycles while B is solved at four lanes: B's result word
       is first valid 12,864 cycles after its end word.
     - The specification and the interface say that a stall of the result stream adds to
       the solve time.
     - reading of the specification
   * - G5
     - low
     - The 286th and 287th distinct tones offered back to back are both taken, where the
       interface's count (the skid words, the word being accepted and one more) said that
       the 287th waits.
     - The interface counts the word that may be accepted once.
     - reading of the interface against a simulation of the block
   * - G6
     - low
     - The bound test's first rising edge came before reset, and with the simulator's seed 4
       a scheduler assertion fired on the random start state.
     - ``rst_n`` falls at 0.5 ns in the bound test.
     - ``tests/unit/bound/run.sh`` with seeds 2 to 9
   * - G7
     - low
     - The limits' figure ``solve_cycles_at_four_lanes`` is the two-lane solve less 2,000
       (9,930), while the four-lane solve is 11,818.
     - The README says what the figure is; the limits are locked.
     - README, target table
