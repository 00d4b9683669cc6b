Release 1.2.1: release 1.2 with its working loop and adaptation setting
=======================================================================

Release 1.2.1 is commit ``a3f95ea``. It changes the documents alone: the
working setting of loop and adaptation, ``KP`` 1, ``KI`` 7, ``MU`` 10 and
``LMS_PERIOD`` 64 (``doc/plan.rst``, Equalizer adaptation, from run 023),
the delay hold's own setting in its section, the verification document's
channel table, and the APB reset rule given once, in
``doc/interface.rst``, APB transfers. It adds ``model/decisions.py``, which
made run 023's figures. RTL, patches, constraints, flow scripts and
sign-off configurations are release 1.2's, and ``ID`` reads the release
level 1, as in release 1.2.

Release make
------------

The release make ran on a clean checkout of ``a3f95ea``, from an empty
build folder, as CI runs (``env -i`` with only ``PATH``, an empty ``HOME``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``)::

   make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.1's lanes and tops of both revisions, applied release
1.2's ECO to both tops, ran the whole sign-off of each lane and ECO'd top
under ``--release``, each revision's own checks and hand-off views, and the
pin comparison last. It took 98 minutes on 15 cores, against 56 for run
022. The record that ``--release``
compares is the one that ``53b8f42`` commits; no ``--record`` run was made
for this release, since its design is release 1.2's.

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe_fix.toml -j 12 --release
   PASS  frozen       6 of 6 items passed, 205 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-base-fix: 31 passed; not applicable: antenna, rebuilt, faults
   flat: SS func  setup worst     35.9 ps  tns        0.0 ps  0 violating endpoints
   flat: FF func  hold  worst     10.5 ps  tns        0.0 ps  0 violating endpoints
   PASS SLVT 4100 of 20181 cells, 20.3% (at most 25%)
   PASS static IR drop of lane and top together 0.657% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop_fix.toml -j 12 --release
   PASS  frozen       6 of 6 items passed, 197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-drop-fix: 31 passed; not applicable: antenna, rebuilt, faults
   flat: SS func  setup worst     36.2 ps  tns        0.0 ps  0 violating endpoints
   flat: FF func  hold  worst     11.8 ps  tns        0.0 ps  0 violating endpoints
   PASS SLVT 3665 of 22482 cells, 16.3% (at most 25%)
   PASS static IR drop of lane and top together 0.662% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/fix/handoff/pin_compare.rst
   signoff: every step passed

All four release runs give ``SIGNOFF PASS``, and each report gives
``"release": true``. Every own check of ``make signoff`` passed for both
revisions, and nothing stands in ``signoff/pending``.

The six routed DEFs that the make built have the sha256 prefixes that run
022 gives: ``78ad54d0a4e1049f`` (base lane), ``278dc07caaebb371`` (release
1.1's base top), ``494ccca4085e8e9a`` (release 1.2's base top),
``d722165bb48d01a6`` (final revision's lane), ``304d64751565f01a``
(release 1.1's final-revision top) and ``7d67c01b2006bfe2`` (release 1.2's
final-revision top). The layouts are therefore run 022's, and so are the
pictures committed with it.

Figures
-------

From the reports of this make; each equals run 022's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Verdict, with ``--release``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - Top setup at SS, hold at FF
     - +36.6, +10.5 ps
     - +36.9, +13.6 ps
   * - Flat timing, SS setup and FF hold
     - +35.9, +10.5 ps
     - +36.2, +11.8 ps
   * - Lane setup at SS, hold at FF
     - +38.6, +10.5 ps
     - +46.6, +11.0 ps
   * - Power at the TT workload, block
     - 118.1 mW
     - 120.2 mW
   * - SLVT share of the top
     - 20.3%
     - 16.3%
   * - Static drop, lane and top together
     - 0.657%
     - 0.662%

CI
--

``.ci/run`` on a clean clone of ``4262cf8``, under ``env -i`` with an empty
``HOME``, passed in 1,007 s, against 708 s for run 022's. The release make
also ran longer on this machine (98 minutes against 56). Its model tests
ended "Ran 37 tests ... OK (expected failures=1)", the expected failure
being the delay hold's reader A comparison in ``AdaptationSeeds``.
