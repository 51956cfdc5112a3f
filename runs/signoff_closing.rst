Closing run
===========

``make signoff FLOW_THREADS=8`` ran from a fresh clone of commit ``0fe88b1`` with an empty
``build/``, from 01:40 to 02:55 UTC. It built the layout from synthesis to GDS, extracted
it, ran the routed ECO, and passed every project check. The whole sign-off run that it
then started was killed by the kernel's out-of-memory killer after 2,348 s, with 20 checks
passed and none failed, because a DRC run of the kit's extra rules (below) held memory on
the same machine. The sign-off step alone was then run again in the same clone, on the same
build, with nothing else running:
``signoff run signoff/belper_fpe.toml -D variant=eco --record``.

The rerun ended **SIGNOFF PASS** with 30 checks passed, in 55 min. ``--record`` renewed
``runs/signoff.csv``. The kit's extra DRC rules were left out, as the configuration says.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  structure    6 of 6 items passed, 220 s
   PASS  antenna      1 of 1 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 475 s
   PASS  crossings    3 of 3 items passed, 528 s
   PASS  grid         7 of 7 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  macros       11 of 11 items passed, 1072 s
   PASS  placement    3 of 3 items passed, 1079 s
   PASS  parasitics   3 of 3 items passed, 1276 s
   PASS  electrical   19 of 19 items passed, 1276 s
   PASS  slack        42 of 42 items passed, 1318 s
   PASS  corners      12 of 12 items passed, 1329 s
   PASS  power        3 of 3 items passed, 1764 s
   PASS  exceptions   3 of 3 items passed, 2057 s
   PASS  constrained  19 of 19 items passed, 2059 s
   PASS  clocks       10 of 10 items passed, 2059 s
   PASS  sdc          20 of 20 items passed, 2060 s
   PASS  ir           2 of 2 items passed, 3141 s
   PASS  routing      6 of 6 items passed, 3197 s
   PASS  drc          3 of 3 items passed, 3252 s
   PASS  lvs          11 of 11 items passed, 3268 s
   PASS  rtl          7 of 7 items passed, 3281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belper_fpe: 30 passed; not applicable: frozen, levels, faults, record

A first start on commit ``a8d8cd3`` was stopped after four minutes, when CI showed that
the testbench had 13 runs against the sign-off bench's 12; ``0fe88b1`` plays the
saturation case inside the ``near_anchor`` run.

Flow and project checks
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 159,677 cells, 22,542 registers
   * - global route
     - no overflow on any layer (``runs/route_overflow.rst``, run p15)
   * - detailed route
     - 29 s, no router DRC marker
   * - routed ECO
     - 3 cells and 5 nets changed, no router DRC marker; before it setup +0.255 ns, hold
       +0.072 ns, no slew or capacitance miss
   * - ``python3 -m model.schedule --check-only``, ``tests/run_xcheck.sh``
     - pass, ``XCHECK PASS``
   * - ``make check``
     - utilisation 65.4% placed (2,911,163 um2 of cells, 669,653 um2 of SRAMs), SRAMs,
       pins, layers and 8 chains as planned
   * - ``make timing`` (routed ECO, the layout's own corner extraction)
     - func: setup +0.255 ns slow, +2.299 ns fast; hold +0.125 ns slow, +0.069 ns fast.
       shift: setup +2.648 ns slow, +2.859 ns fast; hold +0.125 and +0.069 ns
   * - ``make fanout``
     - largest 29 loads (12,742 flops checked)
   * - ``make balance``
     - longest stage 5.521 ns (lane 0) and 5.558 ns (lane 1), every stage within 0.9375 ns
   * - ``make scan-shift``
     - 8 chains of 2,817 and 2,818 flops, ``SCAN SHIFT PASS``
   * - ``make equiv``
     - equivalent (exit 0), with ``scan_en`` at 0
   * - ``make handoff``
     - every view written; models agree with flat timing, pins in the baseband's order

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

Clock arrival at the registers is 3.39 ns at slow, 2.16 ns at typical and 1.48 ns at fast,
with 0.43 ns of skew over all sinks (the SRAM clock pins sit on taps about 0.5 ns early)
and 0.21 ns over the port registers. Power in the workload is 128.4 mW (36.2 mW of it in
the clock), IR drop 0.13% (1.56 mV), 198,089 placed cells, 70.0% of the core, no router
marker, and DRC and LVS clean.

The flow's own figures (``make timing``) agree with these at the slow corner's setup
(+0.255 against +0.256 ns) and at the fast corner's hold (+0.069 against +0.072 ns). Its
slow-corner hold reads +0.125 ns where sign-off reads +0.189 ns; the cause was not looked
into, and that figure does not bind.

Worst paths
-----------

Setup at the slow corner, functional mode (``make timing``):

.. code-block:: text

   u_cal1.read_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_2)           8.98    8.72    0.26 (MET)
   u_cal1.read_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_2)           8.97    8.72    0.26 (MET)
   u_solver.u_mrf/follow_x[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.03    8.77    0.26 (MET)

Hold at the fast corner, functional mode, on scan data inputs:

.. code-block:: text

   u_solver.g_lane[0].u_lane/g_follow[1].u_follow.x_rank[6][10]$_DFF_P_/SCD   1.49  1.56  0.07 (MET)
   u_solver.u_mrf/g_part[133].value[1]$_DFF_P_/SCD                            1.46  1.53  0.07 (MET)

The worst setup paths are now an SRAM's read data into its read registers, which stand at
the pins with no logic between, and the register file's operand select. The path that
limited the layout of ``431ea83`` (``u_root/lag`` to ``first_word``, 13 ps) no longer
leads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - commit ``431ea83`` (sign-off run)
     - closing run
   * - global route overflow
     - 1,365
     - 0
   * - detailed route time
     - about 6 min
     - 29 s
   * - setup, func slow
     - +0.013 ns
     - +0.256 ns
   * - hold, func fast
     - +0.073 ns
     - +0.072 ns
   * - flow's slack against sign-off's, func slow
     - +0.27 against +0.013 ns
     - +0.255 against +0.256 ns
   * - IR drop
     - 0.10% (fed at every TopMetal1 pin shape)
     - 0.13% (1.56 mV), fed at the chip's TopMetal2 crossings
   * - spare cells
     - none
     - 660
   * - utilisation (sign-off placement)
     - 66.4%
     - 70.0%

Extra DRC rules
---------------

The kit's extra rules were run once, alone, with ``decks.extra_rules = true`` and a large
``patience``, on the layout of ``431ea83`` (started 21:33 UTC). The main rules passed with
no marker. Five of the six extra rule scripts ended with no marker, the last after 5 h 23
min. The sixth (``extra0``) was killed by the out-of-memory killer about 50 minutes in,
while flow runs shared the machine, so the check ended in an error and the extra rules are
not judged in full. A ``--release`` run of a block over 10,000 cells leaves them out.

Not run
-------

* The ``--release`` run.
* The extra rules on the final layout.
