Flow parasitics against sign-off's
==================================

On the layout signed off on commit ``431ea83`` (variant eco) the flow's final report read
setup +0.27 ns at the slow corner, and sign-off read +0.013 ns. Placement and route repair
therefore aimed at the wrong target, the routed ECO had to read sign-off's own SPEF files,
and the hand-off timing views were optimistic.

Cause
-----

We compared the two extractions of that layout net by net (181,939 nets) and read sign-off's
extraction script and SPEF headers.

* Corners. The flow extracted once and read the one SPEF for every corner. Sign-off extracts
  once with OpenRCX and the kit's rules (``IHP_rcx_patterns.rules``), and writes the slow
  corner (maximum RC) with every capacitance scaled by 1.12 and the fast corner (minimum RC)
  by 0.88 (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its headers). This is most of the
  difference, since every wire load at the slow corner is 12% heavier.
* Extractor. The flow's final report used the layout tool's own extractor. On the same
  layout it gave 1,608 pF of total capacitance against OpenRCX's 1,558 pF (median net 6.3%
  more) and 2.72 million couplings against 1.67 million.
* Via resistance. The technology LEF gives a resistance for Via1 alone. Sign-off sets every
  cut (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohms).
* Estimates. Placement, tree and global-route repair used the platform's nominal wire values
  at both corners.

Fix
---

* ``flow/extract.tcl`` (``make extract``) runs OpenRCX with the kit's rules on the final DEF,
  with sign-off's cut resistances, and writes ``6_final_typ.spef``, ``6_final_slow.spef``
  (x1.12) and ``6_final_fast.spef`` (x0.88). Names that the tree builder escaped are made
  plain first, as sign-off does.
* ``make timing`` times each mode and corner in a session of its own on the layout tool's
  database with those files. ``make route-check`` (CI) now takes its setup and hold from there.
* The routed ECO (``flow/eco.tcl``) reads the base layout's own corner files, so ``make
  eco`` no longer runs sign-off first.
* ``flow/layer_rc.tcl`` scales the platform's wire estimates per corner in the same way.
* ``scripts/check_balance.tcl`` read the DEF in OpenROAD, whose SPEF reader did not find the
  nets named across the flat hierarchy (over 1,000 ``STA-1650`` warnings, the message limit),
  so the stage balance had been judged with wires missing on many nets. It now reads the
  layout tool's database.

Figures
-------

Same layout (commit ``431ea83``, variant eco), functional mode, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, before
     - flow, after
     - sign-off
   * - total capacitance, slow
     - 1,608 pF (one file for all corners)
     - 1,745.08 pF
     - 1,745.08 pF
   * - net capacitance against sign-off's, slow and typical
     - median +6.3%
     - equal on every net (ratio 1.0000)
     -
   * - setup WNS
     - +0.27 ns
     - +0.012 ns
     - +0.013 ns
   * - hold WNS, slow
     -
     - +0.145 ns
     - +0.145 ns

The closing run's record (``runs/signoff_closing.rst``) gives both figures again for the
final layout at both corners.

The effect on repair shows in ``runs/route_overflow.rst``: with the scaled estimates the
routed layouts before the ECO met setup by +0.07 to +0.32 ns where the layout of the same
floorplan without them missed by 0.19 ns.

Hold at the slow corner
-----------------------

On the closing run's layout (``runs/signoff_closing.rst``) ``make timing`` read a hold slack
of +0.125 ns at the slow corner in both modes, where sign-off read +0.189 ns. The flow's
worst hold path ended at ``scan_out[3]``, which sign-off did not list at all. Both read the
same SDC, whose port budgets count from the register nearest the mean clock arrival, but
``scripts/report_timing.tcl`` read that SDC before the SPEF, so the register was chosen on
a tree without wires. Sign-off reads the SPEF first. The script now does the same.

We timed the closing run's layout again with the changed script, one mode and corner per
session, on its own corner files:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, before / after / sign-off (ns)
     - hold, before / after / sign-off (ns)
   * - func, slow
     - +0.255 / +0.255 / +0.256
     - +0.125 / +0.189 / +0.189
   * - func, typical
     - not run / +1.682 / +1.682
     - not run / +0.119 / +0.119
   * - func, fast
     - +2.299 / +2.324 / +2.327
     - +0.069 / +0.072 / +0.072
   * - shift, slow
     - +2.648 / +2.648 / +2.648
     - +0.125 / +0.190 / +0.189
   * - shift, fast
     - +2.859 / +2.859 / +2.859
     - +0.069 / +0.072 / +0.072

Every figure now lies within 3 ps of sign-off's. The routed ECO does not source the SDC
again: it reads the SDC that the flow wrote after the clock tree, whose reference register
was chosen on estimated wires. Its repairs met sign-off's hold in the closing run, but its
port budgets can differ from sign-off's by tens of picoseconds.

Not checked
-----------

When the layout tool reads an OpenRCX SPEF on its own database, 12 drivers stay without
parasitics (10 clock leaf buffers, ``rebuffer26928`` and ``u_solver.u_mrf/_20227_`` on the
reference layout). Their cause was not found, and no compared path runs through them.
