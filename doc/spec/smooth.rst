Smoother
--------

The smoother ``cbf_smooth`` averages each aligned column with the same column of its two
neighbouring tones and scales the result back to unit norm. For tone t - 1 it forms
s = a*r(t-2) + r(t-1) + a*r(t) with the weight a = SMOOTH_WEIGHT / 8, so it can only produce
a tone once the aligner has delivered the tone after it. The aligner already supplies the
exact partial sum of the two older tones (``al_side``). The smoother adds a*r(t), takes the
energy of each column, asks its reciprocal square root (``cbf_rsqrt``) for 1/sqrt of it, and
multiplies every component by the result. The model ``cbf_model.smooth.smooth_tone`` is the
executable form of this section.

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
four cycles. Beat k of the output appears exactly 10 cycles after beat k of the slot. The
table follows one column, counted from the cycle in which its first beat is on the ``al_*``
inputs. The second column of the slot follows two cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0, 1
     - the beats are taken into the input registers
   * - 1, 2
     - smoothed sum, rounding and clamp of the four components of each beat
   * - 2, 3
     - squares of the four components, added into the column energy in carry-save form
   * - 4
     - final addition of the energy, then x held for two cycles
   * - 5 to 7
     - reciprocal square root, and the exponent found from x beside it
   * - 7, 8
     - shift by e - 2 as the values leave the delay line
   * - 8, 9
     - clamp of y and the partial products, reduced to carry-save form
   * - 9, 10
     - final sum into the output registers, so the beats leave in cycles 10 and 11

The scaled components wait in a delay line from the squares to the shift. The aligner's
outputs come from the far side of the macro, so they go straight into registers. After that
each stage holds at most one carry-propagate addition or one reduction of partial products,
which fits the budget of about 700 ps of logic per stage at the slow corner. The partial
products of the squares and the running energy are kept in carry-save form modulo 2^35 until
the final addition, which is exact because N is below 2^35.

At LANES = 1 it handles one element a cycle. The slots must then start at least 8 cycles
apart, and their four beats still arrive in consecutive cycles. Each slot is kept in a
four-entry buffer after the clamp, and the squares and products work on one element a cycle.
Output beat k leaves while element 4 + k of the slot is at the final sum, so only the first
seven results are kept, in four registers, and element 7 goes straight to the output. Beat k
of the output appears exactly 18 cycles after beat k of the slot.

The chain, tone index and flags of an output tone are the same on its four beats, so they are
kept once per slot in a four-entry tag file, written on beat 0 of the slot and read as the
slot reaches the products.

Assertions in the RTL check the slot timing that the pipeline relies on: the four beats of a
slot come in consecutive cycles, at LANES = 1 a slot starts at least 8 cycles after the
previous one, and the tag file never holds more than four tones.

Arithmetic
~~~~~~~~~~

Every step works on each I and Q component on its own, except the column energy. The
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
     - x = floor((N + 8) / 16)
     - 31 bits unsigned
   * - reciprocal
     - (y, e) = rsqrt(x), then y' = min(y, 65535)
     - 16 bits, 4 bits
   * - shifted component
     - t = floor(v * 2^e / 4)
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

Since 1/sqrt(N) is close to y * 2^(e - 33), the output o = t * y' * 2^-17 is the component
divided by the column norm in units of 2^-14. The shift is exact whenever e >= 2, which
holds for every column with N < 2^32 and so for every column of unit-norm tones. The
reciprocal looks only at the top 16 bits of x, so the division of N by 16 costs nothing
except for columns far shorter than unit norm.

The product is that of a truncated multiplier. All floor divisions are round half up, and
the rounding constant of the output is part of the multiplier's sum. The partial-product
array has the bits t_i * y'_j of the two's complement t (17 bits) and y' (16 bits), with the
sign row of t in Baugh-Wooley form. Every bit of weight below 2^14 is dropped, so

.. code-block:: text

   D = sum over i < 14 of t_i * (y' mod 2^(14 - i)) * 2^i

where t_i is bit i of t modulo 2^17. The constant 2^15 compensates the mean of D. The
output is rounded to 16 bits once, at the end.

No step after the clamp can overflow. Because v^2 <= N < 16 * (x + 1) and the even
normalization of the reciprocal gives (x + 1) * 4^e <= 2^32, ``|v| * 2^e < 2^18`` and
``|t| <= 65535``. Then ``|P| < 2^32``, so the output always fits 16 bits without a clamp.

On random unit-norm tones the output differs from the exact s divided by its norm by at most 1.9 LSB
(0.45 LSB rms) at every weight, and the norm of an output column is within 1.3e-4 of 1.

Saturation
~~~~~~~~~~

The smoother saturates in one place, the clamp of the scaled sum. The clamp is never reached
while the three tones have unit-norm columns, because then ``|v| <= 2.75 * 2^14``. A column with a
clamped component is still scaled to unit norm, but its direction is changed. The saturated
flag of a tone is set by a clamp in either column and by ``al_sat`` of the tone itself, which
was recorded when its slot passed.

Flags
~~~~~

The smoother keeps two flags for each chain, from the slot of the chain's previous tone: the
OR of ``al_held`` and the OR of ``al_sat`` over that slot's four beats. ``sm_held`` of an output
tone is the first of these and is the same on its four beats. ``sm_sat`` is cumulative within
the tone, and the fourth beat always carries the tone's complete flag. At LANES = 2, beats 0
and 1 carry ``al_sat`` of the tone and the clamps of column 0, and beats 2 and 3 add the clamps
of column 1. At LANES = 1 all four beats carry the complete flag. ``sm_end`` is set on the four
beats of the tone produced by the last flush slot of the sounding (the slot with ``al_end``).
The stored flags need no reset, because the slot of tone 0 writes them before any output
reads them.

Special cases
~~~~~~~~~~~~~

A column whose scaled sum is zero in every component has N = 0, and the reciprocal square
root then returns y = 65536 and e = 15. The column comes out as zero, with no flag, because
every t is zero and the rounding constant stays below half an output LSB. The Givens stage
must therefore accept a zero column. A column with 0 < N < 8 also gives x = 0, which the
reciprocal treats like x = 1, so it comes out as if N were 16. For example, a column with a
single component of 1 LSB gives 4096 in that component. Such columns, with a norm below 2^-12,
are the only ones other than zero that do not come out at unit norm.

SMOOTH_WEIGHT = 0 disables the side taps, so s = 8*C and v = C exactly. The column is still
renormalized, so the smoother is not an exact pass-through. An aligned column is of unit norm
only within its own rounding, and on random unit-norm tones about one output component in
five differs from C by 1 LSB, never by more.

Reset
~~~~~

``rst_q_n`` clears the valid bits of the pipeline, the LANES = 1 sequencer and the pointers
of the tag file, so nothing that was in the pipeline when the reset was registered reaches
the outputs. It clears none of the data registers or the stored flags.
