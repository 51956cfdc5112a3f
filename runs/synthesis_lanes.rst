First synthesis: cells per unit and the choice of LANES
=======================================================

The first complete RTL was synthesized three times, with LANES at 4, 3 and 2 in a private
copy of the design package and the unit borders kept, so that each unit's cells are counted
on their own. Synthesis ran at the slow corner against ``constraints/belper_fpe.sdc`` in the
functional mode, with the registers kept as written. Counts include buffers and tie cells,
but not the scan flops, which come in after the floorplan. The total counts the ten SRAMs
as ten cells.

Cells per unit
--------------

==================================  ========  ========  ========  ========
Unit                                Plan (4)   LANES 4   LANES 3   LANES 2
==================================  ========  ========  ========  ========
packet decoder (fpe_pkt_dec)           2,000       958       965       951
tone ingest (fpe_ingest)               8,000    12,480    13,137    13,156
covariance builder (fpe_cov)          13,000    21,986    22,063    22,046
matrix register file (fpe_mrf)         9,000    22,113    21,950    21,923
sweep scheduler (fpe_sched)            3,000     6,701     6,594     6,462
one rotator lane (fpe_lane)           25,000    26,069    29,724    29,550
all rotator lanes                    100,000   104,276    88,515    59,093
rooting engine (fpe_root)             12,000    27,949    28,265    28,207
first-path selector (fpe_select)       3,000     3,983     3,985     3,967
result output (fpe_out)                1,000     3,073     3,055     3,063
slot control (fpe_ctrl)                    -     1,149     1,139     1,140
top level and SRAM wrappers                -     1,554     2,428     2,291
total                                151,000   206,222   192,096   162,299
==================================  ========  ========  ========  ========

At LANES 4 synthesis missed the clock by 0.52 ns on a follower stage and relaxed the whole
clock, which made every lane about 12% smaller than at 3 and 2 lanes, where the clock was met.
With the clock met, four lanes would come to about 220,000 cells.

Choice
------

LANES = 2 comes nearest the 115,000 cells of the specification, at 162,299 cells (41% over),
and the design package was set to it.
Even at two lanes the units outside the lanes hold 103,000 cells against 51,000 planned. The
rooting engine (28,000 against 12,000), the register file (22,000 against 9,000), the
covariance builder (22,000 against 13,000) and the ingest (13,000 against 8,000) make up most
of the difference. The specification's sign-off fits this machine up to about 150,000 cells
at 130 nm, so the design at two lanes is still over that size.

Flat synthesis
--------------

A flat build of the same RTL at LANES 4 missed the clock by 5.7 ns. Its worst path ran
14.8 ns from ``u_cov.common_re[1]`` into ``u_cov.u_mul_high.shared[31]``, a 16 x 17 bit
product built as a long chain of two-input cells. With the unit borders kept the same product
met the clock, so the layout netlist keeps the borders too (``tools/synth.tcl``).

Not checked
-----------

* The counts are from one snapshot of RTL that was still being written. Later builds of the
  layout netlist gave 204,106 cells at LANES 4, and 157,706 at LANES 2 as committed, with
  29,027 and 29,197 in the lanes, 25,520 in the rooting engine, 21,831 in the register file,
  20,819 in the covariance builder and 13,493 in the ingest.
* No equivalence check was run on these netlists.
