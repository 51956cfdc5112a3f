Third route: data slew, clock tree and the routed ECO
=====================================================

The second route missed setup at the slow corner by 0.84 ns on 459 endpoints. Reading the
worst paths in the sign-off slack report showed one cause behind most of them: after
detailed routing, single-strength cells drove long nets at slews the library's own 2.5 ns
limit allows.

.. code-block:: text

   1   97.6866    1.9407    1.2728    8.2105 ^ u_solver.u_mrf/_35326_/Y (sg13g2_a221oi_1)
   1  120.3814    1.3411    1.7846    9.9950 v u_solver.u_mrf/_36156_/Y (sg13g2_nand2_1)
   1   89.7038    1.6139    1.3861    8.4907 v u_root/_39683_/Y (sg13g2_nand4_1)

The clock tree was also 47 levels deep (4.2 ns of insertion), because the buffer distance
of 100 um put a repeater pair every 100 um on the way north to the SRAM band.

Runs
----

Each run was judged by ``signoff run --only slack,electrical`` on its routed layout.

* **j** adds ``set_max_transition 0.75`` to the SDC with repair aiming 20% under it, and
  builds the tree without a buffer distance. Setup improved to -0.595 ns on 58 endpoints.
  The tree's latency fell to 2.1 to 2.4 ns, but one buffer (``clkbuf_10_61__f_clk``) drove
  540 fF across the die, its leaves came 0.7 ns late, and hold repair then put seven
  ``dlygate4sd3_1`` cells (4.6 ns) on ``u_out/read_path_2`` to ``return_data`` and three on
  the ``u_raw2`` read data. 62 pins broke the new slew limit. The ingest calibration
  multipliers missed by 0.27 ns, where ``u_ingest/c_pi[6]`` fed all four multipliers (about
  34 loads a bit) and spent 2.2 ns in its buffer tree.
* **k** builds the tree with buffers 250 um apart and a skew bound of 0.15 ns, propagates
  the clock again after the SDC is re-read at the tree, moves each SRAM clock pin to a tap
  about 0.47 ns ahead of its leaf (``flow/sram_clock.tcl``), aims repair 30% under the slew
  limit, and holds the ingest sums ``c_pr`` and ``c_pi`` twice in the RTL. Latency 2.86 to
  2.98 ns, skew 116 ps. Setup +0.013 ns and hold +0.074 ns; one pin, ``rebuffer25132/A``, at
  0.77 ns slew.
* **l** is the routed ECO (``make eco``, ``flow/eco.tcl``) on run k's layout with the
  sign-off command's own parasitics: 3 cells and 5 nets changed, no router DRC marker. Its
  figures before the repair matched sign-off's (setup +0.011 ns, hold +0.074 ns, one slew
  pin).

======================  ===========  ===========  ===========  ===========
Figure                  second       j            k            l
======================  ===========  ===========  ===========  ===========
Synthesized cells       157,464      157,464      158,384      158,384
Setup WNS, func, slow   -0.838 ns    -0.595 ns    +0.013 ns    see below
Failing endpoints       459          58           0
Hold WNS                +0.075 ns    +0.008 ns    +0.074 ns
Slew over limit         0 (2.5 ns)   62 (0.75)    1 (0.75)
Clock latency           4.2 ns       2.1-2.4 ns   2.9-3.0 ns
Clock skew (tree)       0.28 ns      0.30 ns      0.12 ns
Global route overflow   4,679        4,100        1,365
Router DRC markers      0            0            0
======================  ===========  ===========  ===========  ===========

A whole sign-off run on run l's layout (commit ``002fbe7``) gave SIGNOFF FAIL with 28 checks
passing, DRC, LVS, IR drop, slack and electrical among them (setup +0.013 ns, hold +0.074
ns). It failed only ``clocks``: ``u_prod1.read_data[2]``, placed below its SRAM, hung on
``clkbuf_leaf_352_clk`` about 300 um away above it, with 217 ps of clock slew at typical
against 150 ps. Every other register clock pin read under 65 ps at typical and under 110 ps
at slow.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 2644 s
           fail slew/func/typ_1p20V_25C: 217.47 ps (at most 150), u_prod1.read_data[2]$_DFF_P_/CLK; 1 of 22542 pins over

* **m** adds a step to the ECO: a register clock pin over 150 ps at the slow corner gets a
  ``sg13g2_buf_4`` beside it, fed from its leaf buffer's input, and clock nets whose pins
  changed are routed again. 4 cells and 8 nets changed, no router DRC marker.

The flow's own extraction read run k's setup as +0.27 ns and hold as met, where sign-off
read +0.013 ns, so the ECO reads the sign-off parasitics rather than the flow's.

Open
----

* Global route still reports an overflow of 1,365 before detailed routing, which then ends
  with no DRC marker.
* The worst setup paths, ``u_root/lag`` to ``first_word`` and ``second_word`` through the
  register-file word select, have about 10 ps to spare.
