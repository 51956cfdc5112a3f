Placement at two lanes
======================

Two lanes come nearest the specification's 115,000 cells (see the first synthesis record), so
placement was judged on the RTL with LANES = 2, first in a private copy of the design package
(runs a to e) and then as committed (run f). Each run was judged at the slow corner in the functional mode, with 5% derates,
190 ps of setup uncertainty and ideal clocks, on placement estimates. The congestion figure
comes from a global route of the placed design.

First run
---------

The worst path ran from the calibration SRAM's read register into the ingest multipliers,
0.95 ns late. The read register stands at the SRAM pins by design, and its Q drove 0.19 pF of
wire to the ingest logic with a 1 ns slew before any gate:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.188    0.983    0.924    0.924 v u_cal0.read_data[22]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
                                       -0.950   slack (VIOLATED)

Changes
-------

The runs below each add one change to the one before.

* Each calibration SRAM now stands between the product SRAMs of its two paths (rows
  ``prod0 cal0 prod1`` and ``prod2 cal1 prod3``), so the phasor read, the multipliers and the
  product writes meet in the middle of the product channel (``flow/macros.tcl``).
* Setup repair runs on the placement estimates before legalisation
  (``flow/place_repair.tcl``). Without it the buffers on the long wires after the SRAM read
  registers waited for the repair after the clock tree.
* The scan port buffers are tied to the supply nets (``global_connect`` in
  ``flow/scan_stitch.tcl``), and the pins lie wholly inside the die (``flow/pins.tcl``).
  A sign-off run of the grid check on the placed DEF had found 32 unconnected supply pins on
  the 16 port buffers.
* Every register that an SRAM's A_DOUT drives is put on the first row past the halo, across
  from its pin, before legalisation (``flow/read_registers.tcl``). Global placement had drawn
  some of them towards their readers, and the paths from A_DOUT then missed by 0.09 ns.
* The reset synchroniser is put beside the rst_n pin (``flow/reset_sync.tcl``). Global
  placement had put it 1.5 mm away, in the middle of its loads, and the port's path took
  2.57 ns of its 3 ns bound through 16 buffers.

Results
-------

======================  ===========  ===========  ===========  ===========  ===========  ===========
Run                     a            b            c            d            e            f
======================  ===========  ===========  ===========  ===========  ===========  ===========
Change                  none         SRAM order   repair       pins, grid   read regs    synchroniser
Synthesized cells       159,727      157,636      157,636      157,706      157,706      157,706
Core (um)               1906 x 2861  1900 x 2850  1900 x 2850  1901 x 2854  1901 x 2854  1901 x 2854
Utilisation             64.0%        -            63.8%        63.9%        63.9%        63.9%
Setup WNS               -0.950 ns    -0.622 ns    +0.052 ns    -0.087 ns    +0.134 ns    -0.048 ns
Setup TNS               -29.42 ns    -16.83 ns    0            -0.272 ns    0            -0.112 ns
Worst path starts at    u_cal0 reg   u_cal0 reg   u_raw1 pin   u_cal0 pin   u_mrf, lane  u_cal0 reg
Overflow (tracks)       2,093        3,369        2,892        2,043        2,074        1,753
======================  ===========  ===========  ===========  ===========  ===========  ===========

A seventh run (g) kept the port buffers (``flow/port_buffers.tcl``, see the first route
record) and gave +0.005 ns with no failing endpoint, on the netlist of runs e and f.

The RTL changed between runs a and b, and again before d. Runs e and f have the same
netlist but for the names of some nets, and their worst slack differs by 0.18 ns, which is
the spread to expect between placements of one netlist. Overflow is counted against the
capacity left after the layer adjustments of ``flow/fastroute.tcl``, and no gcell edge was
over its full capacity in any run. In run e the usage was 32% of the adjusted capacity, and
0.2% of the die was over what detailed routing can fill, at the 20 um gap between u_raw2 and
u_raw3, where vertical wires from the raw channel pass the SRAM row.

In runs e and f the paths from A_DOUT keep 0.29 ns. In run e the worst paths lie in the
register file and the follower stages of lane 1 (``x_rank``), with 0.13 ns to spare. In run f
the phasor path into the ingest multipliers is back on top, 0.05 ns late:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.010    0.092    0.326    0.326 ^ u_cal0.read_data[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
        1    0.003    0.077    0.164    5.739 v u_ingest/_25085_/Y (sg13g2_xnor2_1)
                                        5.739   data arrival time
                                        5.690   data required time
                                       -0.048   slack (VIOLATED)

Its stage selects the phasor from one of the two calibration read registers, which stand
140 um apart across the product channel, and multiplies it (25 x 8 bits) in the same cycle.
A register on the selected phasor ahead of the multipliers would take the wire and the
select out of that stage, at one cycle more of ingest latency. In run f the output paths keep
0.74 ns, the tone inputs 0.45 ns, the rst_n bound 2.76 ns and the recovery paths from the
synchroniser 0.45 ns. The floorplan check
(``scripts/check_floorplan.tcl``) passed on runs d to f: 63.9% utilisation with the scan
flops, no cell in a halo, pins in order, SRAMs in their orientations, 22,075 scan flops in
eight chains of 2,759 or 2,760. ``signoff run --early`` on the placed DEF of run d passed lock, sdc, constrained and
exceptions in both modes.

Open
----

* Hold was not judged: with ideal clocks the SRAM inputs miss hold by up to 0.50 ns at the
  slow corner (their hold time is 0.74 to 0.94 ns). The plan clocks the SRAMs about 0.5 ns
  early, which gives that hold back, and the repair after the clock tree runs with a margin of
  0.1 ns. Neither has been run yet.
* The units were not placed by region. Global placement put the rooting engine, the
  selector and the result output under the SRAM band rather than in the south-west beside
  the result pins, so the result registers reach the pins across about 1.7 mm. Their output
  paths met in every run.
