BELPER-FPE release 1.1
======================

Release 1.1 of ``belper_fpe`` is commit ``6d84714``. It makes one functional change to
release 1.0 (commit ``131ef2f``): a tone word whose tone tag, ``tone_header[7:4]``, is not 0
is a bad word. It is dropped, changes nothing and sets the bad-word flag of the procedure
being collected, as a tone with a channel above 71 does. The baseband sets the tag on tones
that it captured while its antenna switch was settling. Release 1.0 ignores the tag. The
rule, with 1.0's beside it, is in the interface note (BELPER-FPE interface, Tone-stream
words).

The change was made in metal only, on the routed layout of 1.0, with six spare gates of
group ``c1r9``. No cell was added, removed, moved or resized, and the base layers, fill,
pins, outline and clock tree are those of 1.0. Five masks changed: Metal1, Via1, Metal2,
Via2 and Metal3. The masks from Via3 up are unchanged.

Sign-off
--------

The change's own sign-off configuration includes the same locked limits as 1.0, names the
patched RTL and testbench as its design, compares the ECO's netlist with the patched RTL's
own synthesis, and holds the layout to 1.0's routed database by its frozen table.

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran once from a clean checkout
of ``6d84714`` with an empty build folder. It built release 1.0 to its routed ECO, ran the
ECO of 1.1 on it, passed the project checks of both, wrote the views of both, and ended
with the sign-off command's release run of both configurations: **SIGNOFF PASS** for 1.0
with 31 checks and for 1.1 with 33 checks, nothing pending. The record is the run record
"Release 1.1", and the ECO's is "Release 1.1: the tone tag ECO".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, functional mode (slow, typical, fast)
     - +0.256, +1.682, +2.327 ns
     - +0.256, +1.680, +2.326 ns
   * - hold slack, functional mode (slow, typical, fast)
     - +0.189, +0.119, +0.072 ns
     - +0.189, +0.119, +0.072 ns
   * - worst slack of the changed paths (setup slow, hold fast)
     - +1.148, +0.125 ns
     - +0.465, +0.145 ns
   * - power in the workload, typical corner
     - 128.4 mW
     - 128.4 mW
   * - static IR drop
     - 0.13% (1.56 mV)
     - 0.13% (1.56 mV)
   * - cells added, removed, moved, resized
     - (none)
     - 0, 0, 0, 0
   * - nets routed by the ECO
     - (none)
     - 13

The kit's extra DRC rules are left out of a sign-off run of a block of this size, and were
not run on the layout of 1.1.

Hand-off views
--------------

``make tone-tag-handoff`` writes every view of release 1.1 from the ECO's layout into
``build/handoff_tone_tag/``, the same set that ``make handoff`` writes for 1.0. Its LEF,
slow and fast Liberty, pin-order list and scan-chain description are committed in
``handoff/tone_tag/``, and those of 1.0 stay in ``handoff/``.

* Equal to 1.0: the LEF, the pin-order list, the scan-chain description and the SDC of
  both modes.
* Changed in the 13 nets of the ECO: GDS, DEF, the timing and the physical netlist, and
  SPEF at each corner (which also carry the new coupling of the neighbouring nets).
* Changed by that coupling: Liberty at slow, typical and fast, in the arcs of 67 input pins,
  by up to 46 ps at slow and 14 ps at fast.

The chip's pins, supplies and placement rules are unchanged (BELPER-FPE integration notes).

Known limitations
-----------------

The limitations of release 1.0 hold (BELPER-FPE release 1.0, Known limitations). Release
1.1 adds these:

* The new case checks that a tagged tone is taken in the cycle in which ``tone_ready``
  falls, so a legal change of that cycle would make it fail. Nothing checks that
  ``tone_ready`` rises again within a cycle or two after a tagged tone.
* None of the sign-off mutants falls on the new condition. A fault of the configuration
  removes it, and the bench fails on that copy.
* The kit's extra DRC rules have not been run on the layout of 1.1.
