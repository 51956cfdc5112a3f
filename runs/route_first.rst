First route
===========

The clock tree of the first clock tree record was taken through global and detailed routing
with the flow's settings and ``flow/fastroute.tcl``. The routed DEF was then judged by
``signoff run --only slack,electrical,clocks``, with extracted parasitics, in both modes at the
slow and fast corners.

==================================  ==================================
Figure                              Value
==================================  ==================================
Router DRC markers                  0
Antenna violations                  0
Global route overflow               3,778 tracks (none over full capacity)
Utilisation                         65.8%
Setup WNS, func, slow               -0.531 ns, 153 of 44,872 endpoints
Setup TNS, func, slow               -22.29 ns
Hold WNS, all modes and corners     +0.058 ns
Clocks (slew, port skew)            10 of 10 passed
Electrical                          18 of 19 passed
==================================  ==================================

Setup
-----

Every failing path runs from a select register of the sweep scheduler through the read
multiplexers of the register file into the input register of a follower, most into lane 1:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        4   34.0281    0.1909    0.4855    2.6711 v u_solver.u_sched/issue_x[138]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        6   77.9961    0.2121    0.3416    3.0127 v rebuffer24383/X (sg13g2_buf_2)
        6  117.9061    0.3135    0.4348    3.4475 v rebuffer24384/X (sg13g2_buf_2)
        2   97.0315    0.2613    0.4451    3.8926 v rebuffer24385/X (sg13g2_buf_2)
        7   35.0665    0.1892    0.3398    4.2325 v fanout48408/X (sg13g2_buf_1)
        1   19.7410    0.3128    0.3470    4.5794 ^ u_solver.u_mrf/_27234_/Y (sg13g2_a22oi_1)
        1   47.5300    0.8819    0.8909    5.4703 v u_solver.u_mrf/_34041_/Y (sg13g2_nand4_1)
        1   71.4861    1.4396    1.4919    6.9622 ^ u_solver.u_mrf/_34164_/Y (sg13g2_nor3_1)
        1   46.8191    0.7136    0.9859    7.9482 v u_solver.u_mrf/_34165_/Y (sg13g2_nand2_1)
                                           7.9550   data arrival time
                                          -0.5309   slack (VIOLATED)

The select register drives three buffers in a row before it reaches the multiplexer, and the
last gates of the multiplexer, the smallest of their kind, drive 47 to 71 fF of wire to the
lane with slews up to 1.44 ns. The register file sits in the middle of the die and lane 1 in
the south-west. The repair after global routing did not size these gates up. After the clock tree,
on placement estimates, no path missed (worst +0.05 ns), so the loss comes from the routed
wires.

* In the flow, a repair on the routed parasitics, or a longer repair after global routing,
  can size the multiplexer's last gates. Neither has been tried.
* In the RTL, a register between the register file's read multiplexer and the lane, or
  select registers copied per lane beside the multiplexers that they steer, would take the
  wire out of the stage. The first changes the schedule.

Electrical
----------

The rst_n port had no buffer: the reset synchroniser stands beside the pin, and the setup
repair at placement removed the port buffer. ``flow/port_buffers.tcl`` now keeps the buffers
that placement puts on the ports.

Second route
------------

The placement with the port buffers kept (run g of the placement record at two lanes) was
taken through the same clock tree and routing steps and judged the same way.

==================================  ==================================
Figure                              Value
==================================  ==================================
Router DRC markers                  0
Antenna violations                  0
Global route overflow               2,580 tracks (none over full capacity)
Setup WNS, func, slow               -0.921 ns, 455 of 44,872 endpoints
Setup TNS, func, slow               -110.3 ns
Hold WNS, all modes and corners     +0.041 ns
Recovery from the synchroniser      +0.56 ns
Clocks (slew, port skew)            10 of 10 passed
Electrical                          17 of 19 passed
==================================  ==================================

rst_n now has its buffer. The failing paths are the same kind as before, now into lane 0 as
well, with the select register's own output at 92 fF and 0.48 ns of slew and the last
multiplexer gate (``nand4_1``) driving 68 fF at 1.32 ns of slew. The two electrical items are
one output in the packet decoder (``u_pkt_dec/rebuffer33413``) at 308 fF against 300 fF, in
both modes. The spread between the two routes (-0.53 and -0.92 ns) shows that these paths
depend on where each placement puts the lanes against the register file.

Not run: the rest of sign-off (DRC, LVS, power, IR drop, antennas by the kit's deck, the
bench and equivalence).
