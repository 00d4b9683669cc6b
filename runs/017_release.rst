Release 1.1
===========

The release commit is ``e4710eb``. The release make ran on a clean checkout
of it, from an empty build folder, as CI runs (``env -i`` with only
``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``)::

   make signoff SIGNOFF_FLAGS=--release

It built the base from the RTL to GDS at both levels, then the final
revision from the base's frozen floorplans, through the ECO stage, to GDS.
All four whole sign-off runs ran under ``--release``. Each revision also got
its own checks and hand-off views, and the pin comparison came last. The
whole make took 108 minutes on 15 cores.

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe.toml -j 12 --release --out build/signoff/trfe.full
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop.toml -j 12 --release --out build/drop/signoff/trfe.full
   PASS  frozen       4 of 4 items passed, 228 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-drop: 31 passed; not applicable: antenna, rebuilt, faults
   PASS utilization 54.7% of synthesized cells and macros (target 54%), 62.0% routed
   signoff: both pin-compare
   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe abstract LEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane routed DEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane abstract LEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/handoff/pin_compare.rst
   signoff: every step passed

All four release runs give ``SIGNOFF PASS``. Each report gives ``"release":
true`` and leaves no check out. In the final revision's ``frozen`` items,
ports, pins, pin order and outline each read 0 changes against the base's
routed DEF at both levels. Each run's record check passed against
``runs/signoff.csv``, whose final-revision rows run 016 wrote. Every own
check passed for both revisions, and nothing stands in ``signoff/pending``.

The base's inputs are those of release 1.0, with one exception: the top's
synthesis script now reads an aim that only the final revision gives, and
its netlist came out byte for byte as before. The base's two routed DEFs
are byte for byte those built from release 1.0's inputs earlier in the
same session, so the base stays release 1.0's layout, and its figures equal
run 015's. The final revision's two routed DEFs are byte for byte those of
run 016. The first attempt at this make ran from a checkout in a folder
where the lock could not be found, and its first whole run read the lock
check as not applicable. It was stopped and started again from a checkout
beside the locked copy, and this is that second make.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.0 and 1.1)
     - Final revision, release 1.0
     - Final revision, release 1.1
   * - Verdict, with ``--release``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - Setup at SS, lane and top
     - +38.6, +36.9 ps
     - +44.1, +26.6 ps
     - +46.9, +39.1 ps
   * - Hold at FF, lane and top
     - +10.5, +10.3 ps
     - +10.0, +8.4 ps
     - +10.9, +13.6 ps
   * - Flat timing, SS setup and FF hold
     - +36.2, +10.3 ps
     - +26.4, +8.4 ps
     - +38.3, +11.8 ps
   * - Lane utilization, synthesized cells and macros
     - 49.9%
     - 56.6% (missed)
     - 54.7%
   * - Cells after synthesis, lane and top
     - 16,181, 13,308
     - 18,801, 15,060
     - 17,996, 15,015
   * - SLVT share, lane and top
     - 16.9%, 20.2%
     - 12.9%, 22.2%
     - 14.1%, 16.9%
   * - Power at the TT workload, lane and block
     - 19.2, 118.1 mW
     - 19.5, 120.4 mW
     - 19.5, 120.4 mW
   * - Static drop, lane, top and together
     - 0.327%, 0.330%, 0.657%
     - 0.327%, 0.336%, 0.663%
     - 0.327%, 0.336%, 0.663%
   * - Lines and branches covered, lane
     - 99.7%, 99.2%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - Lines and branches covered, top
     - 99.7%, 99.4%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - Mutants caught, lane and top
     - 29 of 30, 27 of 30
     - 29 of 30, 27 of 30
     - 29 of 30, 27 of 30
   * - Phase loop
     - 12 cycles
     - 12 cycles
     - 12 cycles
   * - Lane scan chains
     - 1,040 flops
     - 1,095 flops
     - 1,094 flops
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0

The final revision's lane power is 19.47 mW at the TT workload against
19.50 mW in release 1.0, and the block's 120.43 against 120.44 mW.

Not signed off: nothing. Still open are the weaknesses listed in the README
and ``doc/design_review.rst``, among them R3's main-tap drift, D3's positive
main tap and D8's unread gain bit, and the lane's SLVT share, which is above
release 1.0's though within the limit. The DRC reads only a draw of windows.
