Release 2.0: first synthesis of the new RTL
===========================================

The merged RTL of release 2.0 (commit ``cd94611``, with every unit outside the lanes
reworked) was synthesized as a whole for the first time with ``make synth FLOW_THREADS=8``,
the layout synthesis of 1.0 with the unit borders kept, at the slow corner against
``constraints/belper_fpe.sdc``. It took 31 s.

.. code-block:: text

   Note: [FLOW-040] 119232 cells, 18410 of them registers, area 2584669.1; the clock of
   6.25 ns is met with 0.08 ns to spare, by an estimate of the layout
   Note: [FLOW-045] 8 nets drive many data or enable pins of registers, such as the one of
   permute_q[7]$_DFF_PN0_/Q (24 pins)
   Note: [FLOW-046] the latest path runs from u_solver.g_lane[1].u_lane/u_lead.sign_y[8] to
   u_solver.g_lane[1].u_lane/u_lead.y_rank[5][18]

The count of 119,232 holds the ten SRAMs as ten cells, so sign-off's ``synth_cells`` is
119,222, 5.8% under the target of 126,500 and 3.7% over the hand-off sheet's about
115,000. 1.0 had 159,667.

Cells per unit
--------------

In place, each unit counted inside the whole-design synthesis (its own submodules
included); "alone" is ``make unit-census``, each unit synthesized on its own. The plan is
the specification's cell budget of release 2.0.

=========================================  ========  ========  ========  ========  ========
unit                                       1.0       1.1       2.0 plan  2.0       2.0 alone
=========================================  ========  ========  ========  ========  ========
rooting engine (``fpe_root``)              25,947    25,899    13,500    13,822    13,621
matrix register file (``fpe_mrf``)         23,391    23,367    18,000    17,124    16,864
covariance builder (``fpe_cov``)           20,912    20,723    13,000    12,225    11,961
tone ingest (``fpe_ingest``)               13,275    13,277    10,500    10,071     9,702
sweep scheduler (``fpe_sched``)             6,726     6,676     3,000     2,566     2,521
first-path selector (``fpe_select``)        3,550     3,622     3,000     1,977     1,868
result output (``fpe_out``)                 3,053     3,049     1,500     1,427     1,426
slot control, packet decoder                2,141     2,143     2,200     2,129     2,082
rotator lane 0 (``fpe_lane``)              29,712    29,224    29,250    28,588    26,918
rotator lane 1                             29,595    29,262    29,250    28,584    -
top level, SRAM wrappers, ten SRAMs         1,575     1,366     1,400       719    -
reserve                                    -         -         1,900     -         -
total                                      159,677   158,608   126,500   119,232   -
=========================================  ========  ========  ========  ========  ========

* Every unit is under its line but the rooting engine, 322 cells (2.4%) over. Its
  normalisation takes about 900 cells, which its six-cycle window before the division does
  not let it share (the rooting engine's section of the specification). The selector's
  1,023 cells under its line more than make up for it.
* The units outside the lanes went from 98,756 to 61,341 cells (-38%). The lanes lost about
  650 cells each, without any change to their RTL, from synthesis sizing against the new
  neighbours.
* The registers went from 22,542 in 1.0 to 18,410 (-18%), less than the count (-25%), so
  the cell area shrinks less too: 2,584,669 um2 against 3,129,857 um2 (-17%).

Not checked
-----------

* Timing here is synthesis's estimate. The placed timing of the first trial is in the run
  record "Release 2.0: floorplan and first trial".
* The lane counts are in place only; ``make unit-census`` synthesizes one lane alone.
