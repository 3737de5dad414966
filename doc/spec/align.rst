Aligner
-------

The SVD engine returns each column of a steering matrix with an arbitrary phase, so two
neighbouring tones of a chain can differ by a common rotation of a whole column. The aligner
``cbf_align`` removes it before the smoother averages across tones. For every column it forms
the correlation c with the chain's reference, the last accepted aligned column, turns c into a
unit phasor p with the reciprocal square root, and writes the column rotated by conj(p) to the
register file H[t mod 2]. When the correlation is too weak the tone is held: its rotated
column is still written, but the chain keeps its old reference for the next tone. The model
``cbf_model.align`` is the executable form of this section.

Interface
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - clk
     - in
     - 1
     - core clock
   * - rst_q_n
     - in
     - 1
     - registered link reset, active low
   * - scan_en
     - in
     - 1
     - test enable of the held-reference clock gates
   * - cfg_threshold
     - in
     - 16
     - ALIGN_THRESHOLD, T
   * - cfg_hold_limit
     - in
     - 3
     - HOLD_LIMIT, L
   * - cfg_weight
     - in
     - 3
     - SMOOTH_WEIGHT, a
   * - slot_valid, slot_chain, slot_tone, slot_beat, slot_data, slot_first, slot_flush, slot_end
     - in
     - 1, 2, 8, 2, 48, 1, 1, 1
     - slot stream from the decoder
   * - al_valid, al_chain, al_tone, al_beat, al_first, al_flush, al_end
     - out
     - 1, 2, 8, 2, 1, 1, 1
     - the slot fields, 14 cycles later
   * - al_held
     - out
     - 1
     - this beat's column was held
   * - al_sat
     - out
     - 1
     - always 0 (see Ranges)
   * - al_cur
     - out
     - 64
     - aligned word r(t), unused on a flush slot
   * - al_side
     - out
     - 80
     - side sum for the smoother

Every output comes from a flop. The configuration inputs must not change while a sounding is
in the aligner, which the decoder's shadow registers guarantee. The aligner registers them once
before use, so that their fanout does not load the ports.

Correlation
~~~~~~~~~~~

Let v_i be the four elements of a column (12-bit I and Q, units of 2^-11) and r_i the four
elements of its reference (16-bit, units of 2^-14). The correlation is exact:

.. code-block:: text

   c.re = sum over i of (r_i.re * v_i.re + r_i.im * v_i.im)
   c.im = sum over i of (r_i.re * v_i.im - r_i.im * v_i.re)

The datapath uses three products per element, k1 = v.re (r.re - r.im), k2 = r.re (v.im - v.re)
and k3 = r.im (v.re + v.im), with c.re = k1 + k3 and c.im = k1 + k2 summed over the elements.
These are the same integers. The operand sums are formed when the reference is read, each product
is 28 bits (units of 2^-25) and each column sum 31 bits. Beat 0 adds the rounding constant to its
partial sum, and beat 1 adds that partial sum to its own in the same adder tree. The sum is
rounded half up to units of 2^-12:

.. code-block:: text

   cr = floor((c + 2^12) / 2^13)          17-bit signed, each part

The squared magnitude is exact in units of 2^-24:

.. code-block:: text

   x = cr.re^2 + cr.im^2                  32-bit unsigned

One squarer serves both parts, c.re first and c.im one cycle later. It works on the one's
complement m of a part with sign s, for which the square is m^2 + s (2m + 1), and forms m^2 from
the distinct bit products only (m_i m_j for i < j, doubled, plus m_i on the diagonal). The rows
of the low and the high eight bits of m are summed apart, and the four partial squares are added
in the next stage.

ALIGN_THRESHOLD T stands for T * 2^-16 in units of \|c\|^2, so the column is below the threshold
when x < T * 2^8. For example, T = 32,768 holds a column whose correlation magnitude is below
0.707.

Phasor
~~~~~~

With (y, e) = rsqrt(x), 1/\|c\| is y * 2^(e - 19) and the phasor in units of 2^-15 is

.. code-block:: text

   s   = 16 - e                           1 to 16
   p   = floor((cr * y + 2^(s - 1)) / 2^s) each part, 17-bit signed

Multiplying the numerator and the denominator by 2^e gives the same integer as

.. code-block:: text

   p   = floor((cr * 2^e * y + 2^15) / 2^16)

which the datapath uses, so no shifter follows the product. The exponent e is found from x in
the aligner by the same count of leading zero bit pairs as in the reciprocal square root, and cr
is shifted left by e while y is being computed. The shifted value stays within 17 bits, because
cr.re^2 * 4^e <= x * 4^e < 2^32. The product is formed as two partial products, one for the low
eight bits of cr * 2^e (unsigned) and one for the high nine bits (signed), which are added with
the rounding constant in the next stage. For example, cr = (30, 10) gives x = 1,000 and e = 11,
so the parts become 61,440 and 20,480 before the product. The phasor is p = (32,768, 0), that is 1, in two cases:
the first tone of a chain in the sounding (slot_first), which has no reference, and a column
whose rounded correlation is zero (x = 0). Without the second rule a zero correlation would
give p = 0 and zero the chain's column for good.

Rotation
~~~~~~~~

The aligned element is v * conj(p), rounded half up from units of 2^-26 to units of 2^-14:

.. code-block:: text

   r.re = floor((v.re * p.re + v.im * p.im + 2^11) / 2^12)
   r.im = floor((v.im * p.re - v.re * p.im + 2^11) / 2^12)

Each product is 29 bits and each sum 30 bits. The datapath forms every product v * p.part as
two partial products, with the low six bits of v unsigned and the high six bits signed, so that
v * p.part = (v.high * p.part) * 2^6 + v.low * p.part. The eight partial products of an element
are added with the rounding constant in the next stage, modulo 2^28, which keeps bits 27 to 12
exact. With p = 1 the rotation is exact, r = 8 * v.

Hold rule
~~~~~~~~~

Each chain and column has a hold count n (3 bits) and a held-reference register of one column
(four elements of 32 bits). For a tone column that is not the chain's first:

.. list-table::
   :header-rows: 1

   * - Condition
     - Held
     - Next n
     - Held-reference register
   * - x >= T * 2^8
     - no
     - 0
     - loaded with r(t)
   * - x < T * 2^8 and n < L
     - yes
     - n + 1
     - unchanged
   * - x < T * 2^8 and n = L
     - no
     - 0
     - loaded with r(t)

The reference of the correlation is r(t - 1) while n = 0 and the held-reference register while
n > 0. The register always holds the chain's last accepted column, and while the chain is in hold
that is the reference it had before the hold began. While n = 0 the previous column was accepted
and therefore loaded into the register, so the register equals r(t - 1) then as well. The
datapath reads the reference from the register in every case, and H is read only for the side
sum. L = 0 disables holding,
and after L held tones in a row the next column is accepted whatever its correlation. The first
tone of a chain is never held, sets n = 0 and loads the register. Held or not, every column is
rotated, written to H and sent to the smoother, and al_held is set on both beats of a held
column. The tone's held flag is the OR of its two columns. A flush slot changes neither n nor
the register.

Example: L = 2, T = 40,000 and tones 10 to 13 of chain 1 correlate below the threshold. Tones 10
and 11 are held and aligned against r(9). Tone 12 is accepted because n = 2, aligned against
r(9) as well, and becomes the reference of tone 13 (n = 0).

Register files
~~~~~~~~~~~~~~

H0 and H1 are two ``cbf_regfile`` instances (u_h0, u_h1). Tone t of a chain writes H[t mod 2]
and finds r(t - 1) in the other file. A word holds one beat and its address is
{2'b00, chain, column, beat}, so each file uses words 0 to 15.

.. list-table::
   :header-rows: 1

   * - Slot
     - r(t - 1) read (C)
     - r(t - 2) read (L)
     - Write of r(t)
   * - tone, t = 0 (slot_first)
     - none
     - none
     - H[0]
   * - tone, t = 1
     - H[0]
     - none, C stands in
     - H[1]
   * - tone, t >= 2
     - H[(t - 1) mod 2]
     - H[t mod 2]
     - H[t mod 2]
   * - flush, T tones received
     - H[(T - 1) mod 2]
     - H[T mod 2], none for T = 1
     - none

The parity comes from slot_tone[0], which for a flush slot with T = 256 is 0 as it should be.
Both reads of a beat are made at the same address, one from each file, ten cycles after the
beat's slot cycle and four cycles before its own write (see Schedule). Every beat reads in the same stage, so
each file sees at most one read and one write in a cycle. No word is read that was not
written in the current sounding, because tone 0 reads nothing and tone 1 does not read r(t - 2).
Read data that is not used (the left word of tone 1) is never passed to an output.

Side sum
~~~~~~~~

The aligner reads r(t - 1) and r(t - 2) before r(t) overwrites the older one, so it also forms
the smoother's side sum, which leaves with the beat. Per element part, in units of 2^-17:

.. code-block:: text

   tone slot:   side = a * L + 8 * C
   flush slot:  side = a * L + (8 + a) * C

with C = r(t - 1), L = r(t - 2), L = C for t = 1 (and for a flush with T = 1), and side = 0 for
t = 0, which gives no smoother output. The datapath forms L + f * C first (17 bits, f = 1 on a
flush slot) and a * (L + f * C) + 8 * C in the next stage, which is the same integer. Each part
is 20-bit signed and packed as [19:0] A.re, [39:20] A.im, [59:40] B.re, [79:60] B.im.

Ranges
~~~~~~

No saturation can occur in the aligner, so none is built and al_sat is always 0. Every element
of a 12-bit input has \|v_i\| <= 2^11 * sqrt(2). The phasor has \|p\| <= 2^15 * (1 + 1.2 * 10^-4),
which covers the reciprocal square root's error and the rounding of p. The reference is always an
aligned column. Hence:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Format
   * - r.re, r.im
     - 23,174
     - 16-bit signed, limit 32,767
   * - side part
     - 22 * 23,174 = 509,828
     - 20-bit signed, limit 524,287
   * - \|cr\|
     - 4 * 1.4145 * 1.4143 * 2^12 + 1 < 32,800
     - 17-bit signed parts
   * - k1, k2, k3
     - 4,096 * 23,174 < 2^27
     - 28-bit signed
   * - x
     - 32,800^2 < 2^31
     - 32-bit unsigned
   * - cr * 2^e
     - below 2^16
     - 17-bit signed
   * - p.re, p.im
     - 32,772
     - 17-bit signed

The model asserts each of these bounds on every value it computes.

Schedule
~~~~~~~~

The pipeline has a fixed depth and never stalls. Cycles are counted from the cycle in which
beat 0 of a column is on the slot inputs and its reference is read. Beat 1 follows one cycle
later, and the work done once per column happens while beat 1 passes, so beat 0 reaches every
column result one cycle after it is formed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Beat 0
     - Beat 1 and column
   * - 0
     - reference read from the held-reference register, operand sums
     -
   * - 1
     - three correlation products per element
     - reference read, operand sums
   * - 2
     - partial sum with the rounding constant
     - products
   * - 3
     -
     - column sum, rounded to cr
   * - 4
     -
     - square of cr.re, as two halves
   * - 5
     -
     - square of cr.im, as two halves
   * - 6
     -
     - x, the sum of the four partial squares
   * - 7
     -
     - threshold, hold decision and count, exponent e, rsqrt stage 1
   * - 8
     -
     - rsqrt stage 2
   * - 9
     -
     - rsqrt stage 3, cr shifted left by e
   * - 10
     - H reads issued
     - partial products of cr * 2^e * y
   * - 11
     - read data registered
     - p, rounded, loaded for both beats, H reads issued
   * - 12
     - rotation partial products, L + f * C
     - read data registered
   * - 13
     - rotation sums and rounding, side sum
     - rotation partial products, L + f * C
   * - 14
     - al_* out, H write, held-reference load
     - rotation sums and rounding, side sum
   * - 15
     -
     - al_* out, H write, held-reference load

A column's last write therefore lands 15 cycles after its first read, within the limit of 16
from the statement of work, section 4. The decoder never starts a slot of the same chain sooner
than 16 cycles after the previous one, so the next reference reads of these columns come in
cycles 16 and 17 at the earliest, after both loads of the held-reference register. The hold
count is written in cycle 7 and read in cycle 7 of the chain's next slot. A decoder that issued a
column's two beats in cycles that are not consecutive would break the column sum and the shared
squarer, so the four beats of a slot must come in consecutive cycles, at LANES = 1 as at
LANES = 2.

The depth of 15 leaves one cycle spare against the limit. Sharing the squarer over the column's
two cycles costs one cycle of depth and saves a second squarer.

Loop checks
~~~~~~~~~~~

Three immediate assertions in ``cbf_align`` guard the loop. ``loop_depth`` keeps a record of
every column's reference read (chain, column and tone) for 16 cycles and fails when a column's
last write finds no such record. ``h0_collision`` and ``h1_collision`` fail when a file reads the
word that is being written in the same cycle. A copy of the aligner with the writes delayed by
two cycles (last write 17 cycles after the first read) fails ``loop_depth``, and with a delay of
one (16 cycles) passes. The late reads of H keep the collision checks quiet in both copies,
because a beat always reads before its own write and slots of a chain are 16 cycles apart.
Every flop holds a random value until the first reset, so the checks start only once rst_q_n
has been low.

Reset
~~~~~

rst_q_n clears the valid and flag bits of the pipeline, the hold counts and the loop-check
record. Beats in flight are dropped and their H writes do not happen. The datapath, the
held-reference registers and H keep their contents, which is safe because the decoder is reset
with the aligner and the next sounding starts with first tones, which use neither H nor the
held-reference register.
