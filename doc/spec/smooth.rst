Smoother
--------

The smoother ``cbf_smooth`` averages each aligned column with the same column of its two
neighbouring tones and scales the result back to unit norm. For tone t - 1 it forms
s = a*r(t-2) + r(t-1) + a*r(t) with the weight a = SMOOTH_WEIGHT / 8, so it can only produce
a tone once the aligner has delivered the tone after it. The aligner already supplies the
exact partial sum of the two older tones (``al_side``), and the smoother adds a*r(t), takes the
column energy, asks the shared reciprocal square root for 1/sqrt of it and multiplies every
component by the result. The model ``cbf_model.smooth.smooth_tone`` is the executable form
of this section.

Ports
~~~~~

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
     - test enable of the clock gates
   * - cfg_weight
     - in
     - 3
     - SMOOTH_WEIGHT shadow register, a in eighths
   * - al_valid, al_chain, al_tone, al_beat, al_first, al_flush, al_end, al_held, al_sat
     - in
     - 1, 2, 8, 2, 1, 1, 1, 1, 1
     - aligner beat and its slot
   * - al_cur
     - in
     - 64
     - r(t), two elements at 16-bit I and Q (unused on a flush slot)
   * - al_side
     - in
     - 80
     - side sum, two elements at 20-bit I and Q in units of 2^-17
   * - sm_valid, sm_chain, sm_tone, sm_beat
     - out
     - 1, 2, 8, 2
     - output beat, chain, index of the smoothed tone, {column, beat}
   * - sm_data
     - out
     - 64
     - two unit-norm elements, 16-bit I and Q at 2^-14, packed like an H word
   * - sm_held, sm_sat, sm_end
     - out
     - 1, 1, 1
     - tone flags and the end of the sounding

Every output is driven from a flop.

Operation
~~~~~~~~~

Each slot of the aligner is four beats in consecutive cycles (column 0 beat 0, column 0
beat 1, column 1 beat 0, column 1 beat 1). A tone slot for tone t of a chain produces the
smoothed tone t - 1 of that chain, and the flush slot of a chain produces its last tone. The
slot of tone 0 (``al_first``) produces nothing. The output tone is again four beats in
consecutive cycles in the same order, with ``sm_tone`` = ``al_tone`` - 1 modulo 256, so the
flush slot of a chain that received 256 tones (``al_tone`` = 0) gives tone 255.

At LANES = 2 the smoother handles one beat (two elements) a cycle and accepts a slot every
four cycles. Beat k of the output appears exactly 9 cycles after beat k of the slot. At
LANES = 1 it handles one element a cycle. The slots must then start at least 8 cycles apart,
their four beats still arrive in consecutive cycles and are buffered, and beat k of the
output appears exactly 18 cycles after beat k of the slot.

Arithmetic
~~~~~~~~~~

All steps work on each I and Q component on its own, except the column energy. The
integers below are the values on the wires, and the unit is given where it matters.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Width
   * - smoothed sum
     - s = side + a * R on a tone slot, s = side on a flush slot (units of 2^-17)
     - 21 bits signed, exact
   * - scaled sum
     - v = floor((s + 4) / 8), clamped to [-65535, 65535] (units of 2^-14)
     - 17 bits signed
   * - column energy
     - N = sum of v^2 over the eight components of the column, exact
     - 35 bits unsigned
   * - argument
     - x = min(N, 2^32 - 1)
     - 32 bits unsigned
   * - reciprocal
     - (y, e) = rsqrt(x), then y' = min(y, 65535)
     - 16 bits, 4 bits
   * - shifted component
     - t = v * 2^e, exact
     - 17 bits signed
   * - product
     - P = t * y' - D + 2^15 (see below)
     - 33 bits signed
   * - output
     - o = floor((P + 2^16) / 2^17)
     - 16 bits signed

Here side and R are the ``al_side`` and ``al_cur`` components and a is ``cfg_weight``. With
L = r(t-2), C = r(t-1) and R = r(t), the aligner gives side = a*L + 8*C, and on a flush slot
side = a*L + 8*C + a*C. For tone 1 it has already replaced L by C. The smoothed sum is
therefore s = a*L + 8*C + a*R with both substitutions, which is how the model computes it
from the three tones. The side sum fits its 20 bits because an aligned element is never
larger than sqrt(2) in magnitude.

The product is that of a truncated multiplier. Both floor divisions are round half up, and
the rounding constant of the output is part of the multiplier's sum. The partial-product
array has the bits t_i * y'_j of the two's complement t (17 bits) and y' (16 bits), with the
sign row of t in Baugh-Wooley form. Every bit of weight below 2^14 is dropped, so

.. code-block:: text

   D = sum over i < 14 of t_i * (y' mod 2^(14 - i)) * 2^i

where t_i is bit i of t modulo 2^17. The constant 2^15 compensates the mean of D. The
output is rounded to 16 bits once, at the end.

The energy gives 1/sqrt(N) = y * 2^(e - 31) and so o = t * y' * 2^-17 is the component
divided by the column norm in units of 2^-14. The shift t = v * 2^e never overflows,
because v^2 <= x < 2^32 / 4^e. For the same reason |t| <= 65535, so |P| < 2^32 and the
output always fits 16 bits without a clamp.

On random unit-norm tones the output differs from the exact s / |s| by at most 1.6 LSB
(0.44 LSB rms) for every weight, and the norm of an output column is within 1.3e-4 of 1.

Saturation
~~~~~~~~~~

The smoother can saturate in two places, the clamp of the scaled sum and the clamp of the
argument. Neither is reached while the three tones have unit-norm columns, because then
|v| <= 2.75 * 2^14 and N < 2^31. The saturated flag of a tone is set by any of these events in
either column, and by ``al_sat`` of the tone itself, which was recorded when its slot passed.
A clamped argument gives an output column that is too short, and the flag marks it.

Flags
~~~~~

The smoother keeps two flags for each chain, from the slot of the chain's previous tone: the
OR of ``al_held`` and the OR of ``al_sat`` over that slot's four beats. ``sm_held`` of an output
tone is the first of these and is the same on its four beats. ``sm_sat`` is cumulative within
the tone. Beats 0 and 1 carry ``al_sat`` of the tone and the events of column 0, and beats 2
and 3 add those of column 1, so the fourth beat holds the tone's complete flag. ``sm_end`` is
set on the four beats of the tone produced by the last flush slot of the sounding (the slot
with ``al_end``). The stored flags need no reset, because the slot of tone 0 writes them before
any output reads them.

Special cases
~~~~~~~~~~~~~

A column whose scaled sum is zero in every component has N = 0, and the reciprocal square
root then returns y = 65536 and e = 15. The column comes out as zero, with no flag, because
every t is zero and the rounding constant stays below half an output LSB. This is the only
case in which an output column is not of unit norm. A column with a small but nonzero energy
is still scaled exactly, since x is not shifted. For example, a column with one component of
1 LSB and all others zero gives 16384 in that component.

SMOOTH_WEIGHT = 0 disables the side taps, so s = 8*C and v = C exactly. The column is still
renormalized, so the smoother is not an exact pass-through. An aligned column is of unit norm
only within its own rounding, and on random unit-norm tones about one output component in
five differs from C by 1 LSB, never by more.

Reset
~~~~~

``rst_q_n`` clears the valid bits of the pipeline and the LANES = 1 sequencers, so the
smoother emits nothing after the cycle in which the reset is registered. It clears none of
the data registers or the stored flags.
