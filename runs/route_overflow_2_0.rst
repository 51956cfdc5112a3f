Release 2.0: global route overflow
==================================

2.0's second full pass (run record "Release 2.0: second full pass and RTL freeze", flow of
``c411c05``) left 90 tracks of overflow in the first global route after the clock tree and
109 tracks on 108 gcell edges after the repairs that follow it. 1.0 and 1.1 routed with none.
We read where the demand comes from, tried changes at the cause on the frozen RTL and
outline, and judged each at global route. None of them reached zero. The best, a Metal2
reserve of 40%, left 20 tracks and gave a routed layout that missed timing, so the flow of the
second pass stays and the overflow stays open with its figure and cause below. Detailed
routing of the second pass's layout ends with no router marker, and every overfull gcell edge
of that layout still has free tracks below the router's reserve.

Every trial started from the frozen RTL's synthesized netlist, ran ``make place grt`` with
``FLOW_THREADS=4`` from the floorplan on, and ran two at a time. The trials' options are in
commit ``201cd80`` (all off there) and were taken out again in ``0ac8932``.

Where the demand comes from
---------------------------

``make congestion`` lists the nets that cross the overfull gcells of the last global route by
the structure that drives them, tracing repair buffers back to the cell that they serve, and
gives the cell area in a window of the core by the step that made it. On the second pass:

.. code-block:: text

   gcells 107, net crossings 2128
   clock tree                         621  29.2%
   register-file storage bits         393  18.5%
   register-file read strobes         299  14.1%
   register-file permute strobes      246  11.6%
   register-file other flops          223  10.5%
   register-file logic                220  10.3%
   other                               82   3.9%
   scan enable                         36   1.7%
   rotator lanes                        8   0.4%

All but three of the 107 gcells lie in the register file's region or on its edge (x 621 to 1,234 um, y 260 to
1,398 um), most of them between y 800 and 1,200 um, and 91 of them are vertical edges (Metal2
and Metal4).

* The clock tree. The register file holds 2,891 of the tree's 5,597 cells (54,724 um2, 7.8% of
  its region; the lanes have 1.2%). Each of the register file's 192 parts has a clock gate for
  its 20 flops, and placement lays a part's flops along the bit columns, so they spread over
  418 x 642 um on average. The tree builder gave each part's gate a tree of 13.6 cells in 3 to 9
  levels. 976 of the 1,020 tree cells in the column x = 900 to 1,000 um belong to those trees.
* Cell area. In the window x = 800 to 1,000, y = 600 to 1,300 um, cells take 68.3% after
  placement and 82.2% after the tree, of which 13.9% is tree cells. The rest of the region
  stays at 60 to 75%.
* Word lines. The read strobes and permute strobes are, like the clocks, one net per part that
  runs across all of its bit columns. Together with the storage bits that feed the read
  multiplexers, they are 44% of the crossings.
* Repair. The repair after global routing inserts about 1,400 setup buffers and 1,100 hold
  buffers, the first incremental route after it leaves 551 tracks over, and the last one
  (three passes) leaves 109. A full global route of the repaired netlist leaves about the same
  (19 tracks in the trial a1 below, against 20 incrementally).

So the demand is the register file's gated clocks and word lines, made by the bit-column
placement of its parts, plus the clock tree's cells that pile up where those parts cross.

Trials
------

Overflow is in tracks over the router's reserve, first after the tree and then after the
repairs. Latency and skew are the tree builder's own report.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - first route
     - after repair
     - other figures
   * - second pass (kept)
     - none
     - 90
     - 109
     - 2,889 to 3,141 ps, 252 ps; routed +0.108 ns setup, -0.014 ns hold at fast
   * - gc1
     - every clock gate with loads over 100 um apart split into copies of at most 8 loads
       (639 copies, a first form of ``flow/clock_gates.tcl``)
     - 66
     - 172
     - 2,202 tree cells in the register file; copies cut by y stacked in its middle
   * - gc2
     - gates with more than 64 loads split (``CLOCK_GATE_LOADS=64``, 122 copies)
     - 66
     - 64
     - 3,011 to 3,338 ps, 326 ps, 266 ps of slew at a register; 27 of the gcells lie in the SRAM band
   * - gc3
     - both rules (``CLOCK_GATE_LOADS=64 CLOCK_GATE_SPAN=150``, 865 copies)
     - 39
     - 341
     - 3,074 to 3,668 ps, 593 ps; clock wire 750 mm against 983 mm
   * - a1
     - Metal2 reserve 40% against 45% (``METAL2_ADJUSTMENT=0.40``)
     - 41
     - 20
     - 2,276 to 2,517 ps, 242 ps; routed -0.097 ns setup, -0.086 ns hold at fast and
       -0.249 ns at slow
   * - a2
     - a1 with gc2
     - 68
     - 138
     - 2,567 to 2,947 ps, 381 ps
   * - a3
     - Metal2 reserve 35%
     - 60
     - 33
     - 3,236 to 3,867 ps, 631 ps; setup -0.386 ns after global route
   * - a4
     - a1 with two free sites right of every register-file cell in global placement
       (``UNIT_REGION_STRIP_PADDING=2``)
     - 43
     - 105
     - the register file clear but for 2 gcells; 66 gcells in the slot between raw2 and raw3
   * - a5
     - a1 with the strip drawn at 62% and the other regions allowed 74%
     - 6
     - 192
     - setup -0.617 ns after global route, lanes at 74%
   * - c1
     - a4 with the raw SRAMs 70 um apart (``SRAM_RAW_SLOT=70``, west corridor 100.8 um)
     - 78
     - 69
     - the register file overflows again (55 gcells)
   * - c2
     - a1 with one free site and the 70 um slot
     - 51
     - 154
     - 685 ps of skew

The designed clock tree of the run record "Release 2.0: clock tree" is not in the table. Its
trees behind the gates took 2.6 times the clock cell area, and the global route overflowed by
2,101 tracks.

* Gate copies cut the trees behind the lane gates from 10 levels to 3, but not the register
  file's: a part's flops lie so far apart that any 5 of them span about 280 x 150 um, so each
  copy still needs its own small tree, and the copies (30.8 um2 each) take the room that the
  buffers gave up.
* Every change of the floorplan or the reserves moved placement, and with it the tree and the
  repairs. The overflow after repair then moved by up to 150 tracks either way, and three
  times much of it moved into the 20 um slot between raw2 and raw3, which carries the words between the raw
  channel and the east half of the product channel (calibration writes, product addresses,
  readout).
* The reserve of 40% (a1) gave the least overflow, a shorter tree and the best setup after
  global routing, and detailed routing took 84 s with no marker. Its clock report at slow,
  however, read 2.432 to 3.064 ns with 0.632 ns of skew (second pass 0.418 ns), and the routed
  layout missed setup by 0.097 ns on ``u_raw0.read_data`` and hold by 0.086 ns at fast and
  0.249 ns at slow on scan inputs of the register file, where the second pass's routed layout
  missed only hold at fast, by 0.014 ns.

What would clear it
-------------------

The overflow is one track on most edges, and every edge still has free tracks below the
reserve. Clearing it takes less demand where the register file's parts cross. The register
file's gated parts and word lines follow from its RTL, which is frozen, and from the
bit-column placement, which keeps its read multiplexers short. A tree that reaches the 192
gates late, from taps inside the register file, and a placement that leaves room there for
the tree's cells are the two ways left. Neither was tried here.

Not checked
-----------

* Only a1 was taken through detailed routing and the flow's timing. The others were judged at
  global route alone.
* The trials ran once each. The spread between them is larger than the effect of most of the
  changes, so a single run does not rank close trials.
