BELPER-FPE specification
========================

BELPER-FPE is the carrier-phase first-path estimator of the digital-key channel-sounding
radio. It is one flat block, ``belper_fpe``, in IHP SG13G2 with one clock at 160 MHz. It
takes a phase-based ranging procedure as a stream of 64-bit tone words, calibrates each
tone into a per-path product, builds one 8x8 forward-backward covariance, diagonalises it
with a Jacobi solver built from CORDIC rotator lanes, roots the root-MUSIC polynomial of
the noise subspace and reports the earliest path as one 64-bit result word.

The requirements are the BELPER-FPE hand-off sheet. This note is the plan of record: it
fixes the arithmetic of every unit, the cycle budget, clocking, reset, test and the
floorplan. What is seen at the ports is in the interface note (BELPER-FPE interface).
The reference model under ``model/`` implements the arithmetic below bit for bit, and the
testbench compares the RTL with it word for word.

Data flow
---------

.. code-block:: text

   tone_* --> skid buffer --> packet decoder --> ingest --+--> raw SRAM x4 ----------+
                                   |                      |                          |
                                   +--> cal SRAM x2 <-----+--> product SRAM x4       |
                                                                  |                  |
               covariance builder <-------------------------------+                  |
                     |                                                                |
               matrix register file <--> sweep scheduler <--> rotator lanes           |
                     |                                                                |
               rooting engine --> first-path selector --> result output <-------------+
                                                               |
                                                            res_*

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - job
   * - packet decoder
     - ``fpe_pkt_dec``
     - skid buffer, splits tones from configuration words, writes phasors, holds the settings
   * - tone ingest
     - ``fpe_ingest``
     - raw and product writes, seen bitmap, slot fill
   * - slot control
     - ``fpe_ctrl``
     - slot states and the solve sequence
   * - covariance builder
     - ``fpe_cov``
     - lag products, saturating window sums, forward-backward average, normalisation
   * - matrix register file
     - ``fpe_mrf``
     - covariance triangle and eigenvectors in flops
   * - sweep scheduler
     - ``fpe_sched``
     - static cyclic parallel ordering on ``LANES`` lanes
   * - rotator lane
     - ``fpe_lane``, ``fpe_cordic``
     - one vectoring leader steering three rotation followers
   * - rooting engine
     - ``fpe_root``
     - signal subspace, polynomial coefficients, Newton from unit-circle seeds
   * - first-path selector
     - ``fpe_select``
     - window test, earliest delay, distance, phase and quality
   * - result output
     - ``fpe_out``
     - result word, raw readout, ``res_*`` handshake

Number formats
--------------

Every datapath value is two's complement fixed point. Right shifts truncate toward minus
infinity. Every stored result is rounded half up, written ``rnd(x, s) = (x + 2^(s-1)) >>> s``.
``satN(x)`` clamps ``x`` to the signed ``N``-bit range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - tone I and Q (local, remote)
     - 12-bit signed
   * - calibration phasor
     - 16+16 bits, Q1.15
   * - calibrated product
     - 16+16 bits
   * - covariance accumulator
     - 40-bit signed, saturating, real and imaginary parts
   * - matrix and rotator operands
     - 20-bit signed, trace at most 2^17
   * - rotator datapath
     - 22 bits, the operand times 4 (two guard bits below the LSB)
   * - eigenvector entries
     - 20-bit, Q1.18 (1.0 = 262,144)
   * - polynomial coefficients
     - 20-bit, Q4.15
   * - Horner registers
     - 32-bit, Q13.18, saturating
   * - root estimate ``z``
     - 20-bit, Q1.18
   * - binary angle
     - 20 bits per turn inside the selector, 16 bits per turn in the result

Tone ingest
-----------

For each accepted tone of channel ``n`` and path ``p`` the ingest forms the conjugate
product of local ``L = Li + jLq`` and remote ``R = Ri + jRq`` and applies the phasor
``C = Ci + jCq`` of that channel and path::

   Pr = Li*Ri + Lq*Rq            Pi = Lq*Ri - Li*Rq          (exact, 25 bits)
   Qr = Pr*Ci - Pi*Cq            Qi = Pr*Cq + Pi*Ci          (exact, 42 bits)
   xr = sat16(rnd(Qr, 24))       xi = sat16(rnd(Qi, 24))

The product is written to the product SRAM of path ``p`` at address ``{slot, n}``, and the
tone word as received to the raw SRAM of path ``p`` at the same address. The phasor is
read from the calibration SRAM ``cal[p >> 1]`` at ``{p[0], n}``.

Release 2.0 forms each complex product with three multipliers, one pipeline stage each.
The conjugate product uses ``k1 = Li*(Rq - Ri)``, ``k2 = Rq*(Li + Lq)`` and
``k3 = Ri*(Lq - Li)`` (12x13), so that ``Pr = k2 - k1`` and ``Pi = k3 - k1``. The
calibration works on ``Pi``, ``Sn = -(Pr + Pi)`` and ``D = Pi - Pr``. Unlike ``Pr`` and
``Pr + Pi``, which reach ``2^23``, these three lie in ``[-2^23, 2^23)`` and take 24 bits::

   m1 = Pi*(Ci + Cq)     m2 = Ci*Sn - 2^23 - 1     m3 = Cq*D - 2^23      (24x17, 24x16)
   Qr + 2^23 = ~(m1 + m2)                           Qi + 2^23 = m1 - m3

Each line is an exact integer identity, so ``rnd(Q, 24)`` comes out as in the formula above.
A whole 24x17 product does not fit one cycle at the slow corner (the first full pass of 2.0
missed setup by 0.302 ns on it), so each multiplier forms two partial products, one on the
high and one on the low byte of ``Ci + Cq``, ``Ci`` or ``Cq``, and the next stage adds the
two halves (``m = 256 mh + ml``) together with the sums. The rounding constants ride in the
low halves.
The real part is formed inverted (``~x = -x - 1``), which lets both rounding constants
ride in the multipliers. Since ``|Q| <= |L| |R| |C| <= 2^38.5``, the sums are exact in 41
bits and ``|rnd(Q, 24)|`` stays at most 23,171, so ``sat16`` never clamps. It is kept in the
RTL on the 17-bit rounded value all the same.

.. list-table:: Ingest pipeline (tone taken in cycle t)
   :header-rows: 1

   * - cycle
     - registered at the end of it
   * - t
     - seen bitmap and fill count
   * - t+1
     - tone word, written to the raw SRAM in this cycle
   * - t+2
     - the three 13-bit sums and differences, ``Li``, ``Ri``, ``Rq``
   * - t+3
     - ``k1``, ``k2``, ``k3``; the phasor arrives from the calibration read register
   * - t+4
     - ``Pi``, ``Sn``, ``D``, ``Ci + Cq``, ``Ci``, ``Cq``
   * - t+5
     - the high and low partial products of ``m1``, ``m2``, ``m3``
   * - t+6
     - the halves added, the two sums, ``sat16`` and the product write

The write cycles and ``end_drained`` are those of 1.1. Each operand register feeds one
multiplier, so 1.1's copies of ``Pr`` and ``Pi`` are gone.

The packet decoder hands a word of kind 0 (``tone_header[1:0]`` = 0) to the ingest as a tone
when its channel is at most 71. Release 1.1 also requires the tone tag in
``tone_header[7:4]`` to be 0, while release 1.0 ignores the tag. Any other word of kind 0
is a bad word. It is dropped, changes nothing and sets the bad-word flag (result bit 60) of
the procedure being collected.

.. list-table:: Tone words by release
   :header-rows: 1

   * - word of kind 0
     - release 1.0
     - release 1.1
   * - channel 0 to 71, tag 0
     - tone
     - tone
   * - channel 0 to 71, tag 1 to 15
     - tone
     - bad word
   * - channel above 71
     - bad word
     - bad word

Under release 1.1 a tagged tone is no repeat, and its (channel, path) pair stays free. The
procedure is INCOMPLETE unless the pair arrives again untagged, and it is then solved with
the flag set. The hold of the 288th distinct tone (Cycle budget) can count a tagged tone for
a cycle or two, which delays the stream but never loses a word. The header bits that
configuration and procedure-end words do not use stay ignored. The full list of bad words
is in the interface note (BELPER-FPE interface, Tone-stream words).

Covariance builder
------------------

The builder reads ``x_p[n]`` (``n = 0..71``, ``p = 0..3``) of the solving slot and forms the
lag products of each path in channel order on one complex 16x16 multiplier::

   g[p,k][n] = x_p[n] * conj(x_p[n+k])      k = 0..7, n = 0..71-k

Entry ``(i, j)`` of the smoothed covariance, with ``k = j - i``, sums the lag-``k`` products
of the 65 windows that contain it::

   R[i][j] = sum over p = 0..3, then n = i..i+64 (ascending) of g[p,k][n]

The 36 sums are 40 bits wide for each part and saturate on every addition. Saturation makes
the order of the additions part of the definition: path ascending, then channel ascending.
The forward-backward average pairs entry ``(i, j)`` with ``(7-j, 7-i)``, which has the same
lag::

   U[i][j] = R[i][j] + R[7-j][7-i]            (exact, 41 bits)

The factor of one half is folded into the normalisation. The trace ``T`` is the sum of the
real diagonal of ``U``. A zero trace ends the procedure with status ZERO_COVARIANCE. Otherwise
the shift ``s = bitlen(T) - 17`` brings the trace into ``[2^16, 2^17)``::

   a[i][j] = sat20(rnd(U[i][j], s))      for s > 0
   a[i][j] = sat20(U[i][j] << -s)        for s <= 0

We normalise on the trace and not on the largest entry. A single strong path gives a
near rank-one covariance whose largest eigenvalue is eight times its entries, and
``2|a_pq|`` would overflow 20 bits in the first rotation if the largest entry were at full
scale. With the trace at most ``2^17`` every eigenvalue fits, and so do ``2|a_pq|``,
``K*r`` and ``|d| + r``, which reach at most twice the trace.

Structure
~~~~~~~~~

Saturation keeps every entry a sum of its own, so the builder shares hardware over time
instead. It makes two passes over the product SRAMs, split by lag. Pass A takes lags 0, 1, 4
and 7 (20 entries), and pass B lags 2, 3, 5 and 6 (16 entries). Forward-backward partners
have the same lag, so every entry and its partner live in one pass, and pass A holds the
diagonal and so the trace.

A pass is one frame of four cycles for each path and channel, in the order of the sum
(path ascending, then channel ascending), and a flush frame at its end. The frame of the
newest channel ``m`` forms ``x[m - k] * conj(x[m])`` for the four lags of the pass, one a
cycle, from an eight-word history of the path. Channels ``m < k`` of a path multiply words
left over from the path before, which no window takes, so the next path's words are
prefetched during the last frames of a path and no frame waits for a refill. The
multiplier has three 16 x 17 products in Gauss form. For the lag-0 square the imaginary
half repeats the real half, ``|x|^2``.

.. list-table:: Frame phases
   :header-rows: 1

   * - phase (product register)
     - 0
     - 1
     - 2
     - 3
   * - lag, pass A
     - 1
     - 7
     - 4
     - 0
   * - lag, pass B
     - 3
     - 5
     - 2
     - 6

Each product is held for four cycles in the product register of its phase, together with
its eight window bits (bit ``j`` set when ``j <= m <= j + 64``). Sixteen complex
accumulators hold the sums of a pass, in four columns of four slots. Each column has one
40-bit saturating adder for each part and turns its slots past the adder once per product,
so every slot meets every product register once a frame. A slot takes the product of its
lag when the window bit of its entry is set, whether the register holds the current or the
previous frame's product, so every entry takes each of its terms once and in order. The
flush frame lets the slots that read the previous frame take the last product, and the
first frame of a pass starts every slot from zero. Columns 0 and 1 read only product
registers 0 and 1, and columns 2 and 3 only registers 2 and 3.

The eight diagonal sums are real, so they share four complex slots, two real sums a slot:
``(i, i)`` in the real half and ``(7 - i, 7 - i)`` in the imaginary half, both taking the
square. Every other slot holds one complex entry.

.. list-table:: Slots (entry of each column at each ring place)
   :header-rows: 1

   * - pass, place
     - column 0
     - column 1
     - column 2
     - column 3
   * - A, 0
     - (0, 1)
     - (6, 7)
     - (0, 0), (7, 7)
     - (1, 1), (6, 6)
   * - A, 1
     - (1, 2)
     - (5, 6)
     - (2, 2), (5, 5)
     - (3, 3), (4, 4)
   * - A, 2
     - (2, 3)
     - (4, 5)
     - (0, 4)
     - (3, 7)
   * - A, 3
     - (3, 4)
     - (0, 7)
     - (1, 5)
     - (2, 6)
   * - B, 0
     - (0, 3)
     - (4, 7)
     - (0, 2)
     - (5, 7)
   * - B, 1
     - (1, 4)
     - (3, 6)
     - (1, 3)
     - (4, 6)
   * - B, 2
     - (0, 5)
     - (2, 7)
     - (2, 4)
     - (3, 5)
   * - B, 3
     - (2, 5)
     - (1, 6)
     - (0, 6)
     - (1, 7)

Partners stand side by side in columns 0 and 1 or 2 and 3. An entry that is its own
partner, such as (3, 4), stands alone and is doubled.

After pass A, the pair adder sums the eight diagonal halves into ``T / 2``, and its leading
one gives the shift. A zero trace sets ``cov_zero``. Pass A's values are then normalised and
loaded while the prefetch refills for pass B, and pass B's values are loaded at its end.
Each value is read in two cycles, real part and then imaginary part, through one 42-bit
adder that forms ``U``, and scaled by the same two-stage normaliser. The two entries of a
pair have equal sums ``U``, so one value is loaded at both indices on consecutive cycles.
A zero trace loads nothing, and pass B still runs, so every procedure takes the same time.

.. list-table:: Load order (``load_index``, partners on consecutive cycles)
   :header-rows: 1

   * - pass
     - order
   * - A
     - 1, 34, 0, 35, 8, 33, 9, 31, 15, 30, 21, 26, 16, 27, 4, 25, 22, 7, 12, 19
   * - B
     - 3, 29, 2, 32, 11, 24, 10, 28, 5, 20, 17, 23, 18, 13, 6, 14

The register file takes loads by index, so only the set of loads matters to it. The unit
test holds the builder to this order.

.. list-table:: Cycles from ``start`` to ``cov_done`` (workload run)
   :header-rows: 1

   * - step
     - cycles
   * - pass A, 289 frames
     - 1,164
   * - trace and shift
     - 10
   * - pass A loads (20)
     - 22
   * - pass B, 289 frames
     - 1,160
   * - pass B loads (16) and drain
     - 24
   * - total
     - 2,381

The builder reads every product word twice, once a pass, and each product SRAM at most
every second cycle, into a prefetch of ``PREFETCH_DEPTH`` words (package): two at two and
three lanes, 19 at four. It takes one word every four cycles. Ingest writes win, and the
builder repeats a refused read in the next cycle.

* With two words, a read refused while the prefetch is used up costs one cycle, so a run
  of writes to the macro being read costs about one cycle a tone.
* With 19 words, a run of up to 72 writes (one path of the next procedure, which is all
  that can meet one path's reads) costs nothing if it starts with the prefetch full,
  because the first read after it reaches a frame within 75 cycles, 19 frames. Only a run
  that meets an empty prefetch costs, about a cycle a tone. That happens at the start of
  pass A, and right after a run that emptied the prefetch as the reads changed path, so
  at most two runs of a procedure cost, 144 cycles at most.

CORDIC rotator
--------------

Every lane CORDIC uses 20-bit operands in a 22-bit datapath and 18 micro-rotations, two
per pipeline stage. The operand enters the datapath shifted left by two, so the two guard
bits sit below its LSB and the truncating shifts lose a quarter of an LSB at a time. The
trace normalisation keeps every lane vector below ``2^19 / K`` in magnitude (at most
``sqrt(2^36 + 2^34) = 2^18.16`` before the gain), so no guard bit is needed at the top.
With the guard bits at the top instead, the off-diagonal norm of the model's test matrices
stalled at 80 to 140 LSB. With them below the LSB it settles at 20 to 30 LSB
(``python3 -m model.check``). Eighteen micro-rotations from ``i = 0`` converge only within
99.9 degrees, so each CORDIC starts with a quadrant step.

* Quadrant step. The leader sets ``q = (x < 0)`` and negates ``x`` and ``y`` when ``q`` is
  set. A follower negates when the leader's ``q`` is set.
* Micro-rotation ``i`` with direction bit ``d``::

     d = 0:  x' = x + (y >>> i),  y' = y - (x >>> i)
     d = 1:  x' = x - (y >>> i),  y' = y + (x >>> i)

  The leader (vectoring) takes ``d = (y < 0)``. A follower (rotation) takes the leader's
  ``d`` XOR its own invert flag, which rotates by the opposite angle.
* Gain compensation multiplies by ``636752`` in its own stages:
  ``out = sat20(rnd(x22 * 636752, 22))``, for ``x`` and ``y``. The constant is ``2^20 / K``
  (636,750.85) rounded up to a multiple of 16, which shortens the constant multiplier. Its
  gain error of 1.8 ppm is far below one LSB.

The lane latency ``LANE_LATENCY`` is 13 cycles, register to register, in every lane and in
the model. An operand presented at a lane's inputs in cycle ``t`` gives its result at the
lane's outputs in cycle ``t + 13``. An assertion in every lane checks it.

The leader holds its direction bits in one of four banks (two pair contexts times the
phase and angle passes). A leader operand marked as steering overwrites its bank stage by
stage as it passes. Followers run one stage behind the leader and read the held bits from
registers, so a follower operation presented in cycle ``t + 1`` or later after a steering
operand presented in cycle ``t`` uses the new bits. Each direction bit steers over a hundred
add/subtract loads, so the held bits are registered separately for each follower and each
adder group, with at most 32 loads on any flop.

Jacobi eigensolver
------------------

The matrix register file holds the 8 real diagonal entries ``a[s]``, the 28 complex upper
entries ``a[s][t]`` (``s < t``) and the 8x8 complex eigenvector matrix ``V``, all with
20-bit parts, indexed by slot ``s = 0..7``. ``V`` starts as the identity. A sweep is seven
rounds, and each round rotates the four disjoint slot pairs ``(0,1)``, ``(2,3)``, ``(4,5)``,
``(6,7)``. Pair ``L`` is ``(p, q) = (2L, 2L+1)`` and is served by lane ``L mod LANES``.

For each pair, from the matrix at the start of the round, with ``a = a[p][q]``,
``alpha = a[p]``, ``beta = a[q]``, ``d = beta - alpha`` and ``sigma = +1`` for ``d >= 0``, else
``-1``:

#. Phase pass. The leader vectors ``(Re a, Im a)`` and steers bank PHI. Its output is ``|a|``.
#. Magnitude pass. The leader vectors ``(|d|, 2|a|)``. Its output is ``r``.
#. Half-angle pass. The leader vectors ``(sat20(|d| + r), 2|a|)`` and steers bank TH. This
   gives the inner rotation with ``|theta|`` at most 45 degrees.
#. Diagonal update: ``a[p] = sat20((alpha + beta - sigma*r + 1) >>> 1)``,
   ``a[q] = sat20((alpha + beta + sigma*r + 1) >>> 1)`` and ``a[p][q] = 0``.

Vectoring on ``d + r`` with a negative ``d`` would cancel to a few LSB and stall
convergence. The half-angle pass works on ``|d|`` and folds the sign of ``d`` into the
followers' invert flag instead.

The followers then apply ``A' = J^H A J`` and ``V' = V J``, where ``J`` is block-diagonal
with each pair's phase step and real rotation. Each follower operation rotates one
2-vector of register-file entries and writes the gain-compensated result back to the
same entries. Block ``A_LM`` (``L < M``) holds rows ``{2L, 2L+1}`` and columns ``{2M, 2M+1}``.
The steps run in this order, each on the results of the previous one:

.. list-table::
   :header-rows: 1

   * - step
     - operands
     - bank
     - invert
   * - S1 column phase
     - ``(a[r][2M+1].re, .im)`` for rows ``r`` of every ``A_LM``, ``L < M``, and ``(V[r][2M+1].re, .im)`` for ``r = 0..7``
     - PHI of ``M``
     - 0
   * - S2 row phase
     - ``(a[2L+1][c].re, .im)`` for columns ``c`` of every ``A_LM``, ``M > L``
     - PHI of ``L``
     - 1
   * - S3 column rotation
     - ``(a[r][2M].re, a[r][2M+1].re)`` and the same for the imaginary parts, rows of every ``A_LM``, ``L < M``, and of ``V``
     - TH of ``M``
     - ``sigma_M = +1``
   * - S4 row rotation
     - ``(a[2L][c].re, a[2L+1][c].re)`` and the same for the imaginary parts, columns of every ``A_LM``, ``M > L``
     - TH of ``L``
     - ``sigma_L = +1``

Each pair needs 42 follower operations per round, 14 on each of its three followers.
Operations inside one step are independent, so the numbers do not depend on the cycle
schedule, only on this step order.

At the end of the round the contents move by the fixed permutation of the parallel
ordering, ``PI = [0, 2, 4, 1, 6, 3, 7, 5]``: slot ``s`` takes the old contents of slot
``PI[s]``, an upper entry whose slots swap order is conjugated, and ``V`` columns move
alike. ``PI`` has order 7, so every pair meets once per sweep, and after each sweep the
slots are back in index order. Each lane therefore reads and writes fixed register-file
slots, and each follower's read multiplexer selects only among the parts of its own
schedule. After the configured number of sweeps (1 to 8) the diagonal holds the eigenvalues
and the columns of ``V`` the eigenvectors.

Register file
~~~~~~~~~~~~~

The register file holds 192 parts of 20 bits: the 8 diagonal entries, the real and
imaginary parts of the 28 upper entries, and those of the 64 entries of ``V``. Each part has
its own clock gate, which is its only hold.

Every follower operation of a lane stays on one port. The operations of a lane that share a
part form a group, each group is on one port, and its parts are two-coloured: a part of
colour 0 is always read and written as x, one of colour 1 as y. An operation whose first
operand has colour 1 is issued swapped, as ``(y, x)`` with the opposite invert flag. A
micro-rotation of ``(y, x)`` in the opposite direction gives ``(y', x')`` exactly, and the
quadrant step and the gain stage treat x and y alike, so the numbers do not change. Each
part therefore has one write bus, the x or y output of one follower. With two lanes the 32
parts of the blocks ``A_01``, ``A_03``, ``A_12`` and ``A_23`` are rotated by both lanes and
have one bus from each, and the table never writes them from both in one cycle.

A part takes its value from one of these sources when its clock gate opens. Every source
but the permuted one is zero in the permutation cycle, and the permuted one is gated by the
part's own permute strobe, so one AND-OR stage feeds the part.

.. list-table::
   :header-rows: 1

   * - source
     - parts
     - cycle
   * - its bus, from the lane output
     - ``V`` and the upper entries off the diagonal blocks
     - when the result of an operation on the part leaves the lane
   * - its bus, from the load (a part of two buses loads on the first)
     - upper entries off the diagonal blocks
     - ``LOAD_DELAY`` = 2 cycles after ``load_valid``
   * - the load
     - diagonal, ``a[2L][2L+1]``
     - ``LOAD_DELAY`` cycles after ``load_valid``
   * - the diagonal bus of the pair's lane
     - diagonal
     - one cycle after the pair's low and high steps (below)
   * - zero
     - ``a[2L][2L+1]``
     - with the new ``a[2L]``
   * - the identity (1.0 on ``V[r][r].re``, else 0)
     - ``V``
     - round cycle 0 of the first round
   * - the permuted part
     - every part
     - the last cycle of the round

Each read multiplexer serves one role of one port and selects among the parts of its bus,
16 to 20 with two lanes. It is steered by one strobe for each part, registered from the round token beside
the multiplexer, and its output is registered next to it, so the wire to the lane has a
cycle of its own. Every lane operand is therefore read ``READ_DELAY`` = 1 cycle before it
is presented at the lane, and the leader operands are formed in registers of the scheduler
with the same delay. An operation reads its operands no earlier than the cycle after the
operation it depends on has written them, at least ``LANE_LATENCY + 2`` cycles after that
operation entered its lane.

The round token is a shift register of one bit per round cycle. The scheduler keeps a copy
for its own controls and sends the register file one copy for reads and one for writes, and
the register file forms its read strobes, clock-gate enables and bus choices from taps of
the token. With two lanes no token bit drives more than 32 loads.

Pair arithmetic
~~~~~~~~~~~~~~~

The scheduler forms the leader operands and the new diagonal on one 23-bit adder per lane,
which the lane's pairs share. Each step takes the adder for one cycle, and the result is
the same integer as in the formulas above.

.. list-table::
   :header-rows: 1

   * - step
     - round cycle
     - result
   * - difference
     - 1 + context
     - ``d = beta - alpha``, held in the pair's total register
   * - size
     - 3 + context
     - ``sat20(|d|)`` from ``(d XOR s) + s`` with ``s`` the sign of ``d``, and ``sigma``
   * - sum
     - 5 + context
     - ``alpha + beta + 1`` in the total register
   * - half
     - phase + 27, as ``r`` leaves the lane
     - ``sat20(|d| + r)``, the half-angle operand
   * - low
     - last phase + 36 + 2 x context
     - ``sat20((alpha + beta + 1 - sigma*r) >>> 1)``, the new ``a[2L]``
   * - high
     - low + 1
     - ``sat20((alpha + beta + 1 + sigma*r) >>> 1)``, the new ``a[2L+1]``

The context is the pair's index among the pairs of its lane (``L div LANES``), and the
phase pass of a pair starts in round cycle ``2 + context``. The low and high steps wait 8
cycles after the last half-angle pass, where the round token has few other loads.

Eigenvector read port
~~~~~~~~~~~~~~~~~~~~~

The rooting engine reads ``V`` through a port of the solver after the last round.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``v_read``
     - in
     - request, at most one a cycle, only while the solver is idle
   * - ``v_index[5:0]``
     - in
     - ``r*8 + s`` for ``V[r][s]``
   * - ``v_word[39:0]``
     - out
     - ``{V[r][s].re, V[r][s].im}``, two cycles after the cycle of ``v_read``

A request sets the read strobes of ``V[r][s].re`` and ``V[r][s].im``, which lie on the two
roles of one port. The port and role follow the request by two registers and choose the
multiplexer outputs. The diagonal stays on ``eig_diag``.

Round table
~~~~~~~~~~~

``python3 -m model.schedule`` writes the round table, ``rtl/fpe_sched_table.sv``, for 2 to 4
lanes. The port of each group comes from a random search (``--search``) and is kept in the
generator, and the cycles come from list scheduling on those ports.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - round (cycles)
     - solve, 8 sweeps, start to done (cycles)
   * - 2
     - 67
     - 3,755
   * - 3
     - 66
     - 3,699
   * - 4
     - 65
     - 3,643

``--check-only`` fails the table on any of these faults:

* an operand read before the operation it depends on has written it, or the steps of an
  element out of order;
* a follower operation outside the cycles of its bank's bits, or on the wrong lane;
* two operations on one port in one cycle, over two consecutive rounds;
* an operation issued swapped without the flipped invert flag;
* a part on more than one bus of a lane, a part written twice in one cycle, or an upper
  entry whose real and imaginary parts load on one bus;
* two steps on one lane's adder in one cycle, or a step before the values it needs;
* a write at or after the permutation, a read of the next round before it, or a read of
  ``V`` before the identity is written;
* a round-token bit with more than 32 loads.

Rooting engine
--------------

The signal subspace is the ``M`` slots with the largest eigenvalues (model order ``M`` = 1 to
3, ties to the lower slot). The noise projector ``P = I - sum v v^H`` gives the
root-MUSIC polynomial through its diagonal sums::

   s_k  = sum over signal slots m, i = 0..7-k, of V[i][m] * conj(V[i+k][m])    (exact)
   c_0  = 8 * 2^36 - Re(s_0)          c_k = -s_k,   k = 1..7
   cq_k = sat20(rnd(c_k, 21))                                        (Q4.15)
   b[7+k] = cq_k                      b[7-k] = conj(cq_k)

Newton runs on ``p(z) = sum b[m] z^m`` (degree 14) from 16 seeds on the unit circle,
``z0 = (round(2^18 cos(2 pi s/16)), round(2^18 sin(2 pi s/16)))``, for six iterations each.
``p`` and ``p'`` come from one Horner pass in Q13.18::

   q = b[14] << 3;  r = 0
   for m = 13 down to 0:
       r = sat32(mulz(r, z) + q)
       q = sat32(mulz(q, z) + (b[m] << 3))

where ``mulz`` is the exact complex product with each part rounded by ``rnd(., 18)`` and
saturated to 32 bits. The step ``delta = p / p'`` is formed by normalising ``p'`` to 16 bits::

   mx  = max(|p'.re|, |p'.im|)             (mx = 0: zero derivative, the seed fails)
   sh  = max(0, bitlen(mx) - 15)
   d   = p' >>> sh                         n = sat24(p >>> sh)
   num = n * conj(d)                       den = |d|^2
   delta.c = sign(num.c) * min(2^19 - 1, (floor(|num.c| * 2^19 / den) + 1) >> 1)
           = sign(num.c) * (2^19 - 1)      when |num.c| >= 2 * den

The quotient takes a 21-bit restoring division. ``z - delta`` with either part at or beyond
1.5 (393,216) marks the seed as diverged, and it keeps its last value and stops. After the
sixth iteration a seed is accepted only if it has not failed and its last step,
``max(|delta.re|, |delta.im|)``, is at most 2,048 (about 0.0078). A Newton end point that
is no root, such as a seed that wanders across the disc and lands inside the magnitude
window, moves by far more than that in its last step and is rejected.

Engine structure
~~~~~~~~~~~~~~~~

Release 2.0 forms every product of the engine on one complex multiply-accumulate
(``fpe_root_cmac``), which takes a new product every second cycle. The b operand (20 bits)
is split at bit 11, and its two digits pass through three 33 x 12 multipliers on
consecutive cycles, in the Karatsuba form ``k1 = br (ar + ai)``, ``k2 = ar (bi - br)``,
``k3 = ai (br + bi)``, ``re = k1 - k3``, ``im = k1 + k2``. A 54-bit accumulator per part adds
the low digit products at weight 1 and the high ones at weight ``2^11`` to a start value:

.. list-table::
   :header-rows: 1

   * - operation
     - start value
     - result used
   * - Horner step
     - ``2^17``, the rounding of ``rnd(., 18)``
     - ``sat32(sat32(acc >>> 18) + addend)``, six cycles after issue
   * - denominator, numerator
     - 0
     - the exact sum, four cycles after issue
   * - first term of a projector sum
     - ``2^20``, and ``8 * 2^36 + 2^20`` for the real part of ``c_0``
     - none
   * - further term of a projector sum
     - the sum so far
     - ``cq_k = sat20(acc >>> 21)`` after the last term

The first word of each projector product is negated, so the accumulator ends at
``c_k + 2^20`` and the coefficient needs no adder of its own. Every product is the same
integer as in the model, and every rounding and saturation acts on the same value.

The eigenvectors are read through the register file's read port, one word a cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``v_read``
     - out
     - request, only between ``start`` and the last projector sum
   * - ``v_index[5:0]``
     - out
     - ``r * 8 + s`` of ``V[r][s]``
   * - ``v_word[39:0]``
     - in
     - ``{re, im}`` of the word requested two cycles before

The choice takes ``M`` passes of 8 cycles. The sums then read ``V[i][m]`` and
``V[i+k][m]`` in consecutive cycles and issue one product every second cycle, lags 7 down
to 0, which is ``72 M`` cycles. Newton's first steps need only ``cq_7`` and ``cq_6``, so
Newton issues right after the last product.

Newton runs two tracks. A track issues every fourth cycle and holds two seeds, which
alternate by iteration. Its iteration has 28 slots:

.. list-table::
   :header-rows: 1

   * - slot
     - operation
   * - 0
     - ``q`` at ``m = 13``, with ``a = b[14] << 3``
   * - 1, 2
     - denominator and numerator of the other seed's last iteration
   * - 3
     - ``q`` at ``m = 12``
   * - 4 to 27
     - ``r`` and ``q`` for ``m = 11`` down to 0

``r`` at ``m = 12`` takes no product of its own. It is ``mulz(b[14] << 3, z)``, the product
of slot 0, which the multiplier holds for a second add in the cycle after the first. The
normalising shift is found on ``r`` at ``m = 0`` as it leaves the multiplier, which holds
each sum until its next add, so one shifter gives ``d`` from ``r`` a cycle later and ``n``
from ``q`` as it leaves. The divider takes one restoring step a cycle, 20 for the real part
and then 20 for the imaginary part, and the step is ready 43 cycles after the numerator.

Batch ``k`` (0 to 3) runs seeds ``4k`` and ``4k+1`` first, on tracks 0 and 1, and seeds
``4k+2`` and ``4k+3`` second. The batches follow without a gap, so the first iteration of
a batch carries the last division of the one before, and a frame after the last batch
carries the final one. Track 1 runs 14 slots (58 cycles) behind track 0, so the divider
is free for each numerator, and the records leave in seed order, 58 and 54 cycles apart in
turn. The coefficients, the four seeds and each track's last ``r`` and ``q`` are rows behind
clock gates.

At model order 3 the engine takes 5,737 cycles from ``start`` to ``done``: 24 for the
choice, 216 for the sums and 5,495 from the last request to ``done`` (48 iterations of 28
slots of 4 cycles a track, 5,376, plus the stagger, the final frame, the last division and
the record). Orders 1 and 2 take 80 and 160 cycles less. Seed 14 reaches the selector 58 cycles before seed 15,
so the selector has finished it when seed 15 comes, one cycle before ``done``. Seed 15 alone
is left at the end, and the selector finishes 39 cycles after ``done``.

First-path selector
-------------------

For every accepted seed the selector vectors ``z`` on a CORDIC with the same quadrant step
and micro-rotations as the lanes, but with its two guard bits at the top (``z`` reaches 1.5
in each part) and ``out = sat20(rnd(x22 * 636752, 20))``, plus an angle accumulator in units of ``2^-20``
turn (``ATAN[i] = round(2^20 atan(2^-i) / 2 pi)``, starting at half a turn when the
quadrant step negates). This gives ``|z|`` and ``arg z`` (``a20``).

* quality = ``(|z| + 8) >> 4``, Q2.14. The seed is in the window when ``lo <= quality <= hi``.
* The delay angle is ``psi = -a20 mod 2^20``, read in the interval ``[-G, 2^20 - G)`` with the
  guard ``G = 32768`` (1/32 turn, 4.7 m). A direct path that noise or calibration error
  moves slightly below zero delay stays the earliest path.
* The earliest path is the smallest ``psi`` among accepted seeds in the window (ties to the
  lower seed). Its distance is 0 for ``psi <= 0``, else ``min(0xFFFF, (psi + 8) >> 4)`` in
  units of 150 m / 65,536, and its phase is ``(a20 + 8) >>> 4`` as a signed 16-bit angle.
* With no accepted seed in the window the status is NO_PATH.

A root at delay phase ``psi`` corresponds to a distance of ``psi / 2 pi x 150 m``, because a
channel spacing of 1 MHz gives a round-trip ambiguity of 150 m.

The selector vectors one seed at a time, one micro-rotation a cycle, on 22-bit ``x`` and
``y`` adders with barrel shifters and the angle accumulator. After the 18th
micro-rotation ``x`` moves to ``y``, and the ``x`` adder forms ``P = x22 * 636752`` by shift
and add, least significant bit first: ``x = (x + (g_i ? y : 0)) >>> 1`` for the gain bits
``g_4`` to ``g_19`` (bits 0 to 3 are zero). ``x`` then holds ``P >> 20``, and the last bit
shifted out is ``P[19]``, so the magnitude is ``sat20((P >> 20) + P[19])``. A seed takes 35
cycles. Magnitude, delay angle and quality follow in two register stages, then the
earliest-path compare. Failed seeds are dropped. A record that comes while the rotator
is busy waits as a flag, and its value stays in the rooting engine's output registers,
which change only with the next record (assertion ``a_record_kept``).

Cycle budget
------------

The bound is 12,000 cycles at four lanes, plus 1,000 for each lane removed, counted from
the cycle in which a procedure's last tone or, if later, its procedure-end word is
accepted to the cycle in which its result word is first valid. The steps below are those
of ``tests/step_cycles.sh`` on the workload (worst procedure, model order 3, eight sweeps)
at each lane count. Only the Jacobi sweeps depend on the lane count. The collision line
is the most that the next procedure's tones can add (Covariance builder), and the worst
found is that of ``tests/unit/bound/search.py``, which plays about 1,300 timed inputs of
the next procedure's tones at each lane count, or at four lanes the 11,959 of a further
search around its worst input (11,957, case ``cov_runs``).

.. list-table::
   :header-rows: 1

   * - step
     - two lanes
     - three lanes
     - four lanes
   * - ingest drain and slot hand-over
     - 10
     - 10
     - 10
   * - covariance builder, normalisation and register-file load
     - 2,381
     - 2,381
     - 2,381
   * - hand-over to the solver
     - 1
     - 1
     - 1
   * - Jacobi, 8 sweeps x 7 rounds
     - 3,755
     - 3,699
     - 3,643
   * - start of the rooting engine, eigenvalue choice, noise-projector sums
     - 243
     - 243
     - 243
   * - Newton, 16 seeds x 6 iterations
     - 5,495
     - 5,495
     - 5,495
   * - selection, distance and phase, result word
     - 45
     - 45
     - 45
   * - total without collisions
     - 11,930
     - 11,874
     - 11,818
   * - prefetch words
     - 2
     - 2
     - 19
   * - collisions with the next procedure, at most
     - 287
     - 287
     - 144
   * - total with collisions, at most
     - 12,217
     - 12,161
     - 11,962
   * - worst found
     - 12,204
     - 12,148
     - 11,959
   * - bound
     - 14,000
     - 13,000
     - 12,000

A procedure that arrives while the other slot is still being solved would wait for the
whole earlier solve. The ingest therefore holds back the 288th distinct tone of a queued
procedure until the solver can take its slot, so every complete procedure, queued or not,
resolves within the bound while the result stream takes each word when it is offered. A
stall of ``res_ready`` delays the result words behind it by as long.

Clocks, reset and test
----------------------

* One clock, ``clk``, from the south edge, 6.25 ns in the functional mode and 40 ns in scan
  shift. Setup uncertainty 190 ps, hold 50 ps, 5% OCV, closed at slow (1.08 V, 125 C) with
  hold also at fast.
* Clock gates are ``sg13g2_slgcp_1`` behind ``fpe_clock_gate``, with the test enable on
  ``scan_en``, on the register-file rows, the lanes, the covariance accumulators and the
  rooting engine.
* The SRAM clock pins are scheduled about 0.5 ns ahead of the flops, to give the read
  registers margin. Address and data inputs have over 0.7 ns of negative setup, so this
  costs nothing. In the layout each SRAM clock pin is moved to the nearest tap of the built
  tree of the same polarity that is at least 0.45 ns ahead of its own leaf, unless its leaf
  already arrives 0.45 ns ahead of the registers' mean latency. The leaf buffer that the move
  leaves without a load stays in the layout (six ``sg13g2_buf_4`` and four ``sg13g2_buf_8`` in
  2.0's).
* Data slew is limited to 0.75 ns in the constraints, well under the library's 2.5 ns, so
  that long routed nets get buffered.
* ``rst_n`` asserts asynchronously and releases through the two-flop synchroniser
  ``fpe_rst_sync``, which is not scanned. Control flops have the asynchronous reset, and
  datapath flops have none.
* Scan uses ``sg13g2_sdfrbp`` flops, swapped in after the floorplan and stitched by
  placement into 8 balanced chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.

Floorplan
---------

The block is a rectangle at 3:2 with the long edge west, facing the baseband, at a
starting utilisation of 63% with the scan flops counted. Signals route on Metal1 to
Metal5. The grid is the Metal1 rails and the TopMetal1 straps, which are the supply pins,
with Metal5 straps over the SRAMs alone. TopMetal2 belongs to the chip.

* A north band holds the ten SRAMs in two sandwiches with their pins facing a logic
  channel. The raw channel holds the tone input registers, the packet decoder and the raw
  write path, and the product channel holds the ingest multipliers and the covariance
  front end.
* The SRAMs stand 80 um from the west core edge. The last SRAM of every row stands against
  the east core edge, and a passage of at least 100 um runs north to south through all
  four rows west of it (260 um in the raw rows, 560 um in the product rows). Both logic
  channels are 160 um high. The SRAM rows block Metal1 to Metal4, so the west margin and
  the passage carry every signal between the channels and the rest of the core
  (run record "Global-route overflow and the SRAM passages").
* The tone pins sit on the west edge at a 1.68 um pitch, all within the raw channel's span,
  so that none of them turns along an SRAM.
* The middle holds the covariance back end at the top and the register file and scheduler
  in a central strip, with the lanes split to its west and east.
* The south band holds the rooting engine, the selector and the result output at its west
  end beside the result pins. The raw readout runs down the west side through two register
  stages.

The floorplan scripts place only the SRAMs and the pins, and placement arranges the logic
itself. On the final layout the packet decoder, the ingest and every SRAM read register lie
in the SRAM band, and the register file lies in the middle of the south half with a lane to
each side. The covariance builder lies under the eastern product SRAMs, the rooting engine
west of the middle, and the result output under the SRAM band by the west edge, 2.1 mm from
the result pins (run record "Unit placement against the floorplan", Final layout). The
result outputs still meet their budget, with 0.99 ns of output setup slack at the slow
corner in the sign-off of the closing run (run record "Closing run") and again in the
release run of 1.0.

The outline follows from the synthesized area with scan flops at 63% and was frozen with
the RTL: die 1,930.08 x 2,887.92 um, core 1,909.92 x 2,865.24 um.

Power grid
~~~~~~~~~~

The grid is built from the Metal1 follow-pin rails and upright TopMetal1 straps, joined by
a via stack at every crossing of a rail with a strap of its own net. Metal5 carries supply
only over the SRAMs. Elsewhere Metal2 to Metal5 hold nothing of the grid but the small pads
inside each stack, so they are left to signals. TopMetal2 is not used in the block.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - placement
   * - Metal1
     - follow-pin rails on every row boundary, ``VDD`` and ``VSS`` in turn
     - 0.44 um
     - 3.78 um apart (row height), so 7.56 um for each net
   * - Via1 to Via4
     - stack at each rail and strap crossing of one net (8,131 on ``VDD``, 8,495 on
       ``VSS``), with Metal2 to Metal5 pads between the cuts
     - 1 x 5 cuts on 2.2 x 0.44 um
     - under every TopMetal1 strap, on every rail of its net
   * - TopVia1
     - top of each stack
     - 1 x 2 cuts
     - as the stacks
   * - TopMetal1
     - straps over the full die height, which are the block's supply pins
     - 2.2 um
     - 75.6 um for each net. ``VSS`` at x = 23.68 um (13.6 um from the core edge),
       ``VDD`` 37.8 um east of each ``VSS`` strap
   * - Metal5
     - straps over each SRAM, six for each net
     - 2.0 um
     - horizontal, 20 um for each net, ``VDD`` and ``VSS`` 10 um apart
   * - Via4
     - SRAM Metal4 supply pins to the Metal5 straps
     - 4 x 6 cuts, and 1 x 7 on the short ``VDD!`` pins
     - 2,704 and 224 on ``VDD``, 2,928 on ``VSS``
   * - TopVia1
     - Metal5 SRAM straps to the TopMetal1 straps above them
     - 1 x 2 cuts
     - 456 on ``VDD``, 444 on ``VSS``

Every TopMetal1 strap runs the full height of the die, 25 on ``VDD`` and 26 on ``VSS``.
With the SRAMs 40 um from the west core edge, the rails of that channel were cut off from
every full ``VDD`` strap, and the grid generator added three short ``VDD`` straps there
that the chip had to feed one by one (run record "IR drop with the chip's TopMetal2 feed").
The 80 um west margin of the final floorplan puts a full strap of each net over the
channel, so the short straps are gone.

The via counts in the table, and the currents and drops used in the derivation below, were
read on the layout of commit ``431ea83``. Its grid came from the same script, but its SRAMs
stood 40 um from the west core edge with 20 um between them. The run records of the final
layout give neither the via counts nor the currents of its IR solve. The final layout's own
power and drop are given under Current and Measured drop.

Current
^^^^^^^

The sign-off power check of the closing run gives 128.4 mW in the workload at the typical
corner (1.2 V), 36.2 mW of it in the clock tree, so 107.0 mA flows in each rail.

The grid was derived on the layout of commit ``431ea83``, whose workload drew 122.6 mW, or
102.2 mA, and the via currents of its IR solve add up to the same 102.2 mA. The sign-off
power check defaults to the typical corner, so on that layout we ran it once more with the
slow corner (1.08 V, 125 C) on the same workload and slow parasitics. It gives 99.6 mW, or
92.2 mA, close to the typical figure scaled by the square of the supply (99.3 mW). The
typical current is the larger, so the derivation below uses 102.2 mA. The final layout
draws 5% more in all. Its currents were not read layer by layer, but the worst share of a
limit on the older layout, 17%, leaves a wide margin for that. The slow-corner power was
not run on the final layout.

The SRAMs draw 0.14 mW in their Liberty model (closing run), and that figure is an estimate
because the model gives little internal power. Their current reaches the grid over the
Metal5 straps and TopVia1 arrays, which hold far more than that.

Current density limits
^^^^^^^^^^^^^^^^^^^^^^

The kit's limits hold for 11 years at 105 C (SG13G2 Process Specification, Maximum Current
Densities). They are given per um of width for wires and per cut for vias, and the
technology LEF repeats them as ``DCCURRENTDENSITY``. The slow corner's 125 C lies above
the qualified temperature, so the grid should keep a wide margin. The worst use of any
layer on the layout of ``431ea83`` is 17%, on a Metal1 rail.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - in the grid
     - worst found, chip feed (``431ea83``)
     - share of the limit
   * - Metal1
     - 1 mA/um
     - rails, 0.44 um
     - 76 uA
     - 17%
   * - Via1 to Via4
     - 0.4 mA per cut
     - stacks, 5 cuts
     - 64 uA, 12.8 uA per cut
     - 3.2%
   * - Metal4, Metal5
     - 2 mA/um
     - SRAM pins 2.81 um, straps 2.0 um
     - 37 uA, 25 uA
     - 0.7%
   * - Via4 at the SRAMs
     - 0.4 mA per cut
     - 4 x 6 and 1 x 7 cuts
     - 16 uA, 2.3 uA per cut (taken as 7 cuts)
     - 0.6%
   * - TopVia1
     - 1.4 mA per cut
     - 2 cuts
     - 64 uA, 32 uA per cut
     - 2.3%
   * - TopMetal1
     - 15 mA/um
     - straps, 2.2 um
     - 0.58 mA
     - 1.8%
   * - TopVia2 (chip)
     - 10 mA per cut
     - 5 cuts at each crossing
     - 0.83 mA, 0.17 mA per cut
     - 1.7%
   * - TopMetal2 (chip)
     - 16 mA/um
     - straps, 10 um
     - 13.4 mA (integration notes)
     - 8%

The worst currents come from the IR solve with the chip feed of run record "IR drop with
the chip's TopMetal2 feed", on the layout of commit ``431ea83``. A via resistor of the
solve stands for a whole array, so its current is divided by the cuts of that array. The
TopMetal2 figure is the final layout's 107.0 mA shared by the eight straps of a net.

Strap width
^^^^^^^^^^^

The current density rules alone would allow a much narrower strap, so the width of 2.2 um
comes from the via arrays that it must hold:

* A TopVia1 array of 1 x 2 cuts fits in 2.2 um: two 0.42 um cuts, 0.42 um between them
  and 0.42 um of TopMetal1 enclosure on each side take 2.10 um.
* A row of five Via1 to Via4 cuts at a pitch of 0.41 um fits on the 2.2 x 0.44 um
  crossing with a rail, which gives 2.0 mA for each stack.
* A TopVia2 cut of 0.9 um with 0.5 um of enclosure takes 1.9 um, so the chip can land one
  column of cuts on every strap.

Each stack has 18 ohms (four levels of five 20 ohm cuts and two 4 ohm TopVia1 cuts). On
the layout of ``431ea83`` the average stack carried 102.2 mA over 8,131 stacks, or 12.6 uA,
and the worst 64 uA. A stack that carries 60 uA beside a large clock buffer drops 1.1 mV by
itself, which is most of the 1.21 mV that sign-off found there with the ideal feed.

Along a strap, the current of its column flows to the nearest chip feed. The busiest
``VDD`` strap of that layout (x = 666.28 um) collects 4.8 mA over 2,865 um, so
i = 1.67 uA/um, and TopMetal1 has r = 0.021 / 2.2 = 9.5 mOhm/um. Between two feeds P apart the drop is
i r P^2 / 8, and beyond the last feed, over a length L, it is i r L^2 / 2:

.. list-table::
   :header-rows: 1

   * - feed
     - drop on the strap
   * - every 360 um
     - 0.26 mV
   * - 309 um south of the lowest feed
     - 0.76 mV
   * - top and bottom edges only (P = 2,865 um)
     - 16.4 mV

The block's share of the IR limit is 1% (10.8 mV at 1.08 V), so strap drop limits the
feed pitch only at about 2,150 um, where 16.4 mV scaled by the square of the pitch meets
the share less the 1.5 mV of local drop. The chip's straps are placed much closer than that
(integration notes, Power).

Strap pitch
^^^^^^^^^^^

A rail segment between two straps of its net is 75.6 um long. On the layout of
``431ea83`` the rails hold 617,500 um of ``VDD`` in all, so they carry 0.17 uA/um on
average and 6.3 uA at each end of a segment, against the 440 uA that a 0.44 um rail may
carry. The worst rail segment
found carries 76 uA. The rail drop over half a segment is below 0.1 mV on average,
and it too is mostly local, beside the large clock buffers.

The pitch of 75.6 um (20 rows, and 157.5 sites) keeps about 8,000 stacks on each net and
5.8% of TopMetal1 for the grid. We keep it, because no layer comes near its limit and the
drop with the chip feed is within the block's share. A closer pitch would lower the stack
currents, and so the largest part of the drop, in proportion.

Measured drop
^^^^^^^^^^^^^

With the supply applied only at the crossings of the chip's TopMetal2 straps (integration
notes, Power), 200 points on ``VDD`` and 208 on ``VSS``, the sign-off IR check of the
closing run gives:

.. list-table::
   :header-rows: 1

   * - rail
     - drop, chip feed
     - worst at
     - block share
   * - ``VDD``
     - 1.42 mV, 0.12%
     - ``clkbuf_27_26_0_clk`` (476.6, 2,253.3 um)
     - 1%
   * - ``VSS``
     - 1.56 mV, 0.13%
     - ``clkbuf_30_22_0_clk`` (156.0, 2,309.9 um)
     - 1%

Both worst points lie in the product channel, between the SRAM rows. The chip feed points
are listed in the sign-off configuration under ``[power]`` and are generated by
``scripts/feed_points.py`` from the layout's TopMetal1 pin shapes. The final layout was not
solved with the supply held on the whole of every pin. On the layout of ``431ea83`` the
chip feed added only 0.27 mV to the drop of that ideal feed (1.21 to 1.48 mV on ``VDD``),
so most of the drop is local to the rails and stacks. The drop is static, at the workload's
average current. No dynamic drop was analysed.

Spare cells
-----------

The core carries spare cells so that a late functional fix can be made in metal alone. They
have no function until an ECO connects them, and the run records count them apart from the
design's cells. The sign-off figures ``placed_cells`` and ``cell_area_um2`` include them.

We divide the core into a grid of 7 columns by 10 rows, which gives tiles of 272.85 x
286.52 um. Each tile holds one group, started at the row point nearest the tile centre
that lies at least 50 um from every SRAM. That is the 10 um halo and 40 um for the group,
which is about 36 um long, so the group stays outside the halos. On the final floorplan
the four tiles of row 8 that lie over SRAMs (columns 0, 1, 2 and 6) hold none. The closing
run placed 66 groups, 660 cells and 8,862 um2, as the tile selection of run record "Spare
cells" had found on the floorplan alone, and legalisation moved no spare cell by more than
38 um.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - inputs
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_nand2_2``
     - 2
     - tied high
   * - ``sg13g2_nor2_2``
     - 2
     - tied low
   * - ``sg13g2_buf_2``
     - 1
     - tied low
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``D`` low, ``RESET_B`` high, ``CLK`` on the clock tree
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - none, they drive the group's tie nets

Every output is left open. The tie-low net has 8 loads and the tie-high net 5, which keeps
both within the library's fanout limit of 8. The gates, the tie cells and the tie nets are
marked dont_touch, so repair leaves them as they are. The flops are left free
because a dont_touch flop stops the tree builder. Their clock pins are on ``clk`` before
the tree is built, so each flop is a sink of the tree like any other register. The spare
flops are plain flops and belong to no scan chain.

The spares are added after detailed placement and before the clock tree, and only they are
legalised, so the design's own placement does not change. Run spares_n (run record "Spare
cells") was built on the floorplan before the passages between the SRAMs were opened, with
65 groups. There the spares were 650 of 185,242 placed cells (0.35%) and took 8,727 um2,
which is 0.29% of the design's cell area of 2,998,222 um2. The 65 extra clock sinks took 51
more clock buffers, and routing ended with no DRC marker. In the closing run's sign-off the
660 spares are 0.33% of the 198,089 placed cells and 0.28% of the 3,160,779 um2 of cell
area. No run of the final floorplan was made without them.

Release 1.1 takes six gates of group ``c1r9``, both inverters, both NAND gates and both NOR
gates, as given under Release 1.1. The buffer and the flop of that group stay free on its tie cells, and
the other 65 groups are untouched.

Timing plan
-----------

.. list-table::
   :header-rows: 1

   * - path
     - plan
   * - SRAM read data to read register
     - no logic, register at the pins, SRAM clock early
   * - CORDIC stage
     - two micro-rotations with prefix adders, about 4.5 ns at slow; quadrant, gain and
       rounding stages filled to match, all stages of a lane within 15% of the period
       (0.9375 ns) of the longest. In the final layout the longest stages take 5.52 ns
       (lane 0) and 5.56 ns (lane 1) at slow (``make balance`` of the closing run).
   * - multipliers (12x12, 25x16, 16x16, 32x20)
     - two or three pipeline stages
   * - direction bits and scheduler selects
     - registered and replicated, at most 32 loads per flop
   * - register-file read multiplexer to the lanes
     - one strobe for each part, registered from the round token beside the multiplexer, at
       most 20 loads; operand registered at the multiplexer output, one cycle for the wire
       to the lane
   * - lane output to register-file part
     - one write bus for each part, one AND-OR stage into the part; the clock-gate enable is
       the OR of at most four round-token taps and the part's permute and load strobes
   * - scheduler adder
     - lane magnitude to leader operand through one 23-bit add and saturation in one
       cycle, the other operand choices from flops
   * - tone input and result output
     - one register at the pins on each side
   * - raw readout and result path to the west edge
     - registered hops of at most 1 mm

Release 2.0: area recovery
--------------------------

Release 2.0 keeps the function of 1.1 bit for bit, with the same pins, clocks, corners,
two lanes and lane latency of 13, and takes area out of the units outside the lanes. Its
target is at most 126,500 synthesized cells at two lanes, the hand-off sheet's 115,000
within 10%. The solve may take at most 12,600 cycles at two lanes, 10% inside the bound of
14,000. The testbench and its cases are those of 1.1 and are not edited.

The units outside the lanes hold 98,756 of 1.1's 158,598 cells. Half their area is flops,
and most of the rest is multiplexers and multipliers built from simple gates, because the
kit has no adder cell (run record "Release 2.0: what the units outside the lanes are made
of"). The solve uses 8,487 of its 12,600 cycles, so we share the large datapaths over
time, store only the state that is live at once, and let clock gates hold registers
instead of enable multiplexers. Arithmetic stays exact: every product is the same integer,
and every rounding and saturation is applied to the same value in the same order as in
the model, which does not change.

Units
~~~~~

Rooting engine (``fpe_root``)
   * The complex multiply-accumulate forms one product every two cycles. Each multiplier
     operand is split into two 12-bit digits that pass through three 33 x 12 multipliers
     (Karatsuba form) on consecutive cycles, and a 54-bit accumulator adds the digit
     products at weights 1 and 2^11. The accumulator also forms the projector sums, with an
     initial value of 2^20, or ``8 * 2^36 + 2^20`` for ``c_0``, so that
     ``cq_k = sat20(acc >>> 21)``.
   * Horner takes 28 products an iteration instead of 29, because the product at
     ``m = 12``, ``mulz(b[14] << 3, z)``, is the one already formed for ``q`` at ``m = 13``.
   * Newton runs two tracks of two seeds. A track alternates its two seeds, so that one
     seed's division runs while the other's Horner products issue. Batch ``k`` (0 to 3)
     takes seeds ``4k`` and ``4k+1`` on one track and ``4k+2`` and ``4k+3`` on the other, and
     results leave in seed order as before. The first products of a batch issue while the
     last ones of the batch before it drain, so the batches overlap.
   * The divider makes two restoring steps a cycle for the real and then the imaginary part.
   * The eigenvectors are read through a read port of the register file, one 40-bit word a
     cycle by a 6-bit index, two cycles after the request. The 2,560-wire eigenvector bus
     and the engine's own 64:1 multiplexer go.
   * Coefficients, seeds and track state are rows behind clock gates.

First-path selector (``fpe_select``)
   The gain stage ``sat20(rnd(x22 * 636752, 20))`` becomes a serial shift-and-add on the
   CORDIC's own x adder, 20 cycles a seed, least significant bit first. The bit shifted out
   last is bit 19 of the product, so ``rnd(P, 20) = (P >> 20) + P[19]``. A seed takes about
   40 cycles, and results arrive at least 28 cycles apart.

Matrix register file (``fpe_mrf``) and sweep scheduler (``fpe_sched``)
   * The table gives each of the 192 20-bit register-file parts one fixed write bus, a
     (lane, port, role) output of a lane, for all its writes in a round. Only the 32 parts
     that both lanes write keep two. An operation whose operands do not fit the roles is
     issued swapped, ``(y, x)`` with the inverse direction, which gives ``(y', x')``
     exactly. A new table with 67-cycle rounds passes the schedule check, so the Jacobi
     steps keep their 3,755 cycles.
   * The part's clock gate is its only hold, and its enable is the OR of the round-token
     taps of its write cycles, the load strobe and the start of the solve.
   * Read multiplexers select by part (14 to 20 inputs, now 28 operations), steered by one
     registered strobe per (port, role, part) beside the multiplexer, at most 20 loads each.
   * The eigenvector identity is written at the start of the solve, not at each load.
   * The permutation between rounds stays a second source of every part. Its select is
     registered one cycle early in at least six copies, each driving at most 32 parts and
     their clock-gate enables. Writing each part's last value of a round straight into its
     permuted place would save about 6,000 more cells, but needs a table that is not found
     yet. It is the second attempt if the first synthesis misses the target.
   * The scheduler sends the MRF one copy of the 68-bit round token instead of 504
     operation strobes. Its pair arithmetic runs on one 23-bit adder per lane, shared over
     the two pairs of the lane, and its pair state is held by clock gates.

Covariance builder (``fpe_cov``)
   * Two passes over the product SRAMs, split by lag. Pass A takes lags 0, 1, 4 and 7, and
     pass B lags 2, 3, 5 and 6. Forward-backward partners have the same lag, so each entry
     lives in one pass, and pass A holds the diagonal, which gives the trace. After pass A
     the shift is known, and its 20 entries are normalized and loaded before pass B starts.
     Pass B's 16 entries are loaded at its end.
   * One complex multiplier (three 16 x 17 products) forms one product a cycle, four a
     channel in each pass. The lag-0 square uses the same multiplier.
   * Each product is held for four cycles in one of four product registers with its own
     window bits, so every accumulator slot takes it once, whatever the cycle.
   * Four accumulator columns of four slots (16 complex slots, 1,280 flops instead of
     2,560). The eight real diagonal sums share four complex slots, two in each. Every entry
     takes its terms in (path, channel) order and saturates as now.
   * The first words of the next path are read during the last frames of a path, so a pass
     has no refill gap.
   * The two partners of a forward-backward pair give one normalized value, which is
     loaded at both indices on consecutive cycles.

Tone ingest (``fpe_ingest``)
   * Both complex products take three multipliers instead of four, with 24-bit operands on
     the phasor side (Tone ingest). The rounding and ``sat16`` act on the same values as
     before.
   * The two copies of the product sums that 1.0 added for timing go, because each
     register now feeds one multiplier.
   * The pipeline keeps its six stages, so the write cycles, the drain and every
     collision keep their cycles. The bitmap and the 288th-tone hold are unchanged.

Result output (``fpe_out``)
   * The eight-word queue goes. The output stage beside the result pins holds
     ``res_data`` and one spare word. Every word carries its index (0 for the result word,
     ``1 + 72 p + n`` for raw words), and the stage takes only the index it expects next.
   * The stage returns its expected index to the read side every cycle. When the
     expected word arrives and neither register can take it, the stage also sends a
     rewind, and the read side starts again from that index. Words already in flight
     carry later indices and are dropped. The port therefore sees the words of 1.1 in
     the same order, and only their cycles under ``res_ready`` backpressure move.
   * The read side runs at most eight words ahead of the returned index. It waits while
     the spare word is full and ``res_data`` is held, and it leaves out one request each
     time the spare word fills, so that the spare word drains. A stall of one cycle then
     costs one cycle, and a longer stall costs one replay of at most eight cycles.
   * The raw word passes the return register by the raw SRAMs, a register at the west
     end of the raw channel (``readout_west_*``) and one halfway down the west side
     (``readout_hop_*``), all plain flops without enable. The round trip from a read
     request to the returned index is eight cycles, so an unstalled readout keeps one
     word a cycle.
   * The result word needs no SRAM. It enters at the return register when the report is
     taken, and reaches the port four cycles later. ``report_done`` still marks the last
     word of the report accepted at the port.

Packet decoder, slot control, top level
   The packet decoder is unchanged. Slot control moves ``report_slot`` on at
   ``report_done`` instead of ``report_take`` and keeps ``report_valid`` up until then,
   so the result word, readout flag and slot stay in place while any word of the report
   can still be read again. The output takes a report once and no other before its
   ``report_done``, so slot control no longer needs ``report_take``.

Cell budget
~~~~~~~~~~~

Budgets count cells as the whole-design synthesis counts them, with unit borders kept.
The estimates come from synthesis of sketches of the new datapaths and from counts of
their parts, and hold about 7 to 10%. The reserve covers only 3% of the reworked units, so
each unit is synthesized on its own against its line before it joins the design. If their
sum passes the target, the register file's direct writes into the permuted places are the
next attempt (about 6,000 cells), and the ingest's calibration on a shared half-rate engine
the one after it (about 1,000).

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 2.0 budget
   * - rooting engine
     - 25,899
     - 13,500
   * - matrix register file
     - 23,367
     - 18,000
   * - covariance builder
     - 20,723
     - 13,000
   * - tone ingest
     - 13,277
     - 10,500
   * - sweep scheduler
     - 6,676
     - 3,000
   * - first-path selector
     - 3,622
     - 3,000
   * - result output
     - 3,049
     - 1,500
   * - slot control, packet decoder
     - 2,143
     - 2,200
   * - two rotator lanes
     - 58,486
     - 58,500
   * - top level and SRAM read registers
     - 1,356
     - 1,400
   * - reserve
     - -
     - 1,900
   * - total
     - 158,598
     - 126,500

Cycle budget at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles from the last tone of the worst procedure of the workload run to its result word.
The measured figures are those of ``tests/step_cycles.sh``, on 1.1 and on the merged RTL of
2.0.

.. list-table::
   :header-rows: 1

   * - step
     - 1.1
     - 2.0 plan
     - 2.0 measured
   * - ingest drain and slot hand-over
     - 10
     - 10
     - 10
   * - covariance builder and register-file load
     - 1,257
     - 2,450
     - 2,381
   * - Jacobi, 8 sweeps x 7 rounds of 67 cycles, with its hand-over
     - 3,759
     - 3,759
     - 3,759
   * - eigenvalue choice and projector sums
     - 247
     - 262
     - 240
   * - Newton, 16 seeds x 6 iterations
     - 3,186
     - 5,565
     - 5,495
   * - last selection, distance, phase
     - 24
     - 96
     - 39
   * - result word to the port
     - 4
     - 8
     - 6
   * - collisions with the next procedure
     - 0 (1 refused read)
     - up to 300 (287 tones)
     - 0 (1 refused read)
   * - total
     - 8,487
     - 12,149 (12,449 with every collision)
     - 11,930

The covariance, Newton and selection lines of the plan allow for a path's refill, batch
ends and the last three seeds reaching the selector together. With every collision counted
the measured figure would be at most 12,230, which leaves 370 cycles to the 12,600 of the
target and 1,770 to the bound.

Known risks under the new structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Direction bits. The lanes do not change, so each direction bit is still registered per
  follower and adder group. The swapped operations only flip the inverse flag, one flop per
  follower as before.
* Scheduler selects into the register-file read multiplexers. The selects become one
  strobe per multiplexer, registered beside it from the round token, at most 20 loads. The
  lane outputs now drive one write bus each instead of about 28 multiplexer inputs.
* Result path to the west edge. The rooting engine and the selector are placed between the
  register file and the result pins, and the output registers beside the pins.
* New hazards. The rooting engine's interleave and reuse of the ``m = 13`` product, the
  register file's write buses and the covariance builder's product registers are each
  checked by a unit test against the model, and by assertions in the RTL.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle with its long edge west, whose core holds the cells (with
scan flops and spare cells) and the SRAMs at 63%::

   core area = (cell area + SRAM area) / 0.63,   width = sqrt(core area / 1.5)

which is how 1.0's core of 1,909.92 x 2,865.24 um follows from 2,777,237 um2 of cells and
669,653 um2 of SRAMs. At the budget of 126,500 cells and 1.0's 17.4 um2 a cell, about
2.20 mm2 of cells give a core of about 4.56 mm2, 1,745 x 2,615 um. The outline is taken
again from the area of the first synthesis of 2.0 and frozen at its RTL freeze. The RTL
froze at commit ``876a611`` with the outline of the first synthesis: core 1,740.48 x
2,611.98 um, die 1,760.64 x 2,634.66 um (4,638,700 um2), which the frozen RTL's 119,470
cells, scan flops, spares and SRAMs fill to 63.1%.

* SRAMs. A row of two 256x64 macros and a 20 um slot is 1,589 um wide, so 1.0's 80 um west
  margin and 100 um passage no longer both fit beside it. The raw rows therefore stand
  against the east core edge, and the whole free width, about 150 um, lies west of them as
  one corridor. The product rows start at the same x, so the corridor runs straight through
  all four rows, and their last macro stands against the east edge with a passage of about
  300 um west of it. Rows, orientations and the 160 um channels are as in 1.0.
* Pins keep 1.0's order, edges, pitches and layers: the tone pins within the raw channel's
  span, the result pins centred an eighth of the core height above the south edge, and
  clock, reset and scan in the middle of the south edge.
* Units are held to the data flow by placement regions that the floorplan script sets by
  query, sized from their members' cell area:

  - the tone input registers, the packet decoder and the raw write path in the raw channel,
    west, at the tone pins;
  - the ingest in the product channel, between the raw and product SRAMs, with the tie
    cells and read registers of the product and calibration SRAMs, whose pins face it;
  - the covariance builder in a band under the product SRAMs and in the passage beside
    cal1;
  - the register file in a central strip, with the scheduler at its north end and a lane
    on each side;
  - the rooting engine and the selector in the south band between the register file and
    the result pins;
  - the result output stage (``res_data``, ``res_valid`` and the spare word) within 150 um
    of the result pins;
  - the readout hop halfway down the west side in a small region of its own.

  Every region has a density bound, and the script stops when a region is fuller. At 63%
  over the whole core the SRAM band holds little logic besides its macros, so the units
  below it need 71% of their room. The register file's strip is drawn at 66% and the other
  units below the band at 72%, with a bound of 72% and a placement density of 0.76. The
  global route after the tree then overflows by 39 tracks, in the register file (run
  record "Release 2.0: floorplan and first trial", Second trial).

* The clock tree is built with the regions in place. In 1.0's trial with regions the tree
  came out with 3.4 ns of skew. The tree builder gives its buffers the region of their sinks
  only when every clock sink stands in a region. Otherwise it puts the whole tree outside
  every region, and the leaves reach into the regions over long wires. The cells outside the
  unit regions (the west column, the channels, the spare cells) therefore join a region of
  their own while the tree is built, which leaves a ring round each SRAM's halo out so that
  the buffer at its clock pin has a place, and that region is removed after the tree
  (``flow/clock_regions.tcl``). On a cut-out of 1.0's placement with one region per unit,
  this gave 74 to 90 ps of skew against 81 to 102 ps without regions and 357 to 440 ps with
  the regions alone. The spare cells, which are added after detailed placement, and the cells
  that repair adds inside a region join that region (``flow/region_members.tcl``).
  ``make clock-report`` measures skew and insertion delay at each corner.
* Spare cells are placed as in 1.0, with the same kinds in tiles scaled to the outline.

Release 1.1
-----------

Release 1.0 is commit ``131ef2f`` (tag ``v1.0``). Release 1.1, named ``tone_tag``, is its
first functional change, which makes a tagged tone a bad word (Tone ingest). It is made as a
metal-only ECO on the routed layout of 1.0 with the spare cells that 1.0 carries, so the
base layers of 1.0 are reused.

The RTL, model, testbench, cases and flow scripts of 1.0 are not changed, so make still
rebuilds the database of 1.0. The change is held as patches to the RTL, the model, the
cases and the testbench, which ``make tone-tag-sources`` applies to a copy in
``build/tone_tag/src/``. The patched RTL is synthesized on its own as the reference for
equivalence, and none of its cells enters the layout. The ECO script ``flow/tone_tag.tcl``
edits the routed database of 1.0, and the change has its own sign-off configuration with
the limits of 1.0 and a frozen table that holds it to the layout of 1.0.

The script finds the tone decode gate by query. It is ``u_pkt_dec/_0784_``, an
``sg13g2_nor3_1`` at about (580, 2,678) um, and the only gate that reads both kind bits
(``head_header[1:0]``) straight from the head register of the skid buffer. Its third
input, ``u_pkt_dec/_0048_``, is high for a channel above 71 and depends on
``head_data[54:51]`` alone, because such a channel has bit 6 set and one of bits 5 to 3.
The ECO drives that input with the OR of the channel check and the tag instead, so the
gate decodes a tone only for kind 0, a channel of at most 71 and tag 0.

.. list-table:: Spare gates of release 1.1
   :header-rows: 1

   * - gate
     - inputs
     - output net
     - high when
   * - ``spare_c1r9_nor2_0``
     - ``head_header[4]``, ``head_header[5]``
     - ``tone_tag_low45``
     - tag bits 4 and 5 are 0
   * - ``spare_c1r9_nor2_1``
     - ``head_header[6]``, ``head_header[7]``
     - ``tone_tag_low67``
     - tag bits 6 and 7 are 0
   * - ``spare_c1r9_nand2_0``
     - ``tone_tag_low45``, ``tone_tag_low67``
     - ``tone_tag_tagged``
     - the tag is not 0
   * - ``spare_c1r9_inv_0``
     - ``tone_tag_tagged``
     - ``tone_tag_untagged``
     - the tag is 0
   * - ``spare_c1r9_inv_1``
     - ``u_pkt_dec/_0048_``
     - ``tone_tag_channel_ok``
     - the channel is at most 71
   * - ``spare_c1r9_nand2_1``
     - ``tone_tag_channel_ok``, ``tone_tag_untagged``
     - ``tone_tag_not_tone``, to pin ``C`` of ``u_pkt_dec/_0784_``
     - the channel is above 71 or the tag is not 0

Group ``c1r9`` (tile column 1, row 9) has its middle at (429.2, 2,700.8) um. Of the free
groups it has the least summed distance to the six pins that it joins, 593 um, ahead of
``c2r9`` (1,163 um) and ``c0r9`` (2,234 um).

Only the 13 touched nets are routed, and every other net is held as an obstacle. Six nets
are new. Three are routed anew because they lost pins (``u_pkt_dec/_0048_`` and the tie nets
``spare_c1r9_low`` and ``spare_c1r9_high``). The four tag bits ``head_header[7:4]`` keep
their wire and get a branch to the new load. New wire lies on Metal2 and Metal3 only, and
the router reported no violation. The final DEF differs from that of 1.0 in those 13 nets
alone, with equal components, pins and supply nets.

.. list-table:: Masks of release 1.1 against 1.0
   :header-rows: 1

   * - masks
     - release 1.1
   * - Metal1, Via1, Metal2, Via2, Metal3
     - changed
   * - Metal4, Via3, Metal5, Via4, TopMetal1
     - unchanged
   * - every base layer, fill
     - unchanged

No cell is added, removed, moved or resized.

``make tone-tag-paths`` times the paths through the decode gate's channel input, the spare
gates and the tag registers on the layouts of 1.0 and 1.1, each on its own corner
extraction and read as sign-off reads it. The worst of each group is given below.

.. list-table:: Changed paths, worst slack
   :header-rows: 1

   * - paths
     - setup at slow, 1.0
     - setup at slow, 1.1
     - hold at fast, 1.0
     - hold at fast, 1.1
   * - through the channel input of ``u_pkt_dec/_0784_``
     - +1.148 ns
     - +0.465 ns
     - +0.638 ns
     - +0.567 ns
   * - from ``head_header[7:4]``
     - +1.273 ns
     - +1.220 ns
     - +0.125 ns
     - +0.145 ns

The channel check now passes two more gates and about 400 um of wire, which costs its
paths 0.68 ns. The block's worst setup path is still the read of SRAM ``u_cal1``, as in 1.0.
