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

Seed 5 and 20 symbols are the defaults. The run takes under two minutes on
two processes. It ends with ``PASS``, or with ``FAIL`` and a non-zero exit
status when a difference exceeds 0.5 dB, an output falls outside its format,
a stability run ends with a diagonal at a limit of its code or a long run
clamps a diagonal.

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
     - -7.63
     - -7.61
     - -0.02
     - -24.09
     -
     -
     -
     -
   * - 20 dB
     - -7.62
     - -7.61
     - -0.01
     - -23.06
     - -6.87
     - -6.85
     - -0.02
     - -11.88
   * - 30 dB
     - -7.72
     - -7.71
     - -0.01
     - -18.42
     - -6.88
     - -6.87
     - -0.01
     - -6.64
   * - 40 dB
     - -8.61
     - -8.60
     - -0.02
     - -9.63
     - -8.41
     - -8.40
     - -0.01
     - 0.09

No diagonal was clamped in these runs. The fixed-point canceller stays within
0.02 dB of the floating-point MVDR at every level.

Note that the floating-point MVDR itself is far above MRC where the
interferer is weak. P is estimated from carriers that contain the wanted
signal, and with the estimation error of the channel and the finite memory
of the RLS the MVDR cancels part of that signal. This is a property of the
algorithm and not of the arithmetic, and the comparison above is not
affected by it.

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
     - 1.267
     - 0
     - -7.69
     - -7.68
   * - Interferer 40 dB
     - 0
     - -21.4 to -12.3
     - 1.327
     - 0
     - -7.60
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
     - 1.267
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
     - -19.7 to -8.8
     - 2.232
     - 0
     - -2.48
     - -2.37

In every run each diagonal of the final state lies strictly inside the code
range, no operation overflows, and every output is a defined 14-bit carrier
with its weight. The script fails a run where this does not hold.

With x = 0, and on a dead branch, the diagonal grows by 1/lambda at each
update, from 2^-12 to about 2^5.1 in 1,200 updates. At the default lambda
it would reach the largest code after about 2,000 updates and stay clamped
there. The test case ``limits_zero_x`` reaches that clamp at lambda 0.75.
With x = 0 the combined carrier is zero, and with h = 0 h^H P h is zero, so
that carrier leaves with zero carrier and zero weight. Both runs therefore
show the error of an all-zero output, 0 dB.

Lambda near one
---------------

The same group also runs for 2,500 symbols (30,000 updates) with the
interferer 30 dB above the noise and ``LAMBDA`` close to its upper clamp.
The code() conversion rounds the fraction of a new diagonal to nearest,
because a truncated fraction loses about 2^-11 of the diagonal at every
update, which above ``LAMBDA`` 0x7FF1 is more than 1/lambda restores and lets
a diagonal without data decay to the bottom code.

.. list-table:: One group over 30,000 updates
   :header-rows: 1

   * - ``LAMBDA``
     - Clamps
     - Diagonal range (log2)
     - Error, fixed (dB)
     - Error, float (dB)
     - Difference (dB)
   * - 0x7FFF
     - 0
     - -28.6 to -12.1
     - -7.95
     - -7.75
     - -0.20
   * - 0x7FC0
     - 0
     - -24.0 to -12.1
     - -7.73
     - -7.69
     - -0.04

The script prints the same runs with the truncating code() for comparison.
