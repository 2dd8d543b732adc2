Number formats and operators
============================

Every core computes in four floating-point formats of its own. They share the
binary32 exponent (8 bits, bias 127) and differ in the width of the
significand. None of them has subnormals, infinities or NaNs. The bit-exact
model in ``model/`` implements every rule on this page, and the RTL must agree
with it on every bit of every result.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Layout (MSB first)
     - Significand
     - Used for
   * - Coefficient
     - 32
     - sign, exponent[7:0], fraction[22:0]
     - 24 bits
     - table words, assembled G
   * - Operand
     - 26
     - sign, exponent[7:0], fraction[16:0]
     - 18 bits
     - narrow multiplier inputs, solver scaling
   * - Value
     - 44
     - sign, exponent[7:0], fraction[34:0]
     - 36 bits
     - history terms, interface unknowns, sources, residual, minors,
       determinants, outputs
   * - Capture
     - 32
     - IEEE binary32
     - 24 bits
     - capture records, result registers read by the host

A number with exponent field 0 is zero, whatever its sign and fraction. The
canonical zero is all bits clear, and every operator writes zero that way.
Otherwise the significand is the fraction with the hidden one in front, and the
number is ``(-1)^s * significand * 2^(e - 127 - (width - 1))``.

A coefficient with exponent field 255 is illegal. The compiler never writes
one, and a lane that reads one raises the overflow fault of its core.

Table word
----------

A table word is 36 bits, stored in one 512 x 36 EBR row as four 9-bit
lanes. Lane ``b`` (0 to 3) holds byte ``b`` of the coefficient in bits
``9b+7 .. 9b`` and its parity bit in bit ``9b+8``. Parity is even, so each
9-bit lane holds an even number of ones. The table loader computes the
parity bits from the 32-bit coefficient the host writes. A read whose lanes do
not all have even parity is a parity fault of that core.

Products
--------

There are two multiplier shapes. Both keep the exact integer result of their
partial products, and neither rounds.

Narrow product
  Two 18-bit significands ``A`` and ``B`` give ``P = A * B``, 36 bits, with
  ``2^34 <= P < 2^36``. It takes one MULT18X18D.

Long product
  Two 36-bit significands give a 72-bit ``P``. Each input is split into
  18-bit halves (``Xh = X[35:18]``, ``Xl = X[17:0]``) and

  ``P = Ah*Bh*2^36 + (Ah*Bl + Al*Bh)*2^18``

  The partial product ``Al*Bl`` is omitted. It is below ``2^36``, while the
  result is at least ``2^70``, so it is worth less than ``2^-34`` of the
  result. ``2^70 <= P < 2^72`` always holds, because ``Ah`` and ``Bh`` are
  both at least ``2^17``. It takes three MULT18X18D.

Inputs narrower than the shape are padded with zeros at the bottom: a
coefficient to a long input by 12 bits, an operand to a long input by 18 bits.
A narrow input takes the top 18 bits of a coefficient (truncation). The
compiler rounds every coefficient that only narrow products read to 18
significand bits, so that truncation loses nothing there.

The product of two nonzero numbers has sign ``sa xor sb`` and exponent
``E = ea + eb - 127``, an integer that may lie outside 1 to 254 at this point.
The product of anything with zero is zero.

Pass-through terms
  A number that enters a sum without a multiplier is treated as its product
  with 1.0, which is exact. In a long sum its 36-bit padded significand ``X``
  gives ``P = X * 2^35`` and ``E = e``. In a narrow sum an operand gives
  ``P = X * 2^17`` and ``E = e``, and a value gives ``P = X`` and ``E = e - 1``.
The two place the same number one bit apart in the window, which can change
the truncation of the other terms, so each pass-through term of a narrow
sum is fixed as one or the other by the operation. The only operand
pass-through is the offset of a sine source.

Fused dot product
-----------------

Every sum in the core is a fused dot product (FDP) over at most eight terms,
with one normalization and one rounding. A narrow FDP sums narrow products and
pass-through terms in a window of ``Wp = 36`` product bits. A long FDP sums
long products and pass-through terms with ``Wp = 72``. Both windows carry
``G = 8`` guard bits. The result is rounded to ``R`` significand bits, which
the operation names: 18 (operand), 24 (coefficient) or 36 (value).

1. Zero terms are dropped. If none is left, the result is zero.
2. ``Emax`` is the largest term exponent ``E``.
3. Each term is aligned by ``d = Emax - E`` and truncated toward zero:
   ``A = floor(P * 2^G / 2^d)``, which is zero for ``d >= Wp + G``.
4. ``S`` is the exact two's-complement sum of ``+A`` or ``-A`` over the
   terms, with ``-A`` for a negative term.
5. If ``S = 0`` the result is zero. Otherwise the sign is that of ``S``, and
   ``M = |S|`` with its leading one at bit ``L``.
6. If ``L + 1 > R``, ``q = M >> (L + 1 - R)`` is rounded to nearest, ties to
   even, on the bits shifted out. A carry out of the rounding makes
   ``q = 2^(R-1)`` and adds one to ``L``. If ``L + 1 <= R``, ``q`` is
   ``M << (R - 1 - L)``, which is exact.
7. The biased exponent is ``e = Emax + L - (Wp - 2) - G``. If ``e <= 0`` the
   result is flushed to zero. If ``e >= 255`` the result is zero and the
   overflow fault of the core is raised.

Note that step 3 truncates each magnitude before negation, so a negative term
loses the same bits as a positive one.

A sign-only FDP stops after step 4. Its result is a single bit, true when
``S > 0``. A zero sum, and a row whose terms are all zero, give false.

Example: the narrow FDP of ``1.0 * 1.0`` has ``P = 2^34`` and ``E = 127``.
Then ``A = 2^42``, ``L = 42`` and ``e = 127 + 42 - 34 - 8 = 127``, which is
1.0 again.

Conversions
-----------

``RNE18(x)`` rounds a value or coefficient to an operand by the rules of steps
6 and 7 applied to its own significand. ``RNE24(x)`` does the same from a
value to the capture format, except that a result with exponent 255 is
saturated to the largest finite binary32 of its sign instead of raising a
fault. An operand converts to a value or to binary32 by zero-extending the
fraction. ``VADD(a, b)`` is the long FDP of the two pass-through terms ``a``
and ``b`` with ``R = 36``.

Reciprocal
----------

The solver scales by the reciprocal of ``det G``. With ``D = RNE18(det G)``,
significand ``Dm`` and exponent ``eD``, the quotient
``q = floor(2^35 / Dm)`` lies in ``(2^17, 2^18]``. If ``q = 2^18`` the
reciprocal has significand ``2^17`` and exponent ``254 - eD``, and otherwise
significand ``q`` and exponent ``253 - eD``. It is positive. An exponent of
zero or less raises the overflow fault. Any method that yields this exact
quotient is acceptable in the RTL.

Operations of the step
----------------------

The core page defines the step in terms of these named operations. ``N(...)``
is a narrow FDP and ``Lg(...)`` a long FDP, with the result width after the
semicolon.

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - Pass sign
     - ``N(c_t * x_t)`` sign only, ``c_t`` table words, ``x_t`` operands
   * - G assembly
     - ``R_rc = Lg(G_k,rc over enabled lanes k; 24)`` and
       ``G_rc = Lg(G_k,rc over enabled lanes k, T_rc; 24)``, all pass-through
   * - Residual
     - ``r_r = Lg(g-terms c_t * v_t, -R_rc * w_c for c < m; 36)``
   * - Minor
     - ``M(a,b) = Lg(A_ia * A_jb, -A_ib * A_ja; 36)`` for the row pair ``(i,j)``
   * - Determinant
     - ``Lg`` of the six Laplace terms, each a product of two minors; 36
   * - Scale
     - ``dw_c = N(RNE18(N_c) * rcp; 18)`` with the sign of column ``c``
   * - Unknown update
     - ``w_c = VADD(w_c, dw_c)``
   * - Output
     - ``y_part = N(c_t * x_t; 36)`` with ``w_n`` in the operands, then
       ``y = N(y_part, c_t * dw_c for its w terms; 36)``
   * - History update
     - ``dj`` in the same two parts as an output, then ``j = VADD(j, dj)``
   * - Source
     - ``u = N(A * s, offset; 36)``, ``s`` from the sine table

In the solver, ``A`` is the augmented 4 x 5 matrix ``[G | r]``. G entries
enter the long products as coefficients and ``r`` as values.
