BELPER-FPE interface
====================

This note gives everything that can be seen at the ports of ``belper_fpe``: the words of
the tone and result streams, the rules for accepting them, and the outcome wherever two
requests meet on one memory, register or slot. The testbench is written from it.

Ports
-----

Every port is synchronous to ``clk`` except ``rst_n``. A transfer takes place on a rising
edge of ``clk`` where valid and ready are both 1. Once ``res_valid`` is 1 it stays 1, with
``res_data`` unchanged, until the word is taken. The block takes a tone-stream word only in
a transfer, so the sender may change or withdraw a word that has not been taken. Every
output comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 160 MHz (40 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``tone_valid``
     - in
     - 1
     - a tone-stream word is offered
   * - ``tone_ready``
     - out
     - 1
     - the block accepts a tone-stream word
   * - ``tone_header``
     - in
     - 8
     - word header
   * - ``tone_data``
     - in
     - 64
     - word payload
   * - ``res_valid``
     - out
     - 1
     - a result-stream word is offered
   * - ``res_ready``
     - in
     - 1
     - the receiver accepts a result-stream word
   * - ``res_data``
     - out
     - 64
     - result word or raw readout word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (0 in the RTL, stitched in the layout)

The west edge carries, north to south and each bus LSB first, ``tone_valid``,
``tone_ready``, ``tone_header[7:0]``, ``tone_data[63:0]``, ``res_valid``, ``res_ready`` and
``res_data[63:0]``. ``clk``, ``rst_n`` and the scan ports are on the south edge.

Tone-stream words
-----------------

``tone_header[1:0]`` gives the kind of word.

.. list-table::
   :header-rows: 1

   * - ``tone_header[1:0]``
     - kind
     - other header bits
   * - 0
     - tone
     - ``[3:2]`` path 0 to 3, ``[7:4]`` tone tag (release 1.1)
   * - 1
     - configuration
     - ``[7:4]`` configuration type
   * - 2
     - procedure end
     - none
   * - 3
     - reserved, a bad word
     - none

Header bits that a kind does not use are ignored, and so are the payload bits that a
configuration or procedure-end word does not use. The baseband sets the tone tag on a tone
that it captured while its antenna switch was settling. Release 1.1 drops such a tone as a
bad word, and release 1.0 ignores the tag, as in the table below.

.. list-table:: Tone tag by release
   :header-rows: 1

   * - ``tone_header[7:4]`` of a tone
     - release 1.0
     - release 1.1
   * - 0
     - a tone
     - a tone
   * - 1 to 15
     - a tone, the tag is ignored
     - a bad word

Under release 1.1 a tagged tone is neither a tone nor a repeat. Its (channel, path) pair
stays free, so the procedure is INCOMPLETE unless the same pair arrives again untagged, in
which case it is solved and still carries the bad-word flag.

.. list-table:: Tone word payload
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - local I, signed
   * - ``[23:12]``
     - local Q, signed
   * - ``[35:24]``
     - remote I, signed
   * - ``[47:36]``
     - remote Q, signed
   * - ``[54:48]``
     - channel, 0 to 71
   * - ``[63:55]``
     - not used; kept in the raw memory as received

.. list-table:: Configuration words
   :header-rows: 1

   * - type
     - name
     - payload
   * - 0
     - phasor write
     - ``[15:0]`` Ci and ``[31:16]`` Cq (signed Q1.15), ``[38:32]`` channel, ``[41:40]`` path
   * - 1
     - solver settings
     - ``[1:0]`` model order 1 to 3, ``[7:4]`` sweep count 1 to 8, ``[8]`` readout flag
   * - 2
     - magnitude window
     - ``[15:0]`` lower and ``[31:16]`` upper bound on ``|z|``, unsigned Q2.14 (1.0 = 16,384)

A bad word is dropped, changes nothing and sets the bad-word flag of the procedure being
collected. Bad words are: kind 3, a tone or phasor write with a channel above 71, a tagged
tone (release 1.1 only), solver settings with order 0, sweep count 0 or sweep count above
8, and an unknown configuration type. A lower window bound above the upper one is legal and gives an empty window.

.. list-table:: Settings after reset
   :header-rows: 1

   * - setting
     - value
   * - model order
     - 1
   * - sweep count
     - 8
   * - readout flag
     - 0
   * - window
     - 12,288 to 21,791 (0.75 to 1.33)
   * - phasors
     - 1.0 (Ci = 0x7FFF, Cq = 0) for every channel and path

Procedures
----------

A procedure is every tone word accepted since the previous procedure-end word (or since
reset), closed by a procedure-end word. It is complete when it holds all 288 distinct
(channel, path) pairs, in any order. A tone whose (channel, path) was already received in
the same procedure is a repeat. It is dropped and marks the procedure INCOMPLETE. A
procedure-end word after fewer than 288 distinct tones also closes an INCOMPLETE
procedure. An INCOMPLETE procedure is not solved. Its result word carries status 2 and
never a readout.

The model order, sweep count, readout flag and window in effect when the procedure-end
word is accepted bind to that procedure. Configuration words may therefore arrive
anywhere in the stream, mid-procedure or mid-solve, and change only procedures whose end
word follows them. A phasor write takes effect for every tone accepted after it, and tones
accepted before it keep the old phasor.

Slots and tone_ready
--------------------

The block holds two procedures in two slots. A slot is filled by the ingest while the
other is being solved, reported and read out.

* After reset, slot 0 is filling. A procedure-end word queues the filling slot, and the
  other slot starts filling if it is free.
* The solver takes the oldest queued slot as soon as it is idle.
* A slot is freed when its result word and, if enabled, its readout have been accepted.
  It then starts filling if no slot is filling, and ``tone_ready`` rises within three
  cycles.
* Results leave in procedure order.

``tone_ready`` comes from a flop behind a two-entry skid buffer, so a word offered in the
cycle where ``tone_ready`` falls is kept. ``tone_ready`` is 0 in reset, during the phasor
initialisation after reset, and whenever the skid buffer is full. The skid buffer stops
draining when no slot is filling (both slots are queued, solving or reporting).

While the other slot is queued or being solved, ``tone_ready`` also falls as soon as the
distinct tones of the filling slot, counted together with every word in the skid buffer
and, while ``tone_ready`` is 1, the word that may be accepted in that cycle, reach 287, and the skid buffer stops draining at 287 distinct tones. The 288th distinct
tone of a queued procedure is therefore accepted at the port only when the solver can take
that slot, and the hold ends, with ``tone_ready`` 1 again, by the cycle in which the other
procedure's result word is first valid. Near that count ``tone_ready`` can fall for words
that turn out not to be new tones (a repeat, a configuration word, a tagged tone under
release 1.1), which costs at most two cycles at a time and never a word. While the slot
holds 286 distinct tones and no word is offered, ``tone_ready`` alternates between 1 and
0, so a word offered then may wait one cycle.

Otherwise the block accepts one word per cycle. The solve time of a procedure is counted
from the cycle in which its last tone word or, if later, its procedure-end word is accepted
to the cycle in which its result word is first valid. Cycles in which an earlier result or
readout word waits for ``res_ready`` add to it.

Result stream
-------------

Each procedure gives one result word, optionally followed by its readout. A result word
that waits for the report ahead of it is offered within 6 cycles after that report's last
word is accepted.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - distance, unsigned, 150 m / 65,536 per LSB
   * - ``[31:16]``
     - phase: ``arg z`` of the chosen root, signed, 65,536 per turn
   * - ``[47:32]``
     - quality: ``|z|`` of the chosen root, Q2.14
   * - ``[52:48]``
     - accepted seeds inside the window, 0 to 16
   * - ``[55:53]``
     - model order of the procedure
   * - ``[59:56]``
     - status
   * - ``[60]``
     - a bad word was dropped while the procedure was collected
   * - ``[61]``
     - a readout follows
   * - ``[63:62]``
     - procedure number modulo 4, 0 for the first procedure after reset

.. list-table:: Status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - a path was found
   * - 1
     - NO_PATH
     - no accepted Newton end point lies inside the window (also an empty window)
   * - 2
     - INCOMPLETE
     - a (channel, path) was missing or repeated; not solved
   * - 3
     - ZERO_COVARIANCE
     - the covariance trace is zero; not solved

For any status other than OK, bits ``[52:0]`` are 0. A Newton seed fails when its iterate
reaches 1.5 in either part or its derivative is zero, and is not accepted when its last
step exceeds 2,048 (Q1.18). Failed and unaccepted seeds never count.

When the procedure's readout flag is 1 and its status is not INCOMPLETE, the result word
is followed by the 288 raw tone words of the procedure, exactly as received, in
path-major channel order: path 0 channels 0 to 71, then path 1, and so on. The first raw
word is offered at most four cycles after the result word is accepted, and an unstalled
readout then gives one word a cycle, except where the next procedure's tones are written
to the raw SRAM that it reads (Shared resources).

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ingest write and covariance read on one product SRAM in one cycle
     - the write goes first; the builder repeats its read next cycle, and ingest never
       stalls. A refusal delays the result word only when the builder's prefetch is used
       up, by one cycle. The next procedure's tones can therefore delay a result word by at
       most 287 cycles at two and three lanes (two-word prefetch) and 144 at four lanes
       (19 words), within the bound at each lane count (specification, Cycle budget).
   * - ingest write and readout read on one raw SRAM in one cycle
     - the write goes first; the readout repeats the read. Readout words keep their order.
   * - readout word and a result stream that holds two words under ``res_ready`` low
     - the word is read again from the raw SRAM. Order and content at ``res_data`` are
       unchanged, and only the cycle of a word moves.
   * - phasor write and a tone's phasor read
     - served in stream order; a tone uses the phasor written by the last phasor write
       accepted before it
   * - configuration word while a procedure is collected or solved
     - binds only to procedures whose end word is accepted later
   * - tone for a (channel, path) already received
     - dropped; the first word stays in the memories; the procedure is INCOMPLETE
   * - result word and readout of one slot against the next result
     - results and readouts leave in procedure order, never interleaved

Reset
-----

``rst_n`` low resets every control flop at once. Release passes a two-flop synchroniser,
so the block leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises. The
minimum assertion is 2 cycles of ``clk`` with the clock running, which the testbench
applies. A reset ends every procedure, solve, result and readout in progress, frees both
slots and restores the settings of the table above. The SRAM contents are not cleared,
but they are not read before they are written again. After release the phasor memories are
set to 1.0, which takes 256 cycles, and ``tone_ready`` stays 0 until that is done.
``tone_ready`` rises on the 259th rising edge of ``clk`` after ``rst_n`` rises (two
synchroniser edges, 256 phasor writes and one edge for the ready flop), so the first word
can be accepted on the 260th edge.
``res_valid`` is 0 from the assertion of reset until the next result word. No port accepts
a transfer while the logic behind it is in reset.
