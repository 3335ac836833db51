Solver arithmetic
-----------------

The solver factors the loaded matrix A = R + lambda I of each group as A = U^H U, with U upper
triangular, and solves U^H y = p and then U c = y for every antenna. The Cholesky form is used
rather than L D L^H because every entry of U is bounded by the square root of a diagonal entry of
A, so after one block scale per group the factor, the intermediate vector and the coefficients all
fit fixed 24-bit words for any positive definite input. Only the reciprocal of each pivot's square
root has a wide range, and it is kept as a mantissa and an exponent. The reference model
(``model/zsic_solver.py``) and the RTL perform exactly the operations below.

Notation
~~~~~~~~

All values are two's-complement integers and every sum of products is exact (52 bits are enough
for every sum below). ``rnd_k(x)`` is floor((x + 2^(k-1)) / 2^k) for k >= 1 and x for k = 0, so
halves round up. ``sat_n(x)`` clips x to the n-bit signed range. Complex words are handled as
separate real and imaginary parts. For the stored upper triangle, A_ij with i < j is the stored
entry and A_ji is its conjugate.

Block scale
~~~~~~~~~~~

The loaded diagonal is D_i = re(R_ii) + lambda, formed in 34 bits from the signed 32-bit stored part
and the unsigned 32-bit load. The imaginary parts of the diagonal entries are ignored. With
P = max(D_0, ..., D_3), a group with P <= 0 is a pivot error. Otherwise m = floor(log2 P) and the
block exponent is s = 21 - m, between -11 and 21. A value x is normalized as

    norm(x, t) = sat_24(floor((x * 2^(t + 13) + 2^12) / 2^13)),

which is x * 2^t rounded half up. The solver uses

* A'_ii = norm(D_i, s) and A'_ij = norm(R_ij, s) per part, so the largest diagonal lies in
  [2^21, 2^22],
* p'_i = norm(p_i, s - 2) per part and antenna.

The same scale on both sides cancels, so c = 2^15 A'^-1 p' in these units.

=================  =====  ========  ======================================
Word               Bits   Fraction  Range (real value)
=================  =====  ========  ======================================
A', diagonal load  24     22        largest diagonal in [0.5, 1]
p'                 24     20        [-8, 8)
U (i < j)          24     23        [-1, 1)
y                  24     20        [-8, 8)
c'                 24     22        [-2, 2), coefficients are c' * 2^15
mu                 23     22        [1, 2), unsigned
e                  5      --        0 to 22
Pivot d            47     46        (0, 1]
=================  =====  ========  ======================================

Pivot reciprocal
~~~~~~~~~~~~~~~~

For a pivot 0 < d <= 2^46 the exponent is e = max(0, floor((45 - msb(d)) / 2)), where msb is
the position of the leading one, and u = d * 4^e lies in [2^44, 2^46]. The root
r = floor(sqrt(u)) is found one bit per cycle (restoring, 24 bits) and the mantissa is

    mu = floor((2^45 - 1) / r),

one quotient bit per cycle (23 bits). Then 1 / sqrt(d / 2^46) is mu * 2^(e - 22) to within one
part in 2^22.

Scaled result
~~~~~~~~~~~~~

A sum x is turned into a word with the reciprocal of pivot j as

    S(x, j) = sat_24(rnd_22(mu_j * sat_24(rnd_(23 - e_j)(x)))).

The exponent is applied in the first rounding, before the product, so that a large reciprocal
does not multiply a word that has already lost its low bits.

Sequence
~~~~~~~~

Columns j = 0 to 3, with the forward solve of each antenna a interleaved:

1. d_j = A'_jj * 2^24 - sum over k < j of (re(U_kj)^2 + im(U_kj)^2). If d_j <= 0 the group is a
   pivot error. Otherwise mu_j and e_j are formed from d_j.
2. For i > j, U_ji = S(A'_ji * 2^24 - sum over k < j of conj(U_kj) U_ki, j).
3. For every antenna, y_ja = S(p'_ja * 2^23 - sum over k < j of conj(U_kj) y_ka, j).

Back substitution, i = 3 down to 0, for every antenna:

4. c'_ia = S(y_ia * 2^25 - sum over k > i of U_ik c'_ka, i).
5. The coefficient is sat_16(rnd_7(c'_ia)) in Q5.11.

A pivot error sets all 16 coefficients of the group to zero. Note that a diagonal entry below
about 2^-22 of the largest one normalizes to zero and is reported as a pivot error, since the
diagonal load is meant to keep the matrix far from that.

Error bound
~~~~~~~~~~~

Each rounding above is at most half a unit of its word. To first order these errors act as a
perturbation E of A' and f of p' of a few units of 2^-23 per entry, and the computed coefficients
solve (A' + E) c = p' + f. With ||A'^-1|| = kappa / ||A'|| and ||A'|| at least the largest
normalized diagonal (at least 1/2), the coefficient error is at most about
2^15 * 2 kappa (||f|| + ||E|| ||c'||), which gives the bound

    |c - 2^15 A^-1 p| <= 0.5 + kappa / 16 LSB

in each part of each coefficient, where kappa is the 2-norm condition number of A = R + lambda I.
The bound holds when no coefficient of the antenna saturates. Over 5,600 random matrices with
kappa from 1 to 10^6 the largest error seen was 0.5 + 0.044 kappa.

Against a floating-point fit of y = c^T b over the group's tones (with the load as ridge rows of
sqrt(2 lambda)) the accumulation adds its own error, because every tone's products are floored
before they are added. Each stored sum moves by less than one unit per tone and part, which bounds
the extra error by 2^15 N sqrt(2) (2 + 4 ||c'||) / lambda_min(A) LSB for N tones. It is the larger
term for groups of small basis terms. The model test checks both bounds on every group.

Schedule
~~~~~~~~

One start solves the 32 groups in order. For each group the four diagonal entries are read first
and the block exponent is formed. The ten entries are then read (each off-diagonal entry twice,
once per part) and normalized one part per cycle, followed by 32 lane reads (each entry four
times per part, one lane and part per read). The factorization starts once the covariance entries
are in place, and the lane reads complete during the first reciprocal. Coefficient word 1
({c2, c3}) is written once c2 is known for every antenna, and word 0 at the end of the group. A
failing group writes both words as zero and pulses ``pivot_error`` once, after the second write.
The multiply pipeline issues one real product per cycle. A group takes at most 583 cycles,
against the budget of ``SOLVE_GROUP_CYCLES`` = 600.
