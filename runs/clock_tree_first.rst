First clock tree
================

The placement of run f (see the placement record at two lanes) was taken through the clock
tree with the flow's defaults for IHP, leaves of at most 8 sinks (``CTS_CLUSTER_SIZE``), and
the repair after the tree run from ``flow/cts_done.tcl`` against the SDC read again with the
tree built, at a hold margin of 0.1 ns. This run checked that hook. The figures below were
read at the slow corner on placement estimates with propagated clocks, 5% derates and the
clock uncertainty of the SDC. The fast corner was not read.

==================================  ==================
Figure                              Value
==================================  ==================
Sinks                               22,087
Clock buffers                       4,994
Tree depth                          10 to 17 levels
Latency                             1.39 to 2.08 ns
Skew between sinks                  0.69 ns
Setup WNS (slow)                    +0.05 ns
Setup TNS (slow)                    0
Hold WNS (slow)                     +0.13 ns
Paths from A_DOUT                   +0.18 ns
Recovery from the synchroniser      +0.96 ns
==================================  ==================

The tree was built without a bound on skew. The largest setup skew reported, 1.30 ns, lies
between a register of the rooting engine (2.12 ns) and the clock pin of that engine's clock
gate (0.96 ns), which stands higher in the tree. The SRAMs were clocked
with the registers, not 0.5 ns early as the plan asks, and their paths from A_DOUT still met.
The worst setup paths are in the covariance multipliers (``u_cov/u_mul_high.cross_re``) and
the follower stages of both lanes, with 0.05 to 0.09 ns to spare.

Not run: the fast corner, the shift mode, clock slew against sign-off's limit, and the
early SRAM clock.
