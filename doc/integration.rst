Integration notes
=================

These notes are for placing ``belper_fpe`` in the chip. The block has one clock, no
asynchronous domain and one reset, and every wide pin faces the baseband on the west edge.
They describe release 2.1 (tag ``v2.1``), which has 2.0's pins, outline and grid and a new
layout of the changed RTL. Its release run rebuilt the layout of its record run byte for
byte, so the figures of either run hold (run records "Release 2.1" and "Release 2.1: layout
of the new RTL and its routed ECO"). Releases 1.0, 1.1 and 2.0 have the figures given in
their own commits' notes, and the section Tone tag says what 1.1 changed for the chip.

Outline and pins
----------------

* The die is 1,760.64 x 2,634.66 um (4,638,700 um2) and the core 1,740.48 x 2,611.98 um, a
  3:2 rectangle with the long edge west, sized for 63% with the scan flops counted. The
  outline is fixed since 2.0's RTL freeze. Releases 1.0 and 1.1 had a die of 1,930.08 x
  2,887.92 um.
* The block is placed unrotated (R0), with its origin at the lower left corner of the die,
  so that the west edge faces the baseband. The abstract declares no symmetry. A mirrored
  block would have its pins off the west edge or in reverse order.
* West edge, north to south, each bus LSB first: ``tone_valid``, ``tone_ready``,
  ``tone_header[7:0]``, ``tone_data[63:0]``, ``res_valid``, ``res_ready``, ``res_data[63:0]``.
  The 74 tone pins stand beside the SRAM band's raw channel at a 1.68 um pitch (y = 2,483.88
  down to 2,361.24 um), and the 66 result pins further south at 3.36 um (y = 448.56 down to
  230.16 um), all on Metal3.
* South edge, west to east: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
  ``scan_out[7:0]``, on Metal2 at a 3.84 um pitch from x = 843.84 to 912.96 um.
* The pin-order list gives the position, layer and size of every pin.
* Signals use Metal1 to Metal5, and TopMetal1 carries only the supply straps. TopMetal2 is
  free for the chip.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and upright, which run the
full height of the die:

.. list-table::
   :header-rows: 1

   * - net
     - straps (centre x, um)
     - extent (y, um)
   * - ``VSS``
     - 23, at 23.68 + 75.6 k (k = 0 to 22)
     - 0 to 2,634.66
   * - ``VDD``
     - 23, at 61.48 + 75.6 k (k = 0 to 22)
     - 0 to 2,634.66

The chip feeds these pins from TopMetal2 straps that run east to west across the block,
with a TopVia2 array at every crossing of a strap with a pin of its own net:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - TopMetal2 straps
     - horizontal, 10 um wide, across the whole width of the block
   * - ``VDD`` straps
     - centred at y = 320 + 360 k um (k = 0 to 6), in block coordinates
   * - ``VSS`` straps
     - centred 20 um below each ``VDD`` strap, so 10 um apart edge to edge
   * - pitch
     - 360 um for each net at most
   * - TopVia2
     - 1 x 5 cuts of 0.9 um on each 2.2 x 10 um crossing, 0.5 um enclosure on both metals

The straps are wider than 5 um and run side by side for the whole width, so the kit's
TM2.bR rule applies. The 10 um gap between a ``VDD`` and a ``VSS`` strap meets its 5 um,
and a chip mesh that puts other wide TopMetal2 lines next to these straps must keep the same
spacing.

Every strap runs the full height of the die. The strap pitch of 360 um keeps the drop along
the TopMetal1 pins to about 0.3 mV (the derivation is in the specification, Power grid), far
inside the block's share. The chip may place its straps closer. The sign-off IR check feeds
the block at exactly the crossings above.

The hand-off sheet allows 3% static IR drop per rail. In the chip that limit is shared
between the levels, because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 1.08 V
     - covers
   * - block
     - 1%
     - 10.8 mV
     - TopMetal1 pins down to the cell pins
   * - chip
     - 2%
     - 21.6 mV
     - package, pads, ring, TopMetal2 mesh and the TopVia2 arrays

The block draws 87.7 mW in the workload at the typical corner (1.2 V), or 73.1 mA on
each rail, 23.5 mW of it in the clock tree (sign-off power check of 2.1's release run; 2.0
drew 89.1 mW, 1.0 and 1.1 128.4 mW). The SRAMs' 0.12 mW of it rests on their Liberty model
and is an estimate. Fed at exactly the crossings above, the block's static drop in the same
run is 2.46 mV (0.21%) on the worse rail (``VSS``), inside its share. The activity comes
from a simulation without cell delays, so glitch power is left out, and no dynamic drop
was analysed.

Each strap should be fed from both of its ends. A 10 um TopMetal2 strap across the block
has about 2.6 ohms, and each of the seven on a net carries about 10.4 mA of the block's
73.1 mA. Fed from both ends it drops about 3.3 mV in the middle, and fed from one end
four times as much. A TopVia2 array of five cuts has 0.44 ohms.

TopMetal2 density (TM2.c and TM2.d) and any fill are the chip's. The block's layout has no
metal fill, and its TopMetal1 straps cover 5.7% of the die, below the kit's minimum TopMetal1
density (TM1.c). The density rules were not run on the block (sign-off's ``decks.density``
is off), so the chip's fill must bring every metal layer over the block up to the kit's
densities.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode (6.25 ns)
     - scan shift (40 ns)
   * - ``tone_valid``, ``tone_header``, ``tone_data``, ``res_ready``
     - input delay 2.5 ns
     - 40% of the period
   * - ``tone_ready``, ``res_valid``, ``res_data``
     - output delay 2.8 ns
     - 44.8% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period

Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to load 20 fF. Every output
comes from a flop, and every input lands in a flop after at most one level of decode.
``rst_n`` is asynchronous and released inside the block through a two-flop synchroniser.

Tone tag
--------

The baseband sets the tone tag (``tone_header[7:4]``) on a tone that it captured while its
antenna switch was settling. Release 1.1 drops such a tone as a bad word and sets the
bad-word flag, bit 60 of the procedure's result word. The pair of that tone stays free, so
the baseband must send it again untagged within the same procedure, or the procedure is
reported INCOMPLETE. Release 1.0 ignores the tag and solves a tagged tone as a good one.
Near the 287th distinct tone ``tone_ready`` can fall for a cycle or two on account of a
tagged tone, and no word is lost. The pins and the rules for every other word are as in
1.0 (BELPER-FPE interface, Tone-stream words).

Clock and reset
---------------

``clk`` enters on the south edge and reaches the registers through one tree, with the SRAM
clock pins on taps about 0.4 ns ahead of the registers' mean. Sign-off in 2.1's release run
gives the mean arrival at the registers below, and the arrival at the port registers spreads
by at most 0.16 ns from it (sign-off's port skew, the worst corner). The chip's clock tree
must allow for the insertion when it times the block's ports against its own registers.

.. list-table::
   :header-rows: 1

   * - corner
     - mean clock arrival at the registers
   * - slow (1.08 V, 125 C)
     - 2.76 ns
   * - typical (1.20 V, 25 C)
     - 1.76 ns
   * - fast (1.32 V, -40 C)
     - 1.20 ns

Over all 18,556 registers the arrival spans 2.560 to 3.161 ns at slow, 1.599 to 2.063 ns
at typical and 1.059 to 1.449 ns at fast, and the SRAM clock pins 2.081 to 2.511 ns at slow
(``make clock-report`` on the routed ECO with its extraction). The clock slew is at most
69 ps at the typical corner.

``rst_n`` must be held low for at least 2 cycles of a running ``clk``. The block leaves
reset on the second rising edge after ``rst_n`` rises, and ``tone_ready`` rises on the
259th edge, once the phasor memories are set (BELPER-FPE interface, Reset).

Test
----

Scan uses ``sg13g2_sdfrbp`` flops in 8 chains of 2,311 flops between
``scan_in[i]`` and ``scan_out[i]``, shifted at 25 MHz on ``clk`` with ``scan_en`` high.
``scan_en`` also opens every clock gate. The synchroniser and the spare flops are not
scanned. The chain description (``make scan``, ``belper_fpe.scan.json``) gives each chain's
ports, length and flops in shift order, the first next to ``scan_in``.

In scan shift (40 ns) the scan inputs and ``scan_en`` arrive 40% of the period after the
clock, and the scan outputs must be taken 40% of the period before the next edge, from the
reference register of the mode's SDC. Sign-off of 2.1's release run gives the shift mode
+1.806 ns of setup slack at the slow corner (on the reset input's bound; +20.355 ns on the
register paths) and +0.023 ns of hold slack at the fast corner. The chains were simulated
in shift only (``make scan-shift`` of the release run, ``SCAN SHIFT PASS``). No
capture cycle and no test pattern has been run.

Spare cells
-----------

The core holds 66 groups of spare cells (660 cells, 8,862 um2) for metal-only ECOs, one in
each tile of a grid of 7 columns by 10 rows (the set is given in the specification, section
Spare cells). Every name
starts with ``spare_`` and the tile, so an ECO finds them by pattern:

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - gate or flop
     - ``spare_c<column>r<row>_<kind>_<n>``, kind ``inv``, ``nand2``, ``nor2``, ``buf`` or ``flop``
   * - tie cells
     - ``spare_c<column>r<row>_tielow``, ``spare_c<column>r<row>_tiehigh``
   * - tie nets
     - ``spare_c<column>r<row>_low``, ``spare_c<column>r<row>_high``

Column ``c`` spans x from 10.08 + 248.64 c um and row ``r`` spans y from 11.34 + 261.20 r um,
so the tile of a point is found by dividing its offset from the core corner by the tile
size. Row 8 lies in the SRAM band and has no group in columns 1, 2, 3 and 6. A group stands
at the free row point nearest its tile's centre, and its distance from that centre was not
measured for 2.0 or 2.1.

In OpenROAD, ``get_cells spare_c3r4_*`` lists one group and ``get_cells spare_*_nand2_*``
every spare NAND gate. A spare is still free while its inputs are on its tie nets, which
``get_nets -of_objects [get_pins spare_c3r4_nand2_0/A]`` shows.

To take up a spare gate, clear dont_touch on it and on its tie net (``unset_dont_touch``),
because the database refuses to connect or disconnect a pin of either while it is set.
Then move its inputs from the tie net, connect its output, and route only the touched
nets. A spare flop is already a sink of the clock tree. Its ``RESET_B`` must go to the reset of the logic it joins, and it is not on a
scan chain.

In the layout of 1.0, release 1.1 took six gates of group ``c1r9``: ``spare_c1r9_nor2_0``, ``spare_c1r9_nor2_1``,
``spare_c1r9_nand2_0``, ``spare_c1r9_nand2_1``, ``spare_c1r9_inv_0`` and
``spare_c1r9_inv_1`` (specification, Release 1.1). ``spare_c1r9_buf_0`` and
``spare_c1r9_flop_0`` stayed free on the group's tie cells. Releases 2.0 and 2.1 have their
own layouts, with every group free.

Hand-off views
--------------

``make handoff`` writes every view of the signed-off layout (the routed ECO, variant
``eco``) into ``build/handoff/``, and builds that layout first if it is missing. It copies
the layout, the timing netlist, the corner parasitics (``make extract``) and the scan
description (``make scan``) from the results folder of the routed ECO,
``build/flow/results/ihp-sg13g2/belper_fpe/eco/``, and writes the rest itself, with its work
files and logs in ``build/views/``. The results folder that it reads can be named with
``VIEWS_RESULTS``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``belper_fpe.gds``, ``belper_fpe.def``
   * - netlist for timing, without fill and antenna diodes
     - ``belper_fpe.v``
   * - netlist with every placed cell and the supply pins
     - ``belper_fpe_physical.v``
   * - parasitics at slow, typical and fast
     - ``belper_fpe_slow.spef``, ``belper_fpe_typ.spef``, ``belper_fpe_fast.spef``
   * - constraints of each mode
     - ``belper_fpe_func.sdc``, ``belper_fpe_shift.sdc``
   * - abstract
     - ``belper_fpe.lef``
   * - timing at slow, typical and fast
     - ``belper_fpe_slow.lib``, ``belper_fpe_typ.lib``, ``belper_fpe_fast.lib``
   * - pin order
     - ``belper_fpe.pins``
   * - scan chains
     - ``belper_fpe.scan.json``

The LEF, the slow and fast Liberty, the pin order and the scan chains are also kept in
``handoff/``. Sign-off holds each of them to the rebuilt file, and 2.1's release run found
each equal.

The layout has no tap cells. The physical netlist adds the fill cells and the antenna
diodes to the timing netlist.

The views of release 1.1 come from the ECO's layout (variant ``tone_tag``).
``make tone-tag-handoff`` writes the same set of views as ``make handoff`` from
``build/flow/results/ihp-sg13g2/belper_fpe/tone_tag/`` into ``build/handoff_tone_tag/``,
with its work files in ``build/views_tone_tag/``. Its LEF, slow and fast Liberty, pin-order
list and scan-chain description are committed in ``handoff/tone_tag/``, and the sign-off
configuration of release 1.1 holds each to the rebuilt file. Those of 1.0 stay in
``handoff/`` under the configuration of 1.0, in 1.0's commit. At the head of ``main``,
``handoff/`` holds the views of release 2.1, whose outline and timing differ from 1.0's.

.. list-table:: Views of release 1.1 against 1.0
   :header-rows: 1

   * - view
     - release 1.1
   * - LEF, pin-order list, scan-chain description, SDC of both modes
     - equal, byte for byte
   * - GDS, DEF, timing and physical netlists
     - changed in the 13 nets of the ECO (specification, Release 1.1)
   * - SPEF at every corner
     - changed in those nets and in the coupling of their neighbours
   * - Liberty at slow, typical and fast
     - changed in the arcs of 67 input pins, by up to 46 ps at slow and 14 ps at fast
       (the setup of ``tone_data[39]``)

The new wires pass near the input nets of the skid buffer and add coupling to them, which
moves those arcs. The ports keep positive slack, and the models of 1.1 lie within 6.8 ps of
flat timing of its layout at the compared ports, as those of 1.0 do.

Abstract
~~~~~~~~

The LEF carries every signal pin as placed, on Metal3 at the west edge and Metal2 at the
south edge, and the VDD and VSS straps on TopMetal1 as supply pins. Obstructions cover the
whole die on Metal1 to Metal5 and TopMetal1, so the chip routes over the block on TopMetal2
only and joins the supplies from there. Each input has the gate area of the cells it drives
and each output the diffusion area of its driver, with the partial metal areas inside the
block. An input that ends on an antenna diode also has the diode's diffusion area.

Timing views
~~~~~~~~~~~~

The Liberty models are written from the layout's own extraction of each corner (``make
extract``), which extracts and scales as sign-off does. Both modes' paths are in one model,
since ``scan_en`` is left free.

* Setup, hold and the minimum period include the block's 5% OCV.
* Clock-to-output and clock tree arcs are nominal, so the chip's own cell derate applies to
  them at the chip.
* No arc includes clock uncertainty. The chip sets its own.
* The pins' capacitance holds the block's own wire to the pin (up to 96 fF, on
  ``tone_data[35]``, in 2.1's slow model), which the chip's timer adds to the load.

In 2.1's slow model the clock tree arcs run from 1.96 ns (the earliest clock pin) to 3.03 ns
(the latest) at the sharpest slew of the table, and up to 3.27 ns at its slowest, and the
chip's tree must allow for that insertion. The hold arcs at the input pins are large for the
same reason (``res_ready``: 1.81 to 2.26 ns at the slow corner over the table). ``rst_n``
has only a setup arc. In 2.1's release run ``make handoff`` held the models to flat timing
of the layout at four inputs and four outputs of each corner, and they agreed within 5 ps.
The scan inputs' paths carry hold delay cells of the routed ECO, and of them only
``scan_in[0]`` is compared. How the models were
built and checked is in run record "Hand-off views of the signed-off layout", which was
made on the layout of commit ``431ea83``.

The SPEF files divide the hierarchy with ``|``, because the flat instance names hold ``/``.
A timer must read them with that divider.

Constraints of each mode
~~~~~~~~~~~~~~~~~~~~~~~~

Each mode's SDC is ``constraints/belper_fpe.sdc`` resolved after the clock tree on the slow
corner's parasitics. The port delays count from one register's clock pin
(``-reference_pin``), the one nearest the mean clock arrival, as sign-off counted them. The
files time the block alone. In the chip:

* the port delays, driving cells and loads give way to the chip's own paths,
* the chip adds its clock's source latency and its own uncertainty,
* ``scan_en`` is held at 0 in functional mode and 1 in scan shift by the chip's test
  control, and
* ``rst_n`` keeps its bound of 3 ns with no hold check, since it is asynchronous and
  reaches only the synchroniser.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* Power. The Liberty models carry no leakage or internal power, and no view holds a current
  map of the grid. The chip's power and IR budgets must take the figures under Power.
* Test beyond shift. The scan description gives the chains for shift alone. No capture
  constraints, test protocol or patterns are delivered.
* Coupling to the chip. The SPEF files hold the block's own wires. Wires that the chip
  routes over the block on TopMetal2, and its wires to the pins, are the chip's to add.
* Checks inside the block that sign-off left out. The release run's DRC ran without the
  kit's extra rules, which have not been run on 2.1's layout (a run of its own passed them on
  2.0's, run record "Release 2.0: the kit's extra DRC rules"). No run checked the density
  rules, and the SRAMs were black boxes in DRC and LVS. The chip's own DRC and LVS over the
  merged GDS must cover them.
* A common fast corner for the SRAMs. The SRAMs' fast Liberty is characterised at -55 C and
  the cells' at -40 C, and the fast model mixes the two.
