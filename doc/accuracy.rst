Accuracy
========

This chapter compares the estimates of the fixed-point partition, as the
chapter Arithmetic defines them, with floating-point MMSE on the same pilots.
The target is the one of DR-2 in the design review: the NMSE of the estimates
may lose at most 1 dB against floating-point MMSE from 0 to 35 dB per-antenna
SNR.

With the rules as written the target is missed, and the largest miss is on the
load that the partition is sized for. On the workload's load (16 users, two per pilot,
and four interferers, each signal a channel of three paths) the loss is
7.05 dB at 15 dB, 6.05 dB at 20 dB and 7.2 to 8.5 dB from 25 to 35 dB, and a
pivot clamps (``ERR_PIVOT``) in about 2% of the slots. It stays under 1 dB
only up to 10 dB. With one user per pilot the loss stays under 1 dB up to
20 dB, and with a user alone on the pilot REs up to 25 dB.

Three changes of the rules, called A, B and C below, bring the worst loss at
35 dB to 0.40 dB (alone) and 0.96 dB (one user per pilot) with exact
covariances. They do not meet the target on the workload's load, where the
loss is still 4.62 dB at 30 dB and 2.83 dB at 35 dB. Learned covariances meet
the limit with these changes only while the noise variance is large against
the resolution of a 16-bit covariance entry, which is up to about 25 dB with
one user per pilot. No small change of the rules was found that extends this,
and the section on learning explains why.

Every number here comes from ``python3 model/accuracy.py`` with its default
settings (N_RE 16, seed 0x3A7C, no ``--quick``), which ``make model`` runs
after writing the vector cases. The whole run takes about 18 minutes on one
core. A part name runs one part alone: ``python3 model/accuracy.py workload
--jobs 3`` prints the tables of the workload's load in about four minutes on
three cores, with the same figures as one process, and ``dr2``, ``learning``,
``dr1`` and ``dr7`` print the others. The script uses the bit-exact model, the same code that writes the
vector cases, and switches the changes on through its variant table. The
testbench vectors follow the rules as written.

Test conditions
---------------

Each antenna group is a uniform linear array of eight antennas at half a
wavelength. A user of the clustered kind has one to three clusters with mean
angles drawn uniformly within 60 degrees of broadside and a Laplacian angular
spread of 2 to 10 degrees rms, the second and third cluster 0 to 6 dB weaker
than the first. A user of three paths has three plane waves at angles drawn in
the same way, the second and third 0 to 6 dB weaker, so its covariance has
rank 3. Every covariance is normalized to unit power per antenna. Every subband
of every slot draws a new Rayleigh channel vector from it. In the runs with
exact covariances every slot also draws new users.

The SNR is the per-antenna SNR of the averaged observation ``y``, that is
``E|h_a|^2 / sigma^2`` with ``sigma^2`` the noise variance of ``y``. The SNR of
one pilot RE is lower by ``10 log10(N_RE)``, so 12 dB lower at N_RE 16.

Three loads are used.

.. list-table::
   :header-rows: 1

   * - Load
     - Signals on the REs
     - Users
     - Level
     - Covariance diagonal (R units of the chapter)
   * - alone
     - one user
     - clustered
     - REs at 5800 rms per part (-15 dBFS)
     - about 1,000
   * - one per pilot
     - eight users, one per pilot
     - clustered
     - REs at 5800 rms per part (-15 dBFS)
     - about 128
   * - workload
     - 16 users, covariances ``c`` and ``c + 8`` serving on pilot ``c``, and
       four interferers (member, not serving) on pilots 0, 2, 4 and 6
     - three paths
     - 4e6 per antenna in y units squared for every signal
     - 122

In the first two loads the REs hold their level, signal and noise together, as
an AGC would. In the workload's load every signal keeps its power, which puts
the REs at about 8,900 rms per part (-11.3 dBFS) at high SNR. The study then
saturates the REs at 16 bits, as the FFT's output would be, in 0.6% of the
parts at 0 dB and in about 0.03% from 15 dB on, and that saturation counts in
the loss.

Software programs ``SIGMA2 = round(sigma^2)`` in R units, which the partition
raises to 4, and loads each covariance rounded to R units. At 15 dB the
workload's ``SIGMA2`` is 4, and above that it is 1 or 0. The reference is
``h_k = R_k (sum of the pilot's member covariances + sigma^2 I)^-1 y`` in
floating point with the exact covariances, the exact ``sigma^2`` and the
unrounded averages ``y``. The loss is the ratio, in dB, of the NMSE of the
fixed-point estimates to the NMSE of the reference, over all antennas,
subbands and served users (512 users per point in the first two loads, 65,536
in the workload's).

One user alone and one per pilot
--------------------------------

The tables give the NMSE of the reference and the loss of the chapter's rules
and of the changes, each table column adding one change to the one before it.
The square brackets give pivot clamps and saturated estimates where there
were any.

.. list-table:: Loss with exact covariances, alone (dB)
   :header-rows: 1

   * - SNR (dB)
     - Reference NMSE
     - Chapter
     - A
     - A+B
     - A+B+C
   * - 0
     - -5.52
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - 10
     - -12.88
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - 20
     - -21.56
     - 0.06
     - 0.00
     - 0.00
     - 0.00
   * - 25
     - -26.18
     - 0.55
     - 0.04
     - 0.00
     - 0.00
   * - 30
     - -30.86
     - 1.31 (fail)
     - 0.35
     - 0.06
     - 0.02
   * - 35
     - -35.73
     - 3.05 (fail)
     - 40.33 [28, 827] (fail)
     - 0.90
     - 0.40

.. list-table:: Loss with exact covariances, one user per pilot (dB)
   :header-rows: 1

   * - SNR (dB)
     - Reference NMSE
     - Chapter
     - A
     - A+B
     - A+B+C
   * - 0
     - -5.53
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - 10
     - -12.87
     - 0.03
     - 0.00
     - 0.00
     - 0.00
   * - 20
     - -21.50
     - 0.77
     - 0.02
     - 0.00
     - 0.00
   * - 25
     - -26.20
     - 2.42 (fail)
     - 0.29
     - 0.08
     - 0.06
   * - 30
     - -30.85
     - 6.10 (fail)
     - 1.12 (fail)
     - 0.30
     - 0.21
   * - 35
     - -35.78
     - 10.54 (fail)
     - 2.20 (fail)
     - 1.22 (fail)
     - 0.96

The 5 and 15 dB points were run as well and lose less than the 20 dB point in
every column.

With the chapter's rules the loss comes from the scale of R units. A
covariance whose diagonal is 128 LSB keeps its weak eigenvalues to about one
LSB, and at 35 dB the noise variance is 0.04 LSB, so the rounding of ``R`` and
the floor of ``SIGMA2`` both act far above the noise. Change A makes R units
16 times finer. That alone moves the error into the factorization, where ``l``
with 10 fraction bits and ``u`` rounded to whole units of ``Qn`` leave errors of
several units in pivots that are only about 5 units at 35 dB. Change B widens
them, and change C keeps two more bits of ``z``, whose signal part sits far
below its noise part at 35 dB.

The workload's load
-------------------

Here every pilot carries two served users, and the even pilots an interferer
as well, so the covariances of a pilot add up in ``Q``. The figures below come
from 4096 slots per SNR, in blocks of 512 slots with the seed sequence
``(0x3A7C, 20, 0, SNR, block)``. The interval is the 90% bootstrap interval of
the loss over the slots. A clamped pivot is counted once per pilot and slot,
and the worst slot is the loss of the single slot that lost most.

.. list-table:: Loss on the workload's load, rules as written
   :header-rows: 1

   * - SNR (dB)
     - Reference NMSE (dB)
     - Loss (dB)
     - 90% interval (dB)
     - Pivot clamps (Q not positive definite)
     - Slots with a clamp
     - Worst slot (dB)
   * - 0
     - -4.38
     - 0.01
     - 0.00 to 0.01
     - 0
     - 0
     - 0.03
   * - 5
     - -6.17
     - 0.00
     - 0.00 to 0.00
     - 0
     - 0
     - 0.03
   * - 10
     - -7.63
     - 0.01
     - 0.01 to 0.02
     - 0
     - 0
     - 0.11
   * - 15
     - -8.77
     - 7.05 (fail)
     - 6.18 to 7.81
     - 92 (56)
     - 91
     - 27.66
   * - 20
     - -9.69
     - 6.05 (fail)
     - 4.98 to 7.00
     - 73 (47)
     - 70
     - 29.03
   * - 25
     - -10.51
     - 7.42 (fail)
     - 6.22 to 8.35
     - 79 (51)
     - 79
     - 30.53
   * - 30
     - -11.15
     - 7.20 (fail)
     - 5.89 to 8.21
     - 82 (51)
     - 82
     - 31.92
   * - 35
     - -11.82
     - 8.54 (fail)
     - 7.31 to 9.49
     - 81 (50)
     - 80
     - 32.53

Up to 10 dB ``SIGMA2`` is 12 or more and no pivot clamps. From 15 dB the noise
variance is under 4 LSB, so ``sig`` is the floor of 4, and in about 2% of the
slots a pivot clamps and ``ERR_PIVOT`` is set. A clamp ruins its pilot. At
15 dB all 184 users of clamped pilots got estimates worse than an estimate of
zero, and from 20 to 35 dB 72% to 95% of them did. Up to 25 dB the loss comes
almost all from these slots. At 30 and 35 dB the median group of 8 slots loses
1.47 and 2.11 dB as well, from the rounding of ``R`` and the floor, as with one
user per pilot.

The clamps have two causes. A pilot with two users of three paths has a ``Q``
whose signal part has rank 6, so its last pivots rest on ``sig`` alone.
Rounding each covariance to R units adds up to half an LSB to every entry, and
the eigenvalues of that error reach several LSB for the sum of two or three
covariances, as much as the floor. In 56 of the 92 clamps at 15 dB the integer
``Q`` that the partition factors is not positive definite at all, so no
factorization could avoid the clamp. In the other 36 ``Q`` is positive
definite but its smallest pivot is only a few units, and the factorization's
own error (``l`` with 10 fraction bits and ``u`` in whole units of ``Qn``)
takes it under one unit. This is the error that limits change A at 35 dB with
one user per pilot. Here it shows from 15 dB, because ``sig`` is at the floor
and two or three covariances of rank 3 leave pivots of that size.

A short run can show almost any figure. Over groups of 8 consecutive slots the
chapter's loss at 15 dB has a median of 0.20 dB, but one group in ten loses
more than 9.96 dB and the worst 19.44 dB. At 20 dB the median is 0.33 dB and
the worst group 20.19 dB. This is why the table rests on 4096 slots per SNR.

Changes A+B and A+B+C of the next section remove every clamp up to 25 dB,
but not above.

.. list-table:: Loss of the changes on the workload's load (dB)
   :header-rows: 1

   * - SNR (dB)
     - Chapter
     - A
     - A+B
     - A+B+C
   * - 0
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - 5
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - 10
     - 0.01
     - 0.00
     - 0.00
     - 0.00
   * - 15
     - 7.05 [92] (fail)
     - 0.00
     - 0.00
     - 0.00
   * - 20
     - 6.05 [73] (fail)
     - 0.02
     - 0.01
     - 0.01
   * - 25
     - 7.42 [79] (fail)
     - 6.50 [67] (fail)
     - 0.05
     - 0.05
   * - 30
     - 7.20 [82] (fail)
     - 20.43 [1617] (fail)
     - 4.59 [29] (fail)
     - 4.62 [29] (fail)
   * - 35
     - 8.54 [81] (fail)
     - 19.74 [1502] (fail)
     - 2.83 [30] (fail)
     - 2.83 [30] (fail)

The square brackets give the pivot clamps. With change A alone the floor of 4
is 16 times smaller against the covariances, and the factorization's error
clamps pivots in a third of the slots at 30 and 35 dB. Change B removes that,
but at 30 and 35 dB 25 and 27 of the remaining 29 and 30 clamps fall on a
``Q`` that is not positive definite, which no finer factorization can help.

The loss also depends on the level and on the kind of user. The next table
runs the same load with the REs held at 5800 rms per part (-15 dBFS, each
signal about 1.68e6, a diagonal of about 51), and with clustered users at 4e6,
1024 slots per SNR each (seed sequences ``(0x3A7C, 20, 1, SNR, block)`` and
``(0x3A7C, 20, 2, SNR, block)``).

.. list-table:: Loss on the workload's load at -15 dBFS and with clustered users, rules as written (dB)
   :header-rows: 1

   * - SNR (dB)
     - Three paths, -15 dBFS
     - Clustered users, 4e6
   * - 0
     - 0.01
     - 0.00
   * - 5
     - 0.02
     - 0.00
   * - 10
     - 0.07
     - 0.00
   * - 15
     - 11.29 [31] (fail)
     - 1.34 [2] (fail)
   * - 20
     - 4.08 [7] (fail)
     - 2.45 [5] (fail)
   * - 25
     - 15.37 [74] (fail)
     - 1.14 [2] (fail)
   * - 30
     - 16.76 [106] (fail)
     - 0.21 [2]
   * - 35
     - 19.73 [123] (fail)
     - 1.57 [7] (fail)

At -15 dBFS the covariances are smaller against their rounding, and the clamp
count follows how the constant diagonal of a plane-wave covariance rounds. At
20 dB it is 50.92 LSB and rounds up, and 7 pivots clamp. At 35 dB it is 51.32
LSB and rounds down, and 123 clamp. Clustered users have covariances of full rank, and their pivots clamp
only a few times in 1024 slots, but each clamp still ruins its pilot. Their
figures are therefore uncertain (0.03 to 2.75 dB at 15 dB), and they miss the
target at 15, 20, 25 and 35 dB.

Proposed changes
----------------

A. Finer R units
   ``S[i][j] = sat16(rnd(T[i][j], 16))`` and
   ``S[i][i] = sat16(rnd(T_re[i][i], 16) - sig)``, so that
   ``R ~ E[y y^H] / 2**11``. ``SIGMA2`` and loaded covariances use the same
   units, and the floor stays at 4. A user alone on the REs at -15 dBFS then has
   a diagonal of about 16,000. A user alone much above -12 dBFS saturates
   ``S``, so software must keep the level of one user at -12 dBFS or below.

B. Wider factors inside the factorization
   The column accumulator has 16 fraction bits,
   ``acc[i] = (Qn[i][j] << 16) - sum over k < j of l[i][k] * u[j][k]``, and a
   pivot is clamped when ``dq < 2**16``. Then ``vn[i] = sat20(rnd(acc[i], n - 14))``,
   ``l[i][j] = sat20(rnd(vn[i] * r, 16))`` with 14 fraction bits,
   ``u[i][j] = sat18(rnd(conj(l[i][j]) * a, 43 - n))`` with 2 fraction bits,
   and ``de[j] = n + eQ``. The stored factors are
   ``ls = sat16(rnd(l << eL, 4))``, with ``eL`` the largest ``k`` in 0 to 5 for
   which every ``rnd(l * 2**k, 4)`` fits 16 bits, so their format is unchanged.
   The products ``l * u`` are 20 by 18 bits, wider than the 16 by 20 lanes, so
   the inverter needs two lane passes per product or a wider multiplier. Its
   sums fit 40 bits for a positive semidefinite ``Q`` but can reach 41 bits for
   a matrix that saturates ``l`` and ``u`` everywhere.

C. Two more bits of z
   ``t[i] = sat20(rnd(w[i] * dinv[i], 14 + de[i] - emin))`` and
   ``h[i] = sat16(rnd(sum over j of R_c[i][j] * z[j], emin - 12))``, so ``z``
   is in units of ``2**(12 - emin)``. In these runs ``z`` saturated only on
   pilots whose pivot had clamped, and no user was above -15 dBFS. Levels above
   that were not run.

Learned covariances
-------------------

Here users learn their covariances alone on their pilots with ``LEARN`` set in
every slot, first for ``4 * 2**s + 100`` slots and then for 48 more slots
(24 for each of four groups when alone) in which they are also estimated. The
loss is taken against floating-point MMSE with covariances learned by the same
recursion in floating point from the unrounded ``y`` with the exact noise
variance. The offset is the mean difference between the learned diagonal and
the floating-point one that subtracts the same noise value, in units of the
noise variance.

The dithered update does what DR-13 asked for. Its mean offset stays within
0.6 noise variances at every ``s``, while a truncating update drifts low by
about ``2**(s-1)`` LSB, which is 6 noise variances at ``s = 8`` and 20 dB and
194 noise variances at 35 dB (one user per pilot, changes A to C).

.. list-table:: Diagonal offset, one user per pilot, changes A to C (noise variances)
   :header-rows: 1

   * - ``s``
     - Dithered, 20 dB
     - Truncating, 20 dB
     - Dithered, 35 dB
     - Truncating, 35 dB
   * - 1
     - +0.00
     - -0.02
     - -0.00
     - -0.76
   * - 2
     - -0.00
     - -0.07
     - +0.02
     - -2.32
   * - 4
     - +0.00
     - -0.37
     - +0.01
     - -11.48
   * - 6
     - -0.01
     - -1.57
     - +0.21
     - -48.82
   * - 8
     - +0.05
     - -6.26
     - +0.62
     - -194.25

The dither costs precision instead. Each update rounds at random, so the
stored entry walks around the floating-point value with a standard deviation
of about ``sqrt(2**(s-1) / 6)`` LSB per part (0.4 LSB at ``s = 1``, 2.3 LSB at
``s = 6``, about 4 LSB at ``s = 8``). Once that walk reaches the noise variance
in R units, the learned ``Q`` is no longer positive definite, pivots clamp, and
the estimates of that pilot are lost. The chapter's rules reach that point at
every ``s`` and SNR in these runs, because their R units put the noise
variance under one LSB. With changes A to C the loss is as follows.

.. list-table:: Loss with learned covariances, dithered update, changes A to C (dB)
   :header-rows: 1

   * - ``s``
     - One per pilot, 20 dB
     - One per pilot, 25 dB
     - One per pilot, 30 dB
     - One per pilot, 35 dB
     - Alone, 35 dB
   * - 1
     - 0.01
     - 0.00
     - 40.00 (fail)
     - 58.06 (fail)
     - 0.04
   * - 2
     - 0.02
     - 0.01
     - 43.10 (fail)
     - 58.93 (fail)
     - 0.22
   * - 3
     - 0.03
     - 0.02
     - 47.69 (fail)
     - 59.53 (fail)
     - 0.13
   * - 4
     - 0.07
     - 0.02
     - 49.01 (fail)
     - 60.31 (fail)
     - 0.02
   * - 5
     - 0.17
     - 0.13
     - 53.04 (fail)
     - 60.64 (fail)
     - 38.76 (fail)
   * - 6
     - 0.35
     - 0.16
     - 52.37 (fail)
     - 60.47 (fail)
     - 43.37 (fail)
   * - 7
     - 2.31 (fail)
     - 41.56 (fail)
     - 53.38 (fail)
     - 61.58 (fail)
     - 39.09 (fail)
   * - 8
     - 36.04 (fail)
     - 45.15 (fail)
     - 54.17 (fail)
     - 60.06 (fail)
     - 49.98 (fail)

Every failure in this table except the one of 2.31 dB comes with pivot
clamps. The chapter's rules lose more than 40 dB in every cell of the same
table.

At 30 and 35 dB with one user per pilot the noise variance is 2 and 0.65 LSB in the units
of change A, under the floor of 4. The update subtracts the floored ``sig``, so
``Q = R + sig`` gives back the sample covariance with the true noise and no
regularization. We also ran a change E, in which the update subtracts
``SIGMA2`` as programmed instead of ``sig``, so that the floor regularizes
learned covariances as it does loaded ones. It passes at 30 dB for ``s`` of 1
and 2 (0.26 and 0.44 dB) and still fails at 35 dB (1.55 dB at ``s = 1``) and
for every larger ``s``. It changes nothing where ``SIGMA2`` is 4 or more.

Learning at 30 dB and above with one user per pilot, or with ``s`` of 7 or 8, needs
covariance entries a few bits wider. That means wider covariance RAM words,
which is not a small change and is left to the architecture. Until then
software must keep ``s`` at 6 or below and learn only where the noise variance
is at least about 6 LSB in the units of change A. Even then the 35 dB target
holds only for covariances loaded over the register port, and not on the
workload's load.

Two users on one pilot
----------------------

This is the case of DR-1. Users A and B and an interferer X, each with one
cluster of 4 degrees rms at -35, 15 and 50 degrees, first learn alone on pilots
1, 2 and 3 for 400 slots with ``s = 4``. Then all three send on pilot 0 for 64
slots, with A and B served and X a member only. The REs carry the three users
at equal power.

.. list-table:: NMSE of A and B on one pilot (dB)
   :header-rows: 1

   * - SNR (dB)
     - Exact covariances
     - Learned, floating point
     - Learned, chapter
     - Learned, changes A to C
   * - 10
     - -13.84
     - -13.79
     - -13.65
     - -13.78
   * - 20
     - -19.00
     - -18.97
     - -18.60
     - -18.97
   * - 30
     - -20.70
     - -20.69
     - -19.18 (fail)
     - -20.69

Learning alone and removing ``sigma^2 I`` from ``S`` work as intended. Learned
covariances lose less than 0.05 dB against exact ones in floating point. The
chapter's rules lose 1.5 dB at 30 dB, and changes A to C lose less than 0.01
dB. No pivot clamped in any of these runs. Change E gives the same numbers,
because ``SIGMA2`` is above 4 here.

No noise floor and a rank-1 covariance
--------------------------------------

This is the case of DR-7. ``SIGMA2`` is 0, so every partition raises ``sig`` to
4 and sets ERR_SIGMA, and the covariance is a single plane wave of constant
amplitude loaded exactly, at 50 dB SNR. Each row has 128 drops.

.. list-table:: SIGMA2 = 0 with a rank-1 covariance
   :header-rows: 1

   * - Rules
     - Diagonal (LSB)
     - Drops with a clamp
     - Saturated estimates
     - NMSE (dB)
     - NMSE of the reference (dB)
   * - chapter
     - 1,024
     - 0
     - 0
     - -39.42
     - -59.15
   * - chapter
     - 12,000
     - 128
     - 4,096 of 4,096
     - +8.17
     - -58.96
   * - A to C
     - 16,384
     - 0
     - 0
     - -30.61
     - -59.08
   * - A to C
     - 30,000
     - 0
     - 0
     - -25.67
     - -59.07

With the chapter's rules a full-scale rank-1 covariance clamps a pivot in every
drop, as the review expected. The clamp and ERR_PIVOT keep the inverter
defined, but every estimate saturates. With changes A to C no pivot clamps and
the estimates stay usable, although the rounding of a 16-bit covariance at this
condition number leaves them about 30 dB short of the reference. The bench case
``clamp`` checks the chapter's behaviour bit for bit.

What was not run
----------------

N_RE other than 16, users above -15 dBFS, learned covariances on the
workload's load, and loads in which some pilots carry one covariance and
others several were not run. Changes A to C ran on the workload's load only
with three-path users at 4e6. The 40-bit bound of change B was checked only on
the matrices of these runs. Changes A to C exist only in the model's variant
table, and the RTL and the vector cases follow the chapter as written.
