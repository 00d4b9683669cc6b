Run 023: the working setting of loop and adaptation
===================================================

The documents gave ``KP`` 1, ``KI`` 7, ``MU`` 8 and ``LMS_PERIOD`` 32 or 64
as the loop and adaptation setting. Those are the values that the delay
hold was developed at, and release 1.2 has no delay hold. This run looks
for the setting at which release 1.2 keeps every decision of both readers,
on the model.

What was run
------------

``model/decisions.py`` (commit ``fb6f028``) plays the model from a core
reset: the least-squares taps of the rate on both readers (main tap 5), the
cubic Lagrange bank on both, targets at reset, ``PERIOD_A`` and
``PERIOD_B`` at the nominal period, the given ``LOOP_GAIN`` and
``LMS_CFG``, then ``CTRL`` = 0xF. Reader A reads the channel of
``doc/verification.rst`` at +500 ppm and reader B at -500 ppm, with
``adc_valid`` high in every cycle. From each reader's 10,000th decision on
it compares each slicer level with the target level of the written bit
whose instant lies nearest, and counts slips (a decision that matches the
same bit as the one before, or skips one). Each seed gives both readers one
run at each of 1.8, 2.2 and 2.4 samples a bit.

The models are release 1.2's of each revision and the delay hold's, as the
make assembles them::

   make FIX=1 build/fix/src/sources.mk                # base
   make REV=drop FIX=1 build/drop/fix/src/sources.mk  # final revision
   make FIX=1 HOLD=1 build/hold/src/sources.mk        # delay hold, base
   cd build/fix/src/model && python3 decisions.py --mu 10 --period 64 --jobs 7

with ``--noise 0.8`` for the channel's noise, ``--detune`` to start from the
detuned taps of the model's ``Adaptation`` test, ``--no-lms`` for
adaptation off, and ``--beats`` and ``--rates`` for the long runs. ``KP``
is 1 and ``KI`` 7 in every run. Seeds are 1 to 4 unless the table says
otherwise.

Results
-------

"Worst" is the largest distance of a counted instant from its bit's
instant, in samples, and "RMS e" the range of the runs' RMS slicer errors,
in LSB.

.. list-table::
   :header-rows: 1

   * - Model
     - ``MU``, period
     - Start, noise
     - Beats
     - Runs
     - Wrong
     - Slips
     - Worst
     - RMS e
   * - base
     - 8, 64
     - fitted, none
     - 60,000
     - 24
     - 2,110 (up to 78 a run without a slip)
     - 35, in one run
     - 1.20
     - 11.3 to 16.7
   * - base
     - 8, 32
     - fitted, none
     - 60,000
     - 24
     - 166,970
     - 1,024, in 9 runs
     - 1.20
     - 10.6 to 14.7
   * - base
     - 8, 64
     - fitted, 0.8
     - 60,000
     - 24
     - 293 (up to 62 a run)
     - 0
     - 1.11
     - 11.2 to 16.4
   * - base
     - 9, 64
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.96
     - 5.6 to 8.6
   * - base
     - 9, 64
     - fitted, none
     - 240,000
     - 24
     - 2,565,814
     - 2,114, in 14 runs
     - 1.20
     - 5.6 to 8.6
   * - base
     - 10, 64
     - fitted, none
     - 60,000
     - 72 (seeds 1 to 12)
     - 0
     - 0
     - 0.23
     - 3.7 to 4.6
   * - base
     - 10, 64
     - fitted, 0.8
     - 60,000
     - 24
     - 0
     - 0
     - 0.22
     - 9.4 to 10.5
   * - base
     - 10, 64
     - detuned, 0.8
     - 60,000
     - 24
     - 0
     - 0
     - 0.43
     - 11.0 to 12.1
   * - base
     - 10, 64
     - fitted, none
     - 240,000
     - 24
     - 0
     - 0
     - 0.34
     - 3.9 to 4.6
   * - base
     - 10, 64
     - fitted, none, 2.4 samples a bit only
     - 480,000
     - 8
     - 0
     - 0
     - 0.60
     - 4.0 to 4.5
   * - base
     - 10, 32
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.16
     - 7.7 to 12.6
   * - base
     - 10, 32
     - fitted, 0.8
     - 60,000
     - 24
     - 18 (up to 5 a run)
     - 0
     - 0.27
     - 14.2 to 17.3
   * - base
     - 11, 64
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.14
     - 4.7 to 9.5
   * - base
     - 11, 64
     - fitted, none, 2.4 samples a bit only
     - 480,000
     - 8
     - 0
     - 0
     - 0.14
     - 6.4 to 9.7
   * - base
     - 11, 64
     - detuned, 0.8
     - 60,000
     - 24
     - 12,600 (up to 1,252 a run)
     - 0
     - 0.29
     - 22.2 to 26.9
   * - base
     - adaptation off
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.08
     - 3.3 to 3.8
   * - base
     - adaptation off
     - fitted, 0.8
     - 60,000
     - 24
     - 0
     - 0
     - 0.20
     - 8.0 to 9.2
   * - base
     - adaptation off
     - detuned, 0.8
     - 60,000
     - 24
     - 196,143
     - 0
     - 0.20
     - 31.1 to 36.9
   * - final revision
     - 8, 64
     - fitted, none
     - 60,000
     - 24
     - 2,110
     - 35, in one run
     - 1.20
     - 11.3 to 16.7
   * - final revision
     - 10, 64
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.21
     - 3.8 to 4.6
   * - final revision
     - 10, 64
     - fitted, 0.8
     - 60,000
     - 24
     - 0
     - 0
     - 0.22
     - 9.4 to 10.5
   * - delay hold
     - 8, 64
     - fitted, none
     - 60,000
     - 24
     - 409 (up to 92 a run)
     - 0
     - 0.45
     - 12.1 to 17.2
   * - delay hold
     - 8, 32
     - fitted, none
     - 60,000
     - 24
     - 69 (up to 25 a run)
     - 0
     - 0.44
     - 11.2 to 15.2
   * - delay hold
     - 10, 64
     - fitted, none
     - 60,000
     - 24
     - 0
     - 0
     - 0.18
     - 3.9 to 4.7

The final revision's model gives the base's figures at ``MU`` 8, because
its asymmetry correction stays off (``ASYM_EN`` 0) and its samples pass
uncorrected. At ``MU`` 8 and ``LMS_PERIOD`` 64 without noise, the wrong
decisions of the base fall mostly on reader B and at 1.8 samples a bit:

.. code-block:: text

   seed  rate reader decisions  wrong  slips  max |err|    rms e
      1  1.80      A    189898      1      0      0.415    12.30
      1  1.80      B    190098     78      0      0.381    16.65
      2  1.80      B    190098     51      0      0.312    16.68
      3  1.80      B    190098     68      0      0.454    16.71
      4  1.80      B    190098     76      0      0.429    16.70
      4  2.40      A    139925   1727     35      1.201    11.32

At ``MU`` 10 and ``LMS_PERIOD`` 64, over 480,000 beats at 2.4 samples a
bit:

.. code-block:: text

   seed  rate reader decisions  wrong  slips  max |err|    rms e
      1  2.40      A   1189399      0      0      0.537     4.51
      1  2.40      B   1190599      0      0      0.320     4.21
      2  2.40      A   1189399      0      0      0.451     4.48
      2  2.40      B   1190600      0      0      0.542     4.36
      3  2.40      A   1189399      0      0      0.343     4.39
      3  2.40      B   1190599      0      0      0.254     4.04
      4  2.40      A   1189399      0      0      0.316     4.27
      4  2.40      B   1190600      0      0      0.602     4.49

What it decided
---------------

The working setting is ``KP`` 1, ``KI`` 7, ``MU`` 10 and ``LMS_PERIOD`` 64
(``doc/plan.rst``, Equalizer adaptation). It is the only setting of those
run that kept every decision in every run, with the channel's noise and
without, from the fitted taps and from the detuned ones.

- ``MU`` 8 takes steps large enough that adaptation follows the loop's lag
  (review row R3), and both readers make wrong decisions, in 17 of 24 runs
  at ``LMS_PERIOD`` 64; at 32, 9 of 24 runs slipped bits.
- ``MU`` 9 kept every decision over 60,000 beats, but the instants were
  already up to 0.96 samples from the bits, and 14 of 24 runs slipped
  within 240,000 beats.
- ``MU`` 10 with ``LMS_PERIOD`` 32 made wrong decisions under the channel's
  noise, and its slicer error was about twice that at 64 without noise.
- ``MU`` 11 held the instants within 0.14 samples over 480,000 beats, but
  its steps round away the adaptation: from the detuned taps the slicer
  error stayed above 22 LSB and every run made wrong decisions.
- At ``MU`` 10 and ``LMS_PERIOD`` 64 the drift is slower, not gone: the
  largest distance of the instants from the bits grew from 0.23 samples
  over 60,000 beats to 0.34 over 240,000 and 0.60 over 480,000.

The delay hold keeps lock at its own setting, ``MU`` 8 and ``LMS_PERIOD``
32 or 64, with no slip, but still makes wrong decisions there, nearly all
on reader B, and none at ``MU`` 10 and ``LMS_PERIOD`` 64.

--expect-clean
--------------

With ``--expect-clean`` the script exits 1 on any wrong decision or slip,
and 2 when a run has no decision to count. At ``MU`` 8, ``LMS_PERIOD`` 64,
seed 1 and 1.8 samples a bit it exits 1 (79 wrong decisions, 78 of them on
reader B), and with 500 beats and ``--skip 5000`` it exits 2.

Not run
-------

- Release 1.2's RTL was not simulated on these streams. The bench compares
  the RTL with the model cycle for cycle on the committed cases, which
  adapt at ``MU`` 8 and other values, not at ``MU`` 10.
- No run was longer than 480,000 beats, and runs of 480,000 beats were made
  at 2.4 samples a bit alone. The final revision and the delay hold ran
  over 60,000 beats with seeds 1 to 4 only, and the delay hold without
  noise only.
- ``KP`` and ``KI`` stayed at 1 and 7. A first look at ``KI`` 6 and 8 with
  ``MU`` 9, and at ``LMS_PERIOD`` 128, on an earlier state of the script
  (same counting, no RMS column), changed none of the findings above and
  is not part of this record.
