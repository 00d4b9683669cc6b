First release run: both revisions rebuilt and signed off with the release bars
================================================================================

The first release run was at commit ``ade0b11`` (run 015 repeated it on the
release commit, ``846af8b``). ``make signoff SIGNOFF_FLAGS=--release`` ran on
a clean checkout of ``ade0b11`` with an empty build folder, as CI calls things
(``env -i`` with only ``PATH``, an empty ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``). It built the base from the RTL to GDS at
both levels, then patched the final revision into ``build/drop/src`` and laid
it out from the base's frozen floorplans to GDS through the ECO stage. Each
of the four whole sign-off runs (``signoff/trfe_lane.toml``,
``signoff/trfe.toml``, ``signoff/trfe_lane_drop.toml``,
``signoff/trfe_drop.toml``) ran with ``--release``, which applies the
release bars and fails on any open item; each report gives ``"release":
true`` and no check left out. After each revision's runs came the own
checks and the hand-off views. The whole make took 94 minutes on 15 cores,
with twelve cores for each whole run.

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe.toml -j 12 --release --out build/signoff/trfe.full
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 89 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop.toml -j 12 --release --out build/drop/signoff/trfe.full
   PASS  frozen       4 of 4 items passed, 198 s
   SIGNOFF PASS trfe-drop: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL utilization 56.6% of synthesized cells and macros (target 54%), 63.8% routed
   signoff: failed: drop:targets-lane

All four release runs give ``SIGNOFF PASS``. The final revision's ``frozen``
items (ports, pins, pin order, outline) each read 0 changes against the
base's routed DEF at both levels. The record check of every run passed
against ``runs/signoff.csv``, which this run did not write.

Every own check passed for both revisions but one: the final revision's lane
utilization, 56.6% of its frozen outline against the specification's
"about 54%", which stands in ``signoff/pending`` with its cause (review row
D1). That row is the project's own, not a sign-off item, so it does not
block the release bars; the item is not signed off. The other own checks:
the scan shift through every chain (2 lane chains and 16 top chains in each
revision), flat timing across the levels at SS and FF in both modes, the
targets of both routed levels, the phase-loop latency (12 cycles, at most 14)
and the four-state reset simulation.

The step that should have ended ``make signoff`` with the pin comparison did
not run: its test of the revision list never matched, so the make skipped it
without a failure. ``make pin-compare`` then ran by hand in the same checkout
on the same layouts and views, and found no difference. The next commit,
``b68e1d4``, mends the test; with it, the same make with no other step ran
the comparison on this build, and failed it with the final revision's top
LEF moved away.

.. code-block:: text

   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe abstract LEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane routed DEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane abstract LEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/handoff/pin_compare.rst

Repeatability
-------------

The four routed DEFs are byte for byte those of run 013 (commit ``af3af0f``,
six cores a whole run), and the four GDS files hold the same records, all but
the dates of the library and its cells. Every figure below therefore equals
run 013's, which equal runs 009 (base) and 012 (final revision). The whole
runs read the same with twelve cores as with six.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Base top
     - Final lane
     - Final top
   * - Verdict, with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, SS, worst of both modes
     - +38.6 ps
     - +36.9 ps
     - +44.1 ps
     - +26.6 ps
   * - Hold, FF, worst of both modes
     - +10.5 ps
     - +10.3 ps
     - +10.0 ps
     - +8.4 ps
   * - Flat timing, SS func setup / FF func hold
     - 
     - +36.2 / +10.3 ps
     - 
     - +26.4 / +8.4 ps
   * - Power, workload at TT
     - 19.2 mW
     - 118.1 mW
     - 19.5 mW
     - 120.4 mW
   * - Cells after synthesis
     - 16,181
     - 13,308
     - 18,801
     - 15,060
   * - SLVT share
     - 16.9%
     - 20.2%
     - 12.9%
     - 22.2%
   * - Static drop; lane and top together
     - 0.327%
     - 0.330%; 0.657%
     - 0.327%
     - 0.336%; 0.663%
   * - Mutants caught, all / control
     - 29 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - Line coverage
     - 99.7%
     - 99.7%
     - 99.7%
     - 99.7%
   * - Phase loop
     - 
     - 12 cycles
     - 
     - 12 cycles
   * - Lane utilization, synthesized cells and macros
     - 49.9%
     - 
     - 56.6%, missed
     - 

Not signed off
--------------

- The final revision's lane utilization (above), an own target.
- The release runs' DRC still reads a draw of windows: 36 of the lane's 56
  and 94 of the top's 468 each. Two more draws of each top are in the
  section below, and runs 009 and 012 hold others, all clean.
- The open weaknesses of ``doc/design_review.rst`` stand as they were,
  among them the main-tap drift of R3 and D3's positive main tap.

More DRC draws
--------------

Two more draws of each top's windows ran on the release layouts, after the
release make: ``signoff run signoff/trfe.toml --only drc --seed 21`` and
``--seed 22``, and the same on ``signoff/trfe_drop.toml``, each with its own
``--out``. Each ran the deck on 94 of the die's 468 windows and passed with
no marker beyond a stock block's rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2644 s      trfe-base, seed 21
   PASS  drc          3 of 3 items passed, 2595 s      trfe-base, seed 22
   PASS  drc          3 of 3 items passed, 2648 s      trfe-drop, seed 21
   PASS  drc          3 of 3 items passed, 2654 s      trfe-drop, seed 22

Draws may overlap, and which windows they share was not counted, so the
windows that no draw took are not known; those are unchecked.

Run 015 repeated this make on ``846af8b``, whose ``make signoff`` runs the
pin comparison itself. That commit is the release.
