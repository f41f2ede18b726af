Ground conversion and clothoid fit
==================================

Every boundary row that leaves the traceback is converted to ground
coordinates by ``u_ground`` and fitted by ``u_fit``. The fit is a recursive
least-squares estimate of the lane boundary

.. math::

   y(x) = y_0 + \psi x + k_0 \frac{x^2}{2} + k_1 \frac{x^3}{6}

in which x is the normalized forward distance and y the normalized lateral
offset of the boundary. One update takes at most 22 cycles, so the fit keeps
up with the shortest row period. You read the result of each map in the
result bank of its camera pair.

All arithmetic is signed 32-bit fixed point unless stated otherwise. This
section defines it bit-exactly, and the reference model
(``model/fit_model.py``) follows it step by step.

Formats
-------

A format Qf means a signed 32-bit integer that represents the value
integer / 2^f.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Quantity
     - Format
     - Meaning
   * - d_road
     - s13.4, 18 bits
     - road disparity of the row, from ``u_profile``
   * - D
     - integer
     - d_road as an integer in units of 1/16 pixel
   * - R_d
     - Q26
     - 16 / D, the reciprocal of d_road in 1/pixel
   * - column offset c_o
     - Q4, 17 bits
     - 16 c - FIT_CX, exact
   * - x = phi_1
     - Q24
     - normalized forward distance, FIT_K1 / d_road
   * - phi_2, phi_3
     - Q24
     - x^2/2 and x^3/6
   * - w_ij
     - Q24
     - products phi_i phi_j of the regressor, i, j in 1..3
   * - lateral l
     - Q16
     - c_o / d_road in pixels per pixel
   * - y
     - Q24
     - normalized lateral offset, FIT_K2 l
   * - theta = (y0, psi, k0, k1)
     - Q24
     - parameter estimate, reported as the result
   * - P (10 elements P_ij, i <= j)
     - Q20
     - covariance, symmetric, divided by the forgetting factor
   * - g, b, B_ij
     - Q20
     - gain numerator P phi, b = mu g, outer product b_i g_j
   * - s
     - Q20, 40 bits
     - innovation variance 1 + phi' P phi, exact sum
   * - r
     - Q30
     - 1 / s, at most 1.0
   * - e
     - Q24
     - prediction error y - phi' theta
   * - v
     - Q24
     - e r
   * - mu
     - Q30
     - inverse forgetting factor 1 / lambda, from FIT_LAMBDA
   * - P0
     - Q20
     - initial covariance, from FIT_P0

The regressor is phi = [1, x, x^2/2, x^3/6]. Its first element is the
constant 1 and is never stored, so every product with phi_0 is replaced by
its other factor.

Products, sums and saturation
-----------------------------

A product of a and b with shift n is

.. math::

   \mathrm{mul}_n(a, b) = \mathrm{sat}\left((a b + 2^{n-1}) \gg n\right)

where a b is the exact 64-bit product, >> is an arithmetic shift (a floor
division by 2^n) and sat clamps to [-2^31, 2^31 - 1]. The shift n of each
product is given with its equation below and is one of 14, 20, 22, 24, 25
and 30.

A sum of two to five 32-bit terms is formed exactly and then saturated to 32
bits by sat. The two exceptions are s, which is an exact 40-bit sum and
cannot overflow, and the column offset c_o, which is an exact 17-bit
difference. Nothing else can overflow: every quantity in the tables above is
either a saturated product, a saturated sum or a register value.

Reciprocal
----------

Both units use the same reciprocal of a positive integer V (D has at most 17
significant bits and s at most 36).

1. The exponent is E = floor(log2 V), the position of the leading one.
2. The mantissa is M = floor(V 2^(30 - E)), a Q30 value in [1, 2). Bits of
   V below the 31 leading bits are dropped.
3. The seed table has 64 entries of 12 bits. Entry i is
   T[i] = floor((2^20 + q) / (2 q)) with q = 129 + 2 i, which is
   2^19 / q rounded half up. The table is indexed by the six bits below
   the leading one, i = bits [29:24] of M, and the seed is
   x_0 = T[i] 2^18 in Q30.
4. Two Newton-Raphson iterations follow, for k = 0 and 1:
   t_k = mul_30(M, x_k), then
   x_(k+1) = mul_30(x_k, 2^31 - 1 - t_k).
   The second factor is the bitwise inverse of t_k in 31 bits, which is
   2 - t_k less one unit in the last place, so no subtraction is needed.
5. The result is x_2, an approximation of 2^30 / (V / 2^E), together with E.

The relative error of x_2 is below 2e-8 for every V (the model's self-test
checks this over 10,000 values).

Ground conversion
-----------------

For a row that is not a horizon row, ``u_ground`` computes, in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Step
     - Operation
     - Result
   * - 1
     - (x_2, E) = reciprocal of D, then R_d = x_2 >> E
     - R_d, Q26
   * - 2
     - x = mul_22(FIT_K1, R_d)
     - phi_1, Q24
   * - 3
     - k_3 = mul_30(FIT_K1, 357913941), which is FIT_K1 / 3
     - Q20
   * - 4
     - c_o = 16 c - FIT_CX, then l = mul_14(c_o, R_d)
     - l, Q16
   * - 5
     - phi_2 = mul_25(x, x)
     - x^2/2, Q24
   * - 6
     - x_3 = mul_22(k_3, R_d)
     - x / 3, Q24
   * - 7
     - y = mul_22(FIT_K2, l)
     - y, Q24
   * - 8
     - phi_3 = mul_24(phi_2, x_3)
     - x^3/6, Q24
   * - 9
     - w_22 = mul_24(phi_2, phi_2), w_13 = mul_24(x, phi_3),
       w_23 = mul_24(phi_2, phi_3), w_33 = mul_24(phi_3, phi_3)
     - Q24
   * - 10
     - w_11 = sat(2 phi_2), w_12 = sat(3 phi_3)
     - Q24

Here c is the boundary column (0 to 1,023), and x_2 >> E is an arithmetic
shift. The identities x^2 = 2 phi_2 and x phi_2 = 3 phi_3 replace two
products.

Fit update
----------

For a row that is not a horizon row, ``u_fit`` updates P and theta with the
converted row, in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Operation (every product has shift 24 unless stated)
   * - 1
     - s = 2^20 + P_00 + 2 (mul(P_01, phi_1) + mul(P_02, phi_2) +
       mul(P_03, phi_3) + mul(P_12, w_12) + mul(P_13, w_13) +
       mul(P_23, w_23)) + mul(P_11, w_11) + mul(P_22, w_22) +
       mul(P_33, w_33), exact in 40 bits
   * - 2
     - g_0 = sat(P_00 + mul(P_01, phi_1) + mul(P_02, phi_2) +
       mul(P_03, phi_3)), reusing the three products of step 1
   * - 3
     - e = sat(y - theta_0 - mul(theta_1, phi_1) - mul(theta_2, phi_2) -
       mul(theta_3, phi_3))
   * - 4
     - g_i = sat(P_i0 + mul(P_i1, phi_1) + mul(P_i2, phi_2) +
       mul(P_i3, phi_3)) for i = 1, 2, 3, with P_ij = P_ji
   * - 5
     - s is raised to 2^20 if it is below 2^20. (x_2, E) = reciprocal of s,
       then r = x_2 >> (E - 20)
   * - 6
     - P_ij = mul_30(mu, P_ij) for the ten elements i <= j
   * - 7
     - b_i = mul_30(mu, g_i), then B_ij = mul_20(b_i, g_j) for i <= j
   * - 8
     - v = mul_30(e, r)
   * - 9
     - P_ij = sat(P_ij - mul_30(B_ij, r)) for i <= j
   * - 10
     - theta_i = sat(theta_i + mul_20(g_i, v)) for i = 0 to 3

Step 6 overwrites P with the scaled covariance before steps 7 to 9 use it.
Steps 1 and 2 expand phi' P phi with the precomputed products w_ij, so that
s does not wait for g. With P holding the covariance divided by lambda,
this is the usual exponentially weighted recursive least squares: s is the
innovation variance divided by lambda and g r is the gain.

Map start, map end and horizon rows
-----------------------------------

At the first row of a map that reaches ``u_fit`` (horizon or not), the fit
reads FIT_LAMBDA and FIT_P0 from the map's context and sets theta = 0,
P_ii = FIT_P0, P_ij = 0 for i != j and the count of fitted rows to 0. This
takes two cycles.

A row is a horizon row when d_road <= 0 or d_road < FIT_DMIN (both in
1/16 pixel). ``u_ground`` sets the horizon bit of its boundary beat, and the
fit skips the row: no reciprocal is taken, and P, theta and the count stay
as they are. A horizon row still counts as an item of the fit queue.

After the map's last row (row rows - 1, the row with ``bnd_tlast``) has been
fitted or skipped, ``u_fit`` latches theta, the count of fitted rows, the
camera pair and the map's framing error bits into the result, pulses
``result_valid`` and releases the map's context with ``context_release``.
The result is taken from theta as the last update left it, so a map whose
rows are all horizon rows reports theta = 0 and 0 rows fitted.

Data flow and queue
-------------------

``u_ground`` holds a 40-entry ring with one entry per admitted row. An entry
is written in two steps: the row's d_road and map tag at ``road_valid``,
then the column, last-row bit and horizon bit one cycle after the traceback
emits the row. The entry leaves the ring when the coordinate
conversion takes it, and ``fit_item_taken`` pulses in that cycle. A
horizon row passes through the conversion like any other row, and the values
computed for it are never used. Because
the input admits a row only while fewer than 40 rows are between admission
and this point, the ring never overflows.

The boundary beat of an emitted row reaches ``u_bnd_out`` exactly two cycles
after ``emit_valid``. In the first cycle the unit reads d_road from the ring
and FIT_DMIN, the camera pair and the error bits from the map's context; in
the second it compares d_road with FIT_DMIN.

The conversion runs in frames of 20 cycles on one two-stage 32 x 32
multiplier. A frame takes the reciprocal of the next row in the ring while it
forms the products of the row whose reciprocal was taken in the frame
before, so a row needs two frames and one row leaves each frame. A frame
ends only when ``u_fit`` has released the previous converted row, which it
does in cycle 5 of the update that uses it.

Update schedule
---------------

``u_fit`` has four two-stage multipliers M0 to M3. Their operand registers
are loaded at the end of the cycle before an operation is issued, the first
stage reduces the partial products to two rows, and the second stage adds
them, rounds and saturates. A product issued in cycle t can be used in cycle
t + 2. M0 can also take its own previous result as its second operand, which
the Newton-Raphson steps and v use.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 18 18 20

   * - Cycle
     - M0
     - M1
     - M2
     - M3
     - Sums and other work
   * - 0
     - P01 phi1
     - P02 phi2
     - P03 phi3
     - P11 w11
     - 1 + P00, y - theta0
   * - 1
     - P12 w12
     - P13 w13
     - P23 w23
     - P22 w22
     -
   * - 2
     - P33 w33
     - theta1 phi1
     - theta2 phi2
     - theta3 phi3
     - s in carry-save form, g0
   * - 3
     - P11 phi1
     - P12 phi2
     - P13 phi3
     - P12 phi1
     - s in carry-save form
   * - 4
     - P22 phi2
     - P23 phi3
     - P13 phi1
     - P23 phi2
     - s complete
   * - 5
     - P33 phi3
     - mu P00
     - mu P01
     - mu P02
     - e, g1, clamp of s, leading one, release of the converted row
   * - 6
     - mu P03
     - mu P11
     - mu P12
     - mu P13
     - g2, mantissa and seed
   * - 7
     - t0 (M x0)
     - mu P22
     - mu P23
     - mu P33
     - g3, P00 to P02 scaled
   * - 8
     -
     - mu g0
     - mu g1
     - mu g2
     - P03 to P13 scaled
   * - 9
     - x1
     - mu g3
     -
     -
     - P22 to P33 scaled
   * - 10
     -
     -
     -
     -
     - b0 to b2
   * - 11
     - t1 (M x1)
     - b0 g0
     - b0 g1
     - b0 g2
     - b3
   * - 12
     - b0 g3
     - b1 g1
     - b1 g2
     - b1 g3
     -
   * - 13
     - x2
     - b2 g2
     - b2 g3
     - b3 g3
     - B00 to B02
   * - 14
     -
     -
     -
     -
     - B03 to B13
   * - 15
     -
     -
     -
     -
     - B22 to B33, r = x2 >> (E - 20)
   * - 16
     - v = e r
     - B00 r
     - B01 r
     - B02 r
     -
   * - 17
     - B03 r
     - B11 r
     - B12 r
     - B13 r
     -
   * - 18
     - g0 v
     - B22 r
     - B23 r
     - B33 r
     - P00 to P02
   * - 19
     - g1 v
     - g2 v
     - g3 v
     -
     - P03 to P13
   * - 20
     -
     -
     -
     -
     - theta0, P22 to P33
   * - 21
     -
     -
     -
     -
     - theta1 to theta3

The terms of s are accumulated as two carry-save rows in cycles 2 and 3
and added in cycle 4, so that no cycle holds more than one carry-propagate
adder. The dependent chain is s (cycles 0 to 4), the reciprocal (cycles 5 to 15)
and the final products (cycles 16 to 21). The scaled covariance P / lambda,
the outer product g g' / lambda (as B), the prediction error e and the gain
numerator g are all formed while the reciprocal runs, so that only the
products with r and v remain after it. The gain itself (g r) is never formed
on its own, because theta is updated through v = e r.

The next update can be issued in the cycle after cycle 21, so back-to-back
rows take exactly 22 cycles each. A horizon row takes one cycle, a map's
first row adds three cycles (the two of the initialization and one to issue
its first update), and the result is latched one cycle after the map's last
row.

Registers
---------

The fit constants belong to the writable set and are copied by COMMIT into
the context of the next map.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Address
     - Name
     - Format
     - Reset value
     - Meaning
   * - 0x034
     - FIT_DMIN
     - [15:0] u12.4
     - 0x0000_0010 (1.0 px)
     - smallest road disparity that is fitted
   * - 0x038
     - FIT_K1
     - Q20
     - 0x0040_0000 (4.0 px)
     - baseline times focal length over the distance unit, so that
       x = FIT_K1 / d_road
   * - 0x03C
     - FIT_K2
     - Q30
     - 0x1000_0000 (0.25)
     - baseline over the lateral unit, so that
       y = FIT_K2 (c - c_x) / d_road
   * - 0x040
     - FIT_CX
     - [15:0] u12.4
     - 0x0000_2000 (512.0)
     - principal column c_x
   * - 0x044
     - FIT_LAMBDA
     - Q30
     - 0x4000_0000 (1.0)
     - inverse forgetting factor mu = 1 / lambda, from 1.0 to below 2.0
       (lambda = 0.99 is 0x40A5_7EB5)
   * - 0x048
     - FIT_P0
     - Q20
     - 0x0400_0000 (64.0)
     - initial diagonal of P

The result registers Y0, PSI, K0 and K1 of each bank hold theta_0 to
theta_3 in Q24, and the rows-fitted field of INFO holds the count of
updates of the map.

Choosing the constants
----------------------

Every Q24 quantity saturates at magnitude 128, so you choose FIT_K1 and
FIT_DMIN so that x stays below about 4 (phi_3 is then below 11 and w_33
below 114). With the distance unit X_u in metres, FIT_K1 is the baseline
times the focal length in pixels divided by X_u. FIT_K2 is the baseline
divided by the lateral unit, and it sets how finely y resolves one column at
the largest d_road.

P is limited to 2,048 in Q20. A FIT_P0 between 16 and 256 is enough for
parameters of order 1. With lambda below 1, directions of the regressor that
the rows do not excite grow by mu every row and eventually saturate. A
lambda of 0.99 or more is safe for 768-row maps with the horizon in the
upper half. A lambda of 0.95 is not: on the model's synthetic clothoid with
x from 0.03 to 4, theta saturates after a few hundred rows.

Implementation notes
--------------------

Each multiplier is a radix-4 Booth array of 16 partial products plus a row
of negation bits and a row with the rounding constant 2^(n-1), reduced to two
rows by a carry-save tree in the first stage. The second stage holds a
64-bit carry-propagate adder, the shift by n and the saturation. Each unit
chooses from a short list of shifts, which is why the formats above use
only six values of n.

Every register group of both units is clocked through ``rbd_clock_gate``,
with its enable ORed with the core reset, and every control register has a
synchronous reset.
