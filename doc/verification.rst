Verification
============

The block is checked against a reference model written in Python from
:doc:`plan` and :doc:`interface`. The model is cycle accurate at the ports: it
takes ``rst_n``, ``adc_valid`` and both readers' samples at every clock edge,
together with the register values, and gives the ``det_*`` outputs just after
that edge, bit for bit. A channel generator feeds it realistic read-back
samples, and a case generator writes what the testbench plays and expects.
Everything is deterministic, so the committed cases are rebuilt exactly by
``python3 model/gen_cases.py`` from the repository root.

Reference model
---------------

``model/trfe_model.py`` holds the model. It keeps the register stages of the
stage table in :doc:`plan` as events at their own edges (``a``, ``A``,
``N = A + 2`` up to ``A + 14``), so the timing of every unit follows the table
rather than a latency figure. In particular:

- the equalizer of a beat uses the lane taps as they stand after edge
  ``a + 1``, and a tap copy driven at edge ``t`` reaches the lane tap register
  at ``t + 2``;
- a new period written by the loop filter at ``A + 13`` is first used by the
  NCO step at ``A + 14``;
- rounds start at every ``max(LMS_PERIOD, 32)``-th issue, read tap ``i`` at
  ``N + 3 + i`` (the read restarts the accumulator from the term of that same
  edge), update the master taps at ``N + T + 5`` and start a sweep at
  ``N + T + 6``;
- the adaptation term of tap ``i`` in lane ``j`` takes the raw sample of beat
  ``m - floor((j+i)/6)``, and beats before the reset read as zero;
- ``rst_n`` passes a two-register synchronizer, so a low sampled at edge
  ``k`` resets the core from edge ``k + 2``, and after a high sampled at edge
  ``j`` the first beat taken is one sampled at ``j + 2`` or later.

``EQ_TAPS`` is read from the RTL package unless it is given, and 8 to 14 are
accepted. APB accesses are applied between traffic segments with the
register behaviour of :doc:`interface` (errors, read-only fields, bank access
only while the reader is stopped).

For debugging a mismatch, ``python3 model/gen_cases.py NAME --trace`` writes
``build/model/NAME.trace``. Each line gives the clock edge, the record number
in ``traffic.hex`` and one register group at the edge where the RTL takes it:
captured beats, ``y`` of every lane, NCO steps, ``ph_*``, ``z``, slots, slicer
levels, ``det_*`` with ``ted``, ``prop``, ``integ`` and ``P``, the
accumulators, round reads and sums, master tap updates and every tap copy.

Channel
-------

``model/channel.py`` generates each reader's samples. Random bits pass
through a perpendicular-recording transition response (a ``tanh`` step with
a 50% width of 1.1 bits), the ADC samples the result on a free-running clock
at 1.8 to 2.4 samples a bit, noise of 0.8 LSB is added, and the sum is
rounded to 6-bit signed samples (an all-ones pattern reads about 20). The bit
period can carry a frequency offset, steps and a slow ramp. The target is
``[1, 2, 1]`` scaled so that its levels are 0, ``t1 = 128`` and
``t2 = 256``.

The starting taps are a least-squares fit of the interpolated bit-rate
samples to the target, with the main tap at sample delay 5 (4 below 12
taps). The coefficient bank is a cubic Lagrange interpolator over
``y[n-1..n+2]`` evaluated at the centre of each phase bin,
``mu = (f + 0.5) / 32``, scaled by 256 and rounded.

The table gives the working setting of :doc:`plan`, Equalizer adaptation.
With its loop gains the loop locks from 0.4 samples of phase error and 500
ppm of frequency offset within about 100 bits at 1.8, 2.2 and 2.4 samples a
bit in the model, with a residual jitter of 0.02 to 0.03 samples and a
slicer error of 8 to 10 LSB. The adaptation settings come from runs of
``model/decisions.py`` on the model, which count each reader's wrong
decisions and bit slips against the written bits from a core reset, with
reader A at +500 ppm and reader B at -500 ppm (run 023).

.. list-table::
   :header-rows: 1

   * - Register field
     - Value
     - Note
   * - ``KP``, ``KI``
     - 1, 7
     - ``KP = 0`` rings, and with ``KI = 12`` the adaptation takes up the
       phase error of a frequency offset before the integrator does
   * - ``MU``
     - 10
     - at 8 adaptation takes up the loop's lag, and the readers make wrong
       decisions and slip bits; 9 kept every decision over 60,000 beats and
       slipped within 240,000; 11 does not converge from detuned taps
   * - ``LMS_PERIOD``
     - 64
     - 32 with ``MU`` 10 made wrong decisions under the channel's noise
   * - ``MAIN_TAP``
     - 5 (4 below 12 taps)
     -
   * - ``TARGET_A``, ``TARGET_B``
     - ``t1 = 128``, ``t2 = 256``
     -

Note that with the reset values (``KP = 6``, ``KI = 12``) and adaptation on,
the loop does not pull in a 300 ppm offset in the model, so every case
writes ``LOOP_GAIN``. A case compares the RTL with the model cycle for
cycle and needs no working setting, so most cases adapt with ``MU = 8`` and
``LMS_PERIOD`` 32 or 64, the delay hold's setting, whose larger steps move
the taps within a case's few thousand beats. A few parts of the cases
depart from these settings on purpose, because a well-tuned loop hides some
faults. A locked loop with a clean eye puts almost no sample near a slicer
threshold, and with ``MU = 8`` a change of a few LSB in one accumulator is
rounded away. Those parts are listed with their cases below.

Case format
-----------

Each case is a folder ``tests/cases/NAME`` with ``traffic.hex`` and
``seq.txt``. ``traffic.hex`` holds one 168-bit record per clock cycle, 42 hex
digits a line, read with ``$readmemh``. The inputs of record ``k`` are sampled
at edge ``k``, and its outputs are the ``det_*`` values just after that edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 167:163
     - zero
   * - 162
     - ``check``: compare the outputs of this record
   * - 161
     - ``rst_n``
   * - 160
     - ``adc_valid``
   * - 159:124, 123:88
     - ``adc_a_data``, ``adc_b_data``
   * - 87:84, 83:44
     - ``det_a_valid``, ``det_a_data``
   * - 43:40, 39:0
     - ``det_b_valid``, ``det_b_data``

When ``check`` is set the testbench compares both valid fields exactly and
the data only in slots whose valid bit is set. The samples of a bubble
record are random, because the block must ignore them. Every traffic segment
ends with 64 checked bubbles, so nothing is in flight when APB commands
follow. The last beat of a segment stays unissued until the first beat of the
next one, as the specification requires.

``seq.txt`` lists the commands in order, one a line, numbers in hex without a
prefix, and ``#`` starting a comment.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``power_on C``
     - ``rst_n`` and ``presetn`` low for ``C`` clock cycles (at least 4
       ``pclk`` cycles), both released, then 8 ``pclk`` cycles
   * - ``write ADDR DATA``
     - APB write, OKAY expected
   * - ``write_err ADDR DATA``
     - APB write, ``apb_pslverr`` expected
   * - ``read ADDR DATA MASK``
     - APB read, OKAY and ``(prdata & MASK) == DATA`` expected
   * - ``read_err ADDR``
     - APB read, ``apb_pslverr`` expected
   * - ``traffic FIRST COUNT``
     - records ``FIRST`` to ``FIRST + COUNT - 1``, one a cycle
   * - ``idle C``
     - ``C`` cycles with ``adc_valid`` low and ``rst_n`` high, every
       ``det_*`` valid low
   * - ``figure_window FIRST COUNT``
     - the records over which ``samples_per_cycle`` is measured

Between segments the testbench holds ``adc_valid`` low and ``rst_n`` high.
Register writes take effect before the next segment, and each group of
writes is followed by ``idle 40`` (64 cycles) so that the tap sweep it
starts has finished.

Cases
-----

Every case starts with ``power_on``, writes the registers and the taps,
loads both coefficient banks through the bank window (half 0, then half 1 of
each phase, reader A, then reader B) and only then sets ``RUN``. Check is set
in every record. The model time is for one case on one core.

.. list-table::
   :header-rows: 1

   * - Case
     - Records
     - Model
     - Contents
     - Review row
   * - ``workload``
     - 4,064
     - 1.1 s
     - 4,000 beats without a bubble at 2.2 samples a bit with offsets of
       +300 and -200 ppm, loop and adaptation on; the figure window is the
       last 3,500 records; integrators and taps read at the end
     - P3
   * - ``bubbles``
     - 3,417
     - 0.5 s
     - single bubbles after every beat position modulo six, runs of 2 to 40
       bubbles, random bubbles, a burst end followed by APB traffic and a new
       burst; adaptation on, taps read at the end. Then adaptation with
       ``MU = 2`` at 2.2 samples a bit, so that any wrongly paired term
       moves a tap, over 160 beats each one cycle apart, bursts of 1 to 7
       beats after gaps of 9 to 60 cycles (against the 13 cycles in which
       error signs return) and 40 random bursts and gaps; every tap read at
       the end
     - R5, P1, P2
   * - ``extremes``
     - 2,256
     - 0.5 s
     - reader A at 1.8 and reader B at 2.4 samples a bit with a 0.25% step;
       frequency steps of 1.2% that drive the period to 1.5 and 2.7 samples
       a bit; nominal periods beyond both limits; last, ``KI = 0`` with a
       single main tap and a repeated ramp, rising slowly on reader A and
       falling slowly on reader B, which winds the integrators up to their
       upper and lower limits (both read back)
     - R15
   * - ``lms``
     - 12,236
     - 1.8 s
     - taps detuned by up to 30 in alternate directions (reader B also by a
       gain of 0.8), converging for 2,400 beats with the main tap held; then
       ``MAIN_TAP`` 0, ``T - 1`` and 15, one reader enabled at a time, and
       ``LMS_PERIOD`` below 32; then 400 beats at 2.2 samples a bit with
       ``MU = 2``, where a change of 4 in any accumulator moves a tap (the
       taps do not settle at this gain); last, with both readers stopped so
       that every sum is zero, one round for each ``MAIN_TAP`` from 0 to 15,
       over written taps and then over their complements, which must leave
       every tap as written; every tap read after each part. Last, constant
       samples at exactly 2.0 samples a bit with no round for 4,300 issues,
       which takes the accumulators past both 18-bit limits (reader A up,
       reader B down), then a round with ``MU = 10``, whose steps show the
       limit (383 and -384, against 390 and -404 unlimited), and one with
       ``MU = 0``, which clamps every step and every tap
     - R1, P1, P3
   * - ``reset_core``
     - 2,328
     - 0.7 s
     - a core reset with samples arriving, reset values read back, the
       registers written again with the banks kept; a second reset during
       bubbles five cycles after the last beat; then twice a reset one issue
       before a round, with every term landed, after which the registers but
       not the taps are written, so that 40 beats at 2.2 and then 1.8
       samples a bit run on the reset taps. Their first round, with
       ``MU = 2`` and ``MAIN_TAP`` 15, shows any term left from before the
       reset, and at these rates the first beats after the reset, which
       pair with beats never written, have instants in every position
     - R6, R7, P4
   * - ``bank``
     - 3,820
     - 0.8 s
     - bank writes and reads while running (errors, outputs unchanged), reads
       from every lane and ``BANK_LANE`` 6 and 7 while stopped, a new bank
       loaded into one reader while the other runs; last, 2,400 beats of
       reader A adapting with ``MU = 2`` while reader B is stopped and the
       testbench uses B's bank, with every tap read at the end
     - R2
   * - ``registers``
     - 828
     - 0.4 s
     - reset values, every writable bit, read-only and unmapped addresses; a
       run at 2.2 samples a bit with written values away from the reset
       ones: ``MAIN_TAP`` 4 with adaptation on both readers, and targets of
       100 and 200 (reader A) and 90 and 180 (reader B), whose thresholds
       are not multiples of 16; a tap written between segments, then a
       segment with ``KP = KI = 15`` and nominal periods 1% off, so that the
       instants drift through the bits and ``z`` also falls between the
       levels
     -
   * - ``reset_apb``
     - 828
     - 0.3 s
     - background traffic and register reads for the APB reset checks of the
       testbench
     - R7

   * - ``hold``
     - 3,326
     - 1.9 s
     - the delay hold: a rising bit rate at ten times the design
       ramp on both readers, reader B on negated taps so that its tap sum
       and drift take the other sign; ``LMS_EN`` of reader A cleared and set
       again during the ramp; reader B stopped and started with adaptation
       on; a tap write, which rebases its own reader; ``MAIN_TAP`` one
       earlier and back, which rebases both; last, ``KP = KI = 15``,
       ``MU = 1`` and nominal periods 1% off, which drive both drifts to
       both of their limits
     - H1, H2, H4, H5, H7, H11, H12
   * - ``main_tap``
     - 1,784
     - 2.0 s
     - the hold with ``MAIN_TAP`` at 0 and ``T - 1`` (fitted taps with
       their main lobe there), at ``T`` and at 15, where the term must stay
       0; then every tap at 511 on reader A and -512 on reader B with
       ``MAIN_TAP`` 0 and 15, the largest moments that the sums can meet
     - H5, H6

``python3 model/gen_cases.py --taps 8 --out DIR`` writes the same cases for
another tap count.

The delay hold's patch adds the cases ``hold`` and ``main_tap`` and
generates every other case again. Each of them adapts with the hold on, so the detector
outputs moved in all eight, and so did the reads of the integrators and the
taps, except that ``extremes`` moved only in its integrator reads and
``bank`` only in its tap reads. Their record counts and segments are release 1.1's. The
model of release 1.1 still writes release 1.1's files exactly, so the
differences come from the hold alone.

Testbench checks
----------------

Besides playing its case, the testbench makes checks of its own in four runs.
They are written from :doc:`interface` and use the model's traffic only as
background.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``bank``
     - accesses to a running reader's bank during traffic, which must fail
       and leave the bank alone; with one reader running, and adapting, the
       stopped reader's words rewritten and read back from changing lanes
       during traffic and then restored, while the running reader's bank
       refuses; every word read back from lanes 0 and 5 and a spread of the
       others; one reader running while the other's bank is written;
       ``BANK_LANE`` 6 and 7; the held half
   * - ``registers``
     - reset values, every writable bit, no aliasing, read-only and unmapped
       addresses, address bits 1:0 ignored, and a core reset that restores
       every register
   * - ``reset_core``
     - every register back at its reset value after a core reset; accesses
       while the core is in reset; a core reset at every point of a read and
       of a write; an access in the first cycles after the reset ends; then
       test mode
   * - ``reset_apb``
     - the core registers kept through an APB reset; an APB reset at every
       point of a read and of a write, and in mid-traffic; a transfer held
       by a master that is not reset; an access in each of the first cycles
       after the APB reset ends

In test mode the core reset comes straight from ``rst_n``. With no traffic,
the testbench checks three things. With both resets high the core and the bus
keep running, so an ``ID`` read ends normally and every register keeps its
value. A one-cycle low on ``rst_n`` that only the synchronizer saw before
``test_mode`` rose never resets the core. A one-cycle low while ``test_mode``
is high resets every register. The clock gates are open in test mode, so a
register can take the request that the bus left behind. The bus idles at
``CTRL`` with zero data, so ``CTRL`` is written 0 first and is expected to
stay 0.

APB side under a bus reset
--------------------------

The top testbench may not reach inside the design, and in simulation every
element samples a falling ``presetn`` alike, so a reset edge that lands
inside the aperture of the APB side's registers can't be seen there.
``tb/apb_reset_tb.sv`` therefore tests ``apb_if`` alone (``make FIX=1
apb-reset``, and ``make REV=drop FIX=1 apb-reset``). It drives 48 APB
transfers on ``pclk`` against a model of the core side, which takes each
request through a two-register synchronizer of a 1 ns clock, and records
every access that the core makes. Every access must be one that the bus
requested, made at most once, with its own address and data.

At four decision edges the bench lets ``presetn`` fall in the setup phase of
a transfer, with a write of other data to another address just before it.
Just before the edge it evaluates ``accept`` with the pin held high and then
low. Where the two differ, the pin steers the decision, and the bench makes
the elements that sample it settle apart, as a metastable settle would: the
request flop set while the request gate stays shut, the gate open while the
request stays low, and the request set while only the address flops load
(a runt gated clock). Further transfers meet a reset in the wait state, a
reset without a split, and ordinary traffic before and after.

On release 1.1's ``apb_if`` the pin reaches ``accept``, and the bench
fails: the core repeats the previous write for the first split and makes a
write of a mixed address and word for the third. On release 1.2's
``accept`` does not depend on the pin, so no split arises, and all 48
transfers pass (39 ``OKAY``, 3 with ``apb_pslverr``, 6 abandoned by the
reset).

Release 1.2 changes the cases only in their ``ID`` reads, which now carry
the release level: ``registers`` in both revisions, and ``asym_reset`` and
``asymmetry`` in the final revision.

Model tests
-----------

``python3 model/test_model.py`` runs the model's own tests in about 20
seconds and exits non-zero on a failure. Each test was seen to fail once on a
deliberately broken input.

.. list-table::
   :header-rows: 1

   * - Test
     - Check
     - Review row
   * - ``Pairing``
     - at 8, 12 and 14 taps, with random bubbles and instants in every
       lane, and at 12 taps with a beat every second cycle and gaps of 13 to
       60 cycles, every lane's accumulators equal the gradient summed
       straight from the sample stream (the error at the instant in interval
       ``n`` times ``x[n - i]``), and rounds lose or repeat no term
     - R1, P2
   * - ``Elaboration``
     - the model builds at 8, 12 and 14 taps with ingress and read-back depths
       of 2, 2 and 3 beats, and ``y`` of every lane matches the equalizer
       formula with its whole window
     - R4
   * - ``Loop.test_lock``
     - locking within 600 instants at 1.8, 2.2 and 2.4 samples a bit, within
       0.2 samples from then on
     -
   * - ``Loop.test_period_limits``
     - with high gains and frequency steps the period reaches 1.5 and 2.7
       samples a bit and no further, with at most four instants a beat and
       one an interval
     - R15
   * - ``Adaptation``
     - from taps detuned in gain and shape the slicer error falls below 0.7
       of its start and below 14 LSB in 2,500 beats with the main tap held:
       31.7 to 11.1 LSB on reader A and 33.5 to 11.3 LSB on reader B with the
       hold (11.8 and 13.2 without it; an earlier floored term gave 11.3
       and 13.7)
     -
   * - ``AdaptationSeeds``
     - the same start over eight more seeds, with the hold and without it:
       every run converges, and the hold may raise a reader's mean final
       error by at most 0.3 LSB. The 32 convergence checks and reader B's
       comparison must pass (reader B 13.33 LSB with the hold against 13.38
       without, the largest last-to-first ratio 0.483). Reader A's
       comparison stands in a test of its own, marked as an expected
       failure, and stays in as a listed miss: reader A averages 11.79 LSB
       with the hold against 11.29 without (6 of 8 seeds worse; review row
       H10, a change of the taps' gain reads as a delay)
     - H10
   * - ``MainTap``
     - 30,000 beats at 2.2 samples a bit with a 1000 ppm offset, loop and
       adaptation on: with the main tap held the NCO's mean offset stays
       within 0.1 samples and the largest tap stays the main tap; without
       the constraint the offset drifts steadily to 0.46 samples and the
       largest tap moves
     - R3
   * - ``DelayHold``
     - both readers under a rising bit rate of 0.04% per 1,000 bits at 2.2
       samples a bit for 36,000 beats, ``KI`` = 7: without the hold the
       largest tap leaves the main tap and the NCO's mean offset passes 0.3
       samples; with it the largest tap stays the main tap, the offset stays
       within 0.25 samples and the spread within 0.1
     - R3, H1, H8
   * - ``NegativeGain``
     - the same ramp with negated taps keeps lock with the hold, and loses it
       when the drift ignores the sign of the tap sum
     - H2
   * - ``LongRuns`` (``make model-long``, outside CI)
     - 200,000 beats for each reader pair at 1.8, 2.2 and 2.4 samples a bit:
       the rising ramp (``KI`` = 7), the falling ramp at 2.2 and 2.4, and a
       1000 ppm offset with ``KI`` = 12 on reader A and -1000 ppm on reader
       B, each with the hold and without it. With the hold the largest tap
       stays the main tap (within one tap in the falling ramp at 2.4), the
       offset stays within 0.25 samples and the spread within 0.1 (0.1 from
       the second tenth on under the offset, while the weak integrator
       pulls it in); without it the lobe moves or the offset passes 0.3
       samples on at least one reader of every rising ramp and offset run
     - R3, H3, H9, H13

     - the final revision's sign-sign update of ``a`` with the rule of
       :doc:`plan`, in a behavioural loop over 300,000 channel samples:
       the median of ``x^2`` is the reset value of ``θ``; with ``c`` one LSB
       off either way and a symmetric head ``a`` stays within 0.001; with an
       asymmetry of 0.01 and exact ``c`` it converges to 0.01 within 0.002;
       with no threshold, or ``θ`` at the mean of ``x^2``, the offset drives
       ``a`` beyond 0.005 and 0.05
     - R17

Holding the main tap alone bounds the drift that noise and frequency
offsets cause with the loop settings above, but not against a lasting phase
lag of the loop. In release 1.1's model a frequency ramp of 0.04% per 1,000
bits, or an integrator weakened to ``KI = 12``, moved the main lobe two taps
early within about 20,000 beats even with the main tap held, because the
other taps built a new lobe beside it. The delay hold, under development for
release 1.3, closes this
(:doc:`plan`, Delay hold). ``DelayHold`` keeps the failing case in CI with
the hold off, and ``LongRuns`` gives both settings ten times the time to
drift. Its last run is recorded in ``runs/021_fix_development.rst``: with the hold
the largest offset is 0.207 samples (2.4 samples a bit under the offset,
first tenth), the largest spread from the second tenth on 0.083 samples, and
the drift reaches its limits of 63 and -64 in every run. The ramp with
``KI`` = 12 is not run.

Final revision
--------------

The final revision's model, cases and testbench are part of
``eco/drop.patch``, and run on the patched copy in ``build/drop/src``.
``make REV=drop function-trfe`` runs the sign-off command's checks there.

The model builds the drop as revision 1 (``TrfeModel(revision=1)``): the
correction at capture with the ``G`` and ``c`` that the top held after the
previous edge, the extra lane stage and issue register, the four-entry
history of returned beats, ``S`` and ``G`` at their edges with ``G`` held
within its limits, the new registers, and an APB write that wins over an
update in the same cycle. Revision 0 is unchanged, and the base's eight cases
regenerate byte for byte.

Every base case runs on the drop from the base's own files, with the
asymmetry registers at reset and every output compared one cycle later. At
the two records of ``reset_core`` whose later edge falls into the core reset
the bench expects every valid low, as :doc:`plan` states. ``ID`` reads
revision 1, and the base cases' refused accesses to 0x030 to 0x03C are
written, read back and restored instead. Three cases are the drop's own:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Review row
   * - ``asymmetry``
     - register reset values; a head with an asymmetry of +0.01 on reader A
       and -0.008 on reader B and offsets that ``c`` removes exactly, where
       ``G`` adapts from zero (``STEP`` 6, then 2); a symmetric head with
       ``c`` one LSB off on each reader, where ``a`` stays near zero; the
       pairing with ``MAIN_TAP`` at several values, tap 5 beyond the tap
       count, ``θ`` at 0 and above the largest ``r^2``; ``G`` driven to both
       limits at ``STEP`` 7 and a written value beyond them; corrections at
       the extremes of ``a``, ``c`` and ``x`` with adaptation off, with
       written gains far beyond the limits and just beyond them (0x4000 and
       0xBFFF). Outputs
       and registers are compared with the model bit for bit throughout
     - R17, D2, D7, D8
   * - ``asym_writes``
     - writes of ``G``, ``c`` and ``θ`` while both readers run and both gains
       adapt, so that an update meets the write. The edge at which the core
       takes a write is not known in advance, so the case holds the outputs
       for each of 56 landing edges (``variants.hex``), and the bench keeps
       the one that matches every record and lands between the transfer's
       setup edge and its end. The delay hold's patch adds 16 writes of ``TAP_A[7]``
       and one of ``TAP_B[3]`` while both hold terms are in use, each after
       0 to 15 bubbles more than the last, so that the requests land from
       11 edges before to 3 edges after reader A's arming edge (all but
       exactly one edge before), and 16 writes of ``LMS_CFG`` with a new
       ``MAIN_TAP`` around reader B's arming edge (4 before to 11 after,
       both sides of it); reads of both integrators, both gains and every
       tap narrow the variants
     - D5, H6, H11
   * - ``asym_reset``
     - a core reset with ``adc_valid`` high during adaptation, a core reset
       during bubbles and adaptation from an empty history, and APB resets
       during adaptation, each followed by an access in the first cycle after
       it ends
     - D7

With the delay hold the final revision's bench plays ``hold`` and then
``main_tap`` in one run, so that it keeps the sign-off's limit of twelve
runs. Its own cases were generated again with the hold, and its replay of
the base cases on the final revision expects the revision in bits 3:0 of
``ID`` and the release level in bits 7:4.

The model's own tests gained ``Correction`` (the formula over every ``x``
and ``a`` and several ``c``, its extremes and saturation, the correction as
the equalizer sees it), ``Revision`` (every base case replayed at revision 1
one cycle later), ``AsymmetryRegisters`` (fields, limits, core reset, the
write-wins rule), ``AsymmetryPairing`` (each ``S`` against a direct sum for
``MAIN_TAP`` 0, 3, 5, 13, 14 and 15 with random bubbles) and
``AsymmetryLoop`` (in the cycle-accurate model ``a`` converges to 0.01 and
-0.008 within 0.002, a one-LSB offset keeps ``|a|`` below 0.003, and with
``θ = 0`` the offset drives it past 0.006). The behavioural ``Asymmetry``
tests pair the raw sample, and the design pairs the corrected one. Run on the
corrected sample, the behavioural offset test reads 0.00106 against its bound
of 0.001, so it was kept on the raw sample, and ``AsymmetryLoop`` covers the
design's rule.

Each new check was seen to fail: twelve faults planted in the drop's RTL (the
write losing to the update, ``c`` or ``G`` a cycle late, ``θ`` shared
between readers, the history kept through reset, ``G`` read sign-extended,
rounding, the limit, the fallback tap, the reset value of ``STEP``, the ID)
and four in the bench were all caught.

On the drop the sign-off's coverage and mutant checks gave lines and
branches of 99.7% and 99.5% at the top and 99.7% and 99.3% at the lane,
and mutants caught of 27 of 30 and 18 of 20 at the top and 29 of 30 and
17 of 20 at the lane, as in the base. One survivor is new: the test pin of
lane 1's correction clock gate inverted. In the functional mode that only
opens the gate in every cycle, so the corrected samples are also taken in
bubbles, which nothing reads. It is invisible at the ports, and only the
scan shift simulation drives that pin.

Correction of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 of the final revision corrects each raw sample as
``x' = sat6(x + q - c)`` with ``q = (a * floor(x*x/16) + 128) >> 8`` and
``a = G >>> 8`` held within -64 to 63. The lane drops the four low bits of
``x*x`` before the product, so ``q`` now lies within 41/64 LSB of
``a*x*x/4096`` (0.5 LSB with the full square). Against the old rounding
``(a*x*x + 2048) >> 12``, ``q`` moves by one LSB in 196 of the 8,192 pairs
of ``a`` and ``x``, and never where ``|a|`` is below 14. The update still
holds ``G`` within -16384 to 16383, so the limit on ``a`` acts only on a
value that software wrote beyond it. Such a ``G`` reads back as written and
stands until the next update adds to it, while the lanes take 63 or -64.
The limit matters because the lanes keep seven bits of ``a``, and without
it 0x4000 would reach them as -64 and 0xBFFF as 63.

The model applies the limit in ``lane_gain()`` and the new rounding in
``quadratic_term()``, and ``correct()`` uses both. In ``Correction`` the
formula is compared with an exact rational form for every ``a`` from -64 to
63, every ``c`` and every ``x``. The tests also check the 41/64 bound and the
196 moved pairs, and the lanes' ``a`` for every 16-bit ``G``. The written
values 0x7FFF, 0x8000, 0x4000 and 0xBFFF are checked over the whole ramp and
through capture, and ``AsymmetryRegisters`` checks that they stand until the
update. With +127 in place of +128 in the rounding, six tests failed. A
missing limit, a limit of 64 and ``a`` cut to seven bits each failed four.
The model tests now take about 30 seconds.

The extremes part of ``asymmetry`` gained a fourth pair of written gains,
0x4000 on reader A and 0xBFFF on reader B with ``c = 0``, just beyond the
update's limits. Every earlier write, read and comparison is kept. In the
model, lanes that took ``a`` as 64 and -65 there would change 51 checked
records of the new segment, and lanes that cut ``a`` to seven bits would
change 58. The three cases of the drop were written again, and the base's
eight cases are unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - Case
     - Records before
     - Records after
     - Lines changed
   * - ``asymmetry``
     - 3,389
     - 3,518
     - ``seq.txt`` 39 changed and 4 added, ``traffic.hex`` 2,505 changed and
       129 added
   * - ``asym_writes``
     - 1,984
     - 1,984
     - ``seq.txt`` 9, ``traffic.hex`` 306 and ``variants.hex`` 15,919
       changed
   * - ``asym_reset``
     - 2,014
     - 2,014
     - ``seq.txt`` 25 and ``traffic.hex`` 861 changed

The adaptation changes little. The table gives ``G/2^20``, the coefficient of
``x^2``, before and after the change. The case figures are the values read
back by the case, and the ``AsymmetryLoop`` means are over the last six of
its twelve readings, one every 100 beats.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Reader A before
     - Reader A after
     - Reader B before
     - Reader B after
   * - ``asymmetry``, gain adapted from zero (head 0.01 and -0.008)
     - after 600 beats at ``STEP`` 6
     - 0.01025
     - 0.01050
     - -0.00757
     - -0.00873
   * - same
     - after 400 more at ``STEP`` 2
     - 0.00996
     - 0.01022
     - -0.00748
     - -0.00833
   * - ``asymmetry``, symmetric head with ``c`` one LSB off
     - largest magnitude over 800 beats
     - 0.00078
     - 0.00072
     - 0.00159
     - 0.00093
   * - ``AsymmetryLoop``, head 0.01 and -0.008
     - mean
     - 0.00830
     - 0.00841
     - -0.00706
     - -0.00731
   * - ``AsymmetryLoop``, offset of one LSB, ``θ = 81``
     - largest magnitude
     - 0.00249
     - 0.00249
     - 0.00111
     - 0.00111
   * - ``AsymmetryLoop``, offset of one LSB, ``θ = 0``
     - mean
     - -0.00998
     - -0.01003
     - 0.00822
     - 0.00840

The largest change is 0.0012, on reader B after the first 600 beats. With
``θ = 81`` the residual offset keeps ``a`` within ±10, and both formulas
agree for every ``|a|`` below 14, so that ``AsymmetryLoop`` run is unchanged
to the last bit. No test bounds the change itself. The bounds that the tests
assert are unchanged, and both models meet them:

- ``G/2^20`` within 0.003 of the head's asymmetry in the case, and within
  0.002 in ``AsymmetryLoop``
- ``|G/2^20|`` below 0.003 with ``c`` one LSB off and ``θ = 81``
- ``|G/2^20|`` beyond 0.006 with ``θ = 0``

The behavioural ``Asymmetry`` tests do not use the correction. On the
patched copy the bench passed all eleven runs at both levels against the
new RTL.

Scan shift
----------

The sign-off command does not trace scan chains, so ``make scan-sim-lane``
and ``make scan-sim-top`` shift through every chain of the routed netlists.

``scripts/scan_chains.py`` first traces each chain back from its
``scan_out`` bit to its ``scan_in`` bit. A chain may pass only through scan
flops, buffers and inverters, and at the top through the lanes' own chains.
Every flop of the synthesized netlist must lie on exactly one chain of the
routed netlist, and every lane chain on exactly one chain of the top. The
kit's scan flop has only ``QN``, so each flop inverts, and a chain inverts
when it holds an odd number of flops and inverters. The script also writes
models of the kit's cells from their Liberty functions. The clock gate and
the SRAMs use the models in ``rtl/macro_models``.

The testbench runs in four states from an unknown start, with ``test_mode``
and ``scan_en`` high and both resets inactive, so that test mode alone must
open the clock gates. The functional inputs float, and ``pclk`` runs with
``clk``. All chains shift together for the longest chain plus 128 cycles.
Each chain gets a walking one, an alternating run and pseudo-random bits of
its own. After every edge, once a chain's length has been shifted in,
``scan_out`` must equal the bit that went in exactly that many edges before,
inverted where the chain inverts. An unknown value never matches, and a
flop clocked by an unknown edge becomes unknown, so a clock gate that test
mode leaves shut fails too. At the top all six lanes run the lane's routed
netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops in each
     - Inverting
   * - lane
     - 0 and 1
     - 1040
     - no
   * - top
     - 0 to 11, one lane chain each
     - 1040
     - no
   * - top
     - 12 and 14
     - 781
     - yes
   * - top
     - 13
     - 782
     - no
   * - top
     - 15, on ``pclk``
     - 80
     - no

No chain passes between the top's own flops and a lane, and none crosses
clocks, so no lockup latch is needed. The check was seen to fail on these
netlists:

.. list-table::
   :header-rows: 1

   * - Change to the netlist
     - Result
   * - one scan input moved so that the chain skips a flop
     - the flop is reported on no chain, and the testbench alone finds 57
       of 129 bits wrong
   * - one flop removed and the chain closed over it
     - the flop is reported missing against synthesis, and the testbench
       alone finds 57 of 129 bits wrong
   * - one scan input left open
     - the chain is reported broken, and the testbench alone finds all 129
       bits unknown
   * - one clock gate's test enable left open
     - the trace passes, and the testbench finds every bit of both lane
       chains unknown
   * - a lane's two scan inputs swapped at the top
     - chain 6 is reported to start at ``scan_in[7]``, and the testbench
       alone finds chains 6 and 7 wrong

The simulation has no delays, so hold on the chains is left to the timing
sign-off in shift mode. Each run takes under 20 seconds.

Coverage
--------

The sign-off coverage check runs the eight testbench runs on the RTL and
needs 90% of the lines and of the branches at each level. The lane level
counts the lane's RTL, with the lane in ``dut.u_lane0`` of the same
testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - top, before the cases above were extended
     - 98.1% (912 of 930)
     - 96.5% (305 of 316)
   * - lane, before
     - 99.4% (344 of 346)
     - 97.5% (119 of 122)
   * - top, now
     - 99.7% (927 of 930)
     - 99.4% (314 of 316)
   * - lane, now
     - 99.7% (345 of 346)
     - 99.2% (121 of 122)
   * - top of release 1.2, base (run 022)
     - 100% (927 of 927)
     - 100% (314 of 314)
   * - top of release 1.2, final revision (run 022)
     - 100% (1,069 of 1,069)
     - 100% (362 of 362)
   * - lane, final revision (run 022)
     - 99.7% (384 of 385)
     - 99.3% (135 of 136)

Release 1.2's tops exclude the two points below from the count, with the
reason in their sign-off configurations, and reach every other point.

What stays uncovered, no input reaches:

.. list-table::
   :header-rows: 1

   * - Place
     - Level
     - Reason
   * - ``lane_lms.sv``, ``default`` arm of the read slot
     - both
     - the slot counters count 0 to 2 and wrap, so slot 3 never occurs
   * - ``loop_nco.sv``, first instant at or past the beat end
     - top
     - ``tau`` is always below the period it was left by, and the period is
       at most 22,118, so ``tau + P`` stays below 44,236, short of the beat
       end at 49,152

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level, and the eight runs must catch 26 and 14 of them.
At the lane level the same testbench runs with the mutant in all six lanes.
Runs of ``signoff run signoff/trfe.toml --only bench,mutants`` and the same
for ``trfe_lane.toml``, with the cases as described above, and the whole
sign-off runs of run 009 (``runs/009_signoff.rst``) both gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - top
     - 27 of 30
     - 18 of 20
   * - lane
     - 29 of 30
     - 17 of 20

The whole runs of release 1.2 (run 022) caught 27 of 30 and 18 of 20 at the
tops of both revisions, and 29 of 30 and 17 of 20 in both revisions' lanes.

No test at the ports can catch the survivors, for these reasons:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - ``loop_filter.sv``, bit 5 of 32767 inverted in ``sum_high``
     - ``sum_high`` is used only with the integrator saturated high. A
       ``ted`` is at most 8,192 in size (four slots of two products of
       ``|z| <= 512`` and ``|L| <= 2``), so the sum is at least 24,543
       either way and clamps to 22,118.
   * - top
     - ``loop_nco.sv``, bit 5 of ``instant[2]`` stuck at 0 in the compare
       with the beat end
     - The beat end, 49,152, has its low 14 bits clear, so the compare
       depends on bits 16:14 alone.
   * - top
     - ``lane_ring.sv``, ``ring_valid`` of ``u_lane2`` taking ``y_valid``
       in reset
     - The reset lasts at least two cycles and clears the window either
       way. An earlier run proved this mutant equivalent and drew
       ``trfe_regs.sv``, ``bank_lane == 3`` stuck at 1, in its place. That
       one also survives, because every bank write reaches all six lanes in
       the same cycle, so a read from lane 3 returns the same word. In the
       last run the proof did not finish within its time on a loaded
       machine.
   * - top
     - ``lane_lms.sv``, term valids of ``u_lane2`` and ``u_lane4``
     - Both mutants sit in the branch of another lane number, which a lane
       never takes because ``cfg_lane_id`` is tied at the top. With the
       mutant in every lane such mutants are caught.
   * - lane
     - ``lane_ring.sv``, reset value of bit 39 of ``window_a``
     - The window is loaded with every valid beat, and the window of an
       issued beat always comes from such a load.
   * - lane
     - ``lane_lms.sv``, ``beat_valid`` stuck at 1 for ``write_entry_q``
     - The entry then also changes in bubbles, but the history RAM writes
       only in the cycle after a valid beat, with that beat's entry.
   * - lane
     - ``lane_interp.sv``, ``product_valid`` stuck at 1 for ``ip_data``
     - ``ip_data`` then differs only after a reset and before the first
       result, while ``ip_valid`` is low. The top takes ``ip_data`` only
       from lanes with an instant, and :doc:`interface` does not define it
       while ``ip_valid`` is low.
   * - lane
     - ``lane_lms.sv``, the written bit stuck at 1 in ``term_b_valid``
     - A read-back entry without the written bit is a reset entry, whose
       samples are zero, so its term is zero either way.
