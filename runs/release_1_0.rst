Release 1.0
===========

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
``131ef2f`` with an empty ``build/``, from 06:48 to 08:08 UTC (79 min, exit 0). It built the
layout from synthesis to GDS, extracted it, ran the routed ECO, passed every project check,
wrote the hand-off views, and then ran ``signoff run signoff/belper_fpe.toml -D variant=eco
--release`` on that build with nothing else on the machine. ``signoff/pending`` was empty.
Without ``--record`` the sign-off command compared its figures with ``runs/signoff.csv``,
which the closing run had written, and all 21 lay within its bound.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 45 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  structure    6 of 6 items passed, 228 s
   PASS  antenna      1 of 1 items passed, 380 s
   PASS  placement    3 of 3 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 460 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 872 s
   PASS  crossings    3 of 3 items passed, 995 s
   PASS  grid         7 of 7 items passed, 1199 s
   PASS  macros       11 of 11 items passed, 1222 s
   PASS  parasitics   3 of 3 items passed, 1533 s
   PASS  electrical   19 of 19 items passed, 1542 s
   PASS  slack        42 of 42 items passed, 1598 s
   PASS  corners      12 of 12 items passed, 1603 s
   PASS  power        3 of 3 items passed, 1610 s
   PASS  exceptions   3 of 3 items passed, 2127 s
   PASS  constrained  19 of 19 items passed, 2128 s
   PASS  clocks       10 of 10 items passed, 2129 s
   PASS  sdc          20 of 20 items passed, 2129 s
   PASS  ir           2 of 2 items passed, 2801 s
   PASS  rtl          7 of 7 items passed, 3012 s
   PASS  lvs          11 of 11 items passed, 3044 s
   PASS  drc          3 of 3 items passed, 3078 s
   PASS  routing      6 of 6 items passed, 3114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS belper_fpe: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules are left out of a release run of a block over 10,000 cells, and
were not run.

An earlier ``--release`` run on the closing run's build, with that clone moved to commit
``b6b68f3`` (documents and ``make timing`` changed since ``0fe88b1``), also ended SIGNOFF
PASS with 31 checks, in 59 min. It was run to find any release bar that the project did not
meet before the clean build was started.

Flow and project checks
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 159,667 cells and 10 SRAMs (sign-off ``size``), 22,542 registers
   * - global route
     - no overflow on any layer, 27.4% of the tracks used
   * - detailed route
     - no router DRC marker
   * - routed ECO
     - 3 cells and 5 nets changed; setup +0.255 ns and hold +0.072 ns before and after it,
       no slew or capacitance miss
   * - ``python3 -m model.schedule --check-only``, ``tests/run_xcheck.sh``
     - pass, ``XCHECK PASS``
   * - ``make check``
     - all passed: utilisation 65.4% placed (2,911,163 um2 of cells, 669,653 um2 of SRAMs),
       SRAMs, pins and layers as planned, 22,540 scan flops in 8 chains
   * - ``make timing`` (routed ECO, its own corner extraction)
     - func: setup +0.255 ns slow, +2.324 ns fast; hold +0.189 ns slow, +0.072 ns fast.
       shift: setup +2.648 ns slow, +2.859 ns fast; hold +0.190 and +0.072 ns
   * - ``make fanout``
     - largest 29 loads
   * - ``make balance``
     - longest stage 5.521 ns (lane 0) and 5.558 ns (lane 1), every stage within 0.9375 ns
   * - ``make scan-shift``
     - 8 chains of 2,817 and 2,818 flops, ``SCAN SHIFT PASS``
   * - ``make equiv``
     - ``EQUIVALENT`` (exit 0) after 49 s, with ``scan_en`` at 0
   * - ``make handoff``
     - every view written, the models within 7 ps of flat timing at 8 ports and 3 corners,
       pins in the baseband's order

The routed layout is the closing run's. The DEF and the final netlist of the two builds are
byte for byte equal, and the GDS files are equal in every record but the dates of the
library and its structures (read record by record with a short Python script).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.256 ns
     - +1.682 ns
     - +2.327 ns
     - +0.189 ns
     - +0.119 ns
     - +0.072 ns
   * - shift
     - +2.648 ns
     - +2.788 ns
     - +2.859 ns
     - +0.189 ns
     - +0.119 ns
     - +0.072 ns

The smallest setup slack of the shift mode belongs to ``rst_n`` and its 3 ns bound, not to
a shift path. Clock arrival at the registers is 3.39 ns at slow, 2.16 ns at typical and
1.48 ns at fast, with 0.43 ns of skew over all sinks and 0.21 ns over the port registers,
and the clock slew is at most 61 ps at typical. Power in the workload is 128.4 mW (36.2 mW
in the clock) and the static IR drop 0.13% (1.56 mV). The layout has 198,089 placed cells
at 70.0% of the core, no router marker, and passes DRC and LVS. Coverage is 98.8% of lines
and 97.9% of branches, and the mutant check caught 93% of 30 and 90% of 20. The flow's
``make timing`` now reads every figure above within 3 ps.

Not run
-------

* The kit's extra DRC rules, on this or the closing layout.
* Scan capture and patterns.
