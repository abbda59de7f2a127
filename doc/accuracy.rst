Accuracy
========

The fixed-point canceller is compared with a floating-point MVDR that tracks
P by the conventional RLS update, P' = (P - P x x^H P / (lambda + x^H P x)) /
lambda, with the same lambda, the same initial diagonal and the same 12-bit
carriers. The figure of merit is the output error power relative to the
transmitted data, in dB, over the second half of a run. The specification
asks for the fixed-point figure to be within 0.5 dB of the floating-point one
with an interferer 0, 20, 30 and 40 dB above the noise.

You can reproduce every figure on this page with::

   python3 model/ccic_accuracy.py --seed 5 --symbols 20

Seed 5 and 20 symbols are the defaults. The run takes about two minutes on
two processes. It ends with ``PASS``, or with ``FAIL``, the names of the
failing tables and a non-zero exit status when a difference exceeds 0.5 dB,
an output falls outside its format, a stability run ends with a diagonal at
a limit of its code, a long run clamps a diagonal or the canceller has not
recovered after an interferer stops. The figures on this page come from that
run on the model of commit bbec171 (u_ij in Q3.12, ``UCLAMPS`` and the upper
clamp of ``LAMBDA``), with the script that adds the runs below the lambda
table. In this release the run ends with
``FAIL: off-diagonal range``, because of the saturated off-diagonal values
shown below.

Stimulus
--------

The stimulus comes from ``model/ccic_stimulus.py``, the same generator that
writes the test cases. Every run uses all 5,617 carriers of each symbol on
four antennas, with the following properties:

- 64-QAM data with boosted BPSK scattered pilots every twelfth carrier,
  stepping by three carriers each symbol.
- A static four-tap channel per antenna, with delays of up to 64 samples
  and an exponential power profile that falls by 1/e every 16 samples (about
  2 us), and a mean signal-to-noise ratio of 20 dB per antenna.
- Channel estimates with an error 30 dB below the mean channel power.
- An analog TV interferer with its video carrier near carrier 900, chroma
  subcarrier near carrier 4508 and FM sound near carrier 5436. The level in
  the tables is the interferer power above the noise at the video carrier.
  The chroma line is 10 dB and the sound 8 dB lower. The spatial signature
  of the interferer drifts slowly across the carriers.
- Quantisation to 12 bits with the strongest carrier's RMS value 9.5 dB below
  full scale.

The canceller runs with the reset values of the registers (``LAMBDA``
0x7EB8, ``INIT_DIAG`` 0x9000, ``WEIGHT_MIN`` 0, ``OUT_SHIFT`` 11). The error
is taken over symbols 10 to 19 of the 20.

Results
-------

The columns marked "affected" cover only the carriers where the interferer
is above the noise. Maximal-ratio combining (MRC) with the same estimates is
given for comparison.

.. list-table:: Output error power relative to the data, dB
   :header-rows: 1

   * - Interferer
     - Fixed
     - Float
     - Difference
     - MRC
     - Fixed, affected
     - Float, affected
     - Difference, affected
     - MRC, affected
   * - 0 dB
     - -7.62
     - -7.61
     - -0.00
     - -24.09
     -
     -
     -
     -
   * - 20 dB
     - -7.61
     - -7.61
     - -0.01
     - -23.06
     - -6.85
     - -6.85
     - -0.00
     - -11.88
   * - 30 dB
     - -7.72
     - -7.71
     - -0.01
     - -18.42
     - -6.88
     - -6.87
     - -0.00
     - -6.64
   * - 40 dB
     - -8.61
     - -8.60
     - -0.01
     - -9.63
     - -8.41
     - -8.40
     - -0.01
     - 0.09

No diagonal was clamped in these runs. The fixed-point canceller stays within
0.01 dB of the floating-point MVDR at every level.

The canceller is worse than MRC at 0, 20 and 30 dB, by 10.7 to 16.5 dB over
all carriers. It is better only where a 40 dB interferer is
above the noise, at -8.41 dB against +0.09 dB. On the carriers that a 30 dB
interferer hits the two are within 0.3 dB (-6.88 against -6.64 dB). The
floating-point MVDR does the same, so this is a property of the algorithm and
not of the arithmetic. P is estimated from carriers that contain the wanted
signal, and a group spans 24 carriers over which the channel turns by up to
about 1 rad. With the channel estimate 30 dB below the channel and the finite
memory of the RLS, the MVDR cancels part of the wanted signal. Training on
the interference alone needs a decision or a known pilot before the update,
which this release does not have.

Stability
---------

The same command also runs one group for 100 symbols (1,200 updates) under
the limits of the arithmetic. The group is group 74 (carriers 888 to 910),
which sits on the video carrier of the interferer. Every run uses the
default set except the last.

.. list-table:: One group over 1,200 updates
   :header-rows: 1

   * - Run
     - Clamps
     - Diagonal range (log2)
     - Largest abs(u)
     - Zeroed outputs
     - Error, fixed (dB)
     - Error, float (dB)
   * - Interferer 30 dB
     - 0
     - -21.8 to -12.1
     - 1.268
     - 0
     - -7.68
     - -7.68
   * - Interferer 40 dB
     - 0
     - -21.4 to -12.3
     - 1.327
     - 0
     - -7.61
     - -7.61
   * - x = 0 on every branch
     - 0
     - -12.0 to 5.1
     - 0
     - 0
     - 0.00
     - 0.00
   * - h = 0 on every branch
     - 0
     - -21.8 to -12.1
     - 1.268
     - 1,200
     - 0.00
     - -
   * - Branch 3 dead (x and h zero)
     - 0
     - -21.8 to 5.2
     - 0.973
     - 0
     - -9.94
     - -9.93
   * - ``LAMBDA`` written as 0 (0.75)
     - 0
     - -19.7 to -8.9
     - 2.232
     - 0
     - -2.48
     - -2.37

In every run each diagonal of the final state lies strictly inside the code
range, no operation overflows, and every output is a defined 14-bit carrier
with its weight. The script fails a run where this does not hold.

With x = 0, and on a dead branch, the diagonal grows by 1/lambda at each
update, from 2^-12 to about 2^5.1 in 1,200 updates. In the model, at the
default lambda with x = 0, it rounds exactly onto the largest code at the
1,960th update and stays there. ``CLAMPS`` counts such a diagonal once, when
it enters the top code, so a dead branch adds at most one count for each
group. The test case ``limits_zero_x`` reaches that clamp at lambda 0.758
and counts 16 entries. At lambda 0.75 it counted 858 clamped updates before
the count was limited to entries.
With x = 0 the combined carrier is zero, and with h = 0 h^H P h is zero, so
that carrier leaves with zero carrier and zero weight. Both runs therefore
show the error of an all-zero output, 0 dB.

Lambda near one
---------------

The same group also runs for 2,500 symbols (30,000 updates) with the
interferer 30 dB above the noise and ``LAMBDA`` at its upper clamp and just
below. The code() conversion rounds the fraction of a new diagonal to
nearest, because a truncated fraction loses about 2^-11 of the diagonal at
every update, which near the top of the lambda range is more than 1/lambda
restores and lets a diagonal without data decay to the bottom code.

.. list-table:: One group over 30,000 updates
   :header-rows: 1

   * - ``LAMBDA``
     - Clamps
     - Diagonal range (log2)
     - Error, fixed (dB)
     - Error, float (dB)
     - Difference (dB)
   * - 0x7FEC
     - 0
     - -25.8 to -12.1
     - -7.59
     - -7.72
     - 0.14
   * - 0x7FC0
     - 0
     - -24.0 to -12.1
     - -7.72
     - -7.69
     - -0.03

The script prints the same runs with the truncating code() for comparison.

Range of the off-diagonal values
--------------------------------

A stored u_ij is Q3.12 and covers [-8, 8). A value that the update drives
outside that range saturates, and ``UCLAMPS`` counts it. The range was
[-4, 4) with 13 fraction bits before this release. The state word has no
spare bit (six u_ij of 32 bits and four diagonals of 16 bits fill its 256
bits), so the range was doubled at the cost of one fraction bit. With Q2.13
the runs below lost up to 4.27 dB (design review, row F2). With Q3.12 the
figures of the tables above this section moved by at most 0.04 dB.

The first stimulus is a single group with branches 2 and 3 dead, h = (10, 10j)
on branches 0 and 1 in 12-bit units, unit noise power, and an interferer in
phase on both branches, 20 dB above the noise on branch 0 and 40 or 46 dB on
branch 1. SINR is the output SINR over the second half of 3,000 updates,
measured from each carrier's gain on the data. The optimum is h^H R^-1 h
with the true covariance of interferer and noise. "Float max" is the
largest off-diagonal magnitude of the floating-point factor at the end of the
run.

.. list-table:: Two dead branches, one group over 3,000 updates
   :header-rows: 1

   * - Branch 1
     - ``UCLAMPS``
     - ``CLAMPS``
     - Stored u_01
     - Float max abs(u)
     - SINR, fixed (dB)
     - SINR, float (dB)
     - Optimum (dB)
     - Loss (dB)
   * - 40 dB
     - 0
     - 2
     - -4.931 + 0.468j
     - 4.954
     - 18.13
     - 18.13
     - 20.00
     - 0.00
   * - 46 dB
     - 936
     - 2
     - -8.000 + 0.433j
     - 9.882
     - 17.40
     - 18.13
     - 20.00
     - 0.73

The two dead diagonals are clamped to the top code at the 1,950th update and
are counted once each. The rule that counted every clamped update would have
counted about 2,100 in each run. With 46 dB on branch 1, 26 dB above branch
0, u_01 needs about -9.9 and saturates at -8, and the loss of 0.73 dB exceeds
the 0.5 dB of the specification. This is a listed miss of this release.
``UCLAMPS`` shows you when it occurs.

The second stimulus takes the standard one and spreads the power of the
interferer's signature evenly over 20 dB across the four branches, in an
order and with phases drawn from the seed. Group 74 runs for 200 symbols
(2,400 updates) for seeds 1 to 6.

.. list-table:: Signature spread over 20 dB, group 74, 2,400 updates
   :header-rows: 1

   * - Interferer
     - Seed
     - ``UCLAMPS``
     - Float max abs(u)
     - SINR, fixed (dB)
     - SINR, float (dB)
     - Loss (dB)
   * - 30 dB
     - 1, 2, 3, 5, 6
     - 0
     - 0.48 to 2.61
     - 6.30 to 8.61
     - 6.29 to 8.60
     - -0.01 to 0.01
   * - 30 dB
     - 4
     - 0
     - 5.36
     - 8.55
     - 8.57
     - 0.01
   * - 40 dB
     - 1, 2, 3, 5, 6
     - 0
     - 0.48 to 2.72
     - 6.26 to 8.45
     - 6.26 to 8.45
     - -0.00 to 0.01
   * - 40 dB
     - 4
     - 0
     - 5.46
     - 8.39
     - 8.39
     - 0.00

Seed 4 needs u beyond 4 and saturated with Q2.13, losing 0.83 dB at 30 dB
and 4.27 dB at 40 dB. With Q3.12 no u saturates and the canceller follows the
floating-point MVDR within 0.01 dB for every seed.

Recovery at the top of the lambda range
---------------------------------------

``LAMBDA`` is clamped to 32,748 (0x7FEC). At that value one update with no
signal on a branch raises every diagonal code below the top code, for every
denominator that the branches before it can give. At 32,749 some codes no
longer grow. Above about 0x7FF8 the growth is rounded away for every code,
and at 0x7FFF 1/lambda is exactly 1, so the block never forgets.

In this run a 40 dB interferer is present for 6,000 updates of group 74 and
then stops, and the group runs for 24,000 more updates. The table gives the
null depth at the end of each window of 2,400 updates: the response of the
weights P h / (h^H P h) toward the interferer's signature, against that of
maximal-ratio combining. The first row is written as 0x7FEC, and a row
written as 0x7FFF gives the same figures because the core clamps it. The
last row shows the block without the upper clamp, for comparison.

.. list-table:: Null depth after the interferer stops, dB, fixed / float
   :header-rows: 1

   * - ``LAMBDA`` in use
     - At the stop
     - +2,400
     - +7,200
     - +9,600
     - +12,000
     - +24,000
   * - 0x7FEC
     - -21.7 / -21.4
     - -15.0 / -18.5
     - -4.9 / -4.6
     - 4.3 / 3.9
     - 11.2 / 11.9
     - 12.4 / 13.0
   * - 0x7FFF, without the clamp
     - -20.5 / -21.8
     - -18.5 / -19.1
     - -22.9 / -20.0
     - -22.4 / -25.3
     - -18.4 / -16.5
     - -22.2 / -20.3

At the clamp the null fills in within about 9,000 updates and settles after
about 12,000, against a time constant 1/(1 - lambda) of 1,638 updates. The
fixed-point null stays within 3.5 dB of the floating-point one while it is
still deep and within 0.9 dB from 4,800 updates on, and the output error
stays within 0.36 dB, in every window. Without the clamp the block
keeps the null for the whole run, and would keep it for ever. The
floating-point MVDR at 0x7FFF recovers in about 9.2 / (1 - lambda), some
300,000 updates.

The weight
----------

The weight is code(h^H P h). With P trained on the received carriers, h^H P h
is about (1 - lambda) g / (1 + g) for an output SINR g, so it is bounded by
1 - lambda and compresses the SINR. Its scale moves with ``LAMBDA``, and
after an initialisation it starts from ``INIT_DIAG`` times the channel power.
The run measures it on group 74 with no interferer, at a mean SNR of 0 to
30 dB per antenna, against the output SINR g of the floating-point MVDR. The
weight is the mean of the decoded weights over the second half of 1,200
updates. "First symbol" is the mean weight of the first symbol after the
initialisation against the steady value, and "settled" is the number of
symbols until a symbol's mean weight is within 1 dB of the steady value.

.. list-table:: Weight against the output SINR, group 74, no interferer
   :header-rows: 1

   * - ``LAMBDA``
     - Estimate error
     - SNR (dB)
     - g (dB)
     - Weight
     - (1 - lambda) g / (1 + g)
     - First symbol (dB)
     - Settled (symbols)
   * - 0x7EB8
     - -30 dB
     - 0, 10, 20, 30
     - 4.69, 8.36, 7.26, 2.15
     - 0.0072, 0.0108, 0.0178, 0.0386
     - 0.0075, 0.0087, 0.0084, 0.0062
     - 34.0, 31.2, 28.5, 25.1
     - 11, 16, 16, 12
   * - 0x7C00
     - -30 dB
     - 0, 10, 20, 30
     - 4.26, 7.78, 7.01, 1.98
     - 0.0234, 0.0352, 0.0585, 0.1272
     - 0.0227, 0.0268, 0.0261, 0.0191
     - 29.0, 26.1, 23.4, 19.9
     - 6, 6, 6, 4
   * - 0x7EB8
     - -60 dB
     - 0, 10, 20, 30
     - 4.80, 9.34, 11.58, 16.89
     - 0.0072, 0.0105, 0.0154, 0.0184
     - 0.0075, 0.0090, 0.0094, 0.0098
     - 34.0, 31.3, 29.1, 28.2
     - 11, 16, 17, 18

With an exact estimate (-60 dB) the weight follows (1 - lambda) g / (1 + g)
within -0.2 to +2.7 dB. It rises by only 4 dB while g rises by 12 dB, and the
same SINR gives a weight 5 dB higher at ``LAMBDA`` 0x7C00 than at 0x7EB8.
With the estimate 30 dB below the channel, g falls above 10 dB of SNR
(the loss of the results above), while the weight keeps rising, so the
weight then no longer follows the output SINR. For the first symbols after
an initialisation the weight is 20 to 34 dB above its steady value, and it
settles within 1 dB after 4 to 18 symbols of its group. You should therefore
take the weight as a relative figure within one ``LAMBDA`` and discard it
for the first symbols after an initialisation.
