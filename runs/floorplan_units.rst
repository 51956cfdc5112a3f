Unit placement against the floorplan
====================================

The floorplan in the specification fixes only the SRAMs and the pins. Global placement
arranges the logic units itself. We coloured the main units on two layouts, measured where
each one landed, and compared that with the specification's Floorplan section.

.. image:: ../doc/images/placed_units.png
   :width: 600

The picture is layout A. Both layouts have the same SRAM positions and pins.

* Layout A is the signed-off layout (variant ``eco`` at commit 431ea83), read from its final
  DEF. Its placement is that of detailed placement, with the clock tree, the repair buffers
  and the routed ECO's cells added.
* Layout B is the placed layout of the base variant from the flow run on the working tree
  after commit 71ebc63, whose floorplan scripts then held changes not yet committed. The
  placed database was written out as DEF for the measurement.

Both were made with ``make units-image UNITS_DEF=...``, which runs
``scripts/unit_placement.tcl`` and ``scripts/units_image.py``.

Method
------

* A unit is every instance under its hierarchical prefix (``u_cov``, ``u_solver/u_mrf``,
  ``u_solver/g_lane[0]`` and so on). Fill, decap and antenna cells are left out. Buffers
  that the flow inserted and the top-level glue are counted as "other".
* Area is the cells' own area. The centroid is weighted by area, and the radius is the mean
  Manhattan distance of the unit's cell area from its centroid.
* The SRAM band lies above the lowest SRAM (y = 2,094 um). The core below it is split into a
  middle and a south band at y = 1,053 um.
* Two units are partners when nets join them directly or through inserted buffers and
  inverters. Clock, reset and scan pins are not counted. An SRAM is measured at the middle
  of its signal pins, and a pin group at the mean of its pins. Distances are Manhattan,
  between centroids.

Units
-----

Coordinates are in um. The box holds the centres of the unit's cells in layout A. Bands give
the share of the unit's area in the SRAM, middle and south bands of layout A.

==========================  ======  ========  ===================  ==========  ==========  =======  ========
Unit                        Cells   Area um2  Box (x, y) in A      Centroid A  Centroid B  Radius   Bands %
==========================  ======  ========  ===================  ==========  ==========  =======  ========
packet decoder (u_pkt_dec)  1,102   22,464    15-913, 2281-2792    669, 2585   309, 2528   262      100/0/0
tone ingest (u_ingest)      13,741  181,222   11-1919, 2236-2844   1290, 2605  985, 2432   640      100/0/0
covariance builder (u_cov)  21,166  399,110   18-876, 932-2334     380, 1524   1613, 2056  422      2/95/3
register file (u_mrf)       21,739  480,629   551-1894, 399-1646   1304, 1116  875, 949    481      0/58/42
scheduler (u_sched)         6,798   149,791   450-1902, 455-2232   952, 1269   1186, 1221  500      0/71/29
lane 0 (g_lane[0])          29,271  462,452   12-1618, 13-1393     420, 510    557, 340    420      0/0/100
lane 1 (g_lane[1])          29,313  463,432   648-1919, 13-1336    1412, 377   1653, 700   511      0/4/96
rooting engine (u_root)     26,312  409,479   703-1919, 765-2410   1520, 1896  460, 1499   438      27/70/3
selector (u_select)         3,620   59,706    635-1170, 1828-2277  915, 1975   844, 1956   158      1/99/0
result output (u_out)       3,499   68,401    12-1076, 1763-2735   216, 2098   287, 2038   317      32/68/0
control (u_ctrl)            1,165   22,894    334-1023, 1744-2674  649, 2162   611, 2120   238      50/50/0
SRAM read registers (10)    1,993   39,779    at their own SRAMs   at SRAMs    at SRAMs    112-207  100/0/0
other                       21,697  206,341   whole core           1029, 1394  920, 1381   972      19/49/33
==========================  ======  ========  ===================  ==========  ==========  =======  ========

Partners
--------

Every pair joined by 32 nets or more, in the order of the data flow. SRAM pairs that only
share their writer's buses are left out. Layout B's net counts are within 4% of these, but
for the ingest and packet decoder pair (185 nets).

=================================================  =====  =======================  =======================
Pair                                               Nets   Distance A               Distance B
=================================================  =====  =======================  =======================
tone pins, packet decoder                          74     770                      467
packet decoder, ingest                             139    640                      772
packet decoder, cal0 / cal1                        41     257 / 399                559 / 701
ingest, cal0 / cal1                                32     844 / 986                367 / 510
ingest, raw0 / raw1 / raw2 / raw3                  65     998 / 193 / 856 / 51     867 / 585 / 724 / 443
ingest, prod0 / prod1 / prod2 / prod3              33     1281 / 407 / 1423 / 550  804 / 224 / 946 / 366
covariance builder, prod0 / prod1 / prod2 / prod3  33     953 / 1582 / 810 / 1440  1653 / 780 / 1511 / 637
covariance builder, register file                  47     1332                     1846
register file, scheduler                           1,040  505                      583
lane 0, register file                              265    1490                     926
lane 1, register file                              248    847                      1027
lane 0 / lane 1, scheduler                         77     1291 / 1352              1509 / 988
rooting engine, register file                      2,720  997                      965
rooting engine, scheduler                          160    1196                     1004
rooting engine, selector                           47     685                      841
control, selector                                  93     452                      397
control, packet decoder                            54     443                      710
control, result output                             68     497                      405
result output, raw0 / raw1 / raw2 / raw3           64     884 / 1689 / 742 / 1546  873 / 1677 / 730 / 1535
result output, result pins                         66     1942                     1954
=================================================  =====  =======================  =======================

Where placement follows the plan
--------------------------------

* The packet decoder, the ingest and every SRAM's read registers lie in the SRAM band in
  both layouts (the ingest 95% in B), as the raw and product channels call for. The ingest spans the whole
  width of the band (radius 640 um), so its centroid distances to single SRAMs mean little.
* The lanes are split west and east, one to each side.
* The rooting engine stays about 1 mm from the register file in both layouts. The
  eigenvector bus between them (2,720 nets) carries about half of the block's unit-to-unit
  wiring, and the placer keeps the two together.

Where it does not
-----------------

* The lanes fill the south band (96 to 100% of their area in A, 75 to 100% in B), not the
  middle beside the register file. Lane 0 lies 1,490 um from the register file in A and
  926 um in B.
* The register file is no central strip. It lies east of centre in A and west of centre in
  B, with a radius of 481 um. The scheduler is spread over 1.45 x 1.78 mm, which is expected
  of its copies near their loads.
* The covariance builder is not at the top of the middle band under the product SRAMs. In A
  it is a column in the west middle, 0.81 to 1.58 mm from the product SRAMs' pins. In B it
  is in the north-east, 0.64 to 1.65 mm from them and 1.85 mm from the register file.
* The rooting engine is not in the south band. In A it stands in the north-east with 27% of
  its area in the SRAM band, and in B in the west middle.
* The result output stands under the SRAM band on the west edge, 1.94 mm (A) and 1.95 mm
  (B) from the result pins, and not beside them. In A its 65 output registers are at
  y = 1,761 to 1,871 um and the pins at y = 262 to 480 um. The sign-off run of A still met the port
  budgets at the slow corner in the functional mode, with 1.17 ns of output slack
  (``res_data[15]``) and 1.20 ns from ``res_ready``.
* The two layouts differ widely. The covariance builder and the rooting engine change sides
  between them, so nothing but the SRAMs and pins holds the arrangement.

For reference, the worst setup paths of A's sign-off run (slow corner, functional mode) are
inside the rooting engine (``first_word`` from ``lag``, 0.013 ns), which fetches one word of
the register file's eigenvector bus per cycle, then in the ingest (0.09 ns) and from the
ingest to the result output's readout request (``u_out/reading``, 0.21 ns).

Guides
------

``flow/unit_guides.tcl`` draws the middle and south bands as the specification has them. It
finds each unit's cells by name and puts them into a region of their own, of type
SUGGESTED (DEF ``GUIDE``), so that clock and repair buffers and the unguided units may
still use the area. Every region is sized from its members' cell area at 65% fill, below
the placement density of 70%, and neighbouring regions keep 20 um channels. The script
stops (FLW-931) when a region would be fuller than that, which we saw once with the fill
set to 30%. It is not in the flow yet. It belongs in ``PRE_GLOBAL_PLACE_TCL``, which runs
after the SRAMs and pins are placed and before global placement.

* The covariance builder fills a band across the core under the SRAM band.
* The register file is a vertical strip in the middle, and the lanes take turns to its west
  and east, stacked when LANES is 3 or 4.
* Only the queue and the output registers of the result output are guided, to the west end
  of the south band level with the result pins. The readout request logic answers the
  ingest within a cycle (0.21 ns of slack now) and is left by the raw SRAMs. The return
  register is left to settle between the raw SRAMs and the queue, which makes it the first
  of the two hops that the specification plans.
* The rooting engine fills the rest of the south band, under the register file.
* The scheduler, selector, control and the rest of the result output are not guided.

.. image:: ../doc/images/unit_guides.png
   :width: 600

The picture shows the regions over layout B. Run on A, the script gives the regions below
(``make units-image UNIT_GUIDES=flow/unit_guides.tcl``). The last columns give the share of
each region's members that already lie inside it.

==============  ============================  =====  ===========  ===========
Region          Box (um)                      Fill   Inside in A  Inside in B
==============  ============================  =====  ===========  ===========
cov             10-1920, 1743-2064            65%    26%          40%
result_queue    10-239, 242-501               65%    0%           0%
root            259-1920, 11-501              50%    0%           0%
mrf             657-1273, 521-1723            65%    46%          59%
lane0           10-637, 521-1723              61%    40%          20%
lane1           1293-1920, 521-1723           61%    19%          60%
==============  ============================  =====  ===========  ===========

Expected gain
-------------

We estimated the gain by moving each guided unit's centroid to its region's centre and
adding up nets times distance over the partner pairs. For the result output, only its pairs
with the result pins and with the control unit were moved.

=====================================  ==========  =========  ==========  =========
Figure                                 A now       A guided   B now       B guided
=====================================  ==========  =========  ==========  =========
Unit-to-unit wire (net mm)             5,566       4,817      5,459       4,980
Register file to scheduler (um)        505         160        583         320
Lane 0 / lane 1 to register file (um)  1490 / 847  641 / 641  926 / 1027  641 / 641
Result output to result pins (um)      1,942       124        1,954       124
Control to result output (um)          497         2,316      405         2,235
Rooting engine to register file (um)   997         990        965         990
=====================================  ==========  =========  ==========  =========

The guides should shorten the unit-to-unit wiring by about 13% in A and 9% in B, mostly between the lanes, the
register file and the scheduler. They should also put the output registers beside the
result pins, as the timing plan's single register at the pins asks. In return the result
word from the control unit crosses about 2.3 mm to the queue, with a full cycle. The
rooting engine stays about 1 mm from the register file, so the worst path of A (the
eigenvector word fetch) should not gain from the guides.

Final layout
------------

The layout of the closing run (the SRAM passages of ``runs/route_overflow.rst``, spare
cells, per-corner estimates; ``make units-image`` on the routed ECO's DEF) is the one in
``doc/images/placed_units.png``. Against the plan:

* Follows it: the packet decoder, the ingest and every SRAM read register lie in the SRAM
  band. The register file sits in the middle of the south half (centroid 966, 828 um), and
  the two lanes stand west (375, 511) and east (1,626, 633) of it. The covariance builder
  lies under the eastern product SRAMs, 508 and 670 um from ``prod3`` and ``prod1``.
* Does not follow it: the covariance builder is 1.5 to 1.7 mm from ``prod0`` and ``prod2``.
  The rooting engine lies west of the middle (490, 1,592), not in the south band, 1.24 mm
  from the register file across its 2,720-net eigenvector bus. The result output lies under
  the SRAM band by the west edge, 2.1 mm from the result pins, beside the raw SRAMs whose
  readout it carries.

The worst setup paths of this layout lie inside the register file (``read_x`` to
``follow_x``, +0.255 ns at the slow corner), not on the eigenvector bus or the result path,
so no guide was added. A trial with the guides of ``flow/unit_guides.tcl`` as placement
regions kept each unit in its band, but the layout tool holds a region's cells inside it,
and the clock tree built on that placement had 3.4 ns of skew (``runs/route_overflow.rst``).

Not checked
-----------

* The guided placement was run once, and stopped after its clock tree. Its timing, hold and
  routing were not read.
* The estimate uses centroids alone. It ignores the spread within a unit and says nothing
  about timing.
* Hold, congestion and the clock tree with the guides are unknown.
