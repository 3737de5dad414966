Arctangent
----------

The Givens compressor takes every phi and psi angle from ``cbf_atan``, which returns atan2(y, x)
as a fraction of a turn. The unit reduces the input to the first octant, divides the smaller
magnitude by the larger with a table reciprocal (``cbf_recip``) and one truncated product, looks
up the octant angle in a second table, and puts the angle back into its octant. Both tables are
degree-1 segment tables in the manner of the FloPoCo thesis (Pasca, ENS Lyon, 2011), evaluated
with truncated products and a fixed compensation constant. The model
``model/cbf_model/atan.py`` (``atan2_turns``) is the executable form of this section, and the RTL
is bit-exact with it.

The unit is fully pipelined and free running. It has no enable and no reset, because it holds no
control state.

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
   * - x
     - in
     - 18
     - two's complement abscissa
   * - y
     - in
     - 18
     - two's complement ordinate
   * - angle
     - out
     - 13
     - registered atan2(y, x), value angle * 2^-13 turn in [0, 1)

An input applied in cycle n gives its angle in cycle n + 4. There are four register levels, and
the first is fed straight from x and y. Angles run counter-clockwise from the positive x axis, so
(1, 0) gives 0, (0, 1) gives 2048, (-1, 0) gives 4096 and (0, -1) gives 6144. The input (0, 0)
gives 0. A first-quadrant input gives 0 to 2048, so the 9-bit index angle[12:4] can reach 128
there.

Truncated products
~~~~~~~~~~~~~~~~~~

Every product is a truncated product of unsigned integers. With a_i and b_j the bits of a and b,

    T(a, b, D) = sum over i + j >= D of a_i * b_j * 2^(i + j - D).

The partial-product bits below column D are never formed, and the kept ones are added exactly,
so T needs no rounding. Each product is followed by a fixed compensation constant, the expected
value of the omitted bits for uniform random inputs, rounded half up. For an m by n bit product
that is the sum over c < D of (number of bit pairs in column c) * 2^c / 4, divided by 2^D.

Octant reduction
~~~~~~~~~~~~~~~~

The magnitudes \|x\| and \|y\| are 18-bit unsigned (\|-2^17\| = 2^17 fits). The octant flag
``swap`` is \|y\| > \|x\|. Both magnitudes are shifted left by s = 18 - (bit length of \|x\| OR \|y\|),
which brings the leading one of the larger magnitude to bit 17 (s = 0 when both are zero). Bits 17
to 4 of the shifted larger magnitude are the divisor ``den`` and bits 17 to 4 of the smaller one
are the dividend ``num``. The four low bits are dropped, so both are truncated. Bit 13 of den is
always set (except for a zero input), so the reciprocal only uses its 13 fraction bits, and den
has the value den * 2^-13 in [1, 2). The ratio num / den lies in [0, 1].

The RTL takes s from the one's complements of x and y, which are ready before the magnitudes.
When a negative input is a power of two, that s is one too large, the shifted value reaches
bit 18, and both values are shifted back by one. The result is the same as above.

Reciprocal
~~~~~~~~~~

The segment index is i = den[12:8] (32 segments) and the offset is d = den[7:0]. The reciprocal,
in units of 2^-14, is

    q = c0[i] + T(c1[i], 255 - d, 7) + 2.

The offset enters complemented, so the slope is positive and every term adds. The table holds
c0 in 14 bits and c1 in 8 bits. The constant 2 is the compensation of the 8 by 8 bit product
with 7 columns omitted (1.50, rounded half up). The coefficients are built from the target
2^27 / (den + 1/2), which is the reciprocal at the middle of the values that truncate to den. The
slope c1 is the secant slope of the target over the segment, times 2^7, rounded half up. The
intercept c0 is then chosen over the 256 offsets of the segment: it is the midpoint of the
largest and smallest value of (target - T(c1, 255 - d, 7) - 2), rounded half up, so the error of
each segment is centred. For every den, q lies in [8193, 16379], so q needs no saturation and its
bit 13 is always one. The RTL carries only q[12:0].

Ratio
~~~~~

The ratio, in units of 2^-15, is

    r = min(T(num, q, 12) + 4, 32767).

The compensation 4 covers the omitted columns of the 14 by 14 bit product (2.75) and the bits
that the truncation of num dropped (about 1.3). The ratio saturates at 32767 because it can
reach 32778 when num = den.

Octant angle
~~~~~~~~~~~~

The segment index is j = r[14:10] (32 segments) and the offset is e = r[9:0]. The octant angle,
in units of 2^-17 turn, is

    a0 = c0[j] + T(c1[j], e, 9) + 2.

The table holds c0 in 14 bits and c1 in 9 bits. The constant 2 is the compensation of the 9 by 10
bit product with 9 columns omitted (2.00). The coefficients are built from the target
atan(r * 2^-15) / (2 pi) * 2^17 at each ratio of the segment. The slope c1 is the secant slope
times 2^9, rounded half up, and c0 centres the error of the segment as for the reciprocal. For
every r, a0 lies in [2, 16383], so a0 needs no saturation. Note that e[0] never reaches a kept
column, so the RTL does not carry bit 0 of the ratio.

The coefficients are generated by ``model/gen_atan_tables.py`` into ``rtl/cbf_recip_table.sv``,
``rtl/cbf_atan_table.sv`` and the coefficient tables document.

Octant restore and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quarter Q and the negation N follow from the signs of x and y and from swap.

.. list-table::
   :header-rows: 1

   * - x < 0
     - y < 0
     - swap
     - Q
     - N
     - Angle
   * - 0
     - 0
     - 0
     - 0
     - 0
     - a0
   * - 0
     - 0
     - 1
     - 1
     - 1
     - 1/4 - a0
   * - 1
     - 0
     - 0
     - 2
     - 1
     - 1/2 - a0
   * - 1
     - 0
     - 1
     - 1
     - 0
     - 1/4 + a0
   * - 1
     - 1
     - 0
     - 2
     - 0
     - 1/2 + a0
   * - 1
     - 1
     - 1
     - 3
     - 1
     - 3/4 - a0
   * - 0
     - 1
     - 0
     - 0
     - 1
     - 1 - a0
   * - 0
     - 1
     - 1
     - 3
     - 0
     - 3/4 + a0

So Q = {swap ? y < 0 : x < 0, swap} and N = swap XOR (x < 0) XOR (y < 0). The angle is

    angle = ((Q * 2^15 + (N ? -a0 : a0) + 8) mod 2^17) >> 4,

which rounds half up to 13 bits and wraps at one turn. For example (1, -1) gives 7168, and
(131071, -1) gives 8191.99 LSB before rounding, which wraps to 0. The input (0, 0) needs no
special case: num = 0 gives r = 4 and a0 = 4, and the angle rounds to 0. The RTL forms -a0 by
complementing c0 and every partial-product field and adding one constant in the same sum, which
gives exactly the value above.

As an example, take (x, y) = (3, 4). The shift is 15, swap is set, den = 8192 (fraction 0) and
num = 6144. Segment 0 gives q = 16379, the ratio is r = 24572 (0.74988), segment 23 gives
a0 = 13423 (0.102409 turn), and with Q = 1 and N = 1 the angle is (32768 - 13423 + 8) >> 4 = 1209.
The exact value is 1209.005.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register level
     - Work before it
     - Contents
   * - 1
     - magnitudes, compare, shift
     - both normalized magnitudes (14 bits each), swap, Q, N
   * - 2
     - swap multiplexer, reciprocal table and product (``cbf_recip``)
     - q[12:0], num, Q, N
   * - 3
     - ratio product
     - unsaturated ratio bits 15 to 1, Q, N
   * - 4
     - saturation, arctangent table and product, octant restore, rounding
     - angle

Accuracy
~~~~~~~~

The error against the double-precision atan2 of the same integer inputs was measured with
``python3 model/gen_atan_tables.py --accuracy``. The sweep takes every 2^-14 turn at ten
magnitudes from 30 to 131071, and 400,000 points with random angle and log-uniform magnitude,
563,840 points in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - largest error
     - 1.05e-4 turn (0.86 LSB, 2^-13.2 turn)
   * - mean error
     - +0.05 LSB
   * - angle differs from the correctly rounded angle
     - 10.7 % of points, always by one LSB
   * - angle[12:4] differs from floor(512 * exact angle)
     - 3.60 % of points
   * - the same for the correctly rounded angle
     - 2.97 % of points

The 9-bit index disagrees with the exact one only when the angle lies within about one LSB of an
index boundary, and then by one step. Most of these cases come from rounding to 13 bits, which
moves angles within half an LSB below a boundary onto it.
