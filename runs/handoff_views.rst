Hand-off views of the signed-off layout
=======================================

We built every hand-off view with ``make handoff VIEWS_RESULTS=...`` from the layout of
commit ``431ea83`` (variant ``eco``, the one that passed the whole sign-off run in
``signoff_pass.rst``). The flow did not yet write an extraction per corner, so the results
folder named the sign-off run's own parasitics at slow, typical and fast, which come from
the same OpenRCX rules with capacitance scaled by 1.12, 1.0 and 0.88. The target took 4
minutes on four threads. The views committed in ``handoff/`` come from this run.

What the timing model holds
---------------------------

We wrote the slow model three times, from the block's SDC without its driving cells, with
the clock uncertainty also left out, and with the derates also left out.

.. list-table::
   :header-rows: 1

   * - arc at 0.1 ns slew (slow), ns
     - full SDC
     - no uncertainty
     - no derate
   * - minimum period
     - 6.2385
     - 6.0485
     - 5.9532
   * - ``tone_valid`` setup
     - -0.1383
     - -0.1383
     - -0.4094
   * - ``tone_valid`` hold
     - 2.2388
     - 2.2388
     - 2.0500
   * - ``res_data[0]`` clock-to-output, late
     - 4.6349
     - 4.6349
     - 4.6349
   * - clock tree path, longest
     - 3.2289
     - 3.2289
     - 3.2289

Clock uncertainty reaches only the minimum period, by exactly the 190 ps of setup
uncertainty. The 5% derates reach setup, hold, the minimum period and the minimum pulse
width, but not the clock-to-output or clock tree arcs. The models are therefore written
from the SDC without ``set_clock_uncertainty`` (and without ``set_driving_cell``), so that
the chip adds its own uncertainty once. Each Liberty file says so in its header.

Model against flat timing
-------------------------

``scripts/view_arcs.tcl`` times the flat layout in OpenROAD, as sign-off does, on the
hand-off SPEF of each corner, with 0.1 ns of slew at every input, 20 fF on every output
and a port delay of 0 on the compared ports. ``scripts/check_views.py`` reads the model's
tables at the same point and fails on a difference over 25 ps. Setup is the period less the
setup slack, hold the negative hold slack, and clock-to-output the arrival at the port. The
difference is taken against the flat timing with OCV for setup and hold, and against the
nominal flat timing for clock-to-output. The check prints all arcs, and a few are shown here.

.. list-table:: Model against flat timing, ns
   :header-rows: 1

   * - corner
     - port
     - arc
     - model
     - flat with OCV
     - flat, nominal
     - difference
   * - slow
     - ``tone_valid``
     - setup
     - -0.1383
     - -0.1386
     - -0.4098
     - 0.0003
   * - slow
     - ``tone_valid``
     - hold
     - 2.2388
     - 2.2393
     - 2.0504
     - -0.0005
   * - slow
     - ``scan_in[0]``
     - setup
     - -1.4182
     - -1.4192
     - -1.6009
     - 0.0010
   * - slow
     - ``res_data[0]``
     - late
     - 4.6349
     - 4.8610
     - 4.6295
     - 0.0054
   * - slow
     - ``res_data[0]``
     - early
     - 4.5149
     - 4.2906
     - 4.5164
     - -0.0015
   * - slow
     - ``tone_ready``
     - late
     - 4.3934
     - 4.6081
     - 4.3887
     - 0.0047
   * - typical
     - ``tone_valid``
     - setup
     - -0.1459
     - -0.1464
     - -0.3188
     - 0.0005
   * - typical
     - ``res_data[0]``
     - late
     - 2.9060
     - 3.0510
     - 2.9057
     - 0.0003
   * - fast
     - ``tone_valid``
     - hold
     - 1.0265
     - 1.0264
     - 0.9421
     - 0.0001
   * - fast
     - ``res_data[0]``
     - late
     - 1.9556
     - 2.0524
     - 1.9546
     - 0.0010

Every one of the 48 compared arcs (four inputs and four outputs at three corners) lies
within 5.4 ps. What is left comes from the linear reading of the model's tables, whose
points at 0.0966 and 0.174 ns of slew bracket the 0.1 ns used. Clock-to-output under OCV is
about 5% longer than the model, which is the derate that the chip applies.

The output pins carry the block's own wire as pin capacitance (116 fF on ``res_data[0]``).
Read at the 20 fF of the SDC alone, the model gave 4.5017 ns for ``res_data[0]``, 0.13 ns
short of the flat timing, and read at 20 fF plus the pin, as a timer loads it, 4.6349 ns.

A first flat run read the SPEF with OpenROAD's default divider ``/``. The file divides its
hierarchy with ``|``, because the flat instance names hold ``/``, so most nets kept no
parasitics and the flat timing was far off:

.. list-table:: Flat timing at slow, ns
   :header-rows: 1

   * - arc
     - divider ``/``
     - divider ``|``
   * - ``tone_valid`` setup with OCV
     - -0.6716
     - -0.1386
   * - ``tone_valid`` hold with OCV
     - 2.3588
     - 2.2393
   * - ``res_data[0]`` late, nominal
     - 4.2190
     - 4.6295

The script now reads the divider from the SPEF, as sign-off does. The SPEF headers and the
integration notes say it too.

Other checks
------------

* The abstract's 159 signal pins and both supply pins match the DEF shape for shape. The
  obstructions cover the whole die on Metal1 to Metal5 and TopMetal1 (the check asks for
  the core on Metal1 to Metal5 at least), and the antenna areas of every pin equal
  the sums over the cells on its net from the cells' LEF. The abstract writer already gave
  every antenna figure, so nothing is added to it.
* The pin-order list has 140 west pins in the baseband's order and 19 south pins.
* The flow's final netlist has no fill cells and no antenna diodes (181,428 cells), and the
  physical netlist has all 666,249 placed cells.
* ``make views-test`` caught each of its 13 damaged copies, and ``scripts/pin_order.py
  --break all`` each of its 3.
* A second ``make handoff`` gave the LEF, the pin order and the model tables byte for byte
  again.
* ``signoff run --only rebuilt`` passed 5 of 5 items on these views, and failed the pin
  order and the slow model once the built copies had one pin moved by 0.42 um and one setup
  table scaled by 1.05 (``res_ready``, -0.89184 against -0.93643).

Not checked
-----------

* The views were built from the reference layout and the sign-off run's parasitics, not
  from the flow's own per-corner extraction, which is still to come.
* Reading the sign-off SPEF on the layout database left 12 drivers without parasitics
  (10 clock leaf buffers, ``rebuffer26928`` and one register-file gate). The compared arcs
  do not pass through them, and the cause was not found.
* Only four inputs and four outputs were compared, at one slew and one load.

Release layout
--------------

``make handoff`` ran again inside the release run (run record "Release 1.0"), from a clean
checkout of ``131ef2f``, on the flow's own corner extraction. Its views of the LEF, the slow
and fast Liberty, the pin order and the scan chains were byte for byte equal to the
committed ones, and sign-off's ``rebuilt`` check passed all five. The check of the views
printed, among the 48 compared arcs:

.. code-block:: text

   corner port         arc       model     flat  nominal model - flat
   slow   res_data[0]  late     5.1354   5.3913   5.1346       0.0008
   slow   tone_ready   early    4.7195   4.4900   4.7263      -0.0068
   slow   tone_valid   setup   -0.6413  -0.6411  -0.9224      -0.0002
   slow   tone_valid   hold     2.7140   2.7140   2.4929      -0.0000
   fast   res_valid    late     2.0539   2.1569   2.0542      -0.0003
   fast   tone_valid   hold     1.1730   1.1729   1.0790       0.0001
   ok: LEF and Liberty views agree with the netlist, the layout and the flat timing

The largest difference is 6.8 ps, on the early clock-to-output of ``tone_ready`` at slow.
