Reciprocal square root
----------------------

The aligner and the smoother share one reciprocal square root, ``cbf_rsqrt``. It takes an
unsigned 32-bit integer x and returns a mantissa y and an exponent e such that
1/sqrt(x) is close to y * 2^(e - 31). The unit is a table of degree-2 polynomials in the
manner of the FloPoCo thesis (Pasca, ENS Lyon, 2011): x is normalised by an even shift, the
top six bits of the mantissa pick a segment, and the polynomial is evaluated by Horner's rule
with truncated products. It is free running with no enable, and y and e appear from flops
exactly three cycles after x. The model ``cbf_model.rsqrt.rsqrt`` is its executable form.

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
     - 32
     - unsigned argument
   * - y
     - out
     - 17
     - mantissa, value y * 2^-15, in [1, 2]
   * - e
     - out
     - 4
     - exponent, 0 to 15

Normalisation
~~~~~~~~~~~~~

The exponent e is the number of leading zero bit pairs of x, at most 15, and the shift is
s = 2e. The datapath finds each bit of e from zero flags of x itself (its upper half, bytes,
nibbles and bit pairs), the flag for each bit chosen by the bits above it, and then shifts x once
by 2e. After the shift, bit 31 or bit 30 of (x << s) is set for every x > 0. The mantissa
m = (x << s) >> 16 is 16 bits wide, lies in [2^14, 2^16) and stands for m * 2^-16 in
[1/4, 1). The low 16 bits of (x << s) are dropped. Because 1/sqrt(x) = 1/sqrt(m * 2^-16) *
2^(e - 16), the polynomial only has to cover 1/sqrt(M) for M in [1/4, 1), whose values lie in
(1, 2].

The segment is m[15:10] and the offset d = m[9:0] is taken as d * 2^-10 within the segment.
Segments 16 to 63 carry fitted coefficients. Segments 0 to 15 are reached only by x = 0,
which has e = 15 and m = 0.

Polynomial
~~~~~~~~~~

The slope of 1/sqrt(M) is negative, so the table stores it as a positive magnitude b1 and
every quantity in the datapath is unsigned. With a0, b1 and a2 in units of 2^-19:

.. code-block:: text

   q1 = floor(d * a2 / 2^10)
   t1 = b1 - q1
   t2 = floor(d * t1 / 2^10)
   p  = a0 - t2 + K
   y  = floor((p + 8) / 2^4)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
     - Note
   * - d
     - 10
     - 2^-10
     - m[9:0]
   * - a2
     - 11
     - 2^-19
     - at most 1,423
   * - d * a2
     - 21
     - 2^-29
     - exact product
   * - q1
     - 11
     - 2^-19
     - bits 20 to 10 of the product (truncated)
   * - b1
     - 15
     - 2^-19
     - 4,194 to 32,726
   * - t1
     - 15
     - 2^-19
     - never negative, because q1 < a2 < b1
   * - d * t1
     - 25
     - 2^-29
     - exact product
   * - t2
     - 15
     - 2^-19
     - bits 24 to 10 of the product (truncated)
   * - a0
     - 20
     - 2^-19
     - 528,433 to 1,048,574
   * - K
     - constant
     - 2^-19
     - compensation constant, -1
   * - p + 8
     - 21
     - 2^-19
     - a0 - t2 + 7
   * - y
     - 17
     - 2^-15
     - bits 20 to 4 of p + 8

The final step is round half up from 2^-19 to 2^-15. To give each stage a single
carry-propagate adder, the datapath folds each truncation into the sum that follows it, which
changes no result:

.. code-block:: text

   t1 = floor((b1 * 2^10 + 1023 - d * a2) / 2^10)
   y  = floor((a0 * 2^10 + 8191 - d * t1) / 2^14)

Each product is written as ten rows, row j being a2 (or t1) shifted left by j where bit j of d
is set, and the rows are subtracted in the same adder tree as the constant terms. Synthesis would
otherwise build a Booth multiplier with its own carry-propagate adder ahead of the subtraction.

The generator evaluates the polynomial for all 49,152 mantissas and checks that y always
falls in [2^15, 2^16], so the datapath has no saturation and none is built. A clamp that can
never act would only cost gates and leave branches that no test reaches.

For x = 0 the mantissa is 0, so segment 0 is read with d = 0. Segments 0 to 15 hold
a0 = 2^20 - 1 and b1 = a2 = 0, which gives y = 2^16 and e = 15, the same as for x = 1.
A caller that must treat zero apart tests x itself.

Coefficients
~~~~~~~~~~~~

For each segment k the generator interpolates 8 / sqrt(k + u), u in [0, 1), at the three
Chebyshev nodes of [0, 1], which is close to the minimax polynomial of degree 2. The
coefficients c0, c1 and c2 of that polynomial in u are scaled by 2^19 and rounded half up to
give a0 = round(c0), b1 = round(-c1) and a2 = round(c2). The compensation constant K absorbs
the bias of the two truncations and of the coefficient rounding. It is the integer in
[-16, 16] that gives the smallest largest error of y over every mantissa, smaller magnitude
first on a tie, and the generator fails when the model's K is no longer that integer.
The table itself is given in the reciprocal square root coefficient table of this
specification and in ``rtl/cbf_rsqrt_table.sv`` (a case statement on the segment), both written
by ``model/gen_tables.py``.

Accuracy
~~~~~~~~

Against 1/sqrt(m * 2^-16) in double precision, the largest error of y over all 49,152
mantissas is 0.668 LSB of 2^-15. 1,458 of them (3%) are not correctly rounded, and none is
off by more than one code. The dropped low bits of (x << s) add up to 2 LSB near M = 1/4,
so against the exact 1/sqrt(x) the largest error is 2.61 LSB (a relative error of 4 * 10^-5)
for x with set bits below the mantissa. An x below 2^16 loses no bits.

Example: x = 1000 has 11 leading zero pairs, so e = 11 and (x << 22) = 0xFA00_0000. Then
m = 0xFA00, segment 62, d = 512, and y = 33,159, which stands for 33,159 * 2^-20 = 0.0316229
against 1/sqrt(1000) = 0.0316228.

Pipeline
~~~~~~~~

The caller registers x, and each stage ends in a register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register
   * - 1
     - leading pair count e, shift by 2e, coefficient ROM
     - a0, b1, a2, d, e
   * - 2
     - inner sum, t1 = floor((b1 * 2^10 + 1023 - d * a2) / 2^10)
     - a0, t1, d, e
   * - 3
     - outer sum and rounding, y = floor((a0 * 2^10 + 8191 - d * t1) / 2^14)
     - y, e
