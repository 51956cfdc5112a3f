Spare cells
===========

We added spare cells for metal-only ECOs as a flow stage after detailed placement
(``flow/spare_cells.tcl``). Each tile of a 7 x 10 grid over the core gets one group of two
inverters, two NAND2, two NOR2, a buffer and a plain flop, with a tie-low and a tie-high cell
of its own. Only the new cells are legalised, and the flops are on ``clk`` before the tree is
built. The set and its placement rules are in the specification's section on spare cells.

Runs
----

Both runs start from the same netlist and the same global placement, at 4 threads, and
differ only in the spare stage.

* **spares_n** is ``make gds`` with the stage. It placed 65 groups, and the five tiles of
  row 8 under the SRAM band got none.

  .. code-block:: text

     [INFO DPL-0007] Movable instances area: 8727.26 um^2
     max displacement           59.8 u
     delta HPWL                    0 %
     [INFO FLW-0950] Spare cells: 65 groups, 650 cells, 8727 um2; tiles without room: c0r8 c1r8 c2r8 c3r8 c4r8

* **no_spares_o** is the same flow with the stage turned off (``POST_DETAIL_PLACE_TCL``
  empty), from copies of run n's results up to ``3_4_place_resized.odb``.

===========================  ===============  ===============
Figure                       no_spares_o      spares_n
===========================  ===============  ===============
Synthesized cells            159,677          159,677
Placed cells, design         185,686          184,592
Spare cells                  0                650
Cell area, design            3,006,125 um2    2,998,222 um2
Cell area, spares            0                8,727 um2
Clock buffers                5,280            5,331
Setup WNS, flow, slow        +0.10 ns         +0.27 ns
Hold endpoints failing       0                0
Global route overflow        3,809            3,591
Router DRC markers           0                0
===========================  ===============  ===============

The spares are 0.35% of the placed cells and 0.29% of the design's cell area. The 65 extra
clock sinks took 51 more clock buffers. The other differences come from a different clock
tree and the repair that follows it, and they point in both directions, so we read them as
run-to-run variation and not as a cost of the spares.

Checks on run n
---------------

Every spare was counted in the databases after placement, after the clock tree, at the
final layout and after the routed ECO (``make eco-stage``, on the parasitics of the sign-off
run below). All 650 remained, 585 of them dont_touch, no output connected, and each spare
flop on a leaf of the tree. The routed ECO changed 45 cells and 67 nets and routed with no
DRC marker.

===============================================  ===========================================
Check                                            Result
===============================================  ===========================================
``make check`` (placed layout)                   passed after the spare flops were excluded
                                                 by name; before that it failed on each one
``make scan``                                    8 chains of 2,817 and 2,818 flops
``make scan-shift``                              SCAN SHIFT PASS
``make fanout``                                  largest 29 loads
``make equiv``                                   equivalent, exit 0 after 99 s
``make views VIEWS_VARIANT=base``                LEF and Liberty agree with the netlist
``scripts/route_check.py``                       no router DRC marker, setup and hold met
sign-off placement, structure, equiv             PASS, with no ``[[allow]]`` entry
sign-off rtl                                     PASS, 1,318 of 69,733 points on random cycles
sign-off clocks, constrained                     PASS, clock slew at most 67 ps
sign-off electrical                              FAIL, 25 pins over the 0.75 ns slew limit
sign-off ``--early`` on the placed layout        PASS (lock, sdc, exceptions, constrained)
===============================================  ===========================================

The sign-off run was ``signoff run signoff/belper_fpe.toml -D variant=base --only
structure,equiv,rtl,clocks,placement,electrical,constrained``. Its structure check takes
the tied inputs and open outputs of the spares without an entry, so the configuration is
unchanged. Most pins over the slew limit lie in ``u_ingest``, and none is on a spare:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 25 pins over; worst u_ingest/_13731_/A2 0.9983 ns (at most 0.75)

The layout without spares has the same kind of miss before the routed ECO (the flow's own
report counts 6 slew pins in ``u_ingest`` for run o and 9 for run n), and the routed ECO is
the step that repairs it.

Routed ECO with spares
----------------------

``signoff run signoff/belper_fpe.toml -D variant=eco --only slack,electrical,clocks`` on
the routed ECO of run n passed clocks and hold (+0.070 ns) but failed setup and slew:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2303 ns (at least 0), u_ingest/c_path[1]$_DFF_P_/Q to u_ingest/d_pi_ci_low[32]$_DFF_P_/D; 22 of 45802 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_ingest/load_slew90763/A 0.959 ns (at most 0.75)

Before the ECO the same parasitics gave setup +0.053 ns and 25 slew pins. The ECO's slew
repair drove a 424 fF net in ``u_ingest`` (from ``rebuffer62246``) into a chain of five
``sg13g2_buf_1`` (``load_slew90763`` to ``load_slew90767``), which takes 1.9 ns of the failing
path. No spare cell or tie net is on the failing path or the slew list.

The same ECO on run o (``make eco-stage`` on its own sign-off parasitics, judged here only by
the ECO's own figures) started from setup -0.009 ns and 14 slew pins, so its setup repair
ran after the slew repair, and it ended at +0.077 ns with one slew pin. In run n the setup
figure before the ECO was positive, so ``flow/eco.tcl`` skipped its setup repair, and the
buffer chain that the slew repair built was left on the path. We take the miss to follow
from the order of the ECO's repairs, which judge setup before the slew repair and not after
it, and not from the spares. It was not repaired here, and run o's ECO was not judged by
sign-off.

=============================  ===============  ===============
ECO figure (sign-off RC)       no_spares_o      spares_n
=============================  ===============  ===============
Setup before                   -0.009 ns        +0.053 ns
Slew pins before               14               25
Cells changed, nets rerouted   41, 63           45, 67
Setup after, ECO estimate      +0.077 ns        -1.318 ns
Setup after, sign-off          not run          -1.230 ns
=============================  ===============  ===============

Floorplan with SRAM passages
----------------------------

Runs n and o were built before the SRAMs moved 80 um in from the west edge and the last SRAM
of each row was set against the east edge. On that newer floorplan we ran the stage's tile
selection on ``2_floorplan.odb`` alone, with legalisation left out. It found room in 66
tiles, so the core gets 660 spare cells and 8,862 um2:

.. code-block:: text

   [INFO FLW-0950] Spare cells: 66 groups, 660 cells, 8862 um2; tiles without room: c0r8 c1r8 c2r8 c6r8

A group starts within 35 um of its tile centre, and up to 130 um from it in the tiles of
rows 7 and 8 whose centre lies over an SRAM. This floorplan was not taken through placement
and routing with the spares here.

Not run: sign-off gatesim on either netlist, ``make balance``, and a whole sign-off run.
