Second route
============

The RTL with registered register-file read multiplexers was synthesized again (157,464 cells)
and taken through placement (+0.053 ns setup at the slow corner), the clock tree and routing.
The tree was built with a cluster size of 8, a root buffer distance of 100 um and
``-max_skew 0.30``: its skew fell from 0.69 to 0.28 ns, with 3.7 to 4.0 ns of insertion.
Scheduling the SRAM clock pins 0.5 ns early (``flow/sram_clock.tcl``) made the tree builder
delay every other sink by a 40-cell inverter chain, with 617 ps of skew, so it is not in the flow.

Two routes were judged by sign-off with extracted parasitics:

==============================  ================  ================
Figure                          base              margin
==============================  ================  ================
Router DRC markers              0                 0
Global route overflow           4,679 tracks      4,679 tracks
Setup WNS, func, slow           -0.955 ns         -0.838 ns
Setup TNS, func, slow           -83.13 ns         -83.25 ns
Failing endpoints               347               459
Hold WNS, all modes, corners    +0.073 ns         +0.075 ns
Electrical                      17 of 19          19 of 19
Design area                     3,632,532 um2     3,638,369 um2
==============================  ================  ================

The margin route sets a 0.3 ns setup margin for the repair after global routing
(``flow/route_margin.tcl``), because the global-route estimate read an ``xor2_1`` into
``u_cov/pair_sum[12]``, 410 um away, 0.8 ns better than the extraction.

The whole sign-off run on the margin route ended SIGNOFF FAIL, with 28 checks passed
(DRC, LVS, routing, antenna, equivalence, gate simulation, IR drop and the rest). Failed:
``slack`` (setup, func, slow, -0.838 ns, from ``u_mrf/read_x[18]`` to ``u_mrf/follow_x[48]``)
and ``record`` (no row yet). DRC ran without the kit's extra rules.

Not run: clock-path slew check (the SDC sets no clock-path limit), equivalence via the team's
own target, and the scan shift simulation.
