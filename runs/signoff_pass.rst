Whole sign-off run on the routed ECO's layout
=============================================

``signoff run signoff/belper_fpe.toml --record`` on commit ``431ea83`` (layout variant
``eco``, run m of ``route_third.rst``) ended SIGNOFF PASS with 30 checks passed. The kit's
extra DRC rules were left out (``decks.extra_rules = false``), as the run printed. The
recorded figures are in ``signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 48 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  structure    6 of 6 items passed, 290 s
   PASS  placement    3 of 3 items passed, 390 s
   PASS  antenna      1 of 1 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  equiv        6 of 6 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  crossings    3 of 3 items passed, 1409 s
   PASS  grid         7 of 7 items passed, 1429 s
   PASS  macros       11 of 11 items passed, 1521 s
   PASS  parasitics   3 of 3 items passed, 1694 s
   PASS  electrical   19 of 19 items passed, 1697 s
   PASS  slack        42 of 42 items passed, 1747 s
   PASS  corners      12 of 12 items passed, 1755 s
   PASS  power        3 of 3 items passed, 1760 s
   PASS  exceptions   3 of 3 items passed, 2455 s
   PASS  constrained  19 of 19 items passed, 2457 s
   PASS  clocks       10 of 10 items passed, 2457 s
   PASS  sdc          20 of 20 items passed, 2458 s
   PASS  routing      6 of 6 items passed, 3335 s
   PASS  ir           2 of 2 items passed, 3409 s
   PASS  drc          3 of 3 items passed, 3546 s
   PASS  rtl          7 of 7 items passed, 3562 s
   PASS  lvs          11 of 11 items passed, 3628 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belper_fpe: 30 passed; not applicable: frozen, levels, faults, record

Worst slack per mode and corner, in ns:

======  ==========  ==========  ==========  ==========  ==========  ==========
mode    setup slow  hold slow   setup typ   hold typ    setup fast  hold fast
======  ==========  ==========  ==========  ==========  ==========  ==========
func    +0.013      +0.145      +1.640      +0.114      +2.299      +0.073
shift   +2.596      +0.145      +2.759      +0.114      +2.841      +0.074
======  ==========  ==========  ==========  ==========  ==========  ==========

Other figures of the run: clock latency 2.90 ns, register clock slew at most 64 ps at
typical, port skew 0.23 ns, static IR drop 0.10% with the supply applied at all 78
TopMetal1 pin shapes of each rail, 122.6 mW in the workload, 0 DRC and router markers,
utilisation 66.4%, 181,487 placed cells, mutants 90% and 85%, coverage 98.8% of lines and
97.7% of branches.

Notes of the run worth keeping in view:

* The IR drop is static and fed at every TopMetal1 pin shape, so it shows little about the
  chip's real supply points.
* DRC ran without the kit's extra rules, and density was not checked.
* The command's own equivalence check rests 1,319 of 69,733 compare points on random
  cycles; ``make equiv`` proves the final netlist equal with ``scan_en`` low.
* Glitch power is left out, since the activity comes from a run without cell delays.
