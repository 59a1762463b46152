Arithmetic
==========

The datapath from the window to the result port is two's-complement fixed point. Every node below is given as a width,
the weight of its most significant bit (the sign bit for signed nodes), the weight of its least significant bit, its bit
growth over its inputs and where it saturates. A value is the stored integer times its LSB weight. Word lengths follow the
bit-growth method of "VLSI Signal Processing through Bit-Serial Architectures and Silicon Compilation" (chapter 5,
sections 5.2.2 and 5.3). The model in ``model/tdp_model.py`` is bit-exact with this text and is the reference where a
doubt remains.

Rounding and saturation
-----------------------

Every narrowing by ``s`` bits rounds to nearest with ties away from zero::

   round(v, s) = v                                      for s = 0
   round(v, s) = sign(v) * floor((|v| + 2^(s-1)) / 2^s)  for s > 0

In hardware this is ``(v + 2^(s-1) - (v < 0)) >>> s``. ``satN(v)`` clamps to the signed ``N``-bit range
[-2^(N-1), 2^(N-1)-1] and ``satuN(v)`` to [0, 2^N-1]. A shift left by a negative amount is a rounded right shift.

Differential samples and weights
--------------------------------

Tap ``k`` of subframe ``s`` is ``a[s][k]`` (12-bit unsigned). Subframe 0 samples at 0, 90, 180 and 270 degrees and
subframe 1 at 45, 135, 225 and 315 degrees. Each subframe gives two differential samples::

   D[s][0] = a[s][0] - a[s][2]
   D[s][1] = a[s][1] - a[s][3]

so that, with ``k = 1/sqrt(2)``, ``D[0][0] = I``, ``D[0][1] = Q``, ``D[1][0] = k*(I + Q)`` and ``D[1][1] = k*(Q - I)``
for a still scene. The weight of a sample is ``w[s][j] = min(W[a[s][j] >> 8], W[a[s][j+2] >> 8])`` with ``W`` the
16-entry weight table, taken at the centre pixel only. The constant ``k`` is ``K = 46341`` with LSB weight 2^-16.

The velocity model is ``D[s][j](t) = c[s][j]*I + q[s][j]*Q + g[s][j]*V`` with ``g[s][j] = t_s * gx[s][j]``,
``t_0 = -1/2`` and ``t_1 = +1/2``, where ``gx`` is the horizontal derivative of the channel in taps per pixel. ``V`` is
therefore the rate of change of a channel per subframe interval divided by its gradient (a pattern moving towards
higher columns gives a negative ``V``, in pixels per subframe interval).

Gradient unit
-------------

The window holds the 3x3 raw taps of both subframes. The differential samples are formed at all nine positions. The
horizontal Sobel sum of each channel is
``S = (D(-1,+1) + 2*D(0,+1) + D(+1,+1)) - (D(-1,-1) + 2*D(0,-1) + D(+1,-1))`` (row offset first) and the gradient is
``gx = round(S, 3)``. No vertical gradient is used, because the velocity is horizontal.

The four gradients share one exponent so that the velocity coefficients use the full width of a 9-bit operand::

   gmax  = max |gx[s][j]|
   e     = min(4, max(-8, bitlength(gmax) - 8))
   G[0][j] = sat9s(round(-gx[0][j], e))
   G[1][j] = sat9s(round(+gx[1][j], e))

where ``round(v, e)`` with negative ``e`` is ``v << -e`` and ``sat9s`` clamps to [-255, 255]. The velocity coefficient
is ``g = G * 2^(e-1)`` and the lane solves for ``Vn = V * 2^(e-1)``, so that ``g*V = G*Vn``.

Each sample then gives four products:
``PD = w*D``, ``PG = w*G``, ``PGG = PG*G`` and ``PGD = PG*D`` with ``D`` the centre sample.

=============  =====  ==========  ==========  ===========  ===========================
node           width  MSB weight  LSB weight  bit growth   saturation
=============  =====  ==========  ==========  ===========  ===========================
a              12 u   2^11        2^0         input        none
D              13 s   -2^12       2^0         +1           none
S              16 s   -2^15       2^0         +3           none
gx             13 s   -2^12       2^0         -3 (round)   none
e              4 s    -2^3        2^0                      clamped to [-8, 4]
G              9 s    -2^8        2^0         normalised   [-255, 255]
w              8 u    2^-1        2^-8        table        none
PD             21 s   -2^12       2^-8        8 + 13       none
PG             17 s   -2^8        2^-8        8 + 9        none
PGG            24 u   2^15        2^-8        17 + 9 - 2   none (always >= 0)
PGD            29 s   -2^20       2^-8        17 + 13 - 1  none
=============  =====  ==========  ==========  ===========  ===========================

The gradient unit hands the lane nine sums, which are the weighted normal equations without the prior. Indices are
``[s][j]`` of the centre sample::

   A11 = (2*w00 + w10 + w11) << 8
   A22 = (2*w01 + w10 + w11) << 8
   A12 = (w10 - w11) << 8
   A13 = 2*PG00 + round(K*(PG10 - PG11), 15)
   A23 = 2*PG01 + round(K*(PG10 + PG11), 15)
   A33 = round(PGG00 + PGG01 + PGG10 + PGG11, 8)
   B1  = round((PD00 << 16) + K*(PD10 - PD11), 19)
   B2  = round((PD01 << 16) + K*(PD10 + PD11), 19)
   B3  = sat20(round(PGD00 + PGD01 + PGD10 + PGD11, 11))

=============  =====  ==========  ==========  ============================
sum            width  MSB weight  LSB weight  saturation
=============  =====  ==========  ==========  ============================
A11, A22, A12  20 s   -2^2        2^-17       none (exact)
A13, A23       20 s   -2^10       2^-9        none (at most 314,000)
A33            20 s   -2^19       2^0         none (at most 259,200)
B1, B2         20 s   -2^14       2^-5        none (at most 315,200)
B3             20 s   -2^22       2^3         sat20
=============  =====  ==========  ==========  ============================

Motion estimator
----------------

The motion term predicts ``Vn`` from the gradient constraint ``gx*V = dt`` of the two channels. Subframe 1 is first
rotated back by 45 degrees so that both subframes measure the same channel::

   R0 = round(K*(D10 - D11), 16)
   R1 = round(K*(D10 + D11), 16)
   dt[j] = R[j] - D0j
   mask[j] = (w0j != 0) and (w10 != 0) and (w11 != 0)
   num = sum over masked j of gx[0][j] * dt[j]
   den = sum over masked j of gx[0][j] * gx[0][j]
   mn  = sat20(round(num * r, p + 9 - e))     (mn = 0 when den = 0)

where ``r`` and ``p`` are the reciprocal mantissa and exponent of ``den`` (below), with ``den`` first narrowed to 20 bits
when ``p > 18``: ``M = round(den, p - 18)``, and when that gives 2^19 then ``M = 2^18`` and ``p = p + 1``.
The prior terms handed to the lane are ``PA = L`` and ``PB = round(L * mn, 13)`` for the 16-bit prior weight
register ``L``.

=============  =====  ==========  ==========  ============================
node           width  MSB weight  LSB weight  saturation
=============  =====  ==========  ==========  ============================
R0, R1         14 s   -2^13       2^0         none
dt             15 s   -2^14       2^0         none
num            29 s   -2^28       2^0         none
den            25 u   2^24        2^0         none
mn             20 s   -2^9        2^-10       sat20
PA             16 u   2^15        2^0         none
PB             23 s   -2^25       2^3         none
=============  =====  ==========  ==========  ============================

Multiply-accumulate operation
-----------------------------

Every lane operation is one pass through the two-stage 20x20 unit::

   result = sat20(round(sigma*x*y + (c << s), s))

with 20-bit signed ``x``, ``y`` and ``c``, ``sigma`` of +1 or -1 and a shift ``s`` from 0 to 23. The accumulate
operand ``c`` is in the format of the result. Every operation of the solve with a nonzero ``c`` has ``s`` of 19 or
less, so the unit's sum is 41 bits wide. Stage one forms the partial products with ``c << s``; stage two adds,
shifts, rounds and saturates. A saturation in any operation sets flag bit 5.

Reciprocal
----------

The reciprocal of a positive 20-bit ``d`` is a mantissa ``r`` with LSB weight 2^-18 (value in (0.5, 1]) and an
exponent ``p``::

   p  = bitlength(d) - 1                (0 to 18)
   M  = d << (18 - p)                   (value in [1, 2), LSB weight 2^-18)
   i  = M[17:11]                        (7 bits below the leading one)
   y0 = T[i] << 8
   ne = MAC(sigma=-1, x=M,  y=y0, c=2^18, s=18)
   r  = MAC(sigma=+1, x=y0, y=ne, c=y0,   s=18)

The seed table has 128 entries of 10 bits, ``T[i] = round(2^18 / (257 + 2*i))`` (from 1020 down to 513, bit 9 always
set). A pivot ``d <= 0`` gives ``r = 0`` and ``p = 0`` and sets flag bit 5. A product with ``1/d`` is then
``round(a*r, s0 + p)``, so the shift of those operations depends on the exponent.

Normal equations and solve
--------------------------

The lane build adds the prior: ``A33 = sat20(A33 + PA)`` and ``B3 = sat20(B3 + PB)``. The solve is the following list,
in this order of dependence. Each line is one operation of the form above, or a reciprocal of ``x`` (two operations).
``F`` is the number of fraction bits of the result (LSB weight 2^-F).

====  ======  =====  ======  ======  ======  ==========  ====
step  result  sigma  x       y       c       s           F
====  ======  =====  ======  ======  ======  ==========  ====
1     r1, p1         A11                     reciprocal  18
2     l21     +      A12     r1      0       p1          18
3     l31     +      A13     r1      0       p1          10
4     y1      +      B1      r1      0       p1 + 2      4
5     d2      -      l21     A12     A22     18          17
6     u32     -      l21     A13     A23     18          9
7     z2      -      l21     B1      B2      18          5
8     d3p     -      l31     A13     A33     19          0
9     z3p     -      l31     B1      B3      18          -3
10    r2, p2         d2                      reciprocal  18
11    l32     +      u32     r2      0       p2          10
12    y2      +      z2      r2      0       p2 + 2      4
13    d3      -      l32     u32     d3p     19          0
14    z3      -      l32     z2      z3p     18          -3
15    r3, p3         d3                      reciprocal  18
16    x3      +      z3      r3      0       p3 + 5      10
17    x2      -      l32     x3      y2      16          4
18    x1p     -      l21     x2      y1      18          4
19    x1      -      l31     x3      x1p     16          4
====  ======  =====  ======  ======  ======  ==========  ====

Against a floating-point solution of the same weighted equations, the phase differs by at most 11.3 LSB over 2000
random windows (``python3 model/make_cases.py --check``). Most of it comes from the 9-bit velocity coefficients, and
the median is 0.4 LSB.

The result is ``I = x1`` and ``Q = x2`` (LSB weight 2^-4 of a tap code) and ``Vn = x3`` (LSB weight 2^-10), with the
exponent ``e`` passed alongside. The order of independent steps within the schedule is free, because each step
depends only on its operands. With one issue per cycle, a result usable two cycles after its issue and two cycles to
normalise a pivot and read its seed, the schedule below gives the solution 34 cycles after the equations are
registered (cycle 0) as follows::

   0      normalise A11                 15     z3p
   2      Newton 1 of r1                16     l32
   4      Newton 2 of r1                17     y2
   6      l21                           18     d3
   7      l31                           19     z3
   8      d2                            20     normalise d3
   9      z2                            22     Newton 1 of r3
   10     u32, normalise d2             24     Newton 2 of r3
   11     y1                            26     x3
   12     Newton 1 of r2                28     x2
   13     d3p                           30     x1p
   14     Newton 2 of r2                32     x1 (result at 34)

Output stage
------------

Phase and amplitude come from a vectoring CORDIC of 16 iterations on 24-bit ``x`` and ``y`` (LSB weight 2^-6) and a
20-bit angle ``z`` (LSB weight 2^-20 of a turn, taken modulo one turn)::

   x = I << 2, y = Q << 2, z = 0
   if x < 0: x = -x, y = -y, z = 2^19
   for i in 0..15:
       xs = round(x, i), ys = round(y, i)
       if y >= 0: x = x + ys, y = y - xs, z = z + A[i]
       else:      x = x - ys, y = y + xs, z = z - A[i]
   phase     = ((z mod 2^20) + 8) >> 4, modulo 2^16
   amplitude = satu16(round(x * 39797, 19))
   velocity  = sat16(round(Vn, 1 + e))

``A[i] = round(2^20 * atan(2^-i) / (2*pi))``. The CORDIC gain is removed by the constant 39797 (LSB weight 2^-16,
1/1.64676). Phase is an unsigned fraction of a turn, amplitude has LSB weight 2^-3 of a tap code and velocity is signed
with LSB weight 2^-8 of a pixel per subframe interval.

=============  =====  ==========  ==========  ============================
node           width  MSB weight  LSB weight  saturation
=============  =====  ==========  ==========  ============================
x, y           24 s   -2^17       2^-6        none
z              20 u   2^-1        2^-20       wraps (modulo one turn)
phase          16 u   2^-1        2^-16       wraps
amplitude      16 u   2^12        2^-3        satu16, sets flag bit 5
velocity       16 s   -2^7        2^-8        sat16, sets flag bit 5
=============  =====  ==========  ==========  ============================

Flags
-----

=======  ============================================================================
bit      set when
=======  ============================================================================
0        the result is for column 0
1        at least one of the four centre weights ``w[s][j]`` is zero
2        the window used the west strip edge rule (edge mode, or a halo row mismatch)
3        the window used the east strip edge rule (edge mode, or a halo row mismatch)
4        the halo row received for this result did not match the row needed
5        a saturation in B3, in the motion term or from the lane build onward, or a pivot at or below zero
6        the result is in the first row of the frame (row above replicated)
7        the result is in the last row of the frame (row below replicated)
8        amplitude below the 16-bit amplitude threshold register ``T`` (``amplitude < T``)
9 to 15  always zero
=======  ============================================================================

Bits 2 and 3 can be set only for columns 0 and 159. The weight table resets to 255 for entries 0 to 14 and 0 for
entry 15. ``L`` resets to 1024 and ``T`` to 0. With ``L = 0`` a pixel without horizontal gradient has ``d3 = 0``,
so it returns a velocity of zero with flag bit 5 set, while its phase and amplitude stay valid.
