Release 2.0: first full pass
============================

The first full pass took the placed layout of the first trial (run record "Release 2.0:
floorplan and first trial", commit ``5f93152``) through detailed routing, GDS, the flow's
corner extraction and the routed ECO, which now reads the SDC again after the parasitics
as sign-off does. Then one whole sign-off run judged the ECO's layout in both modes, and
the project checks ran on it. All with ``FLOW_THREADS=8``.

.. code-block:: text

   make route        1 min 46 s
   make route-check  (GDS, extraction, corner timing of the flow's routed layout)
   make eco          4 min 30 s
   signoff run signoff/belper_fpe.toml -D variant=eco -j 12

Detailed routing
----------------

The global route still overflowed by 1,079 tracks, but the detailed router finished in
under two minutes with no marker, and sign-off's routing, antenna, DRC and LVS checks
passed. On the flow's own extraction the routed layout missed setup by 1.078 ns at slow
and hold by 0.004 ns at fast (0.236 ns at slow).

.. code-block:: text

   slack func slow setup -1.078 hold -0.236
   slack func fast setup 2.049 hold -0.004
   ok: no router DRC marker

The routed ECO, with the constraints read after the parasitics, took setup to -0.505 ns
and hold to +0.033 ns on its estimates:

.. code-block:: text

   [INFO FLW-0940] Figures before the ECO: slew 110 capacitance 0 setup -1.078 hold -0.236
   [INFO FLW-0940] Figures after the repair, on estimated wires for the changed nets, the
                   ECO: slew 4 capacitance 0 setup -0.505 hold 0.033

Sign-off
--------

The run started at 20:54 UTC and took 1 h 46 min, of which the register check ``rtl``
took 1 h 45 min. It ended:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        41 of 44 items passed
         fail setup/func/slow_1p08V_125C: -0.30218 ns (at least 0),
              u_ingest/d_phasor_i[1]$_DFF_P_/Q to u_ingest/e_second[25]$_DFF_P_/D;
              108 of 37593 endpoints miss, by 11.51 ns in all
   PASS  corners      12 of 12 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 811 of 57340 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   FAIL  record       10 of 21 items passed
         fail bench_solve_cycles: 11930, recorded as 8487 (within 170)
         fail cell_area_um2: 2.5146e+06, recorded as 3.1608e+06 (within 6.32e+04)
   SIGNOFF FAIL belper_fpe (not signed off): 28 passed; failed: slack, electrical, record;
   not applicable: frozen, levels, faults

Main figures: ``synth_cells`` 119,220, die 4,638,700 um2, cell area 2,514,600 um2, setup
-0.302 ns, hold +0.039 ns, 92.2 mW in the workload (1.0: 128.4 mW), and
``solve_cycles_at_four_lanes`` 9,930 against the bound of 12,000. The goals, the size
target among them, pass. The record check compares with 1.0's figures in
``runs/signoff.csv``, which 2.0 is meant to change, so it fails until 2.0's closing run
records its own.

The two other slack items that failed were the run's own pending rows, which then named
the flow's corners by their short names and matched nothing; ``tb/pending`` now uses
sign-off's item names.

The kit's extra DRC rules are left out at this size, as configured. The ``rebuilt`` check
passed because ``build/handoff`` still held the views of 1.0's build, which 2.0 has not
written again, so it says nothing about 2.0's views.

Setup misses by 0.302 ns at slow on 108 of 37,593 endpoints (11.51 ns in all), the worst
from ``u_ingest/d_phasor_i[1]`` to ``u_ingest/e_second[25]``, the ingest's phasor-side
multiplier. Hold is met. The electrical misses are the reset pins of ``u_cal0``'s read
registers (0.881 ns of slew against 0.75 ns), the BIST pin ``A_BIST_BM[4]`` of ``u_cal0``
at typical and fast, and two clock buffers with 12 and 9 loads against 8.

The clock tree explains much of the setup miss. A path from ``u_rst_sync`` reaches its
register through 37 clock buffers and inverters, mostly with one load each, for 4.77 ns of
latency at slow, where 1.0's tree took about 3.3 ns. The tree builder balanced the regions'
sinks with chains of repeaters, and every chain adds on-chip variation to the paths
between regions.

Project checks on the routed layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make fanout``
     - ok, at most 26 loads (``u_solver.u_mrf/permute_q[0]``), 11,666 flops
   * - ``make balance``
     - FAIL: lane 1's rank 1 stage takes 5.227 ns, 1.111 ns under its lane's longest
       (6.338 ns, rank 2), against the bound of 0.9375 ns. Every other stage of both lanes
       lies within 0.77 ns of its lane's longest
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 8 chains of 2,301 flops
   * - ``make equiv``
     - FAIL, no answer (exit 2) after 1,170 s: the equivalence tool found no partner for
       123 registers of the reference. A second try with ``rst_n = 0`` held for three
       cycles also ended without an answer, after its 1,200 s budget. Sign-off's own
       equivalence check passed on the same netlist
   * - ``tests/run_xcheck.sh``
     - XCHECK PASS, on the RTL
   * - ``make check``
     - passes on the placed layout (run record "Release 2.0: floorplan and first trial")

Every miss stands in ``tb/pending`` with its figure.

Not checked
-----------

* The hand-off views of 2.0 were not written, so the ``rebuilt`` check's pass does not
  cover them.
* The equivalence of the routed netlist is not shown by the project's own check.
* The tree's 37 levels were read on one path only.
