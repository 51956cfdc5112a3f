Release 2.0
===========

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``d8a85a3`` with an empty ``build/``, from 09:59 to 12:23 UTC (2 h 23 min, exit 0, 24.4 GB
of peak memory in one process). In one call it synthesized the frozen RTL, built the flow's
layout to GDS (10:08), ran the routed ECO (DEF at 10:13), passed every project check, wrote
the hand-off views and ran the sign-off command's release run, from 10:24 to 12:23, with
nothing else on the machine. ``tb/pending`` was empty. Without ``--record`` the run compared
its figures with ``runs/signoff.csv``, which the closing run wrote.

Layout
------

The layout is the closing run's (run record "Release 2.0: closing run") byte for byte: the
database after global routing has the same SHA-256 (``3d56e1bf77d44e63``) and the routed
ECO's DEF the same SHA-1 (``731b308f24a83ee1``) in both builds. The flow's log gives the
same figures as the closing run's: 119,480 cells after synthesis, a tree of 2,889 to
3,141 ps with 252.1 ps of skew, 90 tracks of global-route overflow after the tree and 109
after the repairs, and no detailed-routing violation.

Project checks
--------------

.. code-block:: text

   python3 -m model.schedule --check-only  lane latency 13: package and model agree (limit 15)
   tests/run_xcheck.sh                     XCHECK PASS
   make check                              check_floorplan: all passed (65.9%, 8 chains of
                                           2,310 and 2,311 flops, every region 100%, the
                                           farthest result register 61 um from its pin)
   make timing  func slow  setup +0.110 ns  hold +0.055 ns
                func fast  setup +1.931 ns  hold +0.028 ns
                shift slow setup +0.400 ns  hold +0.055 ns
                shift fast setup +1.931 ns  hold +0.028 ns
   make fanout                             largest 26 loads, none over 32 (11,666 flops)
   make balance                            5.710 and 5.654 ns, every stage within 0.9375 ns
   make scan-shift                         SCAN SHIFT PASS
   make equiv                              EQUIVALENT (exit 0) after 24 s
   make handoff                            every view written; LEF and Liberty agree with the
                                           netlist, the layout and flat timing (48 arcs,
                                           within 2.5 ps); 140 west pins in order, 19 south

The committed LEF, pin-order list, scan-chain description and slow and fast Liberty are
byte-equal to the ones that this run rebuilt.

Sign-off
--------

``signoff run signoff/belper_fpe.toml -D variant=eco --release``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  structure    6 of 6 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    3 of 3 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  macros       11 of 11 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  parasitics   3 of 3 items passed, 766 s
   PASS  electrical   19 of 19 items passed, 767 s
   PASS  slack        42 of 42 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 781 s
   PASS  corners      12 of 12 items passed, 787 s
   PASS  exceptions   3 of 3 items passed, 1127 s
   PASS  constrained  19 of 19 items passed, 1131 s
   PASS  clocks       10 of 10 items passed, 1132 s
   PASS  sdc          20 of 20 items passed, 1137 s
   PASS  power        3 of 3 items passed, 1150 s
   PASS  routing      6 of 6 items passed, 1818 s
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  drc          3 of 3 items passed, 2366 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 2402 s
   PASS  rtl          7 of 7 items passed, 7047 s
         note: not a full proof: 866 of 57574 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS belper_fpe: 31 passed; not applicable: frozen, levels, faults

Against the closing run
-----------------------

===================================  ===============  ===============
figure                               release run      closing run
===================================  ===============  ===============
verdict                              SIGNOFF PASS,    SIGNOFF FAIL,
                                     31 passed        30 passed (the
                                                      stale record row)
time, whole run                      2 h 23 min       2 h 18 min
``synth_cells``, registers           119,470, 18,488  119,470, 18,488
placed cells, utilisation            149,546, 70.1%   149,546, 70.1%
setup, func slow, typical, fast      +0.109, +1.396,  the same
                                     +1.931 ns
hold, func slow, typical, fast       +0.054, +0.036,  the same
                                     +0.028 ns
setup, hold, shift slow, fast        +0.400, +0.028   the same
clock latency (mean), skew, slow     2.922, 0.606 ns  the same
port skew, clock slew                0.141 ns, 71 ps  the same
power in the workload, typical       89.1 mW          89.1 mW
clock power                          24.2 mW          24.2 mW
static IR drop                       0.17% (2.03 mV)  the same
wire length, vias                    8.81 m, 1.12 M   8.81 m
router markers, DRC                  0, 0             0, 0
mutants, control mutants             90%, 95%         the same
coverage, lines and branches         98.9%, 98.1%     the same
``solve_cycles``                     11,930           11,930
===================================  ===============  ===============

The commit was tagged ``v2.0``.

Not checked
-----------

* The kit's extra DRC rules are left out of a release run at this size. They were run on
  their own afterwards, on this commit's layout rebuilt with its DEF equal to this run's,
  and ended with no marker (run record "Release 2.0: the kit's extra DRC rules").
* The global route overflows by 109 tracks after repair in the register file, and clock
  insertion at slow is above the aim of 2.5 ns; both stay open (run records "Release 2.0:
  global route overflow" and "Release 2.0: clock tree").
* Scan is simulated in shift only. No crosstalk analysis was run.
