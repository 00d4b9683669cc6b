Release 1.1, cut again
======================

Release 1.1 was first cut at ``e4710eb`` (run 017), whose final revision's
lane held 14.1% SLVT against release 1.0's 12.9%. Run 018 added the
threshold recovery to the ECO on the routed lane
(``runs/018_vt_recovery.rst``). Release 1.1 is now commit ``13d9534``,
which carries that change and run 018's record. The release make ran on a
clean checkout of it, from an empty build folder, as CI runs (``env -i``
with only ``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``)::

   make signoff SIGNOFF_FLAGS=--release

It built the base from the RTL to GDS at both levels, then the final
revision from the base's frozen floorplans, through the ECO stage, to GDS.
All four whole sign-off runs ran under ``--release``. Each revision also got
its own checks and hand-off views, and the pin comparison came last. The
whole make took 108 minutes on 15 cores (6,488 s).

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe.toml -j 12 --release --out build/signoff/trfe.full
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 162 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop.toml -j 12 --release --out build/drop/signoff/trfe.full
   PASS  frozen       4 of 4 items passed, 179 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-drop: 31 passed; not applicable: antenna, rebuilt, faults
   PASS utilization 54.7% of synthesized cells and macros (target 54%), 62.0% routed
   PASS SLVT 1375 of 20148 cells, 6.8% (at most 25%)
   PASS SLVT 3643 of 22309 cells, 16.3% (at most 25%)
   PASS static IR drop of lane and top together 0.662% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   signoff: both pin-compare
   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe abstract LEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane routed DEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane abstract LEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/handoff/pin_compare.rst
   signoff: every step passed

All four release runs give ``SIGNOFF PASS``. Each report gives ``"release":
true`` and an empty list of checks not run. Each run's record check passed
against ``runs/signoff.csv``, whose final-revision rows run 018 wrote. Every
own check passed for both revisions, and nothing stands in
``signoff/pending``.

The base's routed DEFs at both levels (``route.def`` and ``final.def``)
are byte for byte those of run 017, and so release 1.0's. The final
revision's two routed DEFs are byte for byte those of run 018.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.0 and 1.1)
     - Final revision, release 1.0 (run 015)
     - Final revision, first cut of 1.1 (run 017)
     - Final revision, release 1.1 (run 019)
   * - Verdict, with ``--release``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - Setup at SS, lane and top
     - +38.6, +36.9 ps
     - +44.1, +26.6 ps
     - +46.9, +39.1 ps
     - +46.6, +37.0 ps
   * - Hold at FF, lane and top
     - +10.5, +10.3 ps
     - +10.0, +8.4 ps
     - +10.9, +13.6 ps
     - +11.0, +13.6 ps
   * - Flat timing, SS setup and FF hold
     - +36.2, +10.3 ps
     - +26.4, +8.4 ps
     - +38.3, +11.8 ps
     - +36.3, +11.8 ps
   * - Lane utilization, synthesized cells and macros
     - 49.9%
     - 56.6% (missed)
     - 54.7%
     - 54.7%
   * - Cells after synthesis, lane and top
     - 16,181, 13,308
     - 18,801, 15,060
     - 17,996, 15,015
     - 17,996, 15,015
   * - SLVT share, lane and top
     - 16.9%, 20.2%
     - 12.9%, 22.2%
     - 14.1%, 16.9%
     - 6.8%, 16.3%
   * - Power at the TT workload, lane and block
     - 19.2, 118.1 mW
     - 19.50, 120.44 mW
     - 19.47, 120.43 mW
     - 19.45, 120.24 mW
   * - Static drop, lane, top and together
     - 0.327%, 0.330%, 0.657%
     - 0.327%, 0.336%, 0.663%
     - 0.327%, 0.336%, 0.663%
     - 0.327%, 0.335%, 0.662%
   * - Lines and branches covered, lane
     - 99.7%, 99.2%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - Lines and branches covered, top
     - 99.7%, 99.4%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - Mutants caught, lane and top
     - 29 of 30, 27 of 30
     - 29 of 30, 27 of 30
     - 29 of 30, 27 of 30
     - 29 of 30, 27 of 30
   * - Phase loop
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
   * - Lane scan chains
     - 1,040 flops
     - 1,095 flops
     - 1,094 flops
     - 1,094 flops
   * - Top's final global route, gcell edges over reduced capacity
     - 23
     - 11
     - 25
     - 17
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0
     - 0

The coverage, mutant, scan and phase-loop figures of run 019 were read
from its own reports. Every figure of the final revision that release 1.1
holds to release 1.0's (timing at SS and FF, hold, IR, SLVT and every
sign-off check) is at it or better, and so are power and utilization. The
top's final global route leaves 17 gcell edges in the band one track over
their reduced capacity, none short of real tracks, against 11 in release
1.0; detailed routing ends clean.

Not signed off: nothing. Still open are the weaknesses listed in the README
and ``doc/design_review.rst``, among them R3's main-tap drift, D3's positive
main tap and D8's unread gain bit. The DRC reads only a draw of windows.
