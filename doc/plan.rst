Viviers-TRFE specification
==========================

Viviers-TRFE is the timing front end of a disk drive SoC. One external ADC
samples two read heads (readers A and B) on a free-running 6.0 GS/s clock, at
1.8 to 2.4 samples per bit depending on the zone. The block takes six 6-bit
samples per reader in every 1.0 GHz core cycle, equalizes them at the sample
rate, and interpolates one bit-rate sample at each bit instant that a digital
phase loop places. Up to four 10-bit bit-rate samples per reader leave the
block in every cycle, each with its own valid, for the two-dimensional
detector.

The design is six identical lane partitions (``trfe_lane``, instances
``u_lane0`` to ``u_lane5``) under a top level (``trfe``). Lane ``k`` owns
sample phase ``k`` of every beat. The top holds the two phase loops, the
equalizer adaptation, output compaction and the APB registers.

Ports and registers are specified in :doc:`interface`. The review of this plan
is kept in :doc:`design_review`.

Terms and number formats
------------------------

A *beat* is one cycle of input with ``adc_valid`` high: six samples per reader.
Sample ``s`` of beat ``m`` has the stream index ``n = 6m + s``. Sample 0 is the
earliest and sits in bits 5:0 of ``adc_a_data`` and ``adc_b_data``. A cycle
with ``adc_valid`` low is a *bubble*. The sample stream is taken as continuous
across bubbles, so every unit advances on valid beats only and beat numbers
count valid beats since the end of the last core reset (the first is beat 0).

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity). ``sat_w(v)`` clamps ``v`` to the range of a
signed ``w``-bit number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - raw sample ``x``
     - 6-bit signed
   * - equalizer tap ``w``
     - 10-bit signed, 256 is a gain of 1.0
   * - equalized sample ``y``
     - 10-bit signed
   * - interpolator coefficient ``c``
     - 10-bit signed, 256 is 1.0
   * - interpolated sample ``z``
     - 10-bit signed
   * - slicer level ``L``
     - -2 to 2
   * - NCO time ``tau``, period ``P``
     - unsigned, in samples, 13 fraction bits (8192 is one sample)

Parameters
----------

``EQ_TAPS`` (``T`` below) is the number of equalizer taps per reader. It is a
parameter of the RTL package, 8 to 14 are legal, and the value used is the one
recorded in the package. The lane keeps ``H = ceil((T-1)/6)`` beats of input
history and ``K = floor((T+4)/6)`` beats of read-back history. Throughput does
not depend on ``T``.

Function
--------

Equalizer
~~~~~~~~~

Lane ``k`` computes, for every beat ``m`` and each reader,

``y[6m+k] = sat_10((sum over i = 0..T-1 of w[i] * x[6m+k-i] + 8) >>> 4)``

with the reader's current taps. Samples before beat 0 read as zero. All six
lanes hold the same taps.

Interpolator
~~~~~~~~~~~~

The NCO gives each lane at most one bit instant per beat, as a 5-bit phase
``f`` inside the interval from ``y[n]`` to ``y[n+1]`` (``n = 6m+k``). The lane
reads word ``f`` of its reader's coefficient bank and forms

``z = sat_10((c0*y[n-1] + c1*y[n] + c2*y[n+1] + c3*y[n+2] + 128) >>> 8)``

where ``c_j`` is bits ``10j+9:10j`` of the word. ``y[n-1]`` of lane 0 is lane
5's sample of beat ``m-1``. ``y[n+2]`` of lanes 4 and 5 and ``y[n+1]`` of
lane 5 belong to beat ``m+1``, so a beat is interpolated (*issued*) when the
next valid beat arrives. The first valid beat after a core reset issues
nothing. The last beat of a burst is issued by the first beat of the next one.

Compaction
~~~~~~~~~~

The six lanes' results for one issued beat are packed into four slots in lane
order, the earliest in slot 0, with the valid bits packed from slot 0. The
NCO never places more than four instants in a beat (see the period limits
below).

Slicer
~~~~~~

Each reader has a target with two ideal values ``t1`` and ``t2`` (register
``TARGET_A`` or ``TARGET_B``). With ``th1 = t1 >>> 1`` and
``th2 = (t1 + t2) >>> 1``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Level ``L``
     - Ideal value
   * - ``z >= th2``
     - 2
     - ``t2``
   * - ``th1 <= z < th2``
     - 1
     - ``t1``
   * - ``-th1 < z < th1``
     - 0
     - 0
   * - ``-th2 < z <= -th1``
     - -1
     - ``-t1``
   * - ``z <= -th2``
     - -2
     - ``-t2``

Where rows overlap, the first matching row applies. The error sign bit is 1
when ``z`` is below its ideal value and 0 otherwise.

Phase detector
~~~~~~~~~~~~~~

For an issued beat with ``q`` valid slots ``(z_0, L_0) .. (z_{q-1}, L_{q-1})``
and the last slot of the reader's previous issued beat ``(z_p, L_p)``
(0 and 0 after a reset or while the reader is stopped):

``ted = sum over j = 0..q-1 of (z_j * L_{j-1} - z_{j-1} * L_j)``

where index -1 means ``(z_p, L_p)``. The last slot then replaces
``(z_p, L_p)``. ``ted`` is negative when the instants are late. The level
and not the ideal value is used, so the detector needs no multiplier.

Loop filter and NCO
~~~~~~~~~~~~~~~~~~~

For every ``ted`` of a running reader, with ``KP`` and ``KI`` from
``LOOP_GAIN`` and ``Pnom`` from ``PERIOD_A`` or ``PERIOD_B``:

| ``prop = ted >>> KP``
| ``P = clamp(Pnom + prop + (sat_24(integ + ((ted * 256) >>> KI)) >>> 8), 12288, 22118)``
| ``integ = sat_24(integ + ((ted * 256) >>> KI) + ((f * 256 + 2^KI) >>> (KI + 1)))``

``integ`` on the right is its value before the update, and ``f`` is the
delay hold's term of the reader (below, under development for release 1.3),
0 in releases 1.1 and 1.2. The
third operand is half of ``f`` in the detector's units, rounded to the
nearest integrator step. The
limits are 1.5 and 2.7 samples per bit. While the reader is stopped,
``integ`` and ``prop`` are 0 and ``P`` follows ``clamp(Pnom)`` in every cycle.
A ``ted`` exists only for an issued beat with a bit instant, so beats issued
before the reader started leave its filter alone.

At every issue of a running reader, the NCO places the instants
``t_j = tau + j*P`` for ``j = 0..3`` and takes those below ``6*8192``. For each
one, the lane is ``t_j >>> 13`` and the phase is bits 12:8 of ``t_j``. With
``q`` instants taken, ``tau`` becomes ``tau + q*P - 6*8192``. ``tau`` is 0
after a reset and while the reader is stopped. Because ``P`` is at least 1.5
samples, a beat holds at most four instants and an interval at most one.
Instants placed before the reader stopped still leave on ``det_*`` and feed
the adaptation.

Equalizer adaptation
~~~~~~~~~~~~~~~~~~~~

Tap ``i`` of lane ``j`` pairs the lane's own raw sample of beat ``m`` with the
error sign of position ``p = (j+i) mod 6`` in beat ``m + floor((j+i)/6)``,
where position ``p`` is the slot that came from lane ``p``. When the errors of
beat ``m'`` return, each lane adds for each reader and tap

``term = sign ? -x : x``, with ``x`` the lane's own sample of beat
``m' - floor((j+i)/6)``,

to an 18-bit saturating accumulator, but only where the position holds a bit
instant and that beat has been written since the reset. A read of an
accumulator returns its value and restarts it from the term that arrives in
the same cycle, if any.

A *round* reads and clears tap ``i`` of all lanes in cycle ``i`` of the round,
sums the six values into ``D_i`` and then updates the master taps of every
reader whose ``LMS_EN`` bit is set:

``w_i = sat_10(w_i - (D'_i >>> MU))``

``D'_i`` is ``D_i``, except that the main tap ``c`` (``MAIN_TAP``) keeps its
value, and its two neighbours both use ``(D_{c-1} + D_{c+1}) >>> 1``. A
neighbour outside ``0..T-1`` is left out, and the other one then uses its own
``D``. A ``MAIN_TAP`` of ``T`` or more fixes no tap. Holding the main tap and
moving its neighbours together keeps the equalizer's gain and delay from
drifting against the phase loop.

Rounds are counted in issued beats: a round starts at every
``max(LMS_PERIOD, 32)``-th issue since the reset, whether or not adaptation is
enabled, so the accumulators never overflow in normal use. The counter is 0
after a reset. At each issue, if the counter plus one is at least the period,
a round starts and the counter returns to 0, otherwise it counts up.

After a round that updates a reader, and after an APB write to a tap register,
the master taps are copied to the lanes by a *sweep*: one tap per cycle,
reader A taps 0 to ``T-1``, then reader B. A change during a sweep starts a new
sweep right after the current one's last copy. Each copy carries the master
value of its own cycle. Between sweeps ``eqw_en`` is low.

The working setting of loop and adaptation is ``KP`` 1, ``KI`` 7, ``MU``
10 and ``LMS_PERIOD`` 64. On the channel of :doc:`verification`, from a
core reset with the fitted taps and reader A at +500 ppm and reader B at
-500 ppm, it keeps every decision of both readers over 60,000 beats at
1.8, 2.2 and 2.4 samples a bit in the model of both revisions, with the
channel's noise and without (run 023). ``MU`` 8 with ``LMS_PERIOD`` 32
or 64 is not a working setting: adaptation then takes up the loop's lag
(R3 in :doc:`design_review`), and both readers, reader B the most, make
wrong decisions and can slip bits. A round sums ``LMS_PERIOD`` issues, so a
longer period needs a larger ``MU``. A smaller ``MU`` makes larger steps,
which move the equalizer faster under a lag, and at ``MU`` 11 the steps
round away the adaptation itself, which then no longer converges from
detuned taps. With the working setting the lag still moves
the equalizer, more slowly: in run 023 a reader's instants at 2.4
samples a bit drifted up to 0.60 samples from the bits over 480,000
beats, without a wrong decision. The reset values of ``LOOP_GAIN`` and
``LMS_CFG`` are not a working setting with adaptation on.

Delay hold
~~~~~~~~~~

Holding the main tap keeps the equalizer's delay only while the phase loop
has no lasting phase error. A loop that tracks a slow change of the bit rate,
or that pulls in a large offset with a weak integrator, runs with a small
steady lag, because its integrator needs a steady input. Adaptation sees that
lag in the slicer errors and moves the equalizer to take it up. The lag then
returns and the equalizer moves on. In the model of release 1.1 the taps
around the main tap build a new main lobe two taps away within about 20,000
beats, under a ramp of the bit rate of 0.04% per 1,000 bits or with
``KI`` = 12 and a 1000 ppm offset.

With the delay hold, which is being developed for release 1.3 and is in
no release yet, the loop takes the lag itself. The top measures how far
adaptation has moved the equalizer since a reference point and adds half of
that to the integrator's input, with the sign of a phase error that the move
would have cancelled. The equalizer then moves only until this term gives the
integrator the input that it needs, and stays there. The rule is always on
while the reader's ``LMS_EN`` bit is set and ``MAIN_TAP`` lies within the
window, and has no register field of its own. The delay hold is tuned for
``KP`` 1, ``KI`` 7, ``MU`` 8 and ``LMS_PERIOD`` 32 or 64, at which it
keeps lock where the release without it does not. At these settings it
still makes rare wrong decisions, mostly on reader B, and at the working
setting of the release none (run 023).

The move is measured by the first moment of the lane copies about the main
tap, with constant weights, against their sum:

| ``M = sum over i = 0..T-1 of (i - c) * w_i``
| ``W = sum over i = 0..T-1 of w_i``

Weight at a higher tap delays the equalizer's output, so a delay of ``d``
samples raises ``M`` by about ``d * W``. For the fitted taps ``W`` is about
250. The top forms ``M`` and ``W`` during each sweep, one copy a cycle, and
keeps for each reader a reference ``Mref_r``, a drift ``H_r`` and a request
and an armed bit for a rebase. A copy that leaves at edge ``t`` carries the
master tap as it stands after edge ``t-1``, and ``c`` below is ``MAIN_TAP`` as
it stands after edge ``t``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - ``t+1``, after the copy of tap ``i`` of reader ``r`` leaves the
       ``eqw_*`` outputs at edge ``t``
     - the 18-bit ``M`` adds ``(i - c) * w_i`` and the 14-bit ``W`` adds
       ``w_i``, both starting from 0 at tap 0
   * - ``t+2``, after the copy of tap ``T-1`` of reader ``r`` leaves at
       ``t``
     - from the sums as they stand after ``t+1``: if a rebase is armed for
       reader ``r``, ``Mref_r = M``, ``H_r = 0`` and the armed bit clears;
       otherwise ``H_r = sat_7(Mref_r - M)`` if ``W >= 0``, or
       ``sat_7(M - Mref_r)`` if ``W < 0``
   * - the edge at which the copy of tap 0 of reader ``r`` leaves
     - the armed bit takes the request bit, and the request bit takes only a
       request of the cycle before this edge
   * - every other edge
     - the request bit of reader ``r`` sets on a request of the cycle before
       the edge
   * - core reset
     - both request bits set, armed bits, ``Mref``, ``H``, ``M`` and ``W``
       clear

A rebase is requested for reader ``r`` by an APB write to one of its taps, in
the cycle that ends at the edge at which the master tap takes the value, and
for both readers by a change of ``MAIN_TAP`` against its value in the cycle
before. A request raised while a reader's part of a sweep is under way
therefore waits for that reader's next sweep, whose sums are all taken with
one ``c``. The loop filter of reader ``r`` adds

``f_r = H_r`` while ``LMS_EN`` of the reader is set, its request and
armed bits are clear and ``MAIN_TAP`` is below ``T``, and 0 otherwise,

to its integrator alone, as ``f`` in the loop filter's formulas, where it
counts as ``f_r / 2`` in the detector's units. The term is rounded to the
nearest integrator step and not floored. A floored term leans by half a
step, and with ``KI`` = 12, where the step is a sixteenth of a detector
unit, that bias alone held the NCO 0.28 to 0.47 samples off under the 1000
ppm offset in ``LongRuns``, against a bound of 0.25. Rounded, the largest
offset is 0.21 samples. ``prop`` and
the period are formed as in release 1.1, from ``integ`` as it stood before
the update, so the term reaches the period through ``integ`` one update
later. ``f_r`` is formed from registers and taken as it stands in the cycle
before the filter's update at ``A+13``. The detector is unchanged, and the
integrator adds one operand, so neither the detector's adder tree nor the
period's path grows. The loop filter takes
``H_r`` and the gate apart and applies the gate after its shifter, so that
the gate's decode runs beside the shift; on the released base top the
gate ahead of the shifter left 26 ps of setup open on the routed ECO.

A loop that needs a steady integrator input ``u`` leaves the equalizer
moved by about ``2 u / W`` samples. A ramp of 0.04% per 1,000 bits at 2.2
samples a bit needs ``u`` of about ``0.02 * 2^KI``: 2.5 with ``KI`` = 7, a
move of 0.02 samples, but about 80 with ``KI`` = 12, a move of about 0.65
samples, and the window no longer holds the move from about ``KI`` = 15. The
hold therefore suits the loop settings that are meant to track a ramp, such as
``KI`` = 7. A large offset with a weak integrator needs no steady input once
the integrator has pulled it in, and the hold only has to bound the drift
while it does. The
term enters with the sign that makes it restoring: an equalizer that has
advanced (``M`` fallen) gives a positive ``f_r``, which the integrator takes
as early instants and answers by a longer period, as it would have answered
the lag. With the opposite sign the term feeds the lag, and in the model the
loop lost lock under the ramp. The term stays out of ``prop``, because a
step of ``H_r`` at the end of a sweep then moves the period and not the
phase. In model runs that are not kept in the repository, all or half of
``H_r`` added to ``ted`` as a whole lost lock under the ramp, as the second
loop through adaptation overshot, and a quarter lost lock in one falling ramp
at 1.8 samples a bit and left an NCO offset near 0.25 samples with ``KI`` =
12. Adding ``H_r`` to ``integ`` as it stands, which is the same term at
``KI`` = 7, made it sixteen times stronger against the detector at ``KI`` =
12 and raised the phase spread under the offset to 0.22 samples, against the
test's bound of 0.1. Half of ``H_r`` on the integrator alone, scaled with
``KI`` and rounded, keeps lock in every run of :doc:`verification`
(``LongRuns``), over 200,000 beats at 1.8, 2.2 and 2.4 samples a bit.

The sign of ``W`` turns the term around for an equalizer of negative gain,
whose moment moves the other way under a delay. An equalizer whose gain is
near zero shows little of a delay in ``M``, and a change of the taps' overall
gain reads as a delay wherever ``Mref_r`` is not zero, so the hold is meant
for equalizers of a clear gain such as the fitted ones. ``M`` reaches at most
512 x 119 in magnitude (``c`` = 15 at 14 taps), so ``Mref_r - M`` fits the
18 bits, and ``|W|`` at most 14 x 512.

``H_r`` saturates at 63 and -64, so ``f_r`` stays within about 30, twelve
times what the ramp needs with ``KI`` = 7, and a drift beyond a quarter of a
sample for the fitted taps is left to the equalizer as before. The limit
matters when the loop slips. Adaptation then moves the taps on wrong
decisions, and an unbounded term (up to 1023) pushed the integrator so far
that the loop never locked again: in the model a reader under the falling
ramp at 2.2 samples a bit stayed unlocked for 180,000 beats, where the same
run without the hold slipped and locked again. With the limit it kept lock,
and a limit of 15 let the lobe move under ``KI`` = 12 with the offset.

A tap write or a new ``MAIN_TAP`` restarts the reference, so the hold never
pulls towards an equalizer that software has replaced. Clearing ``LMS_EN``
only gates the term: the taps cannot move by adaptation while it is clear,
so ``Mref_r`` stays valid, and the hold resumes when it is set again. A
reader without adaptation sees no change at all. Stopping a reader keeps
``H_r``, so after a restart with adaptation on, the loop settles with the
term that held the equalizer.

The term comes from registers that change only at the end of a sweep, so the
phase loop still closes in 12 cycles. It adds a second, slow loop through
adaptation: the slicer errors, one round of at least 32 issues, the update
and the sweep of ``2T`` copies. The cost is one 5 x 10-bit multiplier, an
18-bit and a 14-bit adder shared by both readers, per reader an 18-bit
reference, a 7-bit drift and two rebase bits, a 4-bit copy of ``MAIN_TAP``,
and a rounding shifter and a third operand in each loop filter's integrator: about 90
flip-flops and a few hundred gates at the top, and nothing in the lanes. The
drift is formed an edge after the sums so that the multiplier's adder and the
saturation each end at a register.

Two rules that stay inside the adaptation were weighed first. Projecting each
update off the moment direction keeps ``M`` fixed, but the loop still needs
its lag, and the update finds other shapes that move the equalizer without
moving ``M``. In a model run of 60,000 beats at 2.2 samples a bit under the
ramp, not kept in the repository, the largest tap still moved two taps
away and the NCO's mean offset reached 0.9 samples. Giving the moment's
change to the main tap's neighbours alone held ``M`` too, but drove the
neighbours apart within a few rounds. Both treat the equalizer, while the
cause is the loop's need for a steady input.

Asymmetry correction (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision (the *drop*) corrects the head's asymmetry and a residual
DC offset ahead of the equalizers. Every lane corrects all six new samples of
each reader as they enter it, so the sample bus and the pins stay as they
are, and everything downstream in the lane (the equalizer, the history RAM
and therefore the adaptation) sees corrected samples only. The taps then adapt
on what they filter. The base revision has the lane pins for the correction
(``asym_*``) tied off, and its asymmetry registers read as unmapped.

For a raw sample ``x`` of one reader, with that reader's gain ``a`` and
offset ``c``:

| ``u = (x * x) >> 4``
| ``q = (a * u + 128) >>> 8``
| ``x' = sat_6(x + q - c)``

The square loses its four low bits before the product. ``q`` then lies within
0.641 of ``a*x^2/4096``, against 0.5 for the rounded product of the whole
square, and differs from that rounded value by one in 196 of the 8,192 pairs
of ``a`` and ``x``. For example, ``a = 63`` and ``x = 19`` give ``u = 22`` and
``q = 5``, where ``63*361/4096 = 5.55`` would round to 6. The largest error
comes at ``a = -64`` with ``x`` at 13 or 19 of either sign (``x = 19`` gives
``q = -5`` against -5.64). The bits cost a
fifth of the lane's added area (``runs/016_area_recovery.rst``), and the
error they leave is far below the sample's own LSB, so the adaptation of
``a`` takes it up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - raw sample ``x``, corrected sample ``x'``
     - 6-bit signed
   * - gain ``a`` (lane pins ``asym_a_gain``, ``asym_b_gain``)
     - 8-bit signed, 4096 is 1.0; the top drives -64 to 63 (-0.0156 to
       +0.0154), so the lane reads bits 6:0 only
   * - offset ``c`` (lane pins ``asym_a_dc``, ``asym_b_dc``)
     - 6-bit signed, in sample units
   * - gain accumulator ``G`` (top)
     - 16-bit signed, 1048576 is 1.0, held between -16384 and 16383 by the
       update; ``a = clamp(G >>> 8, -64, 63)``
   * - term magnitude ``r`` (lane pins ``asym_a_term``, ``asym_b_term``)
     - 4-bit unsigned, ``min(|x'|, 15)``

With ``a = 0`` and ``c = 0`` every sample passes unchanged, so the drop then
produces the base's ``det_*`` outputs, one cycle later. ``a`` is held within
-64 to 63 because the correction stops being monotonic beyond that: with
``a = 127``, ``x = -32`` would become 0 and ``x = -16`` would become -8. The
range is still one and a half times the largest asymmetry we expect (about
0.01). The update keeps ``G`` within its limits, and the top also limits the
gain that it drives, so that a ``G`` written outside them still gives the
lanes 63 or -64.

The gain is adapted at the top by sign-sign LMS, per reader. The error sign
of a bit is paired with the sample that the adaptation pairs with it for tap
``i = MAIN_TAP`` (or tap 5, the reset value, where ``MAIN_TAP`` is ``T`` or
more), so the term meets the error that this sample shaped most. Because
``x^2`` is never negative, an update on the sign of ``x^2`` alone would take
the sign of the error in every term, as an offset update does. A residual
offset of one LSB in ``c`` then drives ``a`` to about 0.008 in the model,
where ``a*x^2`` takes up the offset, although the head is symmetric. We
therefore compare the square with a threshold ``θ``, the median of ``x^2``
over the zone, so that the comparison is +1 and -1 equally often, a constant
error sign gives terms that cancel, and an offset leaves ``a`` alone. The mean
is not good enough: with our channel the median is 81 and the mean 127, so at
the mean 63% of the terms have one sign, and a one-LSB offset makes ``a`` run
away (in the behavioural model, which has no limit on ``a``, past 0.08 within
300,000 samples; in the design ``G`` would sit at its limit). The reset value
is the model channel's median.

A *returned beat* is an issued beat whose error signs have come back, which
happens for every issued beat, for both readers alike, whether or not a reader
runs. For each returned beat ``m'`` and each position ``p`` (0 to 5) of a
reader's error signs, the paired sample is lane ``j = (p - i) mod 6``'s
corrected sample of beat ``m' - floor((j + i) / 6)``, as read back from that
lane's history RAM (:ref:`history-ram`). With ``r`` its magnitude from the
lane's ``asym_*_term`` pin:

``term_p = s_p * sign(r^2 - θ)``

where ``s_p`` is +1 when the error sign bit is 1 (``z`` below its ideal value)
and -1 otherwise. The term is 0 where the position holds no bit instant
(``err_*_valid`` low), where ``r^2`` equals ``θ``, or where the paired beat has
not returned since the core reset. Because ``r`` stops at 15, the comparison
is exact for ``θ`` up to 224. The six terms are summed into ``S`` (-4 to 4,
since a beat holds at most four bit instants), and for a reader whose
``ASYM_EN`` bit is set

``G = min(max(G + S * 2^STEP, -16384), 16383)``

once per returned beat, with ``STEP`` from ``ASYM_CFG``. An APB write of
``G`` in the cycle of an update wins, and the next update adds to the written
value. A write of ``STEP``, ``ASYM_EN``, ``θ`` or ``c`` takes effect from the
next update or correction on, so all of them may be written while the readers
run.

The update assumes a positive main tap, as after reset (256). With a negative
main tap the error's sign is inverted, and ``G`` would run to its limit, so
``ASYM_EN`` must be set only while the main tap is positive. ``G`` and ``c`` reach
the lanes through output registers of the top and the lanes' input registers,
like every other lane input.

Timing of the data path
-----------------------

The RTL keeps exactly the following register stages, so that the reference
model, which is cycle accurate, matches it bit for bit. Edge ``a`` is the clock
edge at which the top's capture registers take a beat. For an issue, ``A`` is
the capture edge of the beat that issues (beat ``m+1``), and ``N = A + 2`` is
the NCO step of beat ``m``.

.. list-table:: Stages
   :header-rows: 1

   * - Edge
     - Register (level)
   * - ``a``
     - ``adc_capture``: valid and both readers' samples (top)
   * - ``a+1``
     - lane input registers ``smp_*`` (lane)
   * - ``a+2``
     - ingress history shifts on a valid beat; first equalizer stage;
       history RAM write request (lane)
   * - ``a+3``
     - second equalizer stage; history RAM takes the write (lane)
   * - ``a+4``
     - ``y``, which also drives ``ring_l_out`` and ``ring_r_out`` (lane)
   * - ``a+5``
     - neighbours' ``y`` at the ring inputs, own ``y`` delayed, and the
       previous valid beat's copies of both (lane)
   * - ``A+6``
     - interpolation window ``y[n-1..n+2]`` of the issued beat (lane)
   * - ``N = A+2``
     - NCO: ``tau`` and the instants of beat ``m`` (top)
   * - ``A+3``
     - ``ph_*`` outputs (top)
   * - ``A+4``
     - ``ph_*`` input registers, loop cycle 0 (lane)
   * - ``A+5``
     - coefficient bank takes the address (lane)
   * - ``A+6``
     - coefficient register (lane)
   * - ``A+7``
     - four products in carry-save form (lane)
   * - ``A+8``
     - ``ip_*`` outputs: rounded and saturated ``z`` (lane)
   * - ``A+9``
     - ``ip_*`` input registers (top)
   * - ``A+10``
     - compaction: slots with their lane numbers (top)
   * - ``A+11``
     - slicer: level, ideal value, error sign (top)
   * - ``A+12``
     - ``det_*`` outputs, ``err_*`` outputs, ``ted`` (top)
   * - ``A+13``
     - loop filter: ``prop``, ``integ``, ``P`` (top); ``err_*`` input
       registers and the history read-back of beat ``m`` (lane)
   * - ``A+14``
     - adaptation accumulators (lane)

A ``P`` written at ``A+13`` is first used by the NCO step at ``A+14``, so the
phase loop closes in 12 cycles from ``N`` to ``N + 12``, against the limit of
14.

The window of lane ``k`` is taken at ``A+6`` from the ring registers, which at
``A+5`` hold beat ``m+1`` (index 0) and beat ``m`` (index 1), and for the
left input also beat ``m-1`` (index 2):

.. list-table::
   :header-rows: 1

   * - Window
     - Lane 0
     - Lanes 1 to 3
     - Lane 4
     - Lane 5
   * - ``y[n-1]``
     - left, index 2
     - left, index 1
     - left, index 1
     - left, index 1
   * - ``y[n]``
     - own, index 1
     - own, index 1
     - own, index 1
     - own, index 1
   * - ``y[n+1]``
     - right 1, index 1
     - right 1, index 1
     - right 1, index 1
     - right 1, index 0
   * - ``y[n+2]``
     - right 2, index 1
     - right 2, index 1
     - right 2, index 0
     - right 2, index 0

Equalizer taps are used by the first equalizer stage at ``a+2`` as they stand
after edge ``a+1``. A tap copy leaves the top's ``eqw_*`` outputs at edge
``t``, reaches the lane's input registers at ``t+1`` and the tap register at
``t+2``.

Adaptation timing: a round that starts at the issue with NCO step ``N`` drives
the accumulator read of tap ``i`` from the top's ``acc_*`` outputs at
``N+1+i``. The lane's input registers take it at ``N+2+i``, and at ``N+3+i``
the lane's ``acc_*`` output registers take the accumulator, which restarts.
The top registers the six values at ``N+4+i`` and their sum at ``N+5+i``. The
master taps are updated at ``U = N+T+5``, and a sweep that follows the round
drives its first copy at ``U+1``. An APB write to a tap register in the same
cycle as ``U`` wins.

Timing in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop adds one register stage in each lane between its input registers and
the ingress: the corrected samples ``x'`` of both readers, taken at ``a+2``
from the input registers of ``a+1``. Every later lane stage of the table moves
one edge later for the same beat (ingress and first equalizer stage at
``a+3``, ``y`` at ``a+5``, the ring registers at ``a+6``). At the top, the
issue flag passes one more register, so the NCO step of beat ``m`` is
``N = A+3`` and every edge from ``N`` on in the table, in the lanes as at the
top, is one edge later than in the base. The loop itself is unchanged: a
``P`` written at ``A+14`` is first used at ``A+15``, 12 cycles from ``N``.
The interpolation window is taken at ``A+7`` from the ring registers of
``A+6``. With ``a = 0`` and ``c = 0`` every ``det_*`` output of the drop
equals the base's one cycle earlier, except at the edge where a core reset
takes effect, which clears the output that the base still shows. APB
responses are not delayed. The adaptation timing relative to ``N`` is the
same as in the base.

The asymmetry path for the errors of beat ``m``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register (level)
   * - ``A+13``
     - ``err_*`` outputs (top)
   * - ``A+14``
     - ``err_*`` input registers and read-back of beat ``m`` (lane)
   * - ``A+15``
     - ``asym_*_term``: ``r`` of the lane's own read-back sample of beat
       ``m``, both readers (lane)
   * - ``A+16``
     - term input registers: the six lanes' ``r`` enter entry 0 of a
       four-entry history of returned beats per reader, the older entries
       shift by one, and beat ``m``'s error signs arrive, delayed from
       ``A+13`` (top)
   * - ``A+17``
     - ``S`` of each reader, from ``θ`` and ``MAIN_TAP`` as they stand after
       ``A+16`` (top)
   * - ``A+18``
     - ``G`` of each reader whose ``ASYM_EN`` is set (top)

Entry ``d`` of the history holds beat ``m' - d`` and a flag that it has been
filled since the core reset. The history moves only on returned beats, so
bubbles change nothing in the pairing. ``G`` and ``c`` as they stand after
edge ``u`` are driven onto ``asym_*_gain`` and ``asym_*_dc`` at ``u+1``, taken
by the lanes' input registers at ``u+2`` and used by the corrections taken at
``u+3``. ``asym_*_term`` holds its value between returned beats.

.. _history-ram:

History RAM
~~~~~~~~~~~

Each lane writes its own samples (raw in the base, corrected in the final
revision) into ``u_hist`` and reads them back when
their own beat's error signs return. A word holds three beats, 13 bits each,
so the 32 words hold 96 beats:

.. list-table::
   :header-rows: 1

   * - Bits of slot ``s`` (0 to 2)
     - Contents
   * - ``13s+5 : 13s``
     - reader A sample
   * - ``13s+11 : 13s+6``
     - reader B sample
   * - ``13s+12``
     - written (1)

Bits 45:39 are not written. The write pointer counts valid beats from 0 at
the reset; beat ``m`` goes to word ``(m mod 96) / 3``, slot ``m mod 3``, with
the write mask covering that slot alone. The read pointer counts issued beats.
The read of beat ``m`` leaves a register at ``A+11``, the macro takes it at
``A+12``, and the slot is registered at ``A+13`` together with the kept copies
of the last ``K`` read-back beats. A read can meet a write to another slot of
the same word in one cycle. The lane uses only the slot being read, which the
masked write leaves unchanged, so the result does not depend on the order.

Coefficient banks
~~~~~~~~~~~~~~~~~

``u_coef_a`` and ``u_coef_b`` hold 32 words, one per phase, with the four
coefficients in bits 39:0 and bits 45:40 written as zero. The interpolator
reads them only for a bit instant. APB writes go to all six lanes at once, and
reads name a lane (``BANK_LANE``). Both are accepted only while the reader is
stopped. An access to a running reader's bank ends with ``apb_pslverr`` and
has no effect, so the loop never shares the single port.

Reset, clocks and test
----------------------

``clk`` is the core clock (the ADC clock divided by six) and ``pclk`` the APB
clock, asynchronous to it. ``rst_n`` and ``presetn`` are each synchronized by
two registers of their own domain. Every other reset is synchronous, because
the kit's scan flops have no asynchronous reset.

A core reset returns every register of the core domain to its reset value
(the lanes' tap registers to the master taps' reset values) except the APB
read data held for the bus and the synchronizers' own stages, and, with
the delay hold, its request bits, which it sets, and restarts beat
numbering. A lane takes
``rst_n`` into a port register like every other lane
input, so its registers reset one edge after the top's, in step with the data
that reaches it one edge late. Registers written over APB must be written
while no traffic flows: ``LOOP_GAIN``, ``LMS_CFG`` and the targets are read a
cycle or so away from the edges of the stage table, which shows only when they
change in mid-traffic. The RAM contents are kept,
so the coefficient banks survive a core reset, and the history is rewritten
before it is read. While the core is in reset the ADC port takes nothing,
every ``det_*`` valid is low, and APB accesses to the core end with
``apb_pslverr``. An APB reset alone returns the bus side to idle and leaves
the core and its registers running.

In the final revision a core reset also returns ``G`` and ``c`` to 0, ``θ``
to 81, ``STEP`` to 1 and the ``ASYM_EN`` bits to 0, and empties the history
of returned beats, so the adaptation starts again from zero and pairs only
beats taken after the reset. The lanes' gain and offset registers return to 0
with the lane's own reset, so samples pass uncorrected until ``G`` or ``c`` is
written. An APB reset alone changes none of them, and the correction and its
adaptation go on.

Clock gates are the kit's integrated clock gate behind a wrapper, enabled by a
stage's valid, the adaptation enable or a register write enable. The wrapper
ORs its domain's synchronous reset into the enable, so that a reset is taken
during bubbles and before any register has been written, and drives the test
enable from ``test_mode``. All flops are scan flops. Chains stay in one clock
domain. The lanes' chains are lane ports in the RTL.

Floorplan
---------

The outline is a 3:2 rectangle. The lanes stand in two rows of three:
``u_lane0``, ``u_lane1`` and ``u_lane2`` from west to east in the north row,
and ``u_lane5``, ``u_lane4`` and ``u_lane3`` from west to east in the south
row, turned R180. Every lane's own south edge, where its port registers and
macros sit, then faces the band between the rows, and its own east edge faces
lane ``k+1``. The ring folds at both ends of the band, so every link to a next
neighbour crosses one channel, the wrap from lane 5 to lane 0 included. The
links to the lane two places on pass over the lane between them on M6 and M7.

A column on the west side holds the 35 x 35 um keep-out for the sample-clock
PLL at its north end (a placement blockage and a routing blockage on every
layer), ``clk`` just below it, and the ``adc_*`` pins at the band's height.
The APB and test pins sit on the south edge below the column, and the
``det_*`` pins on the east edge at the band's height. The top's own logic is
placed by the timing-driven placer into the column, the band and the
channels, next to the lane pins it serves. Top nets cross the lanes on M6 and
M7 only.

Sizes
~~~~~

With a west column of ``c`` um, channels and band of ``b`` um and a lane of
``w`` by ``h`` um, the die is ``W = c + 3w + 2b`` wide and ``H = 2h + b``
high. ``W = 1.5 H`` then gives ``h - w = (c + 2b - 1.5 b) / 3``, which is
15.33 um for ``c = 40`` and ``b = 12``. The lane's core area comes from 50%
utilization of its synthesized cells and macros, and its aspect from that
difference. The die height is rounded to a pair of rows and the width to a
whole number of sites, the channels take the widest track-aligned value within
12 um, and the column takes what is left of the width. The router reaches the
east lanes' own pins from outside as well, so the lanes stop 4.5 um short of
the east edge. That leaves 35.6 um for the column, just over the keep-out's
35 um. The frozen figures are in the README.

The planned sizes are corrected by the first synthesis. The specification
estimated about 27,000 cells a lane and 14,000 at the top at 12 taps. At 14
taps, the largest legal count, the lane synthesized to 16,184 cells
(``runs/002_equalizer_taps.rst``) and the top to 13,308 (run 009), so the
planned size is about 16,200 cells a lane and 110,000 in all. No logic is
added to reach the earlier estimate. The drop was planned at about 8% more,
about 17,500 cells a lane. In release 1.0 its exact correction units cost
about 200 cells each, twelve to a lane, so its lane synthesized to 18,801
cells (16% more) and filled 56.6% of the frozen core against the
specification's "about 54%" (review row D1). Release 1.1 drops the square's
four low bits before the product and reads seven bits of the gain, which
takes a unit to about 150 cells (``runs/016_area_recovery.rst``). The drop's
lane now synthesizes to 17,996 cells (11% more) and takes 54.7% of its core,
and its top to 15,015, about 123,000 in all.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's: 400 ps into ``adc_*``, 500 ps out
of ``det_*``, 4.0 ns in and 4.5 ns out on ``apb_*``, each counted from the
mean clock arrival at the port registers. Every transfer between the top and a
lane, or between two lanes, runs flop to flop in one 1000 ps cycle. Of that
cycle each lane keeps 270 ps at its end (the port flop's clock to output and
buffer, or the input buffer and setup), 30 ps is uncertainty, and 700 ps
belongs to the outside: the other level's flop and the wire between. Every lane
input therefore has 700 ps of input delay and every lane output 700 ps of
output delay. A ring link leaves 430 ps for the wire, enough for a 12 um
channel or the 100 um run over the next lane on M6 and M7. The split is kept
with the constraints in ``constraints/README.rst``.

Clock
~~~~~

``clk`` enters on the west edge below the keep-out. The top builds one tree
that drives the six lanes' ``clk`` pins and its own registers, balanced
against each lane's insertion delay. ``pclk`` reaches only the APB side.

Power
~~~~~

Lanes have M1 rails, M2 rails over them, and M5 straps that are also their
supply pins, with straps over every macro. The top adds M5 straps over its own
rows, M6 straps that cross and join the lanes' M5 straps, and M7 straps that
are its supply pins. The static drop of 3% per rail is shared as 1% inside a
lane and 2% at the top, since the two drops add. Each single-port macro is
taken at 1.5 mW and each two-port macro at 2 mW, on top of the power that
their Liberty views already give, and the lane grid is designed for the sum.

Scan
~~~~

Every flop is swapped for the kit's scan flop after the floorplan, and the
chains are stitched by location after global placement. A lane has two chains
on ``clk``, on its ``scan_in`` and ``scan_out`` ports. The top's chains 0 to 11
run through the lanes, and chains 12 to 15 hold the top's own flops, chain 15
those on ``pclk``. No chain ends on a synchronizer's first stage.
