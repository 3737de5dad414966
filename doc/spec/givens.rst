Givens compressor
-----------------

The compressor ``cbf_givens`` turns one smoothed 4x2 tone into the 80-bit angle word of the
802.11 compressed beamforming feedback for Nr = 4, Nc = 2, b_phi = 9 and b_psi = 7. It follows
the standard's decomposition: the phase of the last row of each column is removed, then the
phases phi11, phi21, phi31 of column 1 are removed from both columns, three Givens rotations
take column 1 to the first unit vector and are applied to column 2, and the same steps give
phi22, phi32, psi32 and psi42 from the rotated column 2. The unit has no feedback loop, so its
latency is free, and it accepts one tone every four cycles.

We write a_l and b_l (l = 0..3) for the elements of column 1 and column 2 (the 802.11 rows 1 to
4 are l = 0 to 3). The model ``model/cbf_model/givens.py`` (``compress(s) -> (word, saturated)``)
is the executable form of this section and the RTL matches it bit for bit.

Interface
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - clk, rst_q_n, scan_en
     - in
     - 1
     - clock, registered link reset (active low), scan shift enable
   * - sm_valid, sm_chain, sm_tone, sm_beat, sm_held, sm_sat, sm_end
     - in
     - 1, 2, 8, 2, 1, 1, 1
     - beat control from the smoother
   * - sm_data
     - in
     - 64
     - element pair, [15:0] A.I, [31:16] A.Q, [47:32] B.I, [63:48] B.Q, units of 2^-14
   * - ang_valid, ang_chain, ang_tone
     - out
     - 1, 2, 8
     - one word per tone, from flops
   * - ang_word
     - out
     - 80
     - angle word (layout below)
   * - ang_held, ang_sat, ang_end
     - out
     - 1
     - held flag, saturated flag, last word of the sounding

A tone is four beats in consecutive cycles with sm_beat = 0, 1, 2, 3 (column 1 elements 0 and
1, then 2 and 3, then column 2 likewise). Consecutive tones start at least four cycles apart.
The unit takes chain, tone, held and end from beat 3 and ORs sm_sat over the four beats.
Because the shared units are scheduled by a free-running four-cycle grid, a tone first waits
for the next grid start, so ang_valid rises for one cycle 33 to 36 cycles after beat 0 was on
sm_*. Words leave in tone order. A beat with sm_beat = 0 starts a tone only if rst_q_n is high
in that cycle. rst_q_n clears the valid pipeline and the grid phase but no datapath register,
so every tone in flight while rst_q_n is low is dropped whole. The hardware is the same at
LANES = 1 and LANES = 2: at one tone every eight cycles the units simply idle half the time.

The angle word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Bits
     - Field
   * - 8:0
     - phi11
     - 56:48
     - phi22
   * - 17:9
     - phi21
     - 65:57
     - phi32
   * - 26:18
     - phi31
     - 72:66
     - psi32
   * - 33:27
     - psi21
     - 79:73
     - psi42
   * - 40:34
     - psi31
     -
     -
   * - 47:41
     - psi41
     -
     -

Number formats
~~~~~~~~~~~~~~

Angles come from ``cbf_atan`` as 13-bit turns (value angle * 2^-13 turn). The 802.11 points are
phi = pi (k / 2^(b-1) + 1/2^b) and psi = pi (k / 2^(b+1) + 1/2^(b+2)), which for b_phi = 9 and
b_psi = 7 both place code k at the centre of the bin [k/512, (k+1)/512) turn. The code is
therefore bits 12:4 of the angle, taken modulo 2^13 for phi and clamped to 127 for psi (the
first-quadrant arctangent can reach 2048, that is code 128).

Internal values that are bounded by one in magnitude (the coefficients alpha and c, the roots
r, column 2 and the rotated rows R and w) are 15-bit two's complement in units of 2^-13, range
[-2, 2). Column 1 stays at its full 16 bits wherever it enters a product, because its small
elements set the precision of the rotation. Energies are exact unsigned integers. Every rounding
is round half up (add half an LSB, then floor), written ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``
with ``rnd(v, 0) = v``, and every value that leaves its range is saturated and sets the tone's
saturated flag.

Unit-norm input can still saturate. When the first partial energies of column 1 are only a few
LSB^2, the rounded root no longer matches the next partial norm. For example, a column 1 of
(1, 0, B, B) in LSBs gives N_0 = N_1 = 1. Then r_0 rounds up to 1 LSB of 2^-13 while the exact
r_1 is half of that, so c_1 comes out as 2 and is clamped to 16383. The rotations that use this cosine can then
clamp as well, on either output and with either sign, and the tone's angles are computed from the
clamped values. The halving of column 2 and the running energy sum cannot saturate on the
smoother's output, whose largest component is 17,378 (1.0607), because a column's energy then
stays below 2^32.

The reciprocal square root ``rsqrt(x)`` returns (y, e) with 1/sqrt(x) close to y 2^(e-31),
y in [2^15, 2^16]. Products use the short mantissa ``h = floor((y + 2) / 4)``, in [2^13, 2^14],
so that no multiplier is wider than 16 by 16 bits.

The widths were chosen against the double-precision procedure: at 2^-15 and 17 bits the
agreement is the same as at the widths above, and at 2^-12 the worst error grows from 0.14 to
0.6 step.

Column 1
~~~~~~~~

The element energies and their running sums are exact::

    n_l = I(a_l)^2 + Q(a_l)^2,  N_0 = n_0,  N_k = min(N_(k-1) + n_k, 2^32 - 1)

with the reciprocal square roots rsqrt(N_k) (k = 0..3) and rsqrt(n_k) (k = 1..3).

The phases are theta_l = atan(I(a_l), Q(a_l)) for l = 0..3. An element with n_l = 0 (l < 3)
takes theta_l = theta_3, because a zero element has phase 0 once the earlier phases are
removed. Then::

    phi_l1 = (theta_l - theta_3) mod 2^13,  l = 0, 1, 2.

The tilts psi_k1 = atan(sqrt(n_k / N_(k-1))) (k = 1, 2, 3) use the ratio of two reciprocal
roots, which needs no multiplier: tan psi_k1 = rsqrt(N_(k-1)) / rsqrt(n_k). With (y1, e1) =
rsqrt(n_k) and (y2, e2) = rsqrt(N_(k-1)) and E = max(e1, e2), the arctangent gets::

    x = rnd(y1, E - e1),  y = rnd(y2, E - e2)

A zero element (n_k = 0) gives (x, y) = (1, 0), so psi = 0.
A zero sum with a nonzero element (N_(k-1) = 0) gives (0, 1), so psi = 2048 and code 127.

The same ratio rule, written ``ratio(A, B)`` for atan(sqrt(A / B)) with rsqrt(B) as the
numerator, is used again for column 2.

Rotation coefficients
~~~~~~~~~~~~~~~~~~~~~

Rather than removing the phase of each element and rotating real numbers, we apply complex
Givens rotations to column 2 directly::

    [ w_k ]   [ c_k        -alpha_k ] [ b_k     ]
    [ R_k ] = [ conj(alpha_k)   c_k ] [ R_(k-1) ],    c_k = r_(k-1) / r_k,  alpha_k = a_k / r_k,

where r_k = sqrt(N_k) is the norm of elements 0..k of column 1 and R is the row that collects
column 2's component along column 1. The rotated row w_k differs from the 802.11 row k (after
the phase removals) only by the phase exp(j theta_k), which is subtracted from its angle, so the
results are the standard's in exact arithmetic. With (y, e) = rsqrt(N_k) and h its short
mantissa, in unit format::

    alpha_k = rnd(a_k * h, 16 - e)          (I and Q separately, a_k in units of 2^-14)
    t       = floor((N_k * 2^(2e) mod 2^32) / 2^17)
    r_k     = rnd(t * h, 13 + e)            (k = 0, 1, 2)
    c_k     = rnd(r_(k-1) * h_k, 15 - e_k)  (k = 1, 2, 3; h_k, e_k from rsqrt(N_k))

t is the 15-bit mantissa of N_k after the even normalization of the square root, taken by
truncation. Two cases are fixed: alpha_0 = 1 (8192 + j0) when n_0 = 0, and c_k = 1 when
N_k = 0 (no rotation).

Column 2 rotations
~~~~~~~~~~~~~~~~~~

Column 2 enters as B_l = rnd(b_l, 1) in unit format (saturated, so 32767 sets the flag).
Each complex output is formed from the exact products at 2^-26 and rounded once::

    R_0 = rnd(conj(alpha_0) * B_0, 13)
    w_k = rnd(c_k * B_k - alpha_k * R_(k-1), 13)       k = 1, 2, 3
    R_k = rnd(c_k * R_(k-1) + conj(alpha_k) * B_k, 13)  k = 1, 2

Real and imaginary parts are rounded and saturated separately. The hardware forms each complex
product from three multiplications, which gives the same exact sum. R_3 is not formed: its
magnitude is the part of column 2 along column 1, which the 802.11 procedure drops.

Column 2 angles
~~~~~~~~~~~~~~~

With the exact energies m_k = I(w_k)^2 + Q(w_k)^2 (below 2^29) and M = m_1 + m_2::

    psi32 = ratio(m_2, m_1),   psi42 = ratio(m_3, M)

Row 4 of column 2 is not exactly real after fixed-point rotations. We use its magnitude
sqrt(m_3) and drop its residual phase. As in the standard, the phase of column 2 is that of
b_3 at the input, beta = atan(I(b_3), Q(b_3)), taken from the full 16-bit element.

The row phases are omega_k = atan(I(w_k), Q(w_k)) for k = 1, 2, and::

    phi_k2 = (omega_k - g_k) mod 2^13,  g_k = theta_k - theta_3 + beta

with theta_k after the zero-element rule. While N_(k-1) = 0 and n_k > 0, the row carried into
the rotation is b_0 itself (alpha_0 = 1) and not b_0 exp(-j theta_3), so theta_3 is left out:
g_k = theta_k + beta. A row with m_k = 0 has phi_k2 = 0.

Degenerate inputs
~~~~~~~~~~~~~~~~~

The rules above give a defined word for every input. A zero tone gives the all-zero word. A
column 1 with leading zero elements gives psi = 127 at its first nonzero element and rotations
that swap the rows as the standard's do. When column 2 is parallel to column 1, the exact
rotated rows are zero but the fixed-point ones keep a residue of a few LSB, so psi32, psi42,
phi22 and phi32 then depend on that residue. Likewise a rotated row below 2^-14 in magnitude
rounds to zero and reports phase 0.

Accuracy
~~~~~~~~

Against the 802.11 procedure in double precision on the same quantized input (3,000 random
unitary 4x2 matrices from Gram-Schmidt of complex Gaussian columns), 3.4% of the angle fields
differ, always by one code and only where the exact angle lies within 0.14 step of a bin
boundary (about two LSB of the 13-bit arctangent). Most of this is the 13-bit rounding of the
arctangent itself, which alone accounts for about 3.1%.

Hardware
~~~~~~~~

The tone is processed as a fixed schedule with a period of four cycles, so every arithmetic
unit serves up to four operations of the same kind for each tone and picks its operands from
the grid phase alone. Tones at any spacing of four cycles or more therefore never meet on a
unit, at the cost of up to three cycles of input delay (a three-deep tap line on sm_*). Most
intermediate registers load in one phase of the grid, so they are clocked through four clock
gates, one for each phase, instead of carrying an enable each. The table counts the shared
units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Work for each tone
   * - cbf_atan
     - 3
     - theta_0..3; beta and psi_k1; omega_1, omega_2, psi32, psi42
   * - cbf_rsqrt
     - 3
     - N_0..N_3; n_1..n_3; m_1, m_2, M, m_3
   * - squarer pair
     - 2
     - n_l; m_k
   * - multiplier pair for alpha
     - 1
     - alpha_0..alpha_3
   * - multiplier for r, for c
     - 2
     - r_0..r_2; c_1..c_3
   * - rotation engine (five multipliers, three cycles)
     - 2
     - R_0, R_1, R_2; w_1, w_2, w_3

The grid phase counter drives no operand select itself. The next phase is decoded one cycle
ahead and registered in many copies, one for each group of about 15 to 30 multiplexed bits (a
byte of the input tap select, one operand of a rotation engine, one half of an arctangent
operand), so no select flop fans out to more than about 50 gates after synthesis. The copies
carry the keep attribute, which stops synthesis from merging them back into one flop.

Each multiplier has a pipeline stage to itself. Only a mantissa increment or a pre-addition of
the rotation engine comes before it in the same stage, and only the sum of the two squares of
an energy comes after it. Each rounding shift with its saturation has a stage of its own.
