Release 2.0: what the units outside the lanes are made of
=========================================================

Release 2.0 has to bring the block from 158,598 synthesized cells at two lanes down to at
most 126,500, by sharing hardware in the units outside the rotator lanes. Before any RTL
change we counted what each of these units is built from, and how many cycles each step of
the solve takes. The RTL and the testbench are those of commit ``4241a5a`` (release 1.1 with
the tone tag merged), unchanged in the commits after it, plus the census files of this run.

How it was run
--------------

.. code-block:: text

   make unit-census
   tests/step_cycles.sh

``make unit-census`` synthesizes each unit alone, as top, with the libraries, LEF,
dont-use list, kept registers and register polarity of the layout synthesis
(``tools/unit_synth.tcl``). Its own submodules keep their borders, so each is counted
apart, and ``constraints/unit_clock.sdc`` holds only the clock (6.25 ns, 0.19 ns setup
uncertainty). The units ran one after another on 4 threads, 37 s for all eleven. The SDC
sets no port delays, so synthesis builds the paths through a unit's ports for area. It
reported the clock met in every unit by its layout estimate.

The same target then counts the RTL operators of each module with Yosys (``read_slang``,
``proc``, ``opt_merge`` with the registers kept apart, ``wreduce``, memories mapped to
registers, ``stat -width``) and writes the tables below (``scripts/unit_census.py``). The
multipliers' operand widths and the comparators against a constant come from Yosys's JSON
netlist. A ``$mux`` of width w counts w 2:1 mux bits, a ``$pmux`` with s cases w x s, and a
``$bmux`` with s select bits w x (2^s - 1).

The columns "cells in 1.0" and "cells in 1.1" are the kept units of the layout synthesis of
1.0 (159,677 cells with the 10 SRAMs) and of 1.1's patched RTL (158,608 with the SRAMs, the
reference netlist of the run record "Release 1.1: the tone tag ECO"), read from their logs in
the build folder. Neither was rebuilt here. Both count each unit in place, where its ports
are timed, and for the lane they give lane 0.

Findings
--------

* Alone, the units outside the lanes come to 97,035 cells and 1.55 mm2, 1.7% under their
  98,756 cells in 1.1. The rest of 1.1's 158,598 cells is 58,486 in the two lanes and 1,356
  at the top level (the 448 SRAM read registers, the reset synchronizer and buffers).
* Flops take half of the cell area outside the lanes (15,928 flops). By count the cells
  are 59% other logic (57,132), 18% buffers and inverters (17,405), 16% flops and 6% XOR
  and XNOR (6,099), with 257 multiplexer cells and 203 clock gates. The kit
  has no adder cell, so adders are built from XOR, XNOR, AOI and OAI cells. Multiplexers are
  built from ``sg13g2_a22oi_1`` and NAND cells, which is the most used cell of the register
  file (7,252) and of the rooting engine (4,030).
* Register file (24,544 cells): 4,970 flops, 56% of its area, of which 3,840 hold the
  matrix triangle and the eigenvectors. 192 clock gates, and 18,872 mux bits of read and
  write selection, built as 13,005 other logic cells and 6,331 buffers and inverters.
* Rooting engine (25,355 cells): its own module has 11,122 cells, with 1,999 flops,
  17,000 mux bits and 28 adders up to 48 bits. The complex multiplier (11,724 cells) holds
  six multipliers of 32 or 33 by 10 to 12 bits and 14 adders up to 54 bits. The divider has
  2,509 cells.
* Covariance builder (20,385 cells): the nine window-sum columns hold 8,117 cells, with
  2,560 accumulator flops and sixteen 41-bit adders. The two lag multipliers hold 7,863
  cells for six 16 x 17 products. The rest is the read, history and sequencing logic (3,766)
  and the normalization (639).
* Tone ingest (12,486 cells): twelve multipliers (four 12 x 12, four 25 x 8, four 25 x 9)
  and 13 adders up to 44 bits, with only 966 flops.
* Sweep scheduler (5,966 cells): 1,608 flops, 65% of its area. Its 597 comparators all
  compare a counter with a constant from the round table, and its 31,196 RTL mux bits come
  from constant tables that synthesis folds.
* The solver module (``fpe_solver``) holds no logic of its own. Its RTL has only the
  scheduler, register file and lane instances and an assertion, and synthesized with those
  three as black boxes it maps to no cell. The layout synthesis flattens it into the top.
* A unit alone is not a unit in place. The lane alone has 26,918 cells, 8% under its
  29,224 in 1.1, and the selector and scheduler are 11% under, because the paths through
  their ports are built for area here. The register file is 5% over (24,544 against
  23,367). The counts give the make-up of each unit, and 2.0's block count still needs a
  whole-design synthesis.

Summary
-------

The summary sets each unit alone against its count in place in 1.0 and 1.1 and against
the plan of the architecture at four lanes. The last row adds the units outside the lanes,
without the lane and the solver.

=======================  ===========  =========  ===========  ======  =============  ======  ===========  ============  ============  ============  ==============
unit                     cells alone  area um2   flop area %  flops   register bits  adders  multipliers  2:1 mux bits  cells in 1.0  cells in 1.1  plan (4 lanes)
=======================  ===========  =========  ===========  ======  =============  ======  ===========  ============  ============  ============  ==============
fpe_root                      25,355    358,119           41   3,025          3,380      53            6        18,835        25,947        25,899          12,000
fpe_mrf                       24,544    431,346           56   4,970          4,970       6            0        18,872        23,391        23,367           9,000
fpe_cov                       20,385    338,646           53   3,696          3,698      42            6        10,979        20,912        20,723          13,000
fpe_ingest                    12,486    156,176           30     966            966      11           12         2,406        13,275        13,277           8,000
fpe_sched                      5,966    120,959           65   1,608          1,622      39            1        31,196         6,726         6,676           3,000
fpe_select                     3,213     49,816           48     486            508      17            2         1,269         3,550         3,622           3,000
fpe_out                        2,988     54,321           63     701            701       8            0         1,449         3,053         3,049           1,000
fpe_pkt_dec                      952     17,725           66     239            239       6            0           567           989           988           2,000
fpe_ctrl                       1,146     19,207           60     237            237       1            0           653         1,152         1,155               -
fpe_lane                      26,918    396,365           38   3,082          3,225     344            0        15,397        29,712        29,224          25,000
fpe_solver                         0          0            -       0              0       0            0             0             -             -               -
units outside the lanes       97,035  1,546,315           50  15,928         16,321     183           27        86,226        98,995        98,756          51,000
=======================  ===========  =========  ===========  ======  =============  ======  ===========  ============  ============  ============  ==============

Units
-----

Each unit has one table of mapped cells by kind and by kept submodule, and one of RTL
operators by module. The comparators column gives those against a constant in
parentheses, and "8 of 48" reads as eight adders of 48 bits.

Rooting engine (fpe_root)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module            cells   flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
================  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_root          11,122  1,999            1               2,036             0        234       0        6,850     2   183,534
fpe_root_cmac     11,724    791            0               1,239             1      1,507       0        8,186     0   141,888
fpe_root_divider   2,509    235            0                 411             0        263       0        1,600     0    32,697
total             25,355  3,025            1               3,686             1      2,004       0       16,636     2   358,119
================  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 2,986, sg13g2_dfrbpq_2 39. Most used cells: sg13g2_a22oi_1 4,030, sg13g2_dfrbpq_1 2,986, sg13g2_o21ai_1 2,808, sg13g2_inv_1 2,563.

================  =============  ==============================================================  ==================================================  ======================  ============  ==============
module            register bits  adders (width)                                                  multipliers (A x B)                                 comparators (constant)  2:1 mux bits  shifts (width)
================  =============  ==============================================================  ==================================================  ======================  ============  ==============
fpe_root                  2,357  28 (8 of 48, 3 of 32, 2 of 21, 1 of 5, 2 of 4, 9 of 3, 3 of 2)                                                   0                 72 (68)        16,997     2 (2 of 32)
fpe_root_cmac               788                14 (6 of 54, 2 of 44, 3 of 33, 2 of 22, 1 of 21)  6 (1 of 33x10, 1 of 33x11, 2 of 32x11, 2 of 32x12)                   8 (8)           819               0
fpe_root_divider            235                 11 (2 of 41, 4 of 34, 2 of 21, 2 of 20, 1 of 4)                                                   0                   5 (3)         1,019               0
total                     3,380                                                              53                                                   6                      85        18,835               2
================  =============  ==============================================================  ==================================================  ======================  ============  ==============

Matrix register file (fpe_mrf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module   cells   flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
=======  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_mrf  24,544  4,970          192               6,331             0         45       0       13,005     1   431,346
total    24,544  4,970          192               6,331             0         45       0       13,005     1   431,346
=======  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 4,970. Most used cells: sg13g2_a22oi_1 7,252, sg13g2_dfrbpq_1 4,970, sg13g2_inv_1 2,534, sg13g2_nand2_1 2,356.

=======  =============  ==============  ===================  ======================  ============  ==============
module   register bits  adders (width)  multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
=======  =============  ==============  ===================  ======================  ============  ==============
fpe_mrf          4,970     6 (6 of 20)                    0                 35 (35)        18,872               0
=======  =============  ==============  ===================  ======================  ============  ==============

Covariance builder (fpe_cov)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module          cells   flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
==============  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_cov          3,766    782            1                 688             0        150       0        2,143     2    65,726
fpe_cov_column   8,117  2,560            9                 644             0        615       0        4,289     0   178,201
fpe_cov_mul      7,863    330            0                 847             1      1,039       0        5,646     0    87,912
fpe_cov_norm       639     24            0                 125             0         16       0          474     0     6,807
total           20,385  3,696           10               2,304             1      1,820       0       12,552     2   338,646
==============  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 3,666, sg13g2_dfrbpq_2 30. Most used cells: sg13g2_dfrbpq_1 3,666, sg13g2_a22oi_1 2,091, sg13g2_a21oi_1 1,852, sg13g2_inv_1 1,716.

==============  =============  ===============================================================  ===================  ======================  ============  ==============
module          register bits  adders (width)                                                   multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
==============  =============  ===============================================================  ===================  ======================  ============  ==============
fpe_cov                   784  21 (1 of 42, 1 of 41, 4 of 17, 2 of 7, 1 of 6, 2 of 3, 10 of 2)                    0                 46 (44)         3,639      1 (1 of 4)
fpe_cov_column          2,560                                                    16 (16 of 41)                    0                 27 (27)         7,280               0
fpe_cov_mul               330                                                      4 (4 of 33)       6 (6 of 16x17)                   0 (0)             0               0
fpe_cov_norm               24                                                      1 (1 of 23)                    0                   2 (0)            60     1 (1 of 57)
total                   3,698                                                               42                    6                      75        10,979               2
==============  =============  ===============================================================  ===================  ======================  ============  ==============

Tone ingest (fpe_ingest)
~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module      cells   flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_ingest  12,486    966            0               1,698            55      1,416       0        8,350     1   156,176
total       12,486    966            0               1,698            55      1,416       0        8,350     1   156,176
==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 954, sg13g2_dfrbpq_2 12. Most used cells: sg13g2_o21ai_1 1,443, sg13g2_a22oi_1 1,340, sg13g2_inv_1 1,267, sg13g2_nor2_1 1,259.

==========  =============  ===============================================  =====================================  ======================  ============  ==============
module      register bits  adders (width)                                   multipliers (A x B)                    comparators (constant)  2:1 mux bits  shifts (width)
==========  =============  ===============================================  =====================================  ======================  ============  ==============
fpe_ingest            966  11 (4 of 44, 2 of 43, 2 of 42, 2 of 25, 1 of 9)  12 (4 of 25x8, 4 of 25x9, 4 of 12x12)                 12 (12)         2,406               0
==========  =============  ===============================================  =====================================  ======================  ============  ==============

Sweep scheduler (fpe_sched)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module     cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
=========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_sched  5,966  1,608            0               1,176           136        445       0        2,600     1   120,959
total      5,966  1,608            0               1,176           136        445       0        2,600     1   120,959
=========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 1,600, sg13g2_dfrbpq_2 8. Most used cells: sg13g2_dfrbpq_1 1,600, sg13g2_a22oi_1 943, sg13g2_inv_1 899, sg13g2_o21ai_1 439.

=========  =============  =======================================  ===================  ======================  ============  ==============
module     register bits  adders (width)                           multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
=========  =============  =======================================  ===================  ======================  ============  ==============
fpe_sched          1,622  39 (8 of 23, 8 of 22, 20 of 21, 3 of 6)         1 (1 of 4x3)               597 (597)        31,196               0
=========  =============  =======================================  ===================  ======================  ============  ==============

First-path selector (fpe_select)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module      cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_select  3,213    486            0                 472            55        341       0        1,858     1    49,816
total       3,213    486            0                 472            55        341       0        1,858     1    49,816
==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 477, sg13g2_dfrbpq_2 9. Most used cells: sg13g2_dfrbpq_1 477, sg13g2_a22oi_1 385, sg13g2_inv_1 373, sg13g2_nand2_1 290.

==========  =============  ===============================================  =========================  ======================  ============  ==============
module      register bits  adders (width)                                   multipliers (A x B)        comparators (constant)  2:1 mux bits  shifts (width)
==========  =============  ===============================================  =========================  ======================  ============  ==============
fpe_select            508  17 (2 of 43, 6 of 22, 3 of 21, 4 of 20, 2 of 5)  2 (1 of 22x11, 1 of 22x7)                  12 (7)         1,269     2 (2 of 22)
==========  =============  ===============================================  =========================  ======================  ============  ==============

Result output (fpe_out)
~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module   cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
=======  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_out  2,988    701            0                 982             6         14       0        1,284     1    54,321
total    2,988    701            0                 982             6         14       0        1,284     1    54,321
=======  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 701. Most used cells: sg13g2_a22oi_1 1,054, sg13g2_inv_1 726, sg13g2_dfrbpq_1 701, sg13g2_buf_2 200.

=======  =============  ==========================  ===================  ======================  ============  ==============
module   register bits  adders (width)              multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
=======  =============  ==========================  ===================  ======================  ============  ==============
fpe_out            701  8 (1 of 7, 6 of 4, 1 of 2)                    0                   6 (5)         1,449               0
=======  =============  ==========================  ===================  ======================  ============  ==============

Packet decoder (fpe_pkt_dec)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module       cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
===========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_pkt_dec    952    239            0                 309             3          9       0          391     1    17,725
total          952    239            0                 309             3          9       0          391     1    17,725
===========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 239. Most used cells: sg13g2_a22oi_1 291, sg13g2_inv_1 267, sg13g2_dfrbpq_1 239, sg13g2_buf_2 30.

===========  =============  ===========================  ===================  ======================  ============  ==============
module       register bits  adders (width)               multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
===========  =============  ===========================  ===================  ======================  ============  ==============
fpe_pkt_dec            239  6 (2 of 10, 1 of 8, 3 of 2)                    0                   9 (9)           567               0
===========  =============  ===========================  ===================  ======================  ============  ==============

Slot control (fpe_ctrl)
~~~~~~~~~~~~~~~~~~~~~~~

========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module    cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_ctrl  1,146    237            0                 447             0          5       0          456     1    19,207
total     1,146    237            0                 447             0          5       0          456     1    19,207
========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 237. Most used cells: sg13g2_inv_1 321, sg13g2_a22oi_1 306, sg13g2_dfrbpq_1 237, sg13g2_buf_2 101.

========  =============  ==============  ===================  ======================  ============  ==============
module    register bits  adders (width)  multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
========  =============  ==============  ===================  ======================  ============  ==============
fpe_ctrl            237      1 (1 of 2)                    0                 22 (22)           653               0
========  =============  ==============  ===================  ======================  ============  ==============

Rotator lane, one of two (fpe_lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module      cells   flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_lane       107      0            1                 102             0          0       0            2     2       806
fpe_cordic  26,811  3,082            0               1,837             6      7,171       0       14,715     0   395,559
total       26,918  3,082            1               1,939             6      7,171       0       14,717     2   396,365
==========  ======  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

Flops by cell: sg13g2_dfrbpq_1 2,962, sg13g2_dfrbpq_2 120. Most used cells: sg13g2_xnor2_1 4,302, sg13g2_nand2_1 3,583, sg13g2_dfrbpq_1 2,962, sg13g2_xor2_1 2,869.

==========  =============  ============================================  ===================  ======================  ============  ==============
module      register bits  adders (width)                                multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
==========  =============  ============================================  ===================  ======================  ============  ==============
fpe_lane                4                                    1 (1 of 4)                    0                   1 (1)             4               0
fpe_cordic          3,221  343 (7 of 38, 21 of 31, 21 of 26, 294 of 22)                    0               205 (205)        15,393               0
total               3,225                                           344                    0                     206        15,397               0
==========  =============  ============================================  ===================  ======================  ============  ==============

Solver (fpe_solver)
~~~~~~~~~~~~~~~~~~~

==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
module      cells  flops  clock gates  buffers, inverters  multiplexers  XOR, XNOR  adders  other logic  ties  area um2
==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========
fpe_solver      0      0            0                   0             0          0       0            0     0         0
total           0      0            0                   0             0          0       0            0     0         0
==========  =====  =====  ===========  ==================  ============  =========  ======  ===========  ====  ========

No library cells.

==========  =============  ==============  ===================  ======================  ============  ==============
module      register bits  adders (width)  multipliers (A x B)  comparators (constant)  2:1 mux bits  shifts (width)
==========  =============  ==============  ===================  ======================  ============  ==============
fpe_solver              0               0                    0                   0 (0)             0               0
==========  =============  ==============  ===================  ======================  ============  ==============

Cycles per step
---------------

``tests/step_cycles.sh`` builds the locked testbench as ``tests/run_bench.sh`` does, with
a probe (``tests/step_probe.sv``) bound into ``belper_fpe``, and runs the workload case
alone. The probe prints the cycle of each accepted tone and end word, of each change of the
sequence state of ``fpe_ctrl`` and of the states of ``fpe_cov`` and ``fpe_root``, of the
start and done strobes between the units, and of every covariance read that an ingest write
refused. The script reads the state names from the RTL, splits each procedure into steps and
fails unless the probe's total for every procedure equals the testbench's own. That check
failed on the first version of the probe, which dated the last tone one edge early, and has
passed since.

The run gave ``FIGURE solve_cycles 8487`` and ``FIGURE cov_cycles 1182``, as 1.1 did.
Procedures 0 to 3 are solved at sweep count 8 and model order 3, and procedure 1 is the
worst. Procedure 4, the all-zero one, ends after the trace, 1,182 cycles after its last tone.
The plan column is the cycle budget of the architecture, with the Jacobi figure and the
total for two lanes. The refused reads are counted, not added to the total.

============================================  ======  ======  =======  ======  ======
Step                                            plan  proc 0   proc 1  proc 2  proc 3
============================================  ======  ======  =======  ======  ======
ingest drain and slot hand-over                   20       9       10       9       9
covariance, normalization and load             1,300   1,257    1,257   1,257   1,257
of which lag sums (``ACCUMULATE``)                     1,161    1,161   1,161   1,161
of which trace (``TRACE``)                                 4        4       4       4
of which normalization (``SCALE``)                         2        2       2       2
of which register-file load (``LOAD``)                    89       89      89      89
hand-over to the solver                                    1        1       1       1
Jacobi, 8 sweeps of 7 rounds                   6,800   3,755    3,755   3,755   3,755
start of the rooting engine                                3        3       3       3
eigenvalue choice and noise-projector sums       300     247      247     247     247
of which choice (``CHOOSE``)                              24       24      24      24
of which sums (``SUMS``, ``DRAIN``)                      223      223     223     223
Newton, 16 seeds (``NEWTON``, ``FINISH``)      3,000   3,186    3,186   3,186   3,186
last selection, distance, phase, result word     200      10       28       6      28
of which result word to the port                           4        4       4       4
covariance reads refused by ingest writes        300       0        1       0       0
total, last tone to result word               11,920   8,468    8,487   8,464   8,486
============================================  ======  ======  =======  ======  ======

* Every step but the selection's tail takes the same number of cycles in each procedure.
  The selector works on each root as Newton delivers it, so only the last seed's selection,
  distance and phase add to the solve.
* The Jacobi solve takes 3,755 cycles, about 67 a round, against 6,800 planned, and Newton
  takes 3,186 against 3,000. The covariance builder spends 1,161 of its 1,257 cycles on the
  lag sums.
* Back to back, a result leaves about every 8,480 cycles. In that period the covariance
  builder works for 1,257 cycles (15%), the lanes for 3,755 (44%) and the rooting engine
  for 3,436 (41%), and ingest takes one procedure's 288 tone words at one a cycle. The
  solve uses 8,487 of the 12,600 cycles that release 2.0 allows, which leaves 4,113 for
  hardware shared over time.
* One covariance read was refused by an ingest write in the whole run (procedure 1). It
  cost no cycle, since the covariance step took 1,257 cycles in every procedure.

Not checked
-----------

* The units were synthesized alone with no port delays, so their counts differ from those
  in place by -11% to +5%. The whole design was not synthesized, and 2.0's block count is
  not measured here.
* The reference counts of 1.0 and 1.1 were read from the logs in the build folder, not
  rebuilt.
* Yosys counts operators before synthesis. The constant tables of the scheduler inflate its
  comparators and mux bits, and the operator counts are not cell estimates.
* The RTL holds more register bits than synthesis keeps in five units (rooting engine 3,380
  against 3,025 flops, lane 3,225 against 3,082, selector 508 against 486, scheduler 1,622
  against 1,608, covariance builder 3,698 against 3,696). The difference was not traced
  register by register.
* The lane's leader and followers are counted together as ``fpe_cordic``.
* No equivalence check was run on the unit netlists, and scan flops are not included.
* The step cycles come from the workload run only, at sweep count 8 and model order 3.
  No other case was probed, and the raw readout and result backpressure do not enter the
  figure.
