Final revision signed off at both levels
========================================

``make SIGNOFF_REVISIONS=drop SIGNOFF_FLAGS=--record signoff`` ran on the
final revision of commit ``38a8590``, after the ECO stage and the bench's
case folder of run 011. It rebuilt the lane from its route through the ECO
(one buffer on the scan enable's tree) to GDS and views, and the top on those
views, and then ran both whole sign-off runs and the project's own checks.
Both levels give ``SIGNOFF PASS``. The whole make took 90 minutes on 15
cores.
The SRAM macros have a typical timing view only, so the slack of paths
through them is an estimate, as the runs' notes say.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  goals        1 of 1 items passed, 0 s
           note: utilisation_pct = 64.406, with no bound
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trfe_lane-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 146 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS trfe-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: failed: drop:targets-lane

``frozen`` compares each level's final DEF with the base's routed one: the
ports, every pin's shape, the pins' edge and order, and the die and core
outlines are unchanged. ``record`` wrote the drop's first rows to
``runs/signoff.csv``. The one failed step is the project's own target check
of the lane's utilization, 56.6% against about 54%, which stands in
``signoff/pending`` with its cause (review row D1). Every other own check
passed.

The pin comparison between the revisions (``make pin-compare``, after
``make REV=drop handoff`` on the same layouts) found no difference:

.. code-block:: text

   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe abstract LEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane routed DEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane abstract LEF: 425 against 425 pins, 425 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/handoff/pin_compare.rst

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base (run 010)
     - Lane, drop
     - Top, base (run 010)
     - Top, drop
   * - Setup, SS, worst of both modes
     - +38.6 ps
     - +44.1 ps
     - +36.5 ps
     - +26.6 ps
   * - Hold, FF, worst of both modes
     - +10.5 ps
     - +10.0 ps
     - +2.3 ps
     - +8.4 ps
   * - Register clock skew
     - 20.6 ps
     - 13.2 ps
     - 19.2 ps
     - 21.9 ps
   * - Power, workload at TT
     - 19.2 mW
     - 19.5 mW
     - 118.1 mW
     - 120.4 mW
   * - Cells after synthesis, placed
     - 16,181, 18,029
     - 18,801, 20,968
     - 13,308, 20,250
     - 15,060, 20,962
   * - Lines, branches covered
     - 99.7%, 99.2%
     - 99.7%, 99.3%
     - 99.7%, 99.4%
     - 99.7%, 99.5%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0
     - 0
   * - Wire
     - 78,804 um
     - 89,092 um
     - 251,783 um
     - 282,965 um

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base (run 010)
     - Drop
   * - Flat timing, SS func setup / FF func hold
     - +34.6 / +2.3 ps
     - +26.4 / +8.4 ps
   * - Flat timing, SS shift setup / FF shift hold
     - +74.4 / +2.3 ps
     - +90.7 / +8.4 ps
   * - Scan shift through every chain
     - 2 lane chains of 1,040 flops, 16 top chains
     - 2 lane chains of 1,095 flops, 16 top chains (12 through the lanes,
       898, 899, 898 and 81 flops of the top's own)
   * - Lane utilization, synthesized cells and macros
     - 49.9% (target 50%)
     - 56.6% (target about 54%), missed
   * - SLVT share, lane and top
     - 16.9%, 21.5%
     - 12.9%, 22.2%
   * - Static drop, lane, top, together
     - 0.327%, 0.330%, 0.657%
     - 0.327%, 0.336%, 0.663%
   * - Phase loop
     - 12 cycles
     - 12 cycles
   * - Four-state reset
     - passes
     - passes

The drop's top is 8 to 10 ps tighter in setup than the base's. Its worst
paths at SS are inside the top: the loop filter's period from the phase
detector (26.4 ps flat) and the asymmetry sum from ``MAIN_TAP`` (28.8 ps).
Inside the lanes flat timing gives 38.4 ps, and from the top into the lanes
119.9 ps.

The own checks rebuilt the drop's layouts once more first, because the
content stamps changed their format in this session. Every stage gave the
same result, and the target checks confirm that each sign-off report is of
the final DEF on disk (``same DEF``).

The DRC check reads a draw of windows. On the same GDS of each level one more
draw (``--only drc --seed 1``) found nothing either:

.. code-block:: text

   trfe_lane-drop, seed 1:  PASS  drc  3 of 3 items passed, 692 s
   trfe-drop, seed 1:       PASS  drc  3 of 3 items passed, 1508 s

Not run here: ``signoff run --release``.
