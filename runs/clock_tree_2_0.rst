Release 2.0: clock tree
=======================

We designed a clock tree for 2.0 from the floorplan, to take the insertion delay that the
block hands to chip integration from 3.6 ns at slow towards 2.5 ns. The designed tree reaches
2.74 ns at 0.397 ns of skew, but the trees behind its clock gates take 2.6 times the clock cell
area, and the global route after it overflows by 2,101 tracks in the register file. The
builder's own tree therefore stays the flow's default, and the designed one is kept behind
``CLOCK_TRUNK = 1`` in ``flow/config.mk``.

Every run here starts from the same placement (the frozen RTL's netlist, floorplan and
placement of commit ``baa594d``) and ran with ``FLOW_THREADS=4`` and ``CLOCK_THREADS=4``. The
flow's tree step is deterministic: the builder's tree run again on ``baa594d`` gave the
figures of the second pass to the picosecond, and the designed tree run twice on ``3f27295``
gave the same design area, delay cells and hold buffers. On the head, where the designed tree
needs ``CLOCK_TRUNK=1``, the tree step gives the builder's tree again (the same builder's
report, design area and hold buffers), and with ``CLOCK_TRUNK=1`` the designed tree of
``3f27295`` (``make cts VARIANT=trunk_b CLOCK_TRUNK=1``).

The designed tree
-----------------

``flow/clock_trunk.tcl`` runs after the cells outside the unit regions have been given their
temporary region (``flow/clock_regions.tcl``), and ``flow/clock_balance.tcl`` runs after the
tree, ahead of the SRAM clock step and the repair. Every object is found by query.

* Clock gates. Each of the 258 gates is moved to the centre of its registers, and the nets
  behind the gates get their trees first, so that the trees above them see the delay behind
  each gate as its insertion delay. The two lane gates (3,082 registers each) get a call of
  their own. The lane gates had stood at the inner top corner of their lanes, and their trees
  ran 1.3 mm to the far corner. Built alone, a lane's tree takes 0.90 to 0.97 ns at slow moved
  and 1.20 to 1.28 ns where placement left the gate.
* Taps. Every unit region is cut into tiles of at most 600 um a side, and each tile gets an
  ``sg13g2_buf_16`` tap at the centre of its sinks. Sinks outside the unit regions join the
  nearest tile within 150 um, or else a tile of a 600 um grid over the core. That gives 26
  region tiles and 6 grid tiles. Every SRAM has a tap of its own at its clock pin.
* Spine. A spine of ``sg13g2_buf_16`` runs north from the clock pin with one cell in each
  500 um band, level with the middle of its taps. A spine cell drives only the next one and a
  hub beside it, and the hub drives a branch cell on each side at the centre of that side's
  taps, and one more for the side's SRAM taps. A branch drives at most seven taps. Trunk
  cells join the region that holds them, or the nearest region box, because a branch cell
  placed inside an SRAM's halo was legalised 450 um away.
* Leaves. The tree builder builds the levels below each tap (``-clk_nets`` with the tap
  nets), with the flow's options.
* Balance. The builder balances the sinks of one tap, never one tap against another, so
  ``sg13g2_buf_4`` delay cells are put ahead of every tap that is early until the middles of
  the taps' sink latencies line up (153 cells in 4 rounds). The SRAM taps aim 0.55 ns ahead
  of the registers, and ``flow/sram_clock.tcl`` now leaves an SRAM in place when its clock
  already arrives 0.45 ns ahead of the registers' mean. All ten stayed, 0.50 to 0.60 ns ahead.

The path to the latest register at slow (placement estimates, no derate) has 15 cells:
root, three spine cells, hub, branch, one delay cell, tap, three levels of the tap's tree, the
register file's gate and three levels behind it. Each trunk stage costs 0.12 to 0.19 ns.

What made the levels of the builder's tree
------------------------------------------

We read the builder's tree on ``baa594d`` before changing anything. It has 18,564 sinks (18,554
registers and 10 SRAMs), 5,597 buffers and inverters and 18 to 25 cells from the clock pin to
a register, clock gates counted.

* Trunk. The root (``sg13g2_buf_16``) stands 264 um north of the south clock pin, and the
  trunk runs north through four cells, 1,383 um of wire, to (618, 1,140) um, where it first
  branches, at 0.47 ns. One branch goes on to the centre of the sinks at (822, 1,400) um, and
  the other runs 890 um back south to (311, 248) um in the south band, so the south band is
  clocked through about 2.6 mm of wire from a pin 250 um away.
* Binary top. The levels hold 1, 1, 1, 1, 2, 3, 3, 6, 7, 9, 10, 12, 19, 30 and 70 cells, so
  the first 14 levels fan out by two at most. Only the lowest levels use the fan-out of 8.
* Balancing chains. 631 cells drive a single cell and are driven alone. The latest path
  (``u_ingest/c_address[0]``) passes two chains of three and four buffers stacked in one place,
  about 0.7 ns of padding.
* Gated branches. The lane gates have 12 cells ahead of them and 10 behind, and their
  registers end at 2.9 ns. Every other branch is padded to them: the builder reaches a clock
  gate 1,437 ps before its last register. Of the 258 gates, 192 are the register file's parts
  (about 20 registers each), 4 the covariance columns (320 each) and 2 the lanes.
* SRAM clocks. The ten SRAM pins are moved up the tree to taps 0.45 ns ahead of their own
  leaves, which adds a load and its wire to an inner net of the tree.
* Regions. The temporary region for the cells outside the units does its job: only 10 tree
  cells stand in no region. The register file's region holds 2,891 of the 5,597, because its
  192 gated trees are padded behind their gates.

The fan-out limit of 8 asks for five levels: 18,564 sinks need five levels of 8. The other
levels come from the trunk's detour, the binary top and the padding to the lane gates.

Results
-------

Clock figures come from ``make clock-report`` (placement estimates, functional mode), the
rest from the flow's logs. Power is the clock group of ``report_power`` on the tree's DEF at
the typical corner with placement estimates and the timer's default activity (0.1 on the
inputs, gates counted as open), so it compares the trees and is not the workload's figure.
Clock wire is the rectilinear spanning tree over the pins of every clock net, from the same
script. Before is ``make cts clock-report grt`` on ``baa594d``. After is ``make cts
clock-report grt`` on ``3f27295``, where the designed tree was the default, and which the
head gives with ``CLOCK_TRUNK=1``.

=============================================  ===================  ===================
figure                                         before               after
=============================================  ===================  ===================
register latency, slow                         3.194 to 3.612 ns    2.339 to 2.736 ns
register skew, slow                            0.418 ns             0.397 ns
register latency, typical                      2.050 to 2.414 ns    1.498 to 1.884 ns
register skew, typical                         0.364 ns             0.386 ns
register latency, fast                         1.411 to 1.739 ns    1.032 to 1.392 ns
register skew, fast                            0.328 ns             0.360 ns
SRAM clock pins, slow                          2.772 to 3.011 ns    1.844 to 2.024 ns
SRAM lead on the registers' mean, slow         0.49 ns              0.54 ns
builder's latency and skew                     2,889 to 3,141 ps,   per net only (290
                                               252 ps               nets)
cells from the clock pin to a register         18 to 25             13 to 18
tree cells (buffers, inverters)                5,597                6,436
tree cell area                                 95,710 um2           253,539 um2
clock wire (spanning trees)                    1,027 mm             993 mm
clock power, typical                           93.2 mW              187 mW
hold buffers at the tree step                  1,044                634
setup after the tree step's repair             +0.046 ns            +0.171 ns
design area after the tree step                3,093,701 um2 (68%)  3,249,309 um2 (71%)
global route overflow                          90 tracks            2,101 tracks
  Metal2, Metal3, Metal4, Metal5               60, 6, 21, 3         1,160, 402, 365, 174
setup after global route                       -0.113 ns            -0.262 ns
hold after the global route's repair           +0.092 ns            -0.864 ns
global route step                              104 s                784 s
=============================================  ===================  ===================

The designed tree meets the skew at slow but not at typical and fast, where it is 22 and
32 ps over the builder's. Its latency misses the aim of 2.5 ns at slow by 0.24 ns.

The cost lies in the trees behind the gates. The builder, given the gated nets by name, built
5,106 cells there for 220,738 um2, nearly all of them ``sg13g2_buf_16``, where its own tree has
4,503 cells for 75,408 um2, mostly inverters of drive 4. Most of that area stands in the
register file's region. Of the 2,101 tracks over, 1,576 lie in that region and 387 in the SRAM
band, and 1,852 lie on gcell edges that a clock net crosses (before: 72 of 90, in the region).
10% of the die asks for more than detailed routing can fill, against 4.5%. With the
congestion, hold after the global route's repair missed by 0.864 ns on a scan input of the
register file.

Trials
------

Each trial ran ``make cts`` with the designed tree's scripts as they stood then, uncommitted on
top of the commit named.

.. list-table::
   :header-rows: 1

   * - trial
     - latency, slow
     - skew, slow
     - outcome
   * - first run, without hubs, grid tiles or SRAM taps (``baa594d``)
     - 2.450 to 3.099 ns
     - 0.649 ns
     - dropped
   * - the designed tree (``3f27295`` itself)
     - 2.339 to 2.736 ns
     - 0.397 ns
     - kept behind ``CLOCK_TRUNK``
   * - trees behind the small gates of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (``3f27295``)
     - not measured
     - not measured
     - design area 73%, dropped
   * - trees behind the small gates of ``sg13g2_buf_4`` alone (``3f27295``)
     - not measured
     - not measured
     - detailed placement failed

* With the SRAMs on the registers' taps, the SRAM step moved four pins onto one inner net of
  an ingest tap, and the registers of the SRAM band came about 0.45 ns after the south
  band's. Trunk cells in the SRAM band were legalised up to 450 um south.
* Smaller buffers behind the gates made the builder build more of them: 3,874 cells in the
  register file's region with the two smaller buffers and 5,634 with ``sg13g2_buf_4`` alone,
  which placement could not legalise in that region.
* In the trials' own sessions (placement estimates, no derate), the trunk without hubs had its
  spine cells drive the side wires and took 0.19 to 0.29 ns a stage, against 0.12 to 0.19 ns with
  them, and tiles of 400 um gave a later tree than 600 um. Trees behind the gates built with
  inverters were copied out by the flow's inverter step before the taps were built, which left
  105 clock nets over 8 loads.

What limits the latency
-----------------------

* The gated trees. The lane gates' trees take 0.97 to 1.05 ns behind the gate and a register
  file part's three levels 0.5 ns, with 0.2 ns more in the gate itself (``sg13g2_slgcp_1``
  driving a strong buffer). Before balancing, the taps that hold the lane gates, the
  covariance columns and the register file's parts were the latest, 2.36 to 2.43 ns by the
  balance's own measure (slow, derated).
* The trunk. Reaching the middle of the core takes 0.65 ns and the SRAM band 0.9 ns, at
  0.15 to 0.18 ns per 500 um stage on the estimated clock wire.
* Balance. Delay cells line the taps up to about one cell (0.12 to 0.17 ns), and the spread
  inside the taps' trees adds up to 0.2 ns. The clock report's latest register is 0.24 ns
  over its mean.

A tree below 2.5 ns would need the gated trees built at the builder's own cost, or the
register file's gates cloned so that each drives a smaller, nearer group, and the trunk's
cells nearer the taps of the latest branches.

Clock gate copies were tried later with the builder's tree, as trials of the global route
(run record "Release 2.0: global route overflow", trials gc1 to gc3). Copies of the gates with
more than 64 loads cut the lane gates' trees from 10 levels to 3, but the builder's latency
rose to 3.01 to 3.34 ns, and with copies of the register file's gates as well (865 copies) to
3.07 to 3.67 ns with 593 ps of skew, because a part's flops lie too far apart for a copy to
drive them without a tree of its own. A Metal2 reserve of 40% moved placement so that the
builder's tree came out at 2.28 to 2.52 ns with 242 ps, but the clock report read 0.632 ns of
skew at slow and the routed layout missed timing (trial a1 there). The builder's tree of the
second pass therefore stays, at 3.194 to 3.612 ns and 0.418 ns at slow. The aim of 2.5 ns is
missed, limited by the register file's 192 gated parts and the lane gates' deep trees.

Not checked
-----------

* Detailed routing, extraction and sign-off were not run on the designed tree.
* Clock power is the timer's default activity at the typical corner, not the workload's.
* The clock report uses placement estimates, as in the second pass.
* The hold miss after the global route with the designed tree was not traced beyond its
  endpoint.
