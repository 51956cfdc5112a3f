Release 1.1
===========

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``6d84714`` with an empty ``build/``, from 12:12 to 14:58 UTC (2 h 45 min, exit 0). In one call
it built release 1.0 from synthesis to its routed ECO (GDS at 12:24, the routed ECO's DEF at
12:31), ran the ECO of release 1.1 on it (DEF at 12:34), passed the project checks of both,
wrote the hand-off views of both, and ran the sign-off command's release run on both
configurations, one after the other, with nothing else on the machine after CI had ended at
12:49. ``signoff/pending`` was empty. Without ``--record`` each run compared its figures
with ``runs/signoff.csv``.

Release 1.0
-----------

``signoff run signoff/belper_fpe.toml -D variant=eco --release``, from about 12:50 to
13:43 UTC:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 47 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  structure    6 of 6 items passed, 253 s
   PASS  antenna      1 of 1 items passed, 427 s
   PASS  grid         7 of 7 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 489 s
   PASS  placement    3 of 3 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  crossings    3 of 3 items passed, 955 s
   PASS  macros       11 of 11 items passed, 1166 s
   PASS  parasitics   3 of 3 items passed, 1536 s
   PASS  electrical   19 of 19 items passed, 1541 s
   PASS  slack        42 of 42 items passed, 1572 s
   PASS  corners      12 of 12 items passed, 1578 s
   PASS  power        3 of 3 items passed, 1707 s
   PASS  exceptions   3 of 3 items passed, 2095 s
   PASS  constrained  19 of 19 items passed, 2097 s
   PASS  clocks       10 of 10 items passed, 2097 s
   PASS  sdc          20 of 20 items passed, 2097 s
   PASS  ir           2 of 2 items passed, 2914 s
   PASS  routing      6 of 6 items passed, 3006 s
   PASS  drc          3 of 3 items passed, 3086 s
   PASS  rtl          7 of 7 items passed, 3127 s
   PASS  lvs          11 of 11 items passed, 3145 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS belper_fpe: 31 passed; not applicable: frozen, levels, faults

The DEF of the routed ECO is byte for byte equal to that of the release run of 1.0 (run
record "Release 1.0"), and the 21 recorded figures lie within their bounds.

Release 1.1
-----------

``signoff run signoff/tone_tag.toml --release``, from about 14:00 to 14:58 UTC. Its figures
equal those of the development run to the picosecond (setup +0.256 ns at slow, hold
+0.072 ns at fast, IR drop 0.13%, 128.4 mW), and its record check found all 21 within
their bounds:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 245 s
   PASS  placement    3 of 3 items passed, 288 s
   PASS  antenna      1 of 1 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  crossings    3 of 3 items passed, 537 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 833 s
   PASS  grid         7 of 7 items passed, 836 s
   PASS  macros       11 of 11 items passed, 981 s
   PASS  parasitics   3 of 3 items passed, 1218 s
   PASS  electrical   19 of 19 items passed, 1219 s
   PASS  slack        42 of 42 items passed, 1241 s
   PASS  corners      12 of 12 items passed, 1252 s
   PASS  frozen       14 of 14 items passed, 1272 s
   PASS  power        3 of 3 items passed, 1359 s
   PASS  exceptions   3 of 3 items passed, 1881 s
   PASS  constrained  19 of 19 items passed, 1883 s
   PASS  clocks       10 of 10 items passed, 1884 s
   PASS  sdc          20 of 20 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 2732 s
   PASS  routing      6 of 6 items passed, 3036 s
   PASS  lvs          11 of 11 items passed, 3293 s
   PASS  drc          3 of 3 items passed, 3303 s
   PASS  rtl          7 of 7 items passed, 3319 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 94 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tone_tag: 33 passed; not applicable: levels

The ECO's DEF is byte for byte equal to the development build's (run record "Release 1.1:
the tone tag ECO"), and so are the ECO's messages: the same decode gate, spare group, 13
nets and five changed masks.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - ``tests/run_xcheck.sh``
     - ``XCHECK PASS``
     - ``XCHECK PASS`` on the patched RTL
   * - ``make check`` (placed layout of 1.0)
     - all passed, utilisation 65.4%
     - the same layout, all passed
   * - ``make tone-tag-old``
     - (none)
     - the patched bench fails on the new case with the 1.0 RTL and the 1.0 routed netlist
   * - ``make timing``, func
     - setup +0.255 / +2.324 ns, hold +0.189 / +0.072 ns (slow / fast)
     - setup +0.255 / +2.326 ns, hold +0.189 / +0.072 ns
   * - ``make timing``, shift
     - setup +2.648 / +2.859 ns, hold +0.190 / +0.072 ns
     - the same
   * - ``make fanout``, ``make balance``
     - 29 loads; 5.521 and 5.558 ns
     - the same
   * - ``make scan-shift``
     - ``SCAN SHIFT PASS``
     - ``SCAN SHIFT PASS``
   * - ``make equiv``
     - ``EQUIVALENT`` after 67 s
     - ``EQUIVALENT`` with the patched RTL after 47 s
   * - hand-off views
     - written, checked against the layout and flat timing
     - written, checked against the layout and flat timing

Not run: the kit's extra DRC rules, which a run of a block over 10,000 cells leaves out.
