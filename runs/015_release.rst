Release 1.0 on the commit whose make runs every step
====================================================

The release commit is ``846af8b``. Run 014 signed off commit ``ade0b11``,
but there ``make signoff`` left out its last step, the pin comparison,
without failing: its test of the revision list never matched, and the
comparison had to be run by hand. ``b68e1d4`` fixes the step, and
``846af8b`` adds only run 014's record and documents. So that one commit's
own ``make signoff`` runs every step, the same release make ran again on a
clean checkout of ``846af8b``. It started from an empty build folder, run as
CI runs (``env -i`` with only ``PATH``, an empty ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``)::

   make signoff SIGNOFF_FLAGS=--release

It built the base from the RTL to GDS at both levels. It then built the
final revision from the base's frozen floorplans, through the ECO stage, to
GDS. All four whole sign-off runs ran under ``--release``. Each revision
also got its own checks and hand-off views, and the pin comparison came
last. The whole make took 104 minutes on 15 cores.

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe.toml -j 12 --release --out build/signoff/trfe.full
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 135 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop.toml -j 12 --release --out build/drop/signoff/trfe.full
   PASS  frozen       4 of 4 items passed, 140 s
   SIGNOFF PASS trfe-drop: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL utilization 56.6% of synthesized cells and macros (target 54%), 63.8% routed
   signoff: both pin-compare
   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe abstract LEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane routed DEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane abstract LEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/handoff/pin_compare.rst
   signoff: failed: drop:targets-lane

All four release runs give ``SIGNOFF PASS``. Each report gives ``"release":
true``, and none leaves a check out. In the final revision's ``frozen``
items, ports, pins, pin order and outline each read 0 changes against the
base's routed DEF at both levels. Each run's record check passed against
``runs/signoff.csv``. This run wrote nothing to that file. The pin
comparison ran as the make's last step and found no difference.

Every own check passed for both revisions but one. The final revision's
lanes fill 56.6% of their frozen outline, against the specification's
"about 54%". That item stands in ``signoff/pending`` with its cause (review
row D1) and is not signed off. It is the project's own row, not a sign-off
item, so the release bars do not see it.

The four routed DEFs are byte for byte those of runs 013 and 014. The four
GDS files hold the same records as run 014's, all but the date records. Of
the four reports' figures, only the simulation's run time differs from run
014's. Run 014's figure table, its own-check results and its two extra DRC
draws of each top therefore hold for this commit too:

- setup at SS: lane +38.6 ps, top +36.9 ps (base); +44.1 ps, +26.6 ps
  (final revision);
- hold at FF: +10.5 ps, +10.3 ps; +10.0 ps, +8.4 ps;
- flat timing, SS setup / FF hold: +36.2 / +10.3 ps; +26.4 / +8.4 ps;
- phase loop: 12 cycles in both revisions;
- static drop of lane and top together: 0.657%; 0.663%.

The scan shift passed through every chain of both revisions, and so did the
four-state reset simulation. Not signed off: the lane utilization of the
final revision, above. Still open: the weaknesses listed in the README and
``doc/design_review.rst``, among them R3's main-tap drift and D3's positive
main tap. The DRC also reads only a draw of windows.
