================================
Chilkat-CCE function and numbers
================================

1. Function
===========

Chilkat-CCE estimates the noise covariance of 32 receive coils, whitens the
calibration covariance with it, and gives the K dominant eigenvectors of the
whitened matrix, with the whitening applied, as the coil compression matrix T
(K by 32, K from 4 to 16). In exact arithmetic a job computes:

.. code-block:: text

   R = sum over noise vectors x of x x^H         (32 x 32, Hermitian)
   R = L L^H                                      (Cholesky, L lower, real diagonal)
   C = sum over calibration vectors y of y y^H
   W = L^-1 C L^-H                                (whitened calibration covariance)
   W = V D V^H                                    (cyclic complex Jacobi, V unitary)
   T = V_K^H L^-1                                 (V_K: the K columns of the largest D)

so that T R T^H = I and T C T^H is diagonal. The block computes every step
in integer arithmetic with the lane operation of ``doc/microarchitecture.rst``
section 5 and the pivot unit of section 6 of that chapter. This chapter
fixes every operation, its operands, its rounding and its order, so the
reference model (``model/cce_model.py``) and the RTL give identical words.
Where this chapter and the model disagree, the model decides and this
chapter is corrected.

2. Number formats
=================

Every value is an integer. The scale of each quantity is given as the
power of two by which the integer exceeds the exact value that it stands
for, where R and C are taken in their own integer units.

.. list-table:: Stored quantities
   :header-rows: 1

   * - quantity
     - storage
     - integer stands for
   * - sample x, y
     - 16 + 16 bit, Q1.15
     - the link's value
   * - R, C
     - 32 + 32 bit, U region
     - the sum of products, each rounded after the product shift
   * - L
     - 32 + 32 bit, L region (below the diagonal)
     - L x 2^15
   * - reciprocal r_k
     - one word, reciprocal table
     - 1 / L(k,k) = rsq_mant x 2^-(23 + rsq_shift)
   * - Z = L^-1 C'
     - 32 + 32 bit, Z region and column temporaries
     - Z x 2^11
   * - W = L^-1 C' L^-H
     - 32 + 32 bit, U region
     - W x 2^22
   * - V
     - 16 + 16 bit packed, V region
     - V x 2^15 (Q1.15)
   * - X = L^-H V_K
     - 32 + 32 bit, X column
     - X x 2^(44 - x_shift)
   * - T word
     - 16 + 16 bit on ``cmp_data``
     - T x 2^(44 - out_shift)

C' is C divided by 2^s, where s is the whitening scale that the block
chooses itself (section 5.4). W, and so every eigenvalue, carries the same
factor 2^-s. V, X and T do not depend on s. The output exponent
``out_shift`` is chosen per job from the largest entry of T (section 5.7)
and reported in the status, because the entries of T grow as
1/sqrt(lambda_min(R)) and no fixed format holds both a well-conditioned and
a poorly conditioned noise covariance.

3. Lane operations
==================

3.1 Notation
------------

A lane operation is written as one row of a table with the fields of
``lane_op_t`` and the operands of section 5 of the microarchitecture:

.. code-block:: text

   result = clamp_w( Z + round_sh( neg( sconj( A1 bconj(B1) + A2 bconj(B2) ) ) ) )

``round_sh`` is floor((S + 2^(sh-1)) / 2^sh) per part (round half up),
``clamp_w`` saturates each part to w bits (32, or 16 with ``narrow``) and
sets the operation's saturation flag. A one-product operation has no A2,
B2. A missing addend is zero (``add_z`` clear). ``b_conj`` conjugates both
B operands of an operation. In the rotation tables B1 is the real c, which
conjugation leaves unchanged, so there it acts on B2 alone.

3.2 Operand formats
-------------------

The operand formats are those of the microarchitecture, section 5, with
three rows that this chapter adds there:

.. list-table:: Operand formats used here
   :header-rows: 1

   * - name
     - role
     - value
   * - ``SAMPLE``
     - A or B
     - 16-bit sample part, sign-extended
   * - ``ELEM8``
     - A
     - floor(part / 2^8) of a 32-bit element
   * - ``ELEM8C``
     - A
     - ``ELEM8`` of the real part, and -1 - floor(Im / 2^8) (the bitwise
       inverse of the ``ELEM8`` imaginary part)
   * - ``ELEMB``
     - B
     - floor(part / 2^14) of a 32-bit element
   * - ``VEC``
     - A
     - 16-bit eigenvector part times 2^8
   * - ``COEF``
     - B
     - pivot coefficient c or sigma, Q2.16
   * - ``COEFN``
     - B
     - the negated coefficient -sigma (exact, since every part is within
       2^16)
   * - ``RECIP``
     - B
     - ``rsq_mant`` of the row's reciprocal word, imaginary part 0
   * - ``ONE``
     - B
     - the constant 2^16 + j0

``ELEM8C`` stands in for the conjugate of an element where the other
product of the same sum must not be conjugated (Jacobi, p < k < q). It
differs from an exact conjugate by one unit of 2^8 in the imaginary part,
which is below the floor of ``ELEM8`` and costs only inverters.

3.3 Lane count
--------------

The block has two lanes, and this specification admits no other count.
Every schedule of the sequencer is built for one lane pair per bank pair:
the two results of a rotation pair come from lanes 0 and 1, and the four
chains of whitening and back substitution run two on each lane. A third
lane would be given no operation and would be removed by synthesis. The
top-level parameter ``LANES`` therefore accepts the value 2 alone, and any
other value stops elaboration with a message that names it.

4. Job
======

4.1 Start checks
----------------

A start is refused, and the job ends at once with the error status of
section 7, in this order of checks: ``n_noise`` below 32 (``ERR_FEW``),
then ``k`` outside 4 to 16 or ``n_cal`` of zero (``ERR_CONFIG``). A refused
job takes no sample and sends no word.

4.2 Phases
----------

The phases run in this order and each starts when the one before has
written its last result.

.. list-table:: Phases
   :header-rows: 1

   * - phase
     - status ``phase``
     - section
   * - noise accumulation
     - ``PH_NOISE``
     - 5.1
   * - Cholesky factorization and rank check
     - ``PH_CHOLESKY``
     - 5.2
   * - calibration accumulation
     - ``PH_CAL``
     - 5.3
   * - whitening with scale selection
     - ``PH_WHITEN``
     - 5.4
   * - Jacobi sweeps and convergence test
     - ``PH_JACOBI``
     - 5.5
   * - top-K selection, back substitution and output
     - ``PH_OUTPUT``
     - 5.6, 5.7

4.3 Storage
-----------

Results are kept at these places of the bank memory map
(``doc/microarchitecture.rst`` section 4). Bank b holds the columns j with
j mod 4 = b. Real parts are in macro 0 and imaginary parts in macro 1 at the
same address, except for V and the reciprocal table.

.. list-table:: Storage by phase
   :header-rows: 1

   * - data
     - place
     - written in
     - last read in
   * - R(i,j), i <= j
     - U (i,j)
     - 5.1, updated in place by 5.2
     - 5.2
   * - R(k,k) as accumulated
     - L (k,k), the diagonal word of the factor
     - 5.2, before the first update
     - 5.2, step k
   * - L(i,k), i > k
     - L (i,k)
     - 5.2
     - 5.7
   * - reciprocal word of row k
     - word 480 + k div 4 of bank k mod 4, macro 0
     - 5.2
     - 5.7
   * - C(i,j), i <= j
     - U (i,j)
     - 5.3
     - 5.4, Z pass
   * - Z(i,j), i >= j
     - L layout at base 264 (Z region)
     - 5.4
     - 5.4, W pass
   * - Z(i,j), i < j
     - word 448 + i of bank j mod 4
     - 5.4, Z pass of column j
     - 5.4, Z pass of column j
   * - W(i,j), i <= j
     - U (i,j)
     - 5.4, W pass
     - 5.6
   * - V(r,j)
     - V (r,j)
     - 5.5
     - 5.7
   * - X(c) of chain n
     - word 448 + 8 n + c div 4 of bank (c + 2 (n div 2)) mod 4
     - 5.7
     - 5.7

The reciprocal word is {8'b0, rsq_shift[5:0], rsq_mant[17:0]}. The
L(k,k) word holds the accumulated diagonal of R, never the square root.
Chain partial sums of sections 5.4 and 5.7 can be kept by the sequencer in
registers or in words 408 to 447 of any bank, which are free in those
phases.

5. Phase operations
===================

5.1 Noise accumulation
----------------------

For every noise vector x, in arrival order, and every element i <= j, in
any order:

.. list-table:: Accumulation operation
   :header-rows: 1

   * - result
     - A1
     - B1
     - b_conj
     - shift
     - addend
     - width
   * - U(i,j)
     - ``SAMPLE`` x_i
     - ``SAMPLE`` x_j
     - 1
     - ``prod_shift``
     - U(i,j), zero for the first vector
     - 32

A saturation in this phase or in 5.3 sets ``sat_accum``. Because
saturation is applied after every vector, the order of vectors is part of
the result, the order of elements is not.

5.2 Cholesky factorization
--------------------------

Before step 0, R(k,k) is copied unchanged to L(k,k) for every k. Then, for
k = 0 to 31 in order:

1. Pivot. d = Re U(k,k) is checked against the rank rule of 5.2.1. A
   rejected pivot ends the job with ``ERR_PIVOT`` and ``pivot_index`` = k.
2. Reciprocal. The pivot unit computes ``rsq_mant`` and ``rsq_shift`` of d
   (section 6.2). The reciprocal word of row k is written.
3. Column. For every i > k:

   .. list-table::
      :header-rows: 1

      * - result
        - A1
        - B1
        - s_conj
        - shift
        - width
      * - L(i,k)
        - ``ELEM8`` U(k,i)
        - ``RECIP`` r_k
        - 1
        - ``rsq_shift`` of row k
        - 32

4. Trailing update. For every k < i <= j, in any order:

   .. list-table::
      :header-rows: 1

      * - result
        - A1
        - B1
        - b_conj
        - negate
        - shift
        - addend
        - width
      * - U(i,j)
        - ``ELEM8`` L(i,k)
        - ``ELEMB`` L(j,k)
        - 1
        - 1
        - 8
        - U(i,j)
        - 32

Every element is updated once per step, so the order of steps is the only
order that matters. The imaginary parts of the diagonal words carry
rounding residue and are never used. Saturation sets ``sat_other``.

5.2.1 Rank rule
^^^^^^^^^^^^^^^

The pivot d of step k is rejected when any of these holds:

- d <= 0;
- d < 2^12 (the pivot floor);
- d <= floor(L(k,k) / 2^m), where L(k,k) holds the accumulated R(k,k) and
  m is ``rank_margin``.

The margin rule catches a rank-deficient R (fewer independent noise vectors
than coils, or two equal coils), whose last pivots are rounding residue
that would otherwise make noise the dominant eigenvector. With ``ELEMB``
keeping about 16 bits of L, the last pivot of a repeated coil was 400 to
14,000 units, 2^-12.6 to 2^-17.5 of its diagonal, in 80 draws of the
reference model at 512 and 2048 RMS. The margin therefore catches two
equal coils for m up to about 12 to 14, depending on the level, and with
m of 16 most pass it. A residue below 2^12 is rejected by the pivot floor
for any m. When R(k,k) / 2^m rounds to zero, the first rule still rejects
a zero pivot, so a quiet coil whose products all round to zero
(R(k,k) = 0) aborts for any m. The pivot floor keeps ``rsq_shift``
non-negative: below 2^12 the column operation would need a left shift
(section 8.2). Note that m = 0 rejects every job at k = 0.

5.3 Calibration accumulation
----------------------------

As 5.1 with the calibration vectors y, writing C(i,j) into U(i,j) over the
remains of the factorization. The first vector uses a zero addend.

5.4 Whitening and scale selection
---------------------------------

Whitening computes Z = L^-1 C' by forward substitution on each column of
C', then W = L^-1 Z^H by forward substitution on each row of Z. The scale
s = s_z + e_w is chosen by repeating passes.

.. code-block:: text

   s_z = 0
   loop: Z pass at s_z
         if a Z-pass operation saturated and s_z < 19: s_z = s_z + 1, repeat
   e_w = 0
   loop: W pass at e_w, T = sum over j of Re W(j,j) (exact, signed)
         if a W-pass operation saturated: k = 1
         else if T >= 2^30:               k = bitlength(T) - 29
         else:                            done
         k = min(k, 19 - e_w); if k = 0: done
         e_w = e_w + k, repeat
   status scale = s_z + e_w

A Z pass needs C, which is intact until the first W pass writes U. A W pass
needs only Z and L, so it can be repeated after C is gone. Only the
accepted passes set ``sat_other``. A trace below 2^30 keeps every
diagonal value below 2^31 through the Jacobi phase, because rotations
preserve the trace (section 8.3).

Z pass at s_z. For every column j and every row i = 0 to 31 in order, with
a chain over k = 0 to i - 1 taken two products an operation in ascending k
(the last operation has one product when i is odd):

.. list-table:: Z pass operations
   :header-rows: 1

   * - step
     - A1
     - B1
     - A2
     - B2
     - b_conj
     - s_conj
     - negate
     - shift
     - addend
   * - start, i <= j
     - ``ELEM8`` U(i,j)
     - ``ONE``
     -
     -
     - 0
     - 0
     - 0
     - 12 + s_z
     - none
   * - start, i > j
     - ``ELEM8`` U(j,i)
     - ``ONE``
     -
     -
     - 0
     - 1
     - 0
     - 12 + s_z
     - none
   * - chain
     - ``ELEM8`` Z(k,j)
     - ``ELEMB`` L(i,k)
     - ``ELEM8`` Z(k+1,j)
     - ``ELEMB`` L(i,k+1)
     - 0
     - 0
     - 1
     - 8
     - t
   * - final Z(i,j)
     - ``ELEM8`` t
     - ``RECIP`` r_i
     -
     -
     - 0
     - 0
     - 0
     - ``rsq_shift`` of row i
     - none

t is the chain's running value (32 bit, saturating). Z(i,j) with i >= j
goes to the Z region and is kept, Z(i,j) with i < j goes to the column
temporary and is used by the later rows of column j only. Columns are
independent, so the sequencer can interleave up to four (one per bank) to
cover the lane latency.

W pass at e_w. For every column j and every row i = 0 to j in order, with
a chain over k = 0 to i - 1 as above:

.. list-table:: W pass operations
   :header-rows: 1

   * - step
     - A1
     - B1
     - A2
     - B2
     - s_conj
     - negate
     - shift
     - addend
   * - start
     - ``ELEM8`` Z(j,i)
     - ``ONE``
     -
     -
     - 1
     - 0
     - 12 + e_w
     - none
   * - chain
     - ``ELEM8`` W(k,j)
     - ``ELEMB`` L(i,k)
     - ``ELEM8`` W(k+1,j)
     - ``ELEMB`` L(i,k+1)
     - 0
     - 1
     - 8
     - t
   * - final W(i,j)
     - ``ELEM8`` t
     - ``RECIP`` r_i
     -
     -
     - 0
     - 0
     - ``rsq_shift`` of row i
     - none

Every W-pass operation has ``b_conj`` clear. W(k,j) in the chain is the
value written earlier in the same pass. All results are 32 bit.

5.5 Jacobi sweeps
-----------------

V starts as 0x7FFF + j0 on the diagonal (1 - 2^-15, the largest Q1.15
value) and zero elsewhere.

A sweep is 31 rounds r = 0 to 30 of 16 rotations each, in this order:

.. code-block:: text

   rotation 0:          pair (r, 31)
   rotation n = 1..15:  pair ((r + n) mod 31, (r - n) mod 31)
   each pair as (p, q) with p < q

Every round's 16 pairs are disjoint and every pair of coils occurs once a
sweep. The rotations of a round are applied in order, each completely
before the next for every element they share. A rotation's pivot elements
U(p,p), U(q,q) and U(p,q) are touched by no other rotation of the same
round, so the round-start values and the current values are the same and
the pivot unit can work one rotation ahead.

Rotation (p, q):

1. The pivot unit takes a = Re U(p,p), b = Re U(q,q) and w = U(p,q) and
   gives c, sigma = s e^(j phi), the new diagonal values and abs(w) (section
   6.1). The rotation is J = [[c, -sigma], [conj(sigma), c]] on columns p
   and q, and W becomes J^H W J.
2. U(p,p) = ``diag_p`` + j0, U(q,q) = ``diag_q`` + j0, U(p,q) = 0.
3. The 60 other elements of rows and columns p and q, and the 64 elements of
   columns p and q of V, by the two-product operations below, all with
   ``s_conj``, ``negate`` and the addend clear. Each element is read and
   written once, from the values before the rotation, so the order within a
   rotation is free.

.. list-table:: Rotation operations (k not p or q, r = 0 to 31)
   :header-rows: 1

   * - result
     - A1
     - B1
     - A2
     - B2
     - b_conj
     - shift, width
   * - U(k,p), k < p
     - ``ELEM8`` U(k,p)
     - c
     - ``ELEM8`` U(k,q)
     - sigma
     - 1
     - 8, 32
   * - U(k,q), k < p
     - ``ELEM8`` U(k,q)
     - c
     - ``ELEM8`` U(k,p)
     - -sigma
     - 0
     - 8, 32
   * - U(p,k), p < k < q
     - ``ELEM8`` U(p,k)
     - c
     - ``ELEM8C`` U(k,q)
     - sigma
     - 0
     - 8, 32
   * - U(k,q), p < k < q
     - ``ELEM8`` U(k,q)
     - c
     - ``ELEM8C`` U(p,k)
     - -sigma
     - 0
     - 8, 32
   * - U(p,k), k > q
     - ``ELEM8`` U(p,k)
     - c
     - ``ELEM8`` U(q,k)
     - sigma
     - 0
     - 8, 32
   * - U(q,k), k > q
     - ``ELEM8`` U(q,k)
     - c
     - ``ELEM8`` U(p,k)
     - -sigma
     - 1
     - 8, 32
   * - V(r,p)
     - ``VEC`` V(r,p)
     - c
     - ``VEC`` V(r,q)
     - sigma
     - 1
     - 24, 16
   * - V(r,q)
     - ``VEC`` V(r,q)
     - c
     - ``VEC`` V(r,p)
     - -sigma
     - 0
     - 24, 16

c and sigma are ``COEF`` operands and -sigma is ``COEFN``. Saturation of
these operations sets ``sat_other``, and so does a rotation whose pivot
results were clamped (section 6.1). The sequencer takes that flag with the
results at the start of the rotation that applies them, so a pivot
computed ahead for a rotation that never runs counts nothing.

5.5.1 Convergence
^^^^^^^^^^^^^^^^^

The sequencer keeps the largest ``mag`` of the sweep's 496 pivots. After
each sweep, the phase ends when that value is below ``threshold``
(unsigned compare) or when ``max_sweeps`` sweeps are done; otherwise the
next sweep starts. With ``max_sweeps`` = 0 no sweep runs and V stays the
identity. ``sweeps`` counts the sweeps done and ``rotations`` the rotations
applied.

5.6 Top-K selection
-------------------

Rank n = 0 to K - 1 takes the index i of the largest Re U(i,i) (signed)
among the indices not taken yet, the lower index on equal values. The
ranks give the column order of V_K, so the rows of T go out in descending
eigenvalue order.

5.7 Back substitution and output
--------------------------------

For a rank n with index i_n, X = L^-H V(:, i_n) is formed by backward
substitution for c = 31 down to 0, with a chain over i = 31 down to c + 1
taken two products an operation in descending i (the last operation has
one product when 31 - c is odd). The start shift h is 22 in the measuring
pass and 10 + x_shift in the output pass.

.. list-table:: Back substitution operations
   :header-rows: 1

   * - step
     - A1
     - B1
     - A2
     - B2
     - b_conj
     - negate
     - shift
     - addend
   * - start
     - ``VEC`` V(c, i_n)
     - ``ONE``
     -
     -
     - 0
     - 0
     - h
     - none
   * - chain
     - ``ELEM8`` X(i)
     - ``ELEMB`` L(i,c)
     - ``ELEM8`` X(i-1)
     - ``ELEMB`` L(i-1,c)
     - 1
     - 1
     - 8
     - t
   * - final X(c)
     - ``ELEM8`` t
     - ``RECIP`` r_c
     -
     -
     - 0
     - 0
     - ``rsq_shift`` of row c
     - none

All are 32 bit. The phase runs two passes over the ranks n = 0 to K - 1:

1. Measuring pass, h = 22 (X x 2^32). No word goes out and saturation is
   not recorded. M is the largest magnitude of any part of any X(c) of any
   rank. Then

   .. code-block:: text

      out_shift  = max(0, bitlength(M) - 2)
      x_shift    = max(0, bitlength(M) - 18)
      word_shift = out_shift - x_shift

2. Output pass, h = 10 + x_shift. X is formed again, and when X of rank n
   is complete its 32 words go out for c = 0 to 31 in order:

   .. list-table:: Output word
      :header-rows: 1

      * - result
        - A1
        - B1
        - s_conj
        - shift
        - width
      * - T(n,c) on ``cmp_data``
        - ``ELEM8`` X(c)
        - ``ONE``
        - 1
        - 8 + word_shift
        - 16

The largest part of X in the output pass then has about 30 bits and the
largest word about 14, one bit below the limit. The word is
{Im[15:0], Re[15:0]}, so T(n,c) = conj(X(c)) rounded half up and saturated
to 16 bits, and T = word x 2^-(44 - out_shift). ``cmp_last`` is set on the
word of rank K - 1, c = 31. Saturation in the output pass sets
``sat_other``.

6. Pivot unit
=============

6.1 Rotation
------------

The rotation is computed by four CORDIC runs of 18 iterations
(i = 0 to 17) on a 38-bit signed x, y datapath and a 24-bit angle z in
binary angle units (2^24 is a full turn, wrapping), and by a shift-add
scaler that multiplies by a constant while a CORDIC run goes on.

.. code-block:: text

   vectoring iteration i:  if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
                           else:      x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
   rotation iteration i:   if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
                           else:      x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
   atan_i = round(atan(2^-i) x 2^24 / (2 pi))
   scale(v, C):  acc = 0; for (sign, e) in terms(C): acc = acc + sign (v >>> e)
   terms(C):     non-adjacent form of round(C x 2^22), most significant first
   round(G/2 x 2^22) = 3453507, round(2^22 / G) = 2547003,
   round(2^22 / G^2) = 1546675, round(2^24 / G^2) = 6186701

``>>>`` is an arithmetic right shift (floor) and ``~`` the bitwise
inverse (-v - 1), which turns a vector by half a turn without an adder.
G is the gain of 18 iterations (about 1.64676). The sequence is:

.. code-block:: text

   V1:  x = 4 Re w, y = 4 Im w, z = 0; if x < 0: x, y, z = ~x, ~y, 2^23
        18 vectoring iterations                  -> rho1 = x, phi = z
        scaler: u = 2 scale(4 (a - b), G/2)
   V2:  x = u, y = 2 rho1, z = 0, sgn = +1; if x < 0: x, y, sgn = ~x, ~y, -1
        18 vectoring iterations                  -> rho2 = x, two_theta = z
        scaler: m4 = scale(rho1, 1/G)
   R1:  x = round(2^24 / G^2), y = 0, z = two_theta >>> 1
        18 rotation iterations                   -> cg = x, sg = y
        scaler: p4 = scale(rho2, 1/G^2)
   R2:  x = sg, y = 0, z = phi; if z[23] != z[22]: x, z = ~x, z + 2^23
        18 rotation iterations                   -> sigma_re = x, sigma_im = y
        scaler: c24 = 2 scale(cg, G/2)

Results:

.. code-block:: text

   mag     = min((m4 + 2) >> 2, 2^32 - 1)
   diag_p  = floor((4 (a + b) + sgn p4 + 4) / 8)
   diag_q  = (a + b) - diag_p
   coef_c  = min((c24 + 128) >> 8, 2^16) + j0
   coef_s  = clamp((sigma_re + 128) >> 8) + j clamp((sigma_im + 128) >> 8),
             clamp to -2^16 .. 2^16
   diag_p, diag_q saturate to 32 bits signed
   sat     = 1 if any of these five results was clamped, else 0

The factor 4 keeps two guard bits. ``diag_q`` is formed from ``diag_p`` so
that a rotation keeps the trace exactly. theta lies in -pi/4 to pi/4, so c
is at least 0.7071. The exception is w = 0 with a = b: both vectoring runs
then start from a zero vector, z collects the sum of the atan_i, and the
rotation turns by about 50 degrees (c about 0.64, abs(sigma) about 0.77).
In both cases every coefficient part stays within 2^16, which the Q2.16
operands hold without wrapping at full-scale elements.

Every clamp of a result sets the unit's saturation flag ``sat``, which
becomes ``sat_other`` once the sequencer takes the rotation's results
(section 5.5). For legal operands only the diagonal clamps can act, for
example where saturated calibration sums leave W indefinite and section
8.3 no longer bounds the diagonal values. ``mag`` cannot be clamped,
because the 32-bit signed parts of w give abs(w) <= sqrt(2) x 2^31, which
is 29 % below 2^32, and the CORDIC runs and the gain constant err by far
less. The coefficient clamps are not expected to act either. abs(sigma)
is abs(sin(theta)), at most about 0.77, which leaves the parts of
``coef_s`` far from 2^16, and with c <= 1 ``coef_c`` is clamped only if
the error of c24 above 2^24 reaches 128 units. This is an argument, not a
proof. In 20,000 random operand draws of the reference model no
coefficient was clamped, and the raw c24 lay between 10,797,336 and
2^24 + 6, against the clamp at 2^24 + 128.

6.2 Reciprocal square root
--------------------------

For d = ``app``:

.. code-block:: text

   if d < 2^12:  rsq_bad = 1, rsq_mant = 0, rsq_shift = 0
   else:         n = the number of leading zero bit pairs of d (as 32 bit), so
                 dn = d << 2n lies in 2^30 .. 2^32 - 1
                 rsq_mant  = min(isqrt(floor(2^64 / dn)), 2^17 - 1)
                 rsq_shift = 9 - n
                 rsq_bad   = 0

so 1/sqrt(d) = rsq_mant x 2^-(23 + rsq_shift) to within one unit of
rsq_mant. The bound at 2^17 - 1 acts only where dn = 2^30 (isqrt gives
2^17) and moves the result by one unit within that accuracy, so it is not
a saturation and sets no flag. For a valid pivot n is at most 9.
``isqrt`` is the integer square root (floor).

6.3 Timing
----------

The unit samples its operands in the cycle of ``start``, so they need not
be held. A rotation gives ``done`` 76 cycles after ``start`` (18
iterations and a set-up cycle for each of the four runs, and a rounding
cycle). A reciprocal square root takes 55 + n cycles (normalization,
35 division steps, 18 root steps), or 2 for an operand below 2^12.
``busy`` is high from the cycle after ``start`` until ``done``, and a
``start`` while ``busy`` is high is ignored. An operation updates only its
own results and the others keep their values.
With the lanes' 124 cycles a rotation, the next rotation's coefficients
are ready before the current rotation ends.

7. Status and errors
====================

The status fields of ``status_t`` that this chapter defines are these.

.. list-table:: Status results
   :header-rows: 1

   * - field
     - value at the end of a job
   * - ``done``, ``error``
     - ``done`` after the last output word; ``error`` with ``err_code``
       otherwise
   * - ``err_code``
     - ``ERR_FEW``, ``ERR_CONFIG`` (section 4.1), ``ERR_PIVOT`` (5.2.1),
       ``ERR_ABORT``, ``ERR_FRAME``
   * - ``pivot_index``
     - the step k of a rejected pivot
   * - ``scale``
     - s = s_z + e_w (section 5.4)
   * - ``out_shift``
     - output exponent, T = word x 2^-(44 - out_shift) (section 5.7)
   * - ``sweeps``, ``rotations``
     - sweeps done and rotations applied (section 5.5.1)
   * - ``sat_accum``
     - a saturation in 5.1 or 5.3
   * - ``sat_other``
     - a saturation in 5.2, an accepted pass of 5.4, 5.5 or the output
       pass of 5.7, or a clamped rotation result of the pivot unit in 5.5
       (section 6.1)

Beside the job's status, the output unit counts the ``clk`` cycles in
which the compression link offers a word that is not taken (``cmp_valid``
high, ``cmp_ready`` low). The count is cleared by every start pulse, one
that fails the checks of section 4.1 included, and by the core reset. It
saturates at 65,535 and enters no result of the job. It is read as
OUT_STALLS, and the ID register gives the revision, ``0x0002`` since
release 1.3 ("Chilkat-CCE ports and registers", section 4).

8. Sizes and margins
====================

8.1 Accumulation
----------------

A product of two Q1.15 samples has parts below 2^31, so with
``prod_shift`` = ps a sum of N vectors reaches N 2^(31-ps). The
configuration sets ps so that the loudest coil's diagonal stays below
2^31. With 32 vectors and samples of about 2^11 RMS, ps = 0 gives
diagonals near 2^28.

8.2 Factor
----------

Since abs(L(i,k)) <= sqrt(R(i,i)) < 2^15.5, L x 2^15 stays below 2^30.5 and
its ``ELEMB`` form below 2^16.5 (18 bits). The column operation forms
ELEM8(A) rsq_mant / 2^rsq_shift = A / sqrt(d) x 2^15 with
rsq_shift = 9 - n, which is non-negative for d >= 2^12 only, hence the
pivot floor. The trailing update forms L8 L14* = L L* 2^-22 and shifts by 8
to return to R units.

8.3 Whitening and Jacobi
------------------------

Let T' be the trace of W in exact units after scaling, so the stored trace
is T' 2^22. The block requires the stored trace below 2^30, that is
T' < 2^8. By Cauchy-Schwarz, abs(Z(i,j)) <= sqrt(W(i,i) C'(j,j)), so
abs(Z) 2^11 < 2^(4 + 15.5 + 11) = 2^30.5. A partial sum of the Z chain is
bounded by sqrt(R(i,i) T' C'(j,j)) < 2^35 in C units and is kept at 2^-4
of them, below 2^31. A partial sum of the W chain is bounded by
sqrt(R(i,i)) T' < 2^23.5 and is kept at 2^7, below 2^30.5. These bounds
are why a saturation can only occur when the trace is over its limit, and
why the retry of 5.4 always ends.

During the sweeps every diagonal value stays non-negative up to rounding and
their sum stays equal to the trace, so no diagonal value exceeds 2^30 plus
the rounding of the rotations, and every off-diagonal value stays below
sqrt(W(p,p) W(q,q)) <= 2^29. A rotated element c x + sigma y then stays
within 32 bits.

Strongly correlated coils make W close to g g^H. Jacobi then collects the
whole trace in one diagonal element, which exceeds 2^31 - 1 when the trace
does, although every element of W fits. The scale of 5.4 prevents this.

8.4 Back substitution and output
--------------------------------

A row t of T satisfies t R t^H = 1, so its entries are bounded by
1/sqrt(lambda_min(R)). With R near 2^30 and a condition number of 10 they
are near 2^-14, and with the condition number of a 32-vector noise scan
(often above 1000) up to 2^-10. The measuring pass works at X x 2^32, which
holds any entry below 1/2, and the output pass then places the largest part
of X near 2^30, where the chain keeps about 22 bits. The words keep 14 bits
of the largest entry. With a well-conditioned R the compressed noise
covariance T R T^H differs from I by a few 10^-4, and the error grows with
the condition number of R because L carries about 15 bits in its ``ELEMB``
form.

8.5 Cycles
----------

The accumulation and rotation rates are the sequencer's targets with two
lanes. The other figures count lane products at one a cycle a lane and
leave out pipeline fill and pivot latency.

.. list-table:: Cycles with two lanes
   :header-rows: 1

   * - phase
     - products
     - cycles
   * - accumulation, one vector
     - 528
     - 264
   * - Cholesky
     - 496 + 5,456
     - about 3,000, plus 32 reciprocals of at most 110
   * - Z pass
     - 32 x (32 + 496 + 32) = 17,920
     - about 9,000
   * - W pass
     - 1,056 + 5,456 = 6,512
     - about 3,300
   * - one rotation
     - 120 + 128 = 248
     - 124 (127 in the design), at most 135 with overhead
   * - one sweep
     - 496 rotations
     - about 63,000
   * - back substitution, one rank and pass
     - 32 + 496 + 32 = 560, and 32 words in the output pass
     - about 300, more where a chain waits for its last input

A job with 32 noise and 32 calibration vectors, K = 4, one sweep and no
whitening repeat takes about 113,800 cycles from the issue of its START to
the STATUS read that shows DONE: about 16,900 in the two accumulation
phases, 63,600 in the Jacobi phase and 33,000 in the factorization,
whitening and output together. Each further sweep adds about 63,000,
and K = 16 adds about 7,000.

8.6 Cells
---------

The flat netlists have 49,047 cells on sky130_fd_sc_hd (80 MHz, medium
effort) and 66,354 on IHP SG13G2 (120 MHz, high effort), eight SRAM macros
included, against the plan's estimate of about 35,000 and the ceiling of
70,000 on sky130. The counts by unit below come from a synthesis of each
kit with the same settings, every module kept and logic optimized across
the module borders. Its totals are 49,047 and 66,660 cells. Each unit
counts with the modules below it, and the bank without its macros. These
netlists were made from the RTL before the clock gates of the power
release, when five gates clocked the lanes, the ingest store, the pivot
unit and the output unit, and the sequencer, crossbar, banks and register
block ran on the free clock, and before the link stall counter of release
1.3. The gated RTL has not been counted by unit.

.. list-table:: Cells by unit, two lanes
   :header-rows: 1

   * - unit
     - instances
     - registers
     - sky130 cells
     - IHP cells
   * - ``cce_lane`` with ``cce_cmul``
     - 2
     - 1,980
     - 17,754
     - 25,905
   * - ``cce_seq``
     - 1
     - 1,341
     - 8,595
     - 9,915
   * - ``cce_ingest``
     - 1
     - 2,259
     - 8,581
     - 13,140
   * - ``cce_pivot``
     - 1
     - 634
     - 5,470
     - 6,382
   * - ``cce_out``
     - 1
     - 657
     - 2,279
     - 3,009
   * - ``cce_bank``
     - 4
     - 864
     - 2,162
     - 3,207
   * - ``cce_xbar``
     - 1
     - 470
     - 1,877
     - 2,385
   * - ``cce`` (top-level logic)
     - 1
     - 0
     - 1,283
     - 1,340
   * - ``cce_regs`` with its synchronizer
     - 1
     - 137
     - 523
     - 706
   * - ``cce_ring`` with its synchronizer
     - 1
     - 267
     - 501
     - 649
   * - ``cce_clkgate``
     - 5
     - 0
     - 12
     - 12
   * - ``cce_reset_sync``
     - 1
     - 2
     - 2
     - 2
   * - standard cells
     -
     - 8,611
     - 49,039
     - 66,652
   * - SRAM macros
     - 8
     -
     - 8
     - 8

The estimate left out three large items. The two lanes take about 8,900
cells each on sky130, most of them in the complex multiplier and its
accumulator. The sequencer held 1,341 registers of schedule, address and
chain state in that netlist, and about 8,600 cells (9,900 on IHP) of
address arithmetic and operand selection. The ingest store keeps two
vectors of 32 coils in 2,048 register bits, each of which needs a
write-enable multiplexer because the enable flip-flops of sky130 are
barred in synthesis and IHP has none, and it reads four samples a cycle
through 64-to-1 multiplexers. IHP needs more cells than sky130 for the
same logic, mainly because its library has no two-by-two AND-OR cell with
a true output (sky130's a22o), so a multiplexer bit takes an inverting
cell and an inverter.

The RTL now has 57 clock gates, each on the root clock with ``scan_en`` as
its test enable. The synthesized netlist of the release 2.0 RTL, counted
with ``scripts/count_registers.py``, holds 8,749 register bits. Of these,
7,733 are behind a gate, 749 stay on the root clock without one (624 of
them in the sequencer, whose other 725 are behind 16 gates, and the 16 of
the link stall counter) and 267 run on the ring clock. That RTL
declares 8,891 bits (7,871 gated, 753 on the root clock and 267 on the
ring clock). Synthesis removes the other 142 because they drive nothing or
only assertions read them: 17 in each lane, 34 in the sequencer, 6 in the
pivot unit and 68 in the crossbar. "Chilkat-CCE microarchitecture and
unit ports", section 11, lists the gates with their registers, enables
and both counts, and the removed bits with their reasons.

8.7 Grades
----------

The block is made in two speed grades: release 2.1.1 at 100 MHz and
release 1.3 at 80 MHz. Both have the same register map and ID
(0x0CCE0002), and both are laid out in the 4:1 strip's outline with the
same pins and pin order; release 2.1.1 is also laid out in a 2:1 outline
(*Chilkat-CCE 2:1 derivative integration datasheet (sky130)*). The grade is
the core clock at which its layout is signed off, in the functional mode
at ss 1.60 V 100 C.

Release 1.3's RTL predates the two mends of release 2.1.1. There, a
clamped rotation result of the pivot unit does not set ``sat_other``
(section 6.1), and a stop can send the ingest a vector release after
emptying it. The function is otherwise the same.

.. list-table:: Speed grades
   :header-rows: 1

   * - release
     - core clock
     - period
   * - 1.3
     - 80 MHz
     - 12.5 ns
   * - 2.1.1
     - 100 MHz
     - 10.0 ns

Both grades keep the ring clock at 50 ns, scan shift at 50 ns and the
port budgets of the interface (5.0 ns on the sample link, 5.6 ns on the
compression link, in both directions), which belong to the neighbouring
blocks and do not scale with the clock. Cycle counts are the same in both
grades, so the 100 MHz grade reads a 32-coil vector in 2.64 us instead of
3.3 us.

9. Verification
===============

The reference model computes a job from the sample stream and the
configuration with the lane primitive and the pivot function only, and
checks itself in floating point: T R T^H against I, the eigenvalues
against a double-precision decomposition of its own whitened matrix, and
that the K selected values are the largest.

The testbench may compare W and V at the end of each Jacobi round. With
``round_halt`` set the sequencer drains its pipeline at every round
boundary, so the memory holds exactly the state of the sequential
algorithm of 5.5 after that round. This is the flush-point comparison of
"Flush-point proofs to stuttering simulation" (section "Flush point
proofs"): the drained state is projected onto the programmer-visible W and
V and compared with the specification's state after the same number of
rounds.

Every case in ``tests/cases/`` is generated by ``model/gen_cases.py``. A
case holds the configuration, the sample beats, the expected status, the
expected words and, where the job reaches the Jacobi phase, W and V after
rounds 0 and 1 of sweep 0. The file formats are in
``tests/cases/README.rst``.
