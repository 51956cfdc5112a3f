Release 2.1
===========

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``179b537`` with an empty ``build/``, from 04:17 to 05:51 UTC (1 h 34 min, exit 0). In one
call it synthesized the RTL, built the flow's layout to GDS, ran the routed ECO, passed every
project check, wrote the hand-off views and ran the sign-off command's release run, with
nothing else on the machine but documentation work. ``tb/pending`` was empty. The run
compared its figures with ``runs/signoff.csv``, which a run of its own had renewed on the
same layout (commit ``179b537``).

An earlier call with ``SIGNOFF_FLAGS="--release --record"`` on a clean clone of ``f24705f``
built the same layout and passed every project check, and the sign-off command then refused
the flags::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was renewed on that build with ``--only
bench,size,placement,exceptions,slack,power,routing,goals --record`` (16 min), and
committed as ``179b537``.

Layout
------

The routed ECO's DEF has the SHA-1 ``c59effb5b87d621a`` in this run, in the record run's
build and in the working build, so the layout is the one of run record "Release 2.1: layout
of the new RTL and its routed ECO": 119,813 cells from synthesis, 49 tracks of global-route
overflow after the tree and 132 after the repairs, no detailed-routing violation.

Project checks
--------------

.. code-block:: text

   python3 -m model.schedule --check-only  lane latency 13: package and model agree
   tests/run_xcheck.sh                     XCHECK PASS
   make check                              65.9%, 8 chains of 2,311 flops, every region
                                           100%, the farthest result register 59 um
   make timing  func slow  setup +0.104 ns  hold +0.206 ns
                func fast  setup +2.131 ns  hold +0.023 ns
                shift slow setup +1.805 ns  hold +0.206 ns
                shift fast setup +2.519 ns  hold +0.023 ns
   make fanout                             largest 27 loads, none over 32
   make clock-edges                        every clock pin on the rising edge of clk
   make balance                            5.787 and 5.751 ns, every stage within 0.9375 ns
   make scan-shift                         SCAN SHIFT PASS
   make equiv                              EQUIVALENT (exit 0)
   make handoff                            every view written; LEF and Liberty agree with the
                                           netlist, the layout and flat timing (within
                                           4.6 ps); 140 west pins in order, 19 south

The committed LEF, pin-order list, scan-chain description and slow and fast Liberty are
byte-equal to the ones that this run rebuilt.

Sign-off
--------

``signoff run signoff/belper_fpe.toml -D variant=eco --release``:

.. code-block:: text

   N/A   lock         (the lock's copy is not found from the clone; see below)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        15 of 15 items passed, 41 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 176 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  crossings    3 of 3 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  macros       11 of 11 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  electrical   19 of 19 items passed, 554 s
   PASS  slack        42 of 42 items passed, 560 s
   PASS  corners      12 of 12 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  exceptions   3 of 3 items passed, 724 s
   PASS  constrained  19 of 19 items passed, 725 s
   PASS  clocks       10 of 10 items passed, 726 s
   PASS  sdc          20 of 20 items passed, 726 s
   PASS  power        3 of 3 items passed, 832 s
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  lvs          11 of 11 items passed, 1707 s
   PASS  rtl          7 of 7 items passed, 4711 s
         note: not a full proof: 871 of 57580 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS belper_fpe: 30 passed; not applicable: lock, frozen, levels, faults

The ``lock`` check had nothing to judge in the clone, which has no copy of the locked
files beside it. The same check passes in the working tree (``make test``, 3 of 3 items).

Figures
-------

===================================  ===============  ===============
figure                               release 2.1      release 2.0
===================================  ===============  ===============
verdict                              SIGNOFF PASS,    SIGNOFF PASS,
                                     30 passed        31 passed
time, whole run                      1 h 34 min       2 h 23 min
``synth_cells``, registers           119,813, 18,490  119,470, 18,488
placed cells, utilisation            145,576, 69.2%   149,546, 70.1%
setup, func slow, typical, fast      +0.105, +1.400,  +0.109, +1.396,
                                     +2.131 ns        +1.931 ns
hold, func slow, typical, fast       +0.206, +0.124,  +0.054, +0.036,
                                     +0.023 ns        +0.028 ns
setup, hold, shift slow, fast        +1.806, +0.023   +0.400, +0.028
clock latency (mean), skew, slow     2.763, 0.601 ns  2.922, 0.606 ns
port skew, clock slew                0.161 ns, 69 ps  0.141 ns, 71 ps
power in the workload, typical       87.7 mW          89.1 mW
clock power                          23.5 mW          24.2 mW
static IR drop                       0.21% (2.46 mV)  0.17% (2.03 mV)
wire length, vias                    8.40 m, 1.09 M   8.81 m, 1.12 M
router markers, DRC                  0, 0             0, 0
mutants, control mutants             90%, 95%         90%, 95%
coverage, lines and branches         98.9%, 98.1%     98.9%, 98.1%
``solve_cycles``                     11,930           11,930
tone words per cycle (goal >= 0.99)  0.9965           0.9965
===================================  ===============  ===============

The commit was tagged ``v2.1``.

Not checked
-----------

* The kit's extra DRC rules are left out of a release run at this size and were not run on
  this layout.
* The global route overflows by 132 tracks after repair, and clock insertion at slow is
  above the aim of 2.5 ns; both stay open.
* Scan is simulated in shift only. No crosstalk analysis was run.
