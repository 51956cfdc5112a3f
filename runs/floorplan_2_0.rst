Release 2.0: floorplan and first trial
======================================

The first synthesis of 2.0 (run record "Release 2.0: first synthesis of the new RTL")
gave the outline, and the first trial placed the block in it with the units held to the
data flow by regions, then built the clock tree with the regions in place. The trial ran
on commit ``f0a37dc`` with the flow changes of this record, ``FLOW_THREADS=8``.

Outline
-------

``make outline`` (``scripts/outline.py``) sums the LEF areas of the netlist's cells, adds
the area that the scan swap adds to each flop, 70 spare groups and the ten SRAMs, and
sizes a 3:2 core at 63%, snapped to sites and rows, with 1.0's margins to the die.

.. code-block:: text

   cells                119222       1915390 um2
   scan swap             18408       +267196 um2  18015 sg13g2_dfrbpq_1, 393 sg13g2_dfrbpq_2
   spare cells             700          9399 um2  70 groups of 134.3 um2
   SRAMs                    10        669653 um2
   total                             2861637 um2
   core 1740.48 x 2611.98 um (3626 sites, 691 rows), utilisation 62.95%
   die  1760.64 x 2634.66 um
   SRAM rows: raw row 1588.96 um, west corridor 151.5 um, passage 319.0 um

Fed 1.0's frozen cell area (2,777,237 um2, no spares), the script gives 1.0's core of
1,909.92 x 2,865.24 um exactly. The die of 2.0 is 4,638,700 um2, 17% under 1.0's
5,573,940 um2.

SRAMs and pins
--------------

A row of two 256x64 macros with a 20 um slot is 1,589 um wide, so the raw rows stand
against the east core edge and the width left, 150.7 um after snapping, lies west of them
as one corridor through all four rows. The product rows start at the same x, so their
last macro stands against the east edge with a passage of 319.5 um west of it
(``flow/macros.tcl``, FLW-0906). Below a core width of 1,689.76 um the corridor would be
under 100 um and the script stops. Rows, orientations, 160 um channels and halos are 1.0's,
and so are the pin order, edges, pitches and layers.

Regions
-------

``flow/unit_regions.tcl`` finds each unit's cells by name and draws its region from their
area, before global placement. The units below the SRAM band need 2,026,362 um2 of cells
in 2,849,186 um2, 71%, because at 63% over the whole core the SRAM band holds only the
packet decoder, the ingest and the SRAM read registers beside its macros. The script's
bound of 65% (0.70 density over the 7.5% that repair added to 1.0's cells) stopped the
first try. The trial ran with the bound at 72% and a placement density of 0.76
(``flow/config.mk``), which is open: the product channel and the corridor are the crowded
parts at placement (below).

.. code-block:: text

   Region front      10.1  2351.4   272.3  2492.4 um,   1160 cells,  22916 um2, 62% full.
   Region ingest     10.1  1931.8  1750.6  2072.8 um,  10556 cells, 144196 um2, 59% full.
   Region output     10.1   230.1    84.5   448.7 um,    274 cells,  10088 um2, 62% full.
   Region cov       104.5  1564.1  1750.6  1783.1 um,  14356 cells, 256313 um2, 71% full.
   Region select    104.5    11.3   324.4   252.8 um,   2264 cells,  37759 um2, 71% full.
   Region root      334.4    11.3  1750.6   252.8 um,  15475 cells, 243159 um2, 71% full.
   Region sched     638.2  1386.5  1216.9  1554.1 um,   2981 cells,  69303 um2, 71% full.
   Region mrf       638.2   262.8  1216.9  1376.5 um,  21016 cells, 460622 um2, 71% full.
   Region lane0     108.3   262.8   628.2  1554.1 um,  31510 cells, 479896 um2, 71% full.
   Region lane1    1226.9   262.8  1746.8  1554.1 um,  31502 cells, 479310 um2, 71% full.

The raw write path pattern (``u_ingest/raw_``) matched no cell, because the ingest's raw
write registers are named ``a_word``, ``a_address`` and ``a_path``; they sit in the ingest
region, in the product channel, not in the raw channel.

.. image:: ../doc/images/placed_units_2_0.png
   :width: 600

Output registers
----------------

Within the output region, global placement left 13 of the 65 output registers more than
150 um from their pins (241 um the farthest), and ``make check`` failed on them. Each
register that drives a result pin is now put level with its pin at the west edge after
global placement (``flow/output_registers.tcl``, FLW-0915), as the SRAM read registers are
put at their pins. The farthest then stands 61 um from its pin.

Placed layout
-------------

.. code-block:: text

   worst slack max 0.211
   tns max 0.000
   worst slack min -0.428     (before the tree, repaired after it)
   ok: utilisation 66.1% (cells 2333799 um2, SRAMs 669653 um2)
   ok: 8 scan chains of 2301 2301 2301 2301 2301 2301 2301 2301 flops, 0 links inverted
   ok: region ... holds 100.0% of its members' cell area        (each of the 10 regions)
   ok: 65 result output registers within 150 um of their pins, the farthest 61 um
   check_floorplan: all passed
   [INFO GRT-9038] Overflow: 2764 tracks on 1891 gcell edges, 850 edges short of tracks.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 190 ps of
uncertainty, meets the period with 0.211 ns, inside the 5% that the plan asks before
routing. The global route of the placement report overflows by 2,764 tracks. The worst
edges lie at x = 1,000 to 1,015 um in the product channel and its rows (the calibration
SRAMs' read data, the ingest and the tone words), where the passage meets ``cal0`` and
``cal1``, and at the west end of the raw channel (x = 151 to 158 um). The layout is not
routed in detail until that is mended.

Clock tree with the regions in place
------------------------------------

1.0's trial with regions gave 3.4 ns of skew. On a cut-out of 1.0's placement (13,748
cells) the cause was traced to the tree builder, which gives its buffers the region of
their sinks only when every clock sink stands in a region, and otherwise puts the whole
tree outside every region, into the channels.

=================================================  ==================  =============
case on the cut-out                                skew at 62/63/65%   clock wire
=================================================  ==================  =============
no regions                                         94 / 102 / 81 ps    34.4 mm
regions as drawn                                   440 / 417 / 357 ps  61.0 mm
clock slots through the regions every 80 um        474 ps at 63%       60.0 mm
buffers moved to their loads' centroid after       510 / 616 / 469 ps  39.0 mm
cells outside the unit regions given a region      90 / 74 / 82 ps     38.5 mm
=================================================  ==================  =============

The last is the fix (``flow/clock_regions.tcl``): while the tree is built the cells of no
unit region join a region of their own, which leaves a ring round each SRAM halo out so
that the buffer at its clock pin has a place, and that region is removed after the tree.
On the full trial:

.. code-block:: text

   [INFO FLW-0972] Region outside_units: 20 boxes and 10 macro rings; cells given a
                   region: outside_units 9913; in a ring, kept in place: 1985.
   [INFO CTS-0901]  Latency 4563.3 - 4880.0 ps, skew 316.7 ps, largest slew at a register
                    601.4 ps, wire 962912 um
   [INFO FLW-0973] Clock tree cells by region: outside_units 280, root 510, ingest 214,
                   lane0 524, mrf 3261, lane1 506, output 43, select 82, cov 474, front 48,
                   sched 202, none 11.

``make clock-report`` on the tree with placement estimates, functional mode:

======  ==========================  ==========  ======================
corner  register latency            skew        SRAM latency
======  ==========================  ==========  ======================
slow    4.753 to 5.541 ns           0.788 ns    4.385 to 4.976 ns
typ     2.990 to 3.695 ns           0.705 ns    2.782 to 3.123 ns
fast    2.026 to 2.631 ns           0.605 ns    1.895 to 2.107 ns
======  ==========================  ==========  ======================

The 3.4 ns of 1.0's trial is gone, and every tree cell but 11 stands in a region. The tree
is still worse than 1.0's final one (117 ps by the builder, 0.447 ns by the same report
with extraction at slow, 600 mm of wire): 1.6 times the wire, 1.3 ns more latency and 601
ps of slew at a register. That is open for closure.

Global route after the tree
---------------------------

``make grt`` (2 min) on the tree's layout:

.. code-block:: text

   Metal2          567161        191939           33.84%             0 / 10 / 738
   Metal3          916429        352471           38.46%             5 /  0 / 152
   Metal4         1156586        397196           34.34%             0 /  2 / 137
   Metal5         1327265        409820           30.88%             1 /  0 / 52
   Total          3967441       1351426           34.06%             6 / 12 / 1079
   [INFO GRT-9011] Tightest area (1728.0, 2289.6) (1760.6, 2318.4) um: 133% of what
                   detailed routing can fill; 6.6% of the die is above 100%.
   [INFO FLW-0009] Clock clk slack -1.120

The overflow falls from 2,764 at placement to 1,079, mostly on Metal2, with the tightest
spot at the east end of the raw rows' inner halo. The repair after the tree left setup at
-1.12 ns by the flow's estimate. Its worst paths run inside lane 1's followers (-0.78 ns
after repair) and from ``scan_en`` into the scan inputs of the ingest's address registers
(-0.79 ns), both with the tree's 1.3 ns of extra latency at their capture side or in the
port budget. Detailed routing was not started, since the global route still overflows and
timing is not near.

The 3,459 congested gcells of the global route's report (``congestion-5.rpt``) lie in two
places, counted in 100 um squares:

* Across the raw and product rows at y = 2,200 to 2,300 um, x = 500 to 1,500 um (about 700
  gcells). The SRAM rows block Metal1 to Metal4, and the raw rows now have no passage of
  their own, only the 151 um west corridor, where 1.0 had a 260 um passage beside the
  80 um margin. Nets between the raw channel and the rest of the core therefore cross the
  macros on Metal5 or crowd the corridor. This is the corridor load that the review
  could not show failing (design review, checked and found sound).
* Inside the register file's region, x = 800 to 1,100 um, y = 700 to 1,000 um (about 900
  gcells). Its read and write multiplexers have the block's highest pin density, and the
  region packs them at 71% under a placement density of 0.76, where 1.0's placement
  spread the register file over a radius of 481 um.

So the next trial needs a way through the raw rows and a lower fill for the register file
than for the lanes, not a higher router effort.

``scripts/check_fanout.tcl`` on the tree's layout counts at most 26 loads on a flop
(``u_solver.u_mrf/permute_q[0]``, one of the permute copies), 11,666 flops checked.

Not checked
-----------

* Detailed routing, extraction and sign-off of 2.0 have not been run. The misses are
  listed in ``tb/pending``.
* The clock report here uses placement estimates; 1.0's figures above used extraction.
* The fill bound of 72% and density of 0.76 are the trial's, and not justified beyond it.

Second trial: the SRAM band's own cells
---------------------------------------

The second round of trials ran on the first trial's netlist from the floorplan to global
routing after the tree, on commit ``e5da721`` with the changes of this section,
``FLOW_THREADS=4``, each in a variant of its own. Placement is
deterministic: a repeated trial gave the same regions and the same placed slack.

We traced the overflow after the tree to the nets in each crowded gcell and to the cells
that they join:

* The raw rows' slot (x = 945 to 966 um, 138 + 249 tracks). About 150 buffered nets ran from
  the top of the product channel to the bottom of the raw channel. They were the raw write
  bus, because the ingest's ``a_word``, ``a_path`` and ``a_slot`` registers, which drive the
  raw SRAMs, stood in the ingest region. The pattern meant to send them to the raw channel
  (``u_ingest/raw_``) matches no name of 2.0.
* The east end of the raw rows (tightest gcell at 1,728, 2,290 um, 201 tracks) and the
  edges of cal0 and cal1 at the passage (116 tracks, horizontal). The ingest region fences
  the whole product channel, so the 110 tie cells of each product and calibration SRAM, whose
  pins face that channel, were pushed into the passage and the raw channel. Of the 178 nets of
  each such SRAM's wrapper, about 120 were longer than 100 um (about 40 um for a raw SRAM),
  and prod1's ties stood in the raw channel above raw3.
* The corridor at the product channel (260 tracks). A fifth of its crowded nets belonged to
  prod0's and prod2's own cells (ties and read registers), the rest to the ingest, the
  controller and the readout.
* The register file (about 15 tracks after the tree, about 1,700 in the router's fifth
  iteration). Part of it is the gated clock nets of the register file itself.

The fixes kept in the flow (``flow/unit_regions.tcl``, ``flow/config.mk``):

* The tie cells and read registers of the product and calibration SRAMs join the ingest.
* The raw write registers join the front region at the west end of the raw channel.
* The register file and scheduler strip is drawn at 66% (``UNIT_REGION_STRIP_FILL``), the
  lanes, the covariance band and the south band at 72%.
* The covariance band has a second box in the passage beside cal1 (280 x 139 um), which held
  7% of its area in cells.
* The readout hop (``readout_hop_*``) has a region halfway down the west column. Left free,
  its index and valid registers stood in the passages beside the calibration SRAMs, and the
  output stage's loop through them was the worst placed path of several trials.

.. code-block:: text

   Region front      10.1  2351.4   326.7  2492.4 um,   1294 cells,  27664 um2, 62% full.
   Region ingest     10.1  1931.8  1750.6  2072.8 um,  11466 cells, 157824 um2, 64% full.
   Region hop        10.1  1006.0    84.5  1235.7 um,    149 cells,   5300 um2, 31% full.
   Region cov       104.5  1589.7  1750.6  1783.1 um,  14356 cells, 256313 um2, 72% full.
   Region cov        also  1034.2  1783.1  1313.9  1921.8 um.
   Region mrf       620.9   260.6  1234.2  1398.5 um,  21016 cells, 460622 um2, 66% full.
   Region lane0     104.5   260.6   610.9  1579.7 um,  31510 cells, 479896 um2, 72% full.

==================================  ===========  ==========  ==========  ==========
figure                              first trial  band fixed  final       aim
==================================  ===========  ==========  ==========  ==========
overflow at placement (tracks)      2,764        4           3           0
placed setup slack (ns)             +0.211       +0.031      -0.004      >= -0.31
overflow after the tree (tracks)    1,079        77          39          0
builder's skew, CTS-0901 (ps)       316.7        1,181.8     762.6
setup after global route (ns)       -1.120       -0.583      -1.496
``make check``                      passes       passes      passes
==================================  ===========  ==========  ==========  ==========

.. image:: ../doc/images/placed_units_2_0_second.png
   :width: 600

"Band fixed" is the first two fixes with the strip fill and the covariance box. The 39 tracks
left lie in the register file (x = 800 to 1,100 um, y = 800 to 1,000 um, 32 tracks) and by
the output stage. No trial reached zero after the tree.

Trials that were worse and were dropped:

* The ingest kept out of the corridor and given the passage beside cal0 instead: 116 tracks at
  placement, -1.22 ns placed. Its worst path ran from the raw write registers in the front
  through the ingest's write strobes to the readout.
* The calibration write registers of the packet decoder in the ingest, with the strip at 64%
  and a 40 um output column: 462 and 284 tracks. Their inputs crossed the raw rows in the
  slot and the corridor instead of their outputs. In a region of their own at the corridor's
  end of the product channel: 680 tracks after the tree, crowded in the corridor and again in
  the register file. Drawn at 62% that region did not legalise (DPL-0036).
* A placement blockage in the dead-end passage beside cal0 under raw3: 206 tracks after the
  tree, with the slot and the east end crowded again.
* The strip at 64% with the 40 um output column and no other change: 40 tracks after the
  tree, but -0.58 ns placed. A placement density of 0.72 on the final floorplan: 2 tracks at
  placement, -0.83 ns placed and 46 tracks after the tree.

The setup slack after global routing changed with the tree from trial to trial (-0.27 to
-1.50 ns). On the final trial its worst path runs from raw0's clock pin to its read
register. ``make clock-report`` at slow on that tree gives register latencies of 4.81 to
6.92 ns (2.1 ns of skew, against 0.79 ns on the first trial), with the controller's
registers by the corridor and raw0's clock pin latest. That is open for the clock tree.
Detailed routing was not run.
