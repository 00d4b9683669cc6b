Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was shown with a failing case, and the specification
(:doc:`plan`) carries the fix. Rows P1 to P4 were found while the
specification's stage timing was written, and had the same treatment. Rows R17
and R18 came from a later review of the plan. Rows D1 to D7 came from the
review of the final revision's plan, by a reader who had only the
requirements and the plan, and rows D8 to D11 from the same kind of review
of release 1.1's change to the correction. Rows H1 to H9 came from the same
kind of review of the delay hold (under development for release 1.3),
made on the plan's first text of
it before the change went into the design, and rows H10 to H12 from a
second such reading of the revised text. Row H13 came from the model's
long runs of the term scaled by ``KI``. Row B1 came from a reading of
release 1.1's APB side and its constraints after that release, and release
1.2 fixes it. The plan's present text carries
their fixes. The last column names the test
or run that covers the row, and says where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One history delay cannot feed the adaptation. Lane 5, tap 11 pairs
       ``x[6m+5]`` with position 4 of beat ``m+2``, but at one fixed lag the
       lane holds beat ``m``'s errors and adapts with a lag of -1 where +11 is
       needed. 51 of 72 lane and tap pairs were wrong.
     - serious
     - The read-back runs to the return of the sample's own beat, the lane
       keeps ``floor((T+4)/6)`` read-back beats, and tap ``i`` of lane ``j``
       uses the beat ``floor((j+i)/6)`` back.
     - bench run ``lms`` (every tap compared with the model); model test of
       the pairing for every lane and tap at 8, 12 and 14 taps
   * - R2
     - An APB bank write during traffic takes the single port in a read
       cycle, so a lane interpolates with another phase's coefficients and the
       sample leaves valid. At 2.0 samples a bit a lane reads in every beat,
       so waiting for a free cycle can starve.
     - serious
     - Bank access only while the reader is stopped, otherwise
       ``apb_pslverr`` and no effect.
     - bench run ``bank``
   * - R3
     - Adapting every tap beside a Mueller and Muller loop has no restoring
       force along a pure delay, so the main tap wanders to the end of the
       window.
     - serious
     - Main tap held (``MAIN_TAP``), its two neighbours move by the mean of
       their two updates. That held the delay only while the loop had no
       lasting phase lag: in the model the other taps built a new main lobe
       two taps early under a slow frequency ramp or a large offset with
       ``KI`` = 12, within about 20,000 beats. The delay hold, under
       development for release 1.3, closes it in the model and the bench by
       giving the loop's integrator half of the equalizer's drift in first
       moment, so that the loop takes the lag. It is open in releases 1.1
       and 1.2.
     - model tests ``MainTap``, ``DelayHold`` and the long runs of
       ``make model-long`` (the ramp and ``KI`` = 12 with a 1000 ppm offset
       at 1.8, 2.2 and 2.4 samples a bit, 200,000 beats, with the hold and
       without it); bench runs ``hold`` and ``main_tap``
   * - R4
     - At 14 taps lane 0 needs beat ``m-3``, and a two-beat ingress holds only
       ``m-2``.
     - serious
     - Ingress depth ``ceil((T-1)/6)`` beats.
     - model tests at 8 and 14 taps; elaboration of the RTL at 8 and 14 taps
       (``make elaborate``)
   * - R5
     - A bubble after a beat breaks lanes 4 and 5, which need the next valid
       beat's ``y``: they either interpolate the bubble's held values or meet
       the wrong history entry.
     - serious
     - The stream is continuous across bubbles: a beat issues when the next
       valid beat arrives, the NCO steps once per issue, and the history
       pointers count beats.
     - bench run ``bubbles``
   * - R6
     - Clock gates enabled only by valids and write enables block the
       synchronous reset when ``adc_valid`` is low, so the NCO, the integrator
       and the registers stay unknown.
     - serious
     - The clock gate wrapper ORs the domain's reset into its enable.
     - four-state reset simulation with ``adc_valid`` low through the reset
       (``make reset-x``); the sign-off's gate-level simulation of both
       levels' netlists (run 009)
   * - R7
     - A read acknowledged just before a core reset returns reset or mixed
       data with an OKAY response.
     - serious
     - Held read data has no reset, acknowledged transfers end with their
       data, others end with ``apb_pslverr``, and a reset of either domain
       returns the handshake to idle.
     - bench runs ``reset_core`` and ``reset_apb``
   * - R8
     - The kit's single-port model ORs each write into the old word and its
       two-port model has the wrong ports, so no bench with a loaded bank can
       pass.
     - serious
     - The project's own models of both macros with the kit's pin names.
     - bench ``macro_model_tb``; the top-level bench on RTL and netlists
   * - R9
     - The drop's correction runs six times for every sample.
     - none
     - Kept in the lanes: the 73-bit bus and the frozen pins stay, and the
       growth goes where the requirements put it.
     - cell count and lane utilization of the drop against 54% (the drop is
       not built yet)
   * - R10
     - The locked cell figures are twice the estimates.
     - none
     - The figure is a ceiling for the size check. The project's own count is
       held to the estimates by ``EQ_TAPS``.
     - cell count at every synthesis, in ``runs/``
   * - R11
     - Sign-off adds the stated macro power to the Liberty internal power,
       about three times the stated figure.
     - minor
     - The lane grid is designed for the sum, with straps over each macro.
     - lane drop estimate at placement, 0.85% / 0.89% (``runs/runs.rst``)
   * - R12
     - The band between the lane rows has fewer horizontal tracks than the
       nets that leave the west column, and the ``k+2`` ring links cross a
       lane.
     - minor
     - Long runs on M6 over the lanes; the band keeps the sample bus, the
       output path and repeaters.
     - top global route with no overflow (a trial global route had none; not
       yet a stage of the flow)
   * - R13
     - The first die guess was not exactly 3:2 and used a high cell density.
     - minor
     - ``W = 1.5 H`` exactly, sizes derived from the placed trial.
     - floorplan check script
   * - R14
     - The four interpolator products had about 3 ps of slack at SS before
       wire load, and the phase detector failed with a 10-bit multiplier.
     - minor
     - Products kept in carry-save form; the phase detector uses the level.
     - placed timing at SS, worst paths in ``runs/``
   * - R15
     - The loop's correction could push the period below 1.5 samples a bit,
       giving five instants in a beat.
     - minor
     - Period clamped between 1.5 and 2.7 samples a bit.
     - bench run ``extremes``
   * - R16
     - Registering every lane port would put ``scan_en`` and ``test_mode``
       through scan flops that toggle in shift.
     - minor
     - ``clk``, ``scan_en``, ``test_mode`` and the scan ports are not
       registered.
     - scan shift simulation through every chain of both routed netlists
       (``make scan-sim-lane scan-sim-top``, run 009)
   * - R17
     - The drop adapts ``a`` in ``x + a*x^2 - c`` by sign-sign LMS, and
       ``x^2`` is never negative, so every term carries the error's sign
       alone. A residual offset of one LSB in ``c`` with a symmetric head
       drives ``a`` to about 0.008 in the model. A threshold at the mean of
       ``x^2`` does no better, because only 37% of the samples lie above it,
       and ``a`` runs away.
     - serious
     - Each lane's term is the error sign times ``sign(x^2 - θ)``, with
       ``θ`` per reader in ``ASYM_THRESH`` at the median of ``x^2`` (81 for
       our channel).
     - model tests ``Asymmetry`` and ``AsymmetryLoop``; bench run
       ``asymmetry`` of the drop
   * - R18
     - The top's drop check is allowed 2% and feeds all six lanes through M6
       and M7, but a lane's timing view carries no power. Loaded with its
       own 14,000 cells alone, the top leaves out the lanes' logic and all
       18 SRAMs (30 mW at the specification's figures), so both levels can
       pass while the real total exceeds 3%.
     - serious
     - The top's drop analysis counts each lane with the power of the lane's
       own whole sign-off run, SRAMs at 1.5 and 2 mW included, and the top
       run fails while the lane has no passing run on the same GDS. The
       target check adds the lane's drop to the top's against 3%.
     - whole sign-off run of ``trfe`` (each lane counted at its 19.2 mW);
       ``make targets-top``
   * - D1
     - The drop corrects all twelve samples in every lane, 72 units in all.
       A unit of the exact formula costs about 200 cells, so the stage alone
       adds 2,700 to 3,700 cells a lane, the lane grows by 15 to 20% against
       the requirements' "about 8%", and the lanes land at 56 to 60% of the
       frozen outline against "about 54%".
     - serious
     - Kept in the lanes (R9): it keeps the sample bus and the frozen pins,
       and puts the growth where the requirements put it. In release 1.0
       about twenty exact forms of the unit were tried, and the best (the
       square split as ``16u + v`` with the small multiples shared by the
       six samples) still cost about 200 cells, so the target was missed.
       Release 1.1 specifies the square without its four low bits, which
       leaves ``q`` within 0.641 of the exact value, and reads seven bits of
       the gain. A unit then costs about 150 cells and the lane lands at
       54.7%.
     - ``runs/016_area_recovery.rst`` (17,996 cells against 16,184);
       ``make REV=drop targets-lane``
   * - D2
     - With ``a = 127`` the correction is not monotonic: ``x = -32`` gives 0
       and ``x = -16`` gives -8, so sample order reverses for ``a >= 66``
       and ``a <= -75``.
     - minor
     - ``G`` is held within -16384 and 16383, so ``a`` stays within -64 to
       63, one and a half times the largest asymmetry expected. From
       release 1.1 the top also limits the gain that it drives, so a ``G``
       written beyond the limits gives 63 or -64.
     - model tests ``Correction`` and ``AsymmetryRegisters``; bench run
       ``asym_writes``
   * - D3
     - With a negative main tap the error sign is inverted, ``S`` stays
       positive and ``G`` runs to its limit.
     - minor
     - Not changed in the logic: the update is specified for a positive main
       tap, as after reset, and ``ASYM_EN`` must be set only while it is
       positive. The specification says so.
     - none; a restriction on software, stated in the specification
   * - D4
     - "Every output of the drop equals the base's one cycle earlier" fails
       at a core reset, which clears an output that the base still shows,
       and for APB responses, which are not delayed.
     - minor
     - The claim is limited to ``det_*`` outside the edge where a core reset
       takes effect.
     - every base bench run played on the drop with the base's cases, one
       cycle later; model test ``Revision``
   * - D5
     - An APB write of ``G``, ``STEP`` or ``ASYM_EN`` that lands in the
       cycle of an update had no stated outcome.
     - minor
     - The write wins, and the next update adds to the written value. The
       other asymmetry registers take effect from the next term or
       correction.
     - bench run ``asym_writes``; model test ``AsymmetryRegisters``
   * - D6
     - "Past 0.08" cannot happen in the design, where ``a`` stops at its
       limit.
     - minor
     - The figure is stated as the behavioural model's, which has no limit.
     - model test ``Asymmetry``
   * - D7
     - "Returned beat of a reader" can be read as counting only a running
       reader's beats, which pairs a restarted reader with beats from before
       its stop.
     - minor
     - A returned beat is every issued beat, for both readers, whether or
       not they run.
     - model test ``AsymmetryPairing``; bench runs ``asymmetry`` and
       ``asym_reset``
   * - D8
     - The lane of release 1.1 reads bits 6:0 of ``asym_a_gain`` and
       ``asym_b_gain``. A fault that inverts bit 7 at the top changes no
       output, so no test can find it, and a fault of the top's limit that
       let 64 through (``G`` = 0x4000) would reach the lanes as -64.
     - minor
     - Kept: the top is the one place that holds ``a``
       within -64 to 63, and a second limit in every lane would cost six
       copies and hide a fault of the first. The two bits are listed as
       unread in the lane's sign-off configuration. A written ``G`` of
       0x4000 and 0xBFFF is corrected with 63 and -64 in the bench, where a
       faulty limit gives a sign flip.
     - bench run ``asymmetry`` (gains 0x4000 and 0xBFFF); the lane's
       ``structure`` check
   * - D9
     - The plan's sizes still gave the final revision's lane as 18,801 cells
       at 56.6%, beside the claim that the change saves a fifth of the
       lane's added area.
     - minor
     - The sizes and row D1 give release 1.1's figures.
     - ``runs/016_area_recovery.rst``; ``make REV=drop targets-lane``
   * - D10
     - With ``a = 63``, ``c = 0`` and ``x = 19`` the corrected sample is 25
       under release 1.0 and 24 under release 1.1, and both read revision 1
       in ``ID``.
     - minor
     - Release 1.1's final revision replaces release 1.0's, which is
       withdrawn. The revision code stays 1, because the bench plays the
       base's cases on the drop one cycle later per revision step.
     - the README's release notes
   * - D11
     - The plan named one pair as the worst error of ``q``, where four
       pairs reach 0.641: ``a = -64`` with ``x`` = -19, -13, 13 and 19.
     - minor
     - The plan names all four.
     - model test ``Correction``
   * - H1
     - The first text added ``M - Mref`` to ``ted``. Under a lasting lag
       adaptation delays the equalizer, ``M`` rises and the term pushes the
       integrator further the same way, so the lag grows until the drift
       saturates. In the model the loop lost lock.
     - serious
     - The term takes the restoring sign, ``Mref - M``.
     - model tests ``DelayHold`` and the long runs (with the hold, lock and
       the main tap are kept)
   * - H2
     - A delay moves ``M`` by the delay times the tap sum ``W``, so an
       equalizer of negative gain (a main tap of -256) turns the term round
       and runs away as in H1.
     - serious
     - ``W`` is summed in the same sweep, and the drift takes the other sign
       while ``W`` is negative.
     - model test ``NegativeGain``; bench run ``hold`` (negated taps)
   * - H3
     - The equalizer settles off by about ``2 u / W`` for a steady integrator
       input ``u``, more than the first text said, and ``u`` grows as
       ``2^KI``: under the ramp about 2.5 with ``KI`` = 7, but about 80 with
       ``KI`` = 12 (0.65 samples), and from about ``KI`` = 15 the move leaves
       the window.
     - minor
     - The plan gives the settling point and says that the hold suits the
       settings that track a ramp. Adding the drift to the integrator as it
       stands would make the move independent of ``KI``. In the model that
       term is sixteen times stronger against the detector at ``KI`` = 12 and
       raised the phase spread under the offset to 0.22 samples against the
       bound of 0.1, so it was not taken.
     - model long runs (``KI`` = 7 under the ramp, ``KI`` = 12 with the
       offset); the ramp with ``KI`` = 12 is not run
   * - H4
     - Clearing ``LMS_EN`` rebased in the first text, so each clear and set
       under a ramp let the lobe move by another settling distance.
     - minor
     - A clear ``LMS_EN`` only gates the term and requests no rebase, since the
       taps cannot move by adaptation while it is clear.
     - bench run ``hold`` (``LMS_EN`` cleared and set during a ramp)
   * - H5
     - The first text left open the edge of ``D``, the edge at which the term
       enters ``ted``, a request in the cycle of the first copy, the arming of
       reader B during A's part of a sweep, the reset value of the request
       bits and how a change of ``MAIN_TAP`` is seen.
     - minor
     - The plan's edge table gives each, a request at the arming edge waits
       for the next sweep, and a change of ``MAIN_TAP`` is seen against the
       cycle before.
     - bench runs ``hold`` and ``main_tap``, compared record for record with
       the model
   * - H6
     - ``MAIN_TAP`` sits in ``LMS_CFG``, which is written only while no
       traffic flows, yet the rule defines a change in mid-traffic.
     - note
     - A change requests a rebase for both readers in any case, so a write in
       traffic leaves no mixed moment in the term.
     - the final revision's bench run ``asym_writes`` (16 writes of a new
       ``MAIN_TAP`` in mid-traffic around reader B's arming edge); the
       base's ``main_tap`` writes ``LMS_CFG`` only between segments. A
       write that lands between a round's sums and its update is not
       compared: the design forms the neighbours' steps with ``MAIN_TAP``
       as each sum arrives and the model at the update, and the case keeps
       its writes out of that window
   * - H7
     - A reader stopped and restarted keeps its drift, so its acquisition
       starts with the term's bias.
     - note
     - Kept: the term is what held the equalizer, and the equalizer keeps its
       taps through the stop.
     - bench run ``hold``
   * - H8
     - In the first text the term also entered ``prop``, so each new drift at
       the end of a sweep stepped the period.
     - minor
     - The term goes to the integrator's share only.
     - model long runs
   * - H9
     - The rule holds the first moment and not the delay itself, so a change
       of shape that keeps the moment can still move the lobe.
     - note
     - Kept. In the model's runs the largest tap stays the main tap; a
       falling rate at 2.4 samples a bit lets the held neighbours grow to the
       main tap's size, a change of shape that the NCO offset does not show.
     - model long runs (falling ramp)
   * - H10
     - With a tap sum near zero the moment shows little of a delay, a change
       of the sum's sign turns the term round without any delay, and a change
       of the taps' overall gain reads as a delay wherever the reference
       moment is not zero.
     - note
     - Kept, and written in the plan: the hold is meant for equalizers of a
       clear gain. A floor on ``|W|`` or moments of ``|w_i|`` would cost
       another comparison or an absolute value per copy for a case that
       adaptation from a sound start does not reach.
     - not covered
   * - H11
     - The cycle to which a tap write's request belongs was not tied to the
       edge at which the master tap changes. Raised a cycle early, the
       request is armed by a sweep that still copies the old value, and the
       hold then pulls towards the replaced tap.
     - minor
     - The request belongs to the cycle that ends at the edge at which the
       master tap takes the value, a copy carries the master tap after the
       edge before it, and ``c`` is ``MAIN_TAP`` after the copy's own edge.
     - the final revision's bench run ``asym_writes`` (17 tap writes in
       mid-traffic, landing from 11 edges before to 3 after an arming edge,
       all but exactly one before), compared record for record with the
       model; the base's ``hold`` writes a tap only between segments
   * - H12
     - The reset section said that a core reset clears every register, while
       the hold's request bits must be set by it.
     - note
     - The reset section names the exception.
     - bench runs ``reset_core`` and ``hold``
   * - H13
     - The term scaled by ``KI`` was floored, so it leaned by half an
       integrator step. At ``KI`` = 12 the step is a sixteenth of a detector
       unit and the term has few levels, and in the long runs that lean alone
       held the NCO 0.28 to 0.47 samples off under the 1000 ppm offset,
       against the bound of 0.25.
     - minor
     - The term is rounded to the nearest integrator step. Its rounding bit
       joins the integrator's sum as a carry, so no adder stands ahead of
       the shifter.
     - model ``LongRuns.test_weak_integrator`` (largest offset 0.21 samples)
   * - B1
     - The raw ``presetn`` entered ``accept`` in the APB side, which three
       elements of the ``pclk`` domain sample apart: the ``req`` flop, the
       state flops and the enable latch of the gate that loads the held
       address and data. The kit's flops have no asynchronous reset. With a
       write of D0 to A0 complete, a write of D1 to A1 in its setup phase
       and ``presetn`` falling inside their aperture, ``req`` can rise while
       the gate stays shut, and the core repeats the write of D0 to A0; a
       runt gated clock instead gives a mixed address and word. The
       synchronized reset clears ``req`` only two edges later, after the
       core has made the access. The SDC timed the pin as launched by
       ``pclk``, and the crossing entry took it as scheme other, so neither
       timing nor the crossing check could see it.
     - serious
     - Release 1.2: only the synchronized reset blocks a new transfer, so
       one element's decision governs the others. A transfer that starts in
       the synchronizer's two cycles may be taken, and the core completes
       it intact. The pin now reaches only its synchronizer and the masks
       of ``pready`` and ``pslverr``, and its crossing entry is scheme
       reset.
     - ``make FIX=1 apb-reset``, which splits the decision between the
       request flop and the gate wherever the pin still reaches it, and
       fails on release 1.1's APB side; the crossing check of release
       1.2's tops
   * - P1
     - With three beats a word, a beat's read meets the write of a later beat
       to the same word in one cycle whatever the write delay, once bubbles
       stretch the stream.
     - serious
     - Each beat is written into its own slot with the write mask, so the
       slot being read is never written in that cycle.
     - bench runs ``bubbles`` and ``lms``; ``macro_model_tb``
   * - P2
     - Error signs return a fixed number of cycles after the issuing beat, so
       with bubbles the number of beats between a sample's write and its
       read-back varies, and one fixed delay in beats reads the wrong entry.
     - serious
     - The read pointer counts issued beats and the read is timed from the
       issue.
     - bench run ``bubbles``, whose last part adapts with ``MU = 2`` over a
       beat every second cycle, gaps of 9 to 60 cycles and random gaps
   * - P3
     - Rounds and tap copies timed by a free-running cycle counter depend on
       when an APB write lands in the core, so no model can predict the taps.
     - minor
     - Rounds are counted in issued beats and copies run as sweeps after a
       change.
     - bench runs ``lms`` and ``workload``
   * - P4
     - A core reset clears the acknowledge before the APB side has seen it,
       so a transfer the core performed ends with an error.
     - serious
     - The acknowledge is cleared only by the request's end and never set
       during reset.
     - bench run ``reset_core``
