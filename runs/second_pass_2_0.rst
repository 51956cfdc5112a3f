Release 2.0: second full pass and RTL freeze
============================================

The second full pass took 2.0 from synthesis through the routed ECO and one whole sign-off
run, after three changes that the first full pass asked for: two in the RTL and one in the
clock tree, on the second floorplan (run record "Release 2.0: floorplan and first trial",
Second trial). Everything ran on commit ``c411c05`` with ``FLOW_THREADS=8``, one stage after
the other, and the sign-off command with ``-j 10``.

.. code-block:: text

   make place check cts grt     2 min 20 s, 27 s, 44 s, 1 min 4 s
   make route                   52 s (detailed routing 39 s)
   make route-check             3 min (GDS, extraction, flow timing)
   make eco                     3 min 41 s
   signoff run signoff/belper_fpe.toml -D variant=eco -j 10

Changes
-------

* Ingest. The worst path of the first pass (-0.302 ns at slow) was the 24x17 product
  ``Ci*(-(Pr + Pi))``: 5.9 ns of logic from ``d_phasor_i`` to ``e_second`` in one stage. Each
  of the three calibration products is now formed as two partial products on the high and
  the low byte of its phasor operand, and the next stage adds the halves together with the
  two sums. The write cycles and ``end_drained`` are unchanged (specification, Ingest).
* Selector. ``make equiv`` gave no answer on the first pass. Run with the synthesis's inner
  stages as hints, the check named 16 points behind ``gain_bit``, a read of the 20-bit gain
  constant at an index that reaches 31, which is x past bit 19. The constant is padded to 32
  bits (verification note, Release 2.0). The job then proved the synthesized netlist in 35 s.
* Clock tree. The first tree had 35 to 40 levels, its balancing chains built of the smallest
  buffers and inverters, and its trunk a cell every 190 um. The tree builder now takes cells
  of drive 4 and up, at most 400 um apart, with ``sg13g2_buf_16`` at the root. On the first
  trial's placement (same netlist, only the tree step run again):

  ==========================  ============  =========================  ===============
  tree                        latency       largest slew (register)    wire
  ==========================  ============  =========================  ===============
  first pass                  4.56-4.88 ns  601 ps                     963 mm
  drive 4 and up, 250 um      2.90-3.31 ns  152 ps                     967 mm
  drive 4 and up, 400 um      2.46-3.05 ns  192 ps                     944 mm
  ==========================  ============  =========================  ===============

  With an inverter of drive 4 as its root, the tree of the new netlist's first placement put
  that root 2.9 mm from the clock pin on an unbuffered wire, which the builder reported as
  1.56 ns of slew. With ``sg13g2_buf_16`` as the root that warning went, and
  latency was 2.57 to 3.08 ns.

Synthesis of the frozen RTL: 119,470 cells, 18,488 of them registers (first synthesis of 2.0:
119,222), with an estimated 0.11 ns to spare.

Layout
------

.. code-block:: text

   placed          setup +0.295 ns, utilisation 66.2%, make check passes
                   (every unit 100% in its region, farthest result register 61 um)
   clock tree      latency 2.889-3.141 ns, skew 252.1 ps, slew at a register 150.3 ps,
                   25 levels, 982,565 um of wire (the tree builder's report)
   global route    90 tracks over on 90 gcell edges (Metal2 60, Metal3 6, Metal4 21,
                   Metal5 3), setup -0.113 ns; tightest gcell (936, 518) um, 115%
   detailed route  0 markers
   flow timing     func slow setup +0.108 hold -0.077, func fast setup 1.933 hold -0.014
   routed ECO      517 cells, 923 nets changed; slew 13 -> 0 misses, hold -0.077 -> +0.035

``make clock-report`` on the tree with placement estimates:

.. code-block:: text

   latency slow registers: 18554 pins, 3.194 to 3.612 ns, skew 0.418 ns
   latency typ registers:  18554 pins, 2.050 to 2.414 ns, skew 0.364 ns
   latency fast registers: 18554 pins, 1.411 to 1.739 ns, skew 0.328 ns

The first trial had 4.8 to 5.5 ns at slow and 0.788 ns of skew. The 90 tracks of global-route
overflow lie in the register file, as on the second floorplan trial (39 tracks there); the
edges that carry them all have free tracks, and detailed routing left no marker. A register
file drawn at 64% did not fit: the units below the SRAM band then needed 73% against the
limit of 72% (FLW-0931), because the ingest now holds more cells. The overflow stays open.

.. image:: ../doc/images/placed_units_2_0_pass2.png
   :width: 600

.. image:: ../doc/images/routed_2_0.png
   :width: 400

Project checks on the routed ECO
--------------------------------

.. code-block:: text

   make equiv        EQUIVALENT (exit 0) after 26 s, scan_en at 0
   make timing       func slow setup 0.110 hold 0.055   func fast setup 1.931 hold 0.028
                     shift slow setup 0.400 hold 0.055  shift fast setup 1.931 hold 0.028
   make fanout       largest 26 loads, no flop output over 32
   make balance      lane 0 longest rank 7 5.710 ns, lane 1 longest rank 4 5.654 ns,
                     every stage within 0.9375 ns of its lane's longest
   make scan-shift   SCAN SHIFT PASS, 8 chains of 2,310 and 2,311 flops

``make equiv`` on the flow's routed netlist before the ECO (the netlist that CI checks) was
EQUIVALENT after 25 s as well. Its negative test, ``make equiv-test``, changes the first AND
gate of the ingest's product logic in that netlist into an OR gate and must end with a
difference (exit 1). On this netlist the gate is ``u_ingest/_11077_``, which now feeds a
partial product one stage further from the SRAM pins than on 1.0's netlist, and the check
ended after 812 s with no answer (exit 2, no relation found between the registers).
``make equiv`` would still fail on that netlist, since only exit 0 passes, but the test no
longer shows the difference itself. It stays as it is and is listed as a miss. (The gate is
now picked by structure, run record "Release 2.0: the equivalence check's negative test".)

Sign-off
--------

The whole run on the routed ECO started at 01:41 UTC and took 1 h 51 min, of which the
register check ``rtl`` took 1 h 49 min. It ended:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed
         fail handoff/belper_fpe.scan.json: differs from .../eco/belper_fpe.scan.json
   FAIL  electrical   19 of 21 items passed
         fail pending/slew/*: nothing fails under the pending row ...: remove the row
         fail pending/fanout/*: nothing fails under the pending row ...: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 866 of 57574 compare points rest on 20000 random cycles
   OPEN  record       10 of 21 items passed
   SIGNOFF FAIL belper_fpe (not signed off): 27 passed; failed: slack, electrical, rebuilt;
   open: record; not applicable: frozen, levels, faults

Every other check passed, routing, DRC, LVS, IR, equivalence, gate simulation, bench,
coverage, mutants and the goals among them. The three failures are the first pass's own
leftovers: ``tb/pending`` still listed the first pass's setup, slew and fan-out misses, which
no longer occur, and the committed hand-off views were still 1.0's. With those rows removed
and 2.0's views written by ``make handoff`` and committed, the three checks were run again on
the same layout:

.. code-block:: text

   signoff run signoff/belper_fpe.toml -D variant=eco --only rebuilt,slack,electrical -j 4
   PASS  rebuilt      5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=6.25 setup_slack_ns=0.10922 hold_slack_ns=0.028104

So only the record stays open: it compares with 1.0's figures in ``runs/signoff.csv``, which
2.0 is meant to change, and is renewed at 2.0's closing run. Main figures of the whole run:

==========================  ==============  ==============
figure                      second pass     first pass
==========================  ==============  ==============
``synth_cells``             119,470         119,222
cell area                   2,518,500 um2   2,514,600 um2
setup, func slow            +0.109 ns       -0.302 ns
hold, func fast             +0.028 ns       +0.039 ns
power in the workload       89.1 mW         92.2 mW
wire length                 8.81 m          (not noted)
``solve_cycles``            11,930          11,930
==========================  ==============  ==============

RTL freeze
----------

The second pass asks for no RTL change, so the RTL of commit ``876a611`` is frozen for 2.0,
and with it the outline that the flow configuration holds: core 1,740.48 x 2,611.98 um,
die 1,760.64 x 2,634.66 um, 4,638,700 um2. ``make outline`` on the frozen RTL's netlist gives
2,868,720 um2 of cells, scan swap, spares and SRAMs, which is 63.1% of that core, so the
outline that the first synthesis gave stands.

Not checked
-----------

* The global route still overflows by 90 tracks.
* The whole sign-off run was not repeated after the pending list and the views were
  corrected; its three failed checks were run again alone.
* ``make equiv-test`` ends with no answer instead of a difference (above).
* The kit's extra DRC rules are left out at this size, as configured.
* Scan is simulated in shift only.
