First placement: empty SRAM channels
====================================

The first placement of the complete RTL (LANES 4, 204,028 cells) missed setup by 0.42 ns at
the slow corner, with 5% derates, 190 ps of setup uncertainty and ideal clocks. Most of the
failing paths started at the SRAM read registers. The worst one ran from a calibration read
register into the ingest multipliers:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        2    0.185    1.162    1.083    1.083 ^ u_cal0.read_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1    0.014    0.344    0.507    1.589 v u_ingest/_12180_/Y (sg13g2_a21oi_1)
   ...
                                        6.127   data arrival time
                                        5.710   data required time
                                       -0.416   slack (VIOLATED)

Cause
-----

The flow runs its macro placer after our own SRAM placement. That placer leaves every fixed
macro alone, but it still put 14 soft placement blockages around the SRAMs, and these covered
the west half of the raw channel and the west third of the product channel. Global placement
kept those parts of the channels empty, so the read registers of u_raw0, u_raw2, u_prod0,
u_prod2 and the ingest logic that reads them stood up to several hundred microns from the
SRAM pins.

Fix
---

``flow/macro_done.tcl`` removes the soft blockages that belong to macros right after macro
placement. The halos stay, as cut rows (``flow/rows.tcl``).

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Synthesized cells               204,028           204,106
Core (um)                       2102.9 x 3156.3   2100.5 x 3152.5
Utilisation with scan flops     64.5%             64.6%
Setup WNS (slow, ideal clocks)  -0.416 ns         -0.194 ns
Setup TNS                       -8.183 ns         -0.496 ns
Global route overflow           2,223 tracks      3,427 tracks
==============================  ================  ================

The RTL changed between the two runs (the lanes and the rooting engine were still being
written), so part of the change in slack may come from the RTL. The overflow is counted
against the capacity that is left after the layer adjustments of ``flow/fastroute.tcl``. No
gcell edge was over its full capacity in either run.

After the fix the worst path is still the phasor read into ``u_ingest/d_pi_ci_high``. Hold
was not judged (ideal clocks, before the clock tree).
