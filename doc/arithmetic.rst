Arithmetic
==========

This chapter defines every value that a partition computes, to the bit. The
Python model in ``model/`` and the RTL both follow it, and the testbench compares
them bit for bit. Every sum below is an exact integer sum that fits the 40-bit
lane accumulator, so the order in which the lanes do the work never changes a
result. Rounding and saturation happen only where a rule says so.

Notation
--------

All values are two's complement integers. A complex value has its real and
imaginary parts side by side, and every operation on it below acts on each
part.

``rnd(x, k)``
   Round half up by ``k`` bits: ``(x + 2**(k-1)) >> k`` for ``k >= 1``, with an
   arithmetic (flooring) shift. ``rnd(x, 0) = x``.

``satN(x)``
   Clamp to ``[-2**(N-1), 2**(N-1) - 1]``. A clamp that changes the value is a
   saturation event.

``a * b``
   Exact complex product ``(ar*br - ai*bi) + j(ar*bi + ai*br)``.

``conj(b)``
   ``br - j*bi``.

A complex entry in a 32-bit word keeps the real part in bits 15:0 and the
imaginary part in bits 31:16. An 8-antenna vector of 16-bit complex values in a
256-bit beat keeps antenna ``a`` in bits ``32a+31 : 32a``.

Despreading and averaging
-------------------------

A slot has 32 subbands of ``N_RE`` pilot resource elements (REs) each, with
``N_RE = 8 * (NRE + 1)`` for the 3-bit setting ``NRE``. The partition numbers the
beats of its group from ``n = 0`` at the start-of-slot beat to
``n = 32 * N_RE - 1``. Beat ``n`` belongs to subband ``sb = n // N_RE`` and has
cover position ``m = n % 8``.

Scrambling sequence
   A 16-bit Fibonacci LFSR ``s`` is loaded with the slot's ``SEED`` at the
   start-of-slot beat (``0xACE1`` when ``SEED`` is zero). One step computes
   ``b = s[15] ^ s[13] ^ s[12] ^ s[10]`` and ``s = {s[14:0], b}`` and returns
   ``b``. Every beat takes two steps, ``b0`` then ``b1``, and uses
   ``cr = 1 - 2*b0`` and ``ci = 1 - 2*b1``.

Descrambling
   For each antenna ``a`` with sample ``x = xr + j*xi`` the descrambled value is
   ``v = x * conj(c)``, that is ``vr = cr*xr + ci*xi`` and ``vi = cr*xi - ci*xr``.
   Both parts fit in 18 bits.

Cover codes
   Pilot ``p`` has the Walsh code ``w_p(m) = -1`` when ``popcount(p & m)`` is odd,
   else ``+1``.

Accumulation
   For every pilot ``p`` and antenna ``a``, ``acc[p][a]`` is cleared at the
   first beat of a subband and takes ``acc[p][a] += w_p(m) * v_a`` on every beat
   of the subband. It fits in 24 bits.

Scaling
   At the end of the subband,
   ``y[p][sb][a] = sat16(rnd(acc[p][a] * K, 20))`` with ``K`` from the table
   below, which is ``round(2**19 / N_RE)``. So ``y`` is the mean of ``x*conj(c)``
   over the subband, halved.

   ======= ====== ====== ====== ====== ====== ====== ====== ======
   NRE     0      1      2      3      4      5      6      7
   N_RE    8      16     24     32     40     48     56     64
   K       65536  32768  21845  16384  13107  10923  9362   8192
   ======= ====== ====== ====== ====== ====== ====== ====== ======

``y[p][sb]`` is written to the pilot RAMs at address ``p*32 + sb``, antennas 0
to 3 in pilot RAM 0 and 4 to 7 in pilot RAM 1 (antenna ``a`` in bits
``32*(a%4)+31 : 32*(a%4)`` of the 128-bit word).

Covariance entries
------------------

A covariance or factor matrix is an 8x8 Hermitian matrix kept as its upper
triangle of 36 entries. Entry ``(i, j)`` with ``i <= j`` has index
``e(i, j) = 8*i - i*(i-1)/2 + (j - i)``, so row 0 holds entries 0 to 7, row 1
entries 8 to 14 and row 7 entry 35. The lower triangle is implied:
``R[j][i] = conj(R[i][j])``. A diagonal entry of a covariance has an imaginary part
of zero. Covariance values are in R units, where ``R ~ E[y y^H] / 2**15``.

Matrix ``mx`` (0 to 19 are covariances, 20 to 27 the factors of pilots 0 to 7)
entry ``e`` is in matrix word ``w = e // 2`` (0 to 17), in bits 31:0 when ``e`` is
even and 63:32 when odd. Even words are in covariance RAM 0 and odd words in
covariance RAM 1, both at address ``9*mx + w // 2``.

Noise variance
--------------

``SIGMA2`` is a 16-bit unsigned value in R units, the noise variance of the
averaged observation ``y``. The partition uses ``sig = max(SIGMA2, 4)`` and sets the
sticky flag ``ERR_SIGMA`` when it raises it.

Covariance update
-----------------

After the last subband of a slot, for every pilot ``p`` = 0 to 7 in order:

``T[i][j] = sum over sb of y[p][sb][i] * conj(y[p][sb][j])`` for ``i <= j``

``S[i][j] = sat16(rnd(T[i][j], 20))`` off the diagonal, and
``S[i][i] = sat16(rnd(T_re[i][i], 20) - sig)`` with a zero imaginary part.

Then for covariance ``c`` = 0 to 19 in order, if ``c`` has ``LEARN`` or
``RESTART`` set in the active set and its ``PILOT`` is ``p``, each of its 36
entries ``e`` = 0 to 35 in order is updated, real part first:

* with ``RESTART`` set, ``R = S`` (``RESTART`` wins over ``LEARN``);
* with ``LEARN`` alone, ``R = sat16(R + ((S - R + d) >> s))``, where
  ``s = SHIFT + 1`` (1 to 8) and the shift is arithmetic.

The dither ``d`` comes from a 16-bit LFSR ``t`` of the partition, loaded with
``0x1D0F`` at reset and never reloaded. Only entries updated by the LEARN rule
take dither, so a RESTART leaves ``t`` alone. For each part of each learning
entry,
diagonal imaginary parts included, ``d = t & (2**s - 1)`` is taken and then ``t``
takes one step of the same polynomial as the scrambling LFSR. The imaginary part
of a diagonal entry is written as zero whatever the sum gives. With the dither,
the expected increment is ``(S - R) / 2**s`` with no bias, so a covariance
follows a slowly changing mean instead of freezing ``2**s`` LSB away from it.

Factorization
-------------

At the start of each slot, once the slot's settings are active, each pilot
``p`` = 0 to 7 gets the factors of its regularized matrix.

Sum
   ``Q[i][j] = sum of R_c[i][j] over every covariance c with MEMBER set and
   PILOT equal to p``, plus ``sig`` on the diagonal. The sum is exact (22 bits).

Normalization
   ``M = max over i of Q_re[i][i]``. ``eQ`` is the smallest ``k >= 0`` with
   ``rnd(M, k) <= 32767``. ``Qn[i][j] = sat16(rnd(Q[i][j], eQ))``.

Columns, ``j`` = 0 to 7
   For ``i = j`` to 7 the accumulator is
   ``acc[i] = (Qn[i][j] << 10) - sum over k < j of l[i][k] * u[j][k]``,
   where ``Qn[i][j]`` for ``i > j`` is ``conj(Qn[j][i])``.

   The pivot is ``dq = acc_re[j]``, with 10 fraction bits. If ``dq < 1024``
   it is set to 1024 and the sticky flag ``ERR_PIVOT`` is set.

   Reciprocal. ``n`` is the index of the leading one of ``dq`` (10 to 25).
   ``a = dq >> (n - 15)`` when ``n >= 15``, else ``a = dq << (15 - n)``, so
   ``32768 <= a < 65536``. The seed is ``r0 = T[(a >> 9) & 63]`` with
   ``T[i] = min(65535, round(2**31 / (32768 + 512*i + 256)))``. One
   Newton-Raphson step gives ``r = min(65535, (r0 * (2**32 - a*r0)) >> 31)``.
   Then ``1 / dq`` is about ``r * 2**-(n+16)``.

   Factors of the column, for ``i > j``:
   ``vn[i] = sat16(rnd(acc[i], n - 10))`` and
   ``l[i][j] = sat16(rnd(vn[i] * r, 16))``, the entries of ``L`` with 10
   fraction bits (``L = l / 2**10``).

   Products for later columns, for ``i > j``:
   ``u[i][j] = sat16(rnd(conj(l[i][j]) * a, 35 - n))``, which is
   ``conj(L[i][j]) * d[j]`` in units of ``Qn``.

   Inverse pivot. ``dinv[j] = r`` and ``de[j] = n + 6 + eQ``, so that the
   pivot's inverse in R units is ``r * 2**-de[j]``.

Exponent of L
   ``eL`` is the largest ``k`` in 0 to 5 for which every part of every
   ``l[i][j]`` satisfies ``-32768 <= l * 2**k <= 32767``.
   ``ls[i][j] = l[i][j] << eL``, so ``L = ls / 2**(10 + eL)``.

Stored form, matrix ``20 + p``
   Entry ``e(j, i)`` for ``i > j`` holds ``ls[i][j]``. Diagonal entry ``e(i, i)``
   holds ``dinv[i]`` (unsigned) in bits 15:0, ``de[i]`` in bits 23:16 and
   ``eL`` in bits 31:24.

Every saturation event of this chapter, in ``y`` and ``S`` too, sets the sticky
flag ``ERR_SAT``. ``S`` is formed only for a pilot that has a covariance with
``LEARN`` or ``RESTART``, and only there does its saturation set ``ERR_SAT``. A loaded diagonal entry with a nonzero imaginary part is used
as stored.

Filter
------

For each subband, each pilot ``p`` and its observation ``y = y[p][sb]``, with
``ls``, ``dinv``, ``de`` and ``eL`` read from matrix ``20 + p``:

Forward substitution, ``i`` = 0 to 7
   ``acc = (y[i] << (12 + eL)) - sum over k < i of ls[i][k] * w[k]``,
   ``w[i] = sat20(rnd(acc, 10 + eL))``. ``w`` has 2 fraction bits.

Pivot scaling
   ``emin = min over i of de[i]`` (at least 16).
   ``t[i] = sat20(rnd(w[i] * dinv[i], 16 + de[i] - emin))``.

Back substitution, ``i`` = 7 down to 0
   ``acc = (t[i] << (10 + eL)) - sum over k > i of conj(ls[k][i]) * z[k]``,
   ``z[i] = sat20(rnd(acc, 10 + eL))``.
   ``z`` is ``Q^-1 y`` in units of ``2**(14 - emin)`` (y units over R units).
   Keeping ``z`` at 20 bits matters: at 35 dB the signal part of ``z`` lies about
   nine bits under its noise part, which ``R`` then amplifies.

Estimates
   For every covariance ``c`` = 0 to 19 with ``SERVE`` set and ``PILOT`` equal
   to ``p``, in order of ``c``:
   ``h[i] = sat16(rnd(sum over j of R_c[i][j] * z[j], emin - 14))``.
   ``h`` is the estimate of user ``USER`` of ``c`` in y units.

The SAT bit of an estimate beat is set when the ``w``, ``t`` or ``z`` that it was
made from, or its own ``h``, saturated. A pilot with no serving covariance gets
no ``z`` computed, so it raises no flag.

Estimate order
--------------

A partition sends its estimates of a slot in order of subband, then pilot, then
covariance index, as listed above. One beat carries one ``h`` (8 antennas).
The collector in the top interleaves the partitions' streams, and the order
between partitions is free.
