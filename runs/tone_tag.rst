Release 1.1: the tone tag ECO
=============================

Release 1.1 makes a tagged tone (a tone word with ``tone_header[7:4]`` not 0) a bad word.
It was made as a metal-only ECO on the routed layout of release 1.0, with the spare cells
that 1.0 carries. The 1.0 sources stay as they are. ``make tone-tag`` applies the patches of
``eco/tone_tag/`` to a copy of them, synthesises the patched RTL as the reference of the
equivalence check, and runs ``flow/tone_tag.tcl`` on ``eco/6_final.odb``, the routed ECO of
1.0. The flow then writes the final database, DEF, netlist and GDS as it does for 1.0, and
``make extract`` the corner extraction. The figures below come from the development build
of commits ``498e75c`` to ``b3eb94d`` (10:14 to 10:48 UTC), whose 1.0 layout was a copy of
the release run's (run record "Release 1.0").

The logic found
---------------

The script looks for the gate that reads both kind bits, ``head_header[1:0]``, straight from
the head register of the skid buffer. Exactly one does, the three-input NOR
``u_pkt_dec/_0784_``, which decodes kind 0. Its third input, ``u_pkt_dec/_0048_``, is traced
back through 17 nets of logic to the registers ``head_data[54:51]`` and nothing else, which
is the check for a channel above 71 (bit 6 set with any of bits 5 to 3). The gate is
therefore ``is_tone`` of the RTL, and the change belongs on its channel input: the ECO
drives that pin with ``channel_bad OR tag`` in place of ``channel_bad``. Changing it there
also covers ``end_bad``, ``cal_select`` and ``cal_address``, which the netlist derives from
the same gate, as the equivalence check below shows.

.. code-block:: text

   [INFO FLW-0961] Tone decode gate u_pkt_dec/_0784_ at 580080 2678130, channel input u_pkt_dec/_0048_ from head_data[54:51] over 17 nets.
   [INFO FLW-0962] Spare group c1r9 at (429.2, 2700.8) um: 593.3 um to the six pins that it joins
   [INFO FLW-0962] Spare group c2r9 at (703.0, 2700.8) um: 1162.6 um to the six pins that it joins
   [INFO FLW-0962] Spare group c0r9 at (156.2, 2702.1) um: 2234.1 um to the six pins that it joins

The spares used
---------------

The function needs two NOR gates, two NAND gates and two inverters, which is one group's
logic. The script takes the free group with the least summed distance from its middle to
the six cells that it joins (the four tag registers, the channel check's driver and the
decode gate). Group ``c1r9`` lies beside the tag registers ``head_header[4]``, ``[6]`` and
``[7]`` (within 25 um) and 174 um west of the decode gate.

.. list-table::
   :header-rows: 1

   * - spare (tile c1r9)
     - place (um)
     - inputs
     - output
   * - ``spare_c1r9_nor2_0``
     - 435.36, 2702.70
     - ``head_header[4]``, ``head_header[5]``
     - ``tone_tag_low45``
   * - ``spare_c1r9_nor2_1``
     - 437.76, 2695.14
     - ``head_header[6]``, ``head_header[7]``
     - ``tone_tag_low67``
   * - ``spare_c1r9_nand2_0``
     - 424.32, 2698.92
     - ``tone_tag_low45``, ``tone_tag_low67``
     - ``tone_tag_tagged``
   * - ``spare_c1r9_inv_0``
     - 420.48, 2698.92
     - ``tone_tag_tagged``
     - ``tone_tag_untagged``
   * - ``spare_c1r9_inv_1``
     - 422.40, 2698.92
     - ``u_pkt_dec/_0048_``
     - ``tone_tag_channel_ok``
   * - ``spare_c1r9_nand2_1``
     - 427.20, 2698.92
     - ``tone_tag_channel_ok``, ``tone_tag_untagged``
     - ``tone_tag_not_tone``, to ``u_pkt_dec/_0784_/C``

.. image:: ../doc/images/tone_tag_eco.png
   :width: 700
   :alt: the changed region, 400 to 610 um by 2,655 to 2,725 um

The picture (``make tone-tag-image``) shows 210 x 70 um around the change with only the
ECO's wires drawn: the taken spare gates in green at the west end, the routed nets in
yellow, and the decode gate with its channel driver at the east end.

Wire and masks
--------------

Thirteen nets were routed and every other net was held as an obstacle, so that the router
could neither use nor move it. Six nets are new, three lost pins and were routed anew
(``u_pkt_dec/_0048_`` and the group's tie nets), and the four tag bits kept their wire and
got a branch to the new load. New wire was held to Metal2 and Metal3, except on
``head_header[4]``, whose old wire reaches Metal5 and which the router would otherwise
route anew. The router ended with no violation and no antenna fault, and the script checks
that no cell was added and that each tag bit still covers its old metal.

.. code-block:: text

   [INFO FLW-0964] 198014 nets held as obstacles, 13 nets to route.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO FLW-0966] Mask Metal1 changed, on 13 nets: ...
   [INFO FLW-0966] Mask Metal2 changed, on 13 nets: ...
   [INFO FLW-0966] Mask Via1 changed, on 13 nets: ...
   [INFO FLW-0966] Mask Metal3 changed, on 12 nets: ...
   [INFO FLW-0966] Mask Via2 changed, on 12 nets: ...
   [INFO DRT-9905] check_wiring: 0 faults.

.. list-table:: Metal of the touched nets (segments and via pads, by their length)
   :header-rows: 1

   * - nets
     - before
     - after
   * - six new nets
     - 0 um
     - 258 um
   * - ``u_pkt_dec/_0048_``
     - 6 um
     - 212 um
   * - tie nets ``spare_c1r9_low``, ``spare_c1r9_high``
     - 143 um
     - 123 um
   * - tag bits ``head_header[7:4]``
     - 389 um
     - 585 um

About 640 um of metal was added. Five masks changed: Metal1 (the pads of new Via1 cuts on
cell pins), Via1, Metal2, Via2 and Metal3. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
and every base layer are unchanged, and so is the fill. The final DEF was compared with
1.0's section by section: components, pins, supply nets and vias are equal, and of 198,039
nets only the 13 above differ.

Changed paths
-------------

``make tone-tag-paths`` times the changed paths on each layout's own corner extraction,
with the SDC read after it as sign-off reads it (``scripts/report_paths.tcl``).

.. list-table::
   :header-rows: 1

   * - paths
     - setup slow, 1.0
     - setup slow, 1.1
     - hold fast, 1.0
     - hold fast, 1.1
   * - through ``u_pkt_dec/_0784_/C``
     - +1.148
     - +0.465
     - +0.638
     - +0.567
   * - from ``head_header[4]``
     - +1.571
     - +1.464
     - +0.201
     - +0.215
   * - from ``head_header[5]``
     - +1.686
     - +1.394
     - +0.208
     - +0.269
   * - from ``head_header[6]``
     - +1.273
     - +1.220
     - +0.199
     - +0.217
   * - from ``head_header[7]``
     - +1.311
     - +1.251
     - +0.125
     - +0.145
   * - through the tag gate ``nand2_0``
     - (none)
     - +1.394
     - (none)
     - +0.567
   * - through ``inv_1`` (channel check)
     - (none)
     - +0.465
     - (none)
     - +0.849

Slack in ns. The channel check now passes two more gates and about 400 um of wire on its
way to the decode gate and back, which costs 0.68 ns, and its worst path still ends at
``u_ingest/seen[89]``. No spare buffer was needed to carry the wire. The tag registers' worst
hold paths are scan paths to neighbouring flops, which the new loads made slower.
``make timing`` of the whole layout gives the same worst paths as 1.0: setup +0.255 ns at
slow (the ``u_cal1`` read) and hold +0.072 ns at fast.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/run_xcheck.sh`` on the patched RTL
     - ``XCHECK PASS``
   * - floorplan and scan check
     - ``make check`` on 1.0's placed layout, which the ECO keeps: all passed. On the ECO's
       final DEF every item but utilisation passes; utilisation reads 70.0%, as on 1.0's
       final layout, against the window of 62.5 to 68% that the check sets for a placed
       layout.
   * - ``make timing``
     - func: setup +0.255 ns slow, +2.326 ns fast; hold +0.189 ns slow, +0.072 ns fast.
       shift: setup +2.648 and +2.859 ns; hold +0.190 and +0.072 ns
   * - ``make fanout``, ``make balance``
     - largest 29 loads; longest stages 5.521 and 5.558 ns, all within 0.9375 ns
   * - ``make scan``, ``make scan-shift``
     - 8 chains of 2,817 and 2,818 flops, ``SCAN SHIFT PASS``
   * - ``make equiv`` against the patched RTL
     - ``EQUIVALENT`` (exit 0) after 61 s
   * - the same netlist against the 1.0 RTL
     - ``NOT-EQUIVALENT`` (exit 1), first difference at ``u_cal0.u_mem.A_ADDR[7]``
   * - ``make tone-tag-old`` (added after this build, run on it)
     - the patched ``errors`` run fails on the case's first result word with the 1.0 RTL
       and with the 1.0 routed netlist; given the 1.1 RTL and netlist, the check fails
   * - ``make tone-tag-handoff``
     - every view written; the models within 6.8 ps of flat timing at 8 ports and 3
       corners; pins in the baseband's order

Views against 1.0: the LEF, pin-order list, scan-chain description and both mode SDCs are
byte for byte equal. The Liberty models changed in the arcs of 67 input pins, by up to
46 ps at slow and 14 ps at fast (the setup of ``tone_data[39]``): the new wires run beside
the nets between those ports and the skid buffer, and their coupling raised the load of
``input23989`` from 29 to 31 fF. That is beyond the 1% that the ``rebuilt`` check allows, so
the views of 1.1 are committed in ``handoff/tone_tag/`` and 1.0's stay in ``handoff/``.

Testbench
---------

The patched bench passes its 12 runs on the patched RTL and fails, on the first result word
of the new case, with the 1.0 RTL, with the 1.0 routed netlist and with the patched RTL
without the new condition (the verification note, Release 1.1). The sign-off mutants on the
patched RTL caught 28 of 30 and 18 of 20, as on 1.0. None of the drawn mutants lies on the
new condition, so the configuration plants it as the fault ``tag_condition_removed``.

Sign-off
--------

Sign-off's frozen check against 1.0's routed DEF, run alone first:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 530 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

The whole sign-off of the change's configuration, ``signoff run signoff/tone_tag.toml
--record``, ran on that build from 10:48 to 12:08 UTC (80 min) with nothing else on the
machine but document edits. Its record wrote the configuration's 19 figures into
``runs/signoff.csv``, which the release run compares against.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  antenna      1 of 1 items passed, 520 s
   PASS  placement    3 of 3 items passed, 561 s
   PASS  grid         7 of 7 items passed, 686 s
   PASS  equiv        6 of 6 items passed, 820 s
   PASS  gatesim      24 of 24 items passed, 1099 s
   PASS  crossings    3 of 3 items passed, 1528 s
   PASS  parasitics   3 of 3 items passed, 1649 s
   PASS  electrical   19 of 19 items passed, 1650 s
   PASS  slack        42 of 42 items passed, 1688 s
   PASS  corners      12 of 12 items passed, 1691 s
   PASS  frozen       14 of 14 items passed, 1711 s
   PASS  macros       11 of 11 items passed, 1937 s
   PASS  power        3 of 3 items passed, 2250 s
   PASS  exceptions   3 of 3 items passed, 2504 s
   PASS  constrained  19 of 19 items passed, 2507 s
   PASS  clocks       10 of 10 items passed, 2507 s
   PASS  sdc          20 of 20 items passed, 2508 s
   PASS  routing      6 of 6 items passed, 3670 s
   PASS  ir           2 of 2 items passed, 4023 s
   PASS  rtl          7 of 7 items passed, 4239 s
   PASS  lvs          11 of 11 items passed, 4271 s
   PASS  drc          3 of 3 items passed, 4284 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 130 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tone_tag: 32 passed; not applicable: levels, record

Its figures equal those of 1.0 within a picosecond: setup +0.256 ns (func slow), +1.680 ns
(typical), +2.326 ns (fast); hold +0.189, +0.119 and +0.072 ns; shift setup +2.648 ns and
hold +0.072 ns; IR drop 0.13% (1.56 mV); 128.4 mW; 198,089 placed cells at 70.0%; no router
violation. ``equiv`` compared the ECO's netlist with the patched RTL's synthesis (158,598
cells), and ``rtl`` with the patched RTL. ``faults`` planted ``tag_condition_removed`` and the
bench failed on it.

Not run
-------

* The kit's extra DRC rules, which a run of a block over 10,000 cells leaves out.
* Timing with crosstalk: the sign-off timing counts coupling as capacitance only.
* A capture cycle or test pattern of scan; the chains were shifted only, as for 1.0.
