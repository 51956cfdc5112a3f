Release 2.0: the equivalence check's negative test
==================================================

``make equiv-test`` changes one gate of the ingest in the final netlist and runs the
equivalence check on it. It passes only when the check reports a difference (exit 1). An
equivalent verdict (exit 0) or no answer (exit 2) fails it. On the routed netlist of 2.0's
second full pass it had ended after 812 s with no answer (run record "Release 2.0: second
full pass and RTL freeze"). We ran it again on the same netlist, the flow's routed layout of
the frozen RTL, with 4 threads and the budget of 1,200 s.

Cause
-----

The old rule took the first AND gate of the ingest with a phasor net at its input and made it
an OR gate. Since the product was split into byte partial products (RTL commit ``fc0542c``),
that gate is ``u_ingest/_11077_``. It is the AND of ``d_phasor_q[0]`` and ``d_difference[0]``
and drives the D pin of ``e_third_low[0]``, bit 0 of the low partial product ``(Pi - Pr) *
Cq[7:0]``. So the change was at a register's data input, but two registers from any compared
pin.

Only bits 40 to 24 of the imaginary sum ``e_imaginary`` (``e_first - e_third``, with its
rounding constant) reach the product SRAM. The changed bit alters that sum by one, and this
shows at the SRAM pins only where the sum's low 24 bits are exactly 0, one value in 2^24.
The difference is real. By the RTL's arithmetic, a tone with local (1, 0) and remote
(1, -256) under the phasor (-32768, 0) gives Qi = -2^23, a rounding tie, so the sum is
exactly 0, and the gate's inputs differ (``d_phasor_q[0]`` is 0, ``d_difference[0]`` is 1).
The RTL writes an imaginary part of 0 there, and the changed gate gives -1 (0xFFFF). We
worked this case by hand and did not simulate it.

The check did not find such a case. Its report compared none of the 2,892 compare points.
None was undecided or open, because it found no relation between the registers of the two
netlists at all. Its runs made the changed register differ from the RTL's, but no
SRAM pin or output port showed the difference, and it stopped after 811 s with no answer.
The 123 registers that it listed without a partner (in the covariance builder, the selector
and the lanes) and the 85 dead ones are listed the same in the failing run below, so they
have nothing to do with the change. The lines are in the tool log excerpts, "Release 2.0,
negative test of the equivalence check".

Fix
---

``scripts/change_gate.py`` now picks the gate by structure. A gate fits when it lies in
``u_ingest`` and drives only the D pin of one flop, directly or through one buffer, and that
flop's Q reaches an SRAM input or an output port through buffers alone. Every input of the
gate must be driven, by a different net and not by a tie cell. The gate becomes the other
gate of its pair with the same pins and drive: AND and OR first, then NAND and NOR, then
AND-OR-invert and OR-AND-invert. The output then changes wherever the inputs of a two-input
gate differ, or wherever A1 and A2 of a three-input gate agree and B1 differs from them.
The flop loads the wrong value in that cycle, and the compared pin shows it in the next. The
script prints the gate, the flop and the pin, and exits 1 when no gate fits, which makes
``make equiv-test`` fail.

On this netlist no AND, OR, NAND or NOR gate of the ingest fits. The product output register
``prod_write_data`` is fed by 17 AND-OR-invert and 13 OR-AND-invert gates, each with its
flop as the only load, and by two XOR gates that also feed the saturation logic. Of the 30,
28 fit. At bits 7 and 19 the flop's Q reaches the SRAM through a pair of inverters, which
the rule does not look through. The first gate in the netlist is taken:

.. code-block:: text

   28 gates of u_ingest/ fit the rule
   changed: u_ingest/_19236_ sg13g2_o21ai_1 -> sg13g2_a21oi_1
   feeds: u_ingest/prod_write_data[0]$_DFF_P_ (sg13g2_sdfrbpq_1) D, whose Q reaches u_prod1.u_mem A_DIN[0]
   changed: exit 1 after 119 s

A2 and B1 of that gate are the AND and the OR of two nets of the saturation logic. So the
changed gate gives 0 wherever exactly one of the two is high, where the original gives the
inverse of A1, and it agrees with the original everywhere else. The check found the
difference at ``u_prod0.u_mem.A_DIN[0]``, in frame 546 of its trace.

Results
-------

All runs were on the routed netlist of the second full pass, with 4 threads. The times are
the check's own, from start to verdict. ``make equiv-test`` takes about 8 s more to pick the
gate.

==================================  ====================  ==============  =====
run                                 changed gate          verdict         time
==================================  ====================  ==============  =====
``make equiv-test``, old rule       ``u_ingest/_11077_``  no answer (2)   812 s
``make equiv-test``, first run      ``u_ingest/_19236_``  difference (1)  122 s
``make equiv-test`` at ``c29140e``  ``u_ingest/_19236_``  difference (1)  119 s
``make equiv`` at ``baa594d``       none                  equivalent (0)  35 s
``make equiv`` at ``c29140e``       none                  equivalent (0)  27 s
``make equiv-test`` on ``net.v``    none                  equivalent (0)  32 s
==================================  ====================  ==============  =====

In the last row the unchanged netlist stood in place of the changed one, and the target
failed as it must. The script alone with ``--scope u_nowhere/`` printed that no gate fits and
exited 1, and it wrote no netlist.

Not checked
-----------

* The hand-worked case of the old gate was not simulated on either netlist.
* The rule was tried on this one netlist only. Another layout can pick another of the 28
  gates, or none if repair changes the cells at ``prod_write_data``, and then the target
  fails.
* The test shows that the check catches one changed gate at a register next to the SRAM
  pins. A change deeper in the datapath can still end with no answer, as the old gate did.
