Aligner
-------

The SVD engine returns each column of a steering matrix with an arbitrary phase, so two
neighbouring tones of a chain can differ by a common rotation of a whole column. The aligner
``cbf_align`` removes it before the smoother averages across tones. For every column it forms
the correlation c with the chain's reference, the previous aligned column, turns c into a unit
phasor p with the reciprocal square root, and writes the column rotated by conj(p) to the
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
     - the slot fields, 11 cycles later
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
in the aligner, which the decoder's shadow registers guarantee.

Correlation
~~~~~~~~~~~

Let v_i be the four elements of a column (12-bit I and Q, units of 2^-11) and r_i the four
elements of its reference (16-bit, units of 2^-14). The correlation is exact:

.. code-block:: text

   c.re = sum over i of (r_i.re * v_i.re + r_i.im * v_i.im)
   c.im = sum over i of (r_i.re * v_i.im - r_i.im * v_i.re)

Each product is 28 bits (units of 2^-25) and each sum 31 bits. The two beats of a column give
two partial sums, which are added on the beat-1 cycle together with the rounding constant.
The sum is rounded half up to units of 2^-12:

.. code-block:: text

   cr = floor((c + 2^12) / 2^13)          17-bit signed, each part

The squared magnitude is exact in units of 2^-24:

.. code-block:: text

   x = cr.re^2 + cr.im^2                  32-bit unsigned

ALIGN_THRESHOLD T stands for T * 2^-16 in units of |c|^2, so the column is below the threshold
when x < T * 2^8. For example, T = 32,768 holds a column whose correlation magnitude is below
0.707.

Phasor
~~~~~~

With (y, e) = rsqrt(x), 1/|c| is y * 2^(e - 19) and the phasor in units of 2^-15 is

.. code-block:: text

   s   = 16 - e                           1 to 16
   p   = floor((cr * y + 2^(s - 1)) / 2^s) each part, 17-bit signed

The product cr * y is 35 bits. The datapath shifts it right by s - 1, adds 1 and drops one more
bit, which is the same round half up. The phasor is p = (32,768, 0), that is 1, in two cases:
the first tone of a chain in the sounding (slot_first), which has no reference, and a column
whose rounded correlation is zero (x = 0). Without the second rule a zero correlation would
give p = 0 and zero the chain's column for good.

Rotation
~~~~~~~~

The aligned element is v * conj(p), rounded half up from units of 2^-26 to units of 2^-14:

.. code-block:: text

   r.re = floor((v.re * p.re + v.im * p.im + 2^11) / 2^12)
   r.im = floor((v.im * p.re - v.re * p.im + 2^11) / 2^12)

Each product is 29 bits and each sum 30 bits. The datapath uses three products per element,
k1 = p.re * (v.re + v.im), k2 = v.re * (p.re + p.im) and k3 = v.im * (p.re - p.im), with
r.re = k1 - k3 and r.im = k1 - k2. This is the same integer, so it changes no result. The sums
p.re + p.im and p.re - p.im (18 bits) are formed once per column and v.re + v.im (13 bits) one
stage ahead. With p = 1 the rotation is exact, r = 8 * v.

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

The reference of the correlation is r(t - 1) from H while n = 0 and the held-reference register
while n > 0. The register therefore always holds the chain's last accepted column, and while
the chain is in hold that is the reference it had before the hold began. L = 0 disables holding,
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
     - r(t - 1) read (reference and C)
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
Both reads of a beat are made in the slot's own cycle at the same address, one from each file,
so each file sees at most one read and one write in a cycle. No word is read that was not
written in the current sounding, because tone 0 reads nothing and tone 1 does not read r(t - 2).
Read data that is not used (for example while the held-reference register is the reference) is
never passed to an output.

Side sum
~~~~~~~~

The aligner reads r(t - 1) and r(t - 2) before r(t) overwrites the older one, so it also forms
the smoother's side sum and carries it beside the pipeline. Per element part, in units of
2^-17:

.. code-block:: text

   tone slot:   side = a * L + 8 * C
   flush slot:  side = a * L + (8 + a) * C

with C = r(t - 1), L = r(t - 2), L = C for t = 1 (and for a flush with T = 1), and side = 0 for
t = 0, which gives no smoother output. Each part is 20-bit signed and packed as
[19:0] A.re, [39:20] A.im, [59:40] B.re, [79:60] B.im.

Ranges
~~~~~~

No saturation can occur in the aligner, so none is built and al_sat is always 0. Every element
of a 12-bit input has |v_i| <= 2^11 * sqrt(2). The phasor has |p| <= 2^15 * (1 + 1.2 * 10^-4),
which covers the reciprocal square root's error and the rounding of p. Hence:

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
   * - x
     - 32,800^2 < 2^31
     - 32-bit unsigned
   * - p.re, p.im
     - 32,772
     - 17-bit signed

The model asserts each of these bounds on every value it computes.

Schedule
~~~~~~~~

The pipeline has a fixed depth and never stalls. Cycles are counted from the cycle in which
beat 0 of a column is on the slot inputs and its reads are issued. Beat 1 follows one cycle
later. Column work happens once per column, on the beat-1 cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Beat 0
     - Beat 1 and column
   * - 0
     - H reads issued, held word selected
     -
   * - 1
     - read data, reference select, eight products, side sum
     - H reads issued
   * - 2
     - beat sum kept as the partial sum
     - read data, products, side sum
   * - 3
     -
     - beat sum plus partial, rounded to cr
   * - 4
     -
     - x = cr.re^2 + cr.im^2
   * - 5
     -
     - threshold, hold decision and count, rsqrt stage 1
   * - 6, 7
     -
     - rsqrt stages 2 and 3
   * - 8
     -
     - cr * y
   * - 9
     - v.re + v.im
     - shift and round to p, p sums
   * - 10
     - rotation and rounding
     - v.re + v.im
   * - 11
     - al_* out, H write, held-reference load
     - rotation and rounding
   * - 12
     -
     - al_* out, H write, held-reference load

A column's last write therefore lands 12 cycles after its first read, within the limit of 16
from the statement of work, section 4. The decoder never starts a slot of the same chain sooner
than 16 cycles after the previous one, so the next reads of these words come in cycles 16 and 17
at the earliest, after both writes. The held-reference register and the hold count are written
in cycles 11 and 5 and read in cycle 0 of the chain's next slot. A decoder that issued a column's
two beats in cycles that are not consecutive would break the column sum, so the four beats of a
slot must come in consecutive cycles, at LANES = 1 as at LANES = 2.

The depth of 12 leaves four cycles spare against the limit. Registering the read data before
the products, or splitting a multiplier over two stages, each costs one of them.

Loop checks
~~~~~~~~~~~

Three immediate assertions in ``cbf_align`` guard the loop. ``loop_depth`` keeps a record of
every column's first read (chain, column and tone) for 16 cycles and fails when a column's last
write finds no such record. ``h0_collision`` and ``h1_collision`` fail when a file reads the word
that is being written in the same cycle. A copy of the aligner with the write delayed by five
cycles (last write 17 cycles after the first read) fails all three, and with a delay of four
(16 cycles) passes.

Reset
~~~~~

rst_q_n clears the valid and flag bits of the pipeline, the hold counts and the loop-check
record. Beats in flight are dropped and their H writes do not happen. The datapath, the
held-reference registers and H keep their contents, which is safe because the decoder is reset
with the aligner and the next sounding starts with first tones, which read nothing.
