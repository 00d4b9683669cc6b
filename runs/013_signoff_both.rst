Both revisions from one make signoff on a clean checkout
=========================================================

``make signoff`` ran on a clean checkout of commit ``af3af0f`` with an empty
build folder, as CI calls things (``env -i`` with only ``PATH``, an empty
``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``). It built the base
from the RTL to GDS at both levels, ran both whole sign-off runs and the own
checks, then patched the final revision into ``build/drop/src``, laid it out
from the base's frozen floorplans to GDS, through the ECO stage, and ran its
whole sign-off runs and own checks. It compared every whole run with
``runs/signoff.csv`` and recorded nothing.

.. code-block:: text

   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trfe-drop: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL utilization 56.6% of synthesized cells and macros (target 54%), 63.8% routed
   signoff: failed: drop:targets-lane

It took 139 minutes on 15 cores. All four whole runs give ``SIGNOFF PASS``,
the final revision's with its frozen table (ports, pins, pin order and
outline of each level unchanged from the base's routed layout). Every own
check passed for both revisions except the final revision's lane
utilization, 56.6% against about 54%, which stands in ``signoff/pending``
with its cause (review row D1). The record check of every run passed: each
figure lies within 2% of the recorded one (a slack within 20 ps).

The base's figures equal those of run 009 exactly, and the final revision's
those of run 012. Run 010's base top, built in steps in one working folder
(a first build had stopped in global route), came out with one delay stage
less in front of its register tree and +2.3 ps of hold at FF, where this
clean build holds +10.3 ps. The cause of that difference was not found. The
README's tables take their figures from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Base top
     - Final lane
     - Final top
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
   * - Cells after synthesis, placed
     - 16,181, 18,029
     - 13,308, 20,241
     - 18,801, 20,968
     - 15,060, 20,962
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

The scan shift passed through every chain of both revisions (2 lane chains
and 16 top chains each), and the four-state reset passed for both. Not run
here: extra DRC draws (runs 009 and 012 have them) and ``signoff run
--release``.
