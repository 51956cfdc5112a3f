Global-route overflow and the SRAM passages
===========================================

Route k, the layout signed off on commit ``431ea83``, reached a clean detailed route from a
global route that overflowed by 1,365 tracks, and earlier routes overflowed by up to 4,679.
We read the overflow by layer and by region from the global router's congestion report
(``reports/.../congestion.rpt``, one entry per overflowing gcell edge with the nets that
cross it), summed it on a 100 um and a 25 um grid, and traced the crossing nets to their
drivers and loads through buffers. Every run below was taken to the end of detailed routing,
and its setup and hold come from ``make timing``, the layout's own extraction scaled per
corner as sign-off scales it (``runs/parasitics.rst``). Runs p3 onwards also carry the
per-corner wire estimates of ``flow/layer_rc.tcl``.

Cause
-----

On the new RTL (commit ``71ebc63``, run s3a) the overflow was 3,569 tracks, 2,654 of them on
Metal2. 1,389 lay in the 40 um west margin beside ``raw2``, where the tightest gcell was at
148% of what detailed routing can fill, and 582 in the 20 um slot between ``raw2`` and
``raw3``. The nets crossing the west margin were the raw readout (``u_out/return_data`` and
the readout's channel requests), the tone words from ``u_pkt_dec/head_data`` to the ingest
multipliers, and the tone pins themselves: 74 pins at a 3.36 um pitch spanned 249 um, while
the raw channel they feed is 142 um high, so a third of them faced an SRAM and turned along
the margin. The SRAM rows block Metal1 to Metal4, so every signal between the raw channel,
the product channel and the rest of the core had to pass through the margin or the 20 um
slots between SRAMs.

Runs
----

* **s3b** widens the west margin to 80 um, opens 100 um between the SRAMs of a row and puts
  the tone pins at 1.68 um, all inside the raw channel's span. The west margin cleared. The
  slots between rows did not line up, so the traffic turned along the 20 um strip between
  rows 2 and 3, and Metal3 took the overflow (1,607 of 3,175).
* **p3** puts the last SRAM of every row at one x, so that one straight passage runs from the
  raw channel through both product rows. 1,763 tracks; the tightest gcell moved to the 20 um
  slot between ``prod2`` and ``cal1``.
* **p4** widens the passage to 140 um and the other slots to 60 um. The passage and slots
  cleared, but ``raw3`` then ended 12 um short of the core edge and the covariance builder's
  nets crowded that strip (560 tracks in one 100 um square).
* **p5** stands the last SRAM of every row against the east core edge and pads the register
  file's cells by one site each side. The padding made the register file's own area worse
  (about 1,000 tracks against 450), so it was dropped.
* **p6, p7** without the padding, and with the global router keeping back 55% of Metal2 and
  40% of Metal3 instead of 65% and 50%. 530 and 402 tracks. The rest lay at the east end of
  the raw channel, where the raw write and read buses turn into ``raw1`` and ``raw3``, and
  over the register file.
* **p8** raises both logic channels from 140 to 160 um: 272 tracks.
* **p9** adds two halos between the SRAMs of a product row (as p7) and a reserve of 50% and
  35%: 53 tracks, spread over the register file, still falling by about 10 tracks an
  iteration when the router's 30 extra iterations ran out.
* **p10** is p9 with 60 extra iterations and the spare cells (``runs/spare_cells.rst``):
  36 tracks. The router stopped at iteration 24 with the overflow no longer falling.
* **p11 to p14** take the reserves down step by step (Metal3 0.3 and upper layers 0.1, then
  Metal2 0.45, then Metal3 0.25 and upper layers 0.05, then Metal2 0.4): 3, 2, 1 and 2
  tracks, each on single gcell edges over the register file or at the corner of the
  passage, where the router held the same nets from one iteration to the next.
* **p15** is p13 with the router's timing weights off (``-critical_nets_percentage 0``).
  With them on, the router keeps the nets it takes for critical on their shortest routes,
  and those held the last overfull edges. Routed for congestion alone, the global route
  ends with no overflow, and repair after global routing still works on the routes it
  gives. This is the configuration in ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (Metal2/3/4/5)
     - tightest gcell
     - setup func slow
     - hold func fast
     - detailed route
   * - s3a
     - 3,569 (2,654/319/533/63)
     - west margin beside ``raw2``, 148%
     - not extracted (flow report +0.10 ns)
     -
     - 84 s
   * - s3b
     - 3,175 (893/1,607/144/531)
     - slot ``raw2``/``raw3``, 126%
     - -0.192 ns
     - +0.015 ns
     - 389 s
   * - p3
     - 1,763 (989/486/132/156)
     - slot ``prod2``/``cal1``, 113%
     - +0.118 ns
     - +0.066 ns
     - 42 s
   * - p4
     - 1,939 (825/661/189/264)
     - strip east of ``raw3``, 134%
     - -0.013 ns
     - +0.071 ns
     - 40 s
   * - p6
     - 530 (68/252/39/171)
     - east end of the raw channel, 115%
     - +0.074 ns
     - +0.078 ns
     - 46 s
   * - p7
     - 402 (114/133/44/111)
     - register file, 111%
     - +0.093 ns
     - +0.068 ns
     - 42 s
   * - p8
     - 272 (52/115/20/85)
     - passage by ``raw3``, 113%
     - +0.321 ns
     - +0.063 ns
     - 33 s
   * - p9
     - 53 (13/18/7/15)
     - register file, 112%
     - +0.305 ns
     - +0.061 ns
     - 43 s
   * - p10
     - 36 (4/13/0/19)
     - register file, 111%
     - +0.333 ns
     - +0.050 ns
     - 30 s
   * - p12
     - 2 (0/1/1/0)
     - register file, 115%
     - +0.439 ns
     - +0.058 ns
     - 28 s
   * - p13
     - 1 (1/0/0/0)
     - register file, 115%
     - not extracted
     -
     - 36 s
   * - p15
     - 0
     - register file, 116%
     - +0.255 ns
     - +0.069 ns
     - 34 s

The tightest gcell is the router's own reading against what detailed routing can fill, not
against the reserved capacity, so it stays above 100% where the overflow is zero. Every run
ended detailed routing with no router DRC marker. Detailed-route times are wall
times on a shared machine (s3b ran beside three other flows). Setup and hold are those of the
routed layout before the routed ECO.

What else was tried
-------------------

``flow/unit_guides.tcl`` draws the plan's middle and south bands as placement regions for
the covariance builder, the register file, the lanes, the rooting engine and the result
queue (``runs/floorplan_units.rst``). The placer holds a region's cells inside it, and in
the trial the clock tree came out with 3.4 ns of skew (latency 3.3 to 6.7 ns) and hold
repair added 28,737 buffers. The trial was stopped at the tree, and the script is kept as
an option (``UNIT_GUIDES=1``), not as part of the flow.

Not checked
-----------

The overflow figures are the global router's final report. The detailed router's own view
of crowding was not read beyond its run time and its clean result.
