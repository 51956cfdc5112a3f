Release 2.0: closing run
========================

The closing run of 2.0 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="--record -j 10"``
on commit ``59b4d35``, with the layout results of the flow removed first, so that it built
synthesis, the flow's layout, the routed ECO, every project check and the hand-off views, and
ran the whole sign-off with ``--record`` last. It started at 06:59 UTC and took 2 h 18 min (sign-off step 2 h 3 min, of which the register check ``rtl`` took 1 h 57 min).
Commits after ``59b4d35`` up to this record change documents, run records and the clock
report's way of reading an extracted layout, and add and remove again the options of the
global route's trials (``201cd80``, ``0ac8932``), so the flow's inputs are unchanged.

The layout is the one of the second full pass again (run record "Release 2.0: second full
pass and RTL freeze"): the database after global routing has the same digest, the tree
builder's report and every flow figure below are the same to the picosecond, and the routed
ECO's DEF has the digest ``731b308f24a83ee1`` in both.

Flow
----

.. code-block:: text

   synthesis       119,480 cells (sign-off's synth_cells: 119,470, the ten SRAMs as one each),
                   18,488 registers, 0.11 ns to spare by its own estimate
   placed          setup +0.295 ns, make check passes (65.9%, every unit 100% in its region,
                   the farthest result register 61 um from its pin)
   clock tree      2,889 to 3,141 ps, skew 252.1 ps, 25 levels, 5,597 cells
   global route    90 tracks over after the tree, 109 after the repairs (open, run record
                   "Release 2.0: global route overflow")
   detailed route  0 violations, 46.5 s
   flow's layout   func slow setup +0.108 hold -0.077 ns, func fast setup +1.933 hold -0.014 ns
   routed ECO      517 cells and 923 nets changed: 13 slews and the hold misses repaired

Project checks
--------------

.. code-block:: text

   python3 -m model.schedule --check-only  lane latency 13: package and model agree (limit 15)
   tests/run_xcheck.sh                     XCHECK PASS
   make check                              every item ok (outline, SRAMs, halos, pins, layers,
                                           18,486 scan flops in 8 chains, regions, result registers)
   make timing  func slow  setup +0.110 ns  hold +0.055 ns
                func fast  setup +1.931 ns  hold +0.028 ns
                shift slow setup +0.400 ns  hold +0.055 ns
                shift fast setup +1.931 ns  hold +0.028 ns
   make fanout                             largest 26 loads, none over 32 (11,666 flops checked)
   make balance                            lane 0 rank 7 5.710 ns, lane 1 rank 4 5.654 ns, every
                                           stage within 0.9375 ns
   make scan-shift                         SCAN SHIFT PASS, 8 chains of 2,310 and 2,311 flops
   make equiv                              EQUIVALENT (exit 0) after 22 s
   make handoff                            every view written; LEF and Liberty agree with the
                                           netlist, the layout and flat timing (models within
                                           2.5 ps of flat timing at 16 arcs per corner)

After the run, ``make clock-report`` on the routed ECO with its extraction, read from the
layout tool's database (commit ``4569681``):

=========  =====================  =========  ====================
corner     registers              skew       SRAM clock pins
=========  =====================  =========  ====================
slow       2.746 to 3.351 ns      0.605 ns   2.377 to 2.695 ns
typical    1.722 to 2.108 ns      0.386 ns   1.496 to 1.699 ns
fast       1.149 to 1.423 ns      0.274 ns   1.013 to 1.158 ns
=========  =====================  =========  ====================

Before that commit the report read the extracted layout from the DEF, where a cell name with
a slash was taken as a hierarchy path, and over 1,000 SPEF pins went unread (2.675 to
3.315 ns at slow). The placement estimates of the second pass read 3.194 to 3.612 ns and
0.418 ns at slow. Of the drivers in the extraction, 609 have no parasitics: the spare cells'
outputs and ten clock leaf buffers that the SRAM clock step leaves without a load.

Sign-off
--------

``signoff run signoff/belper_fpe.toml -D variant=eco --record -j 10`` ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed, 7014 s
         note: not a full proof: 866 of 57574 compare points rest on 20000 random cycles
   PASS  goals        7 of 7 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row belper_fpe:record:*: remove the row
         note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL belper_fpe (not signed off): 30 passed; failed: record; not applicable:
   frozen, levels, faults

Every check passed but the record, and the record failed only on its own pending row: the row
listed the old record of 1.0's figures as a miss, and with ``--record`` the run wrote 2.0's
figures instead of comparing them, so nothing failed under the row. The row is removed, so
``tb/pending`` holds only the ``*`` row that the lock keeps until the release. The whole run
was not repeated after that.

===================================  ===============  ===============
figure                               closing run      second pass
===================================  ===============  ===============
``synth_cells``                      119,470          119,470
placed cells, utilisation            149,546, 70.1%   (not noted)
setup, func slow, typical, fast      +0.109, +1.396,  +0.109 (slow)
                                     +1.931 ns
hold, func slow, typical, fast       +0.054, +0.036,  +0.028 (fast)
                                     +0.028 ns
setup, hold, shift slow, fast        +0.400, +0.028   (not noted)
clock latency (mean), skew, slow     2.922, 0.606 ns  (not noted)
port skew                            0.141 ns         (not noted)
clock slew, typical                  71 ps            (not noted)
power in the workload, typical       89.1 mW          89.1 mW
clock power                          24.2 mW          (not noted)
static IR drop                       0.17% (2.03 mV)  (not noted)
wire length                          8.81 m           8.81 m
router markers, DRC                  0, 0             0, 0
mutants, control mutants             90%, 95%         90%, 95%
coverage, lines and branches         98.9%, 98.1%     98.9%, 98.1%
``solve_cycles``                     11,930           11,930
===================================  ===============  ===============

Record
------

``runs/signoff.csv`` now holds 2.0's 19 figures for ``belper_fpe`` from this run (1.0's
are in 1.0's commit), and ``tone_tag``'s rows stay as 1.1 wrote them. A release run compares
against them.

Not checked
-----------

* The kit's extra DRC rules are left out at this size, as configured.
* The global route overflows by 109 tracks after repair; detailed routing leaves no marker.
* The ten clock leaf buffers without a load were found after the run and are not removed.
* Scan is simulated in shift only. No crosstalk analysis was run.
