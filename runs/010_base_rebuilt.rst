Base revision rebuilt: make signoff on a new build
===================================================

The locked limits gained the frozen outline as a goal on ``die_area_um2`` at
both levels (lane 5,152.93 um2, top 44,231.7 um2 at most) and a lane cell
ceiling of 36,000 in place of 54,000. We rebuilt the base from its committed
files into an empty build folder and ran ``make SIGNOFF_REVISIONS=base
signoff`` with the base's inputs of commit ``1c73ee7``, to rerun its goals and
its record check against the figures of run 009.

The first build stopped in the top's global route:

.. code-block:: text

   global-route: func_SS u_lane0 pin 184.9 ps, insertion 193.1 ps, registers -14.1 ps from the top's
   [ERROR ODB-0362] Attempt to destroy dont_touch instance clock_delay_39567

On the routed clock wires the lanes came out about 10 ps early against the
top's registers, so the balance took the last stage out of the delay chain in
front of the register tree. The stage is set dont_touch when it goes in, so
that repair leaves it alone, and the database refuses to remove such a cell.
Run 009's build never took a stage out. ``flow/lane_clock.tcl`` now clears the
flag before it removes the stage (``1c73ee7``). The base's RTL, constraints
and layout settings are unchanged.

.. code-block:: text

   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   signoff: every step passed

Both die areas meet their goals, and every figure lies within 2% of run 009's
(a slack within 20 ps), so the record check passes without a new record. The
lane is the same as in run 009. The top's tree lost one delay stage, and its
hold at FF fell from +10.3 to +2.3 ps, still met. The tightest hold is now
on the top's inputs (flat timing, FF, func: inputs +2.3 ps, inside the lanes
+10.5 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 009
     - Lane, run 010
     - Top, run 009
     - Top, run 010
   * - Setup, SS
     - +38.6 ps
     - +38.6 ps
     - +36.9 ps
     - +36.5 ps
   * - Hold, FF
     - +10.5 ps
     - +10.5 ps
     - +10.3 ps
     - +2.3 ps
   * - Register clock skew
     - 20.6 ps
     - 20.6 ps
     - 16.5 ps
     - 19.2 ps
   * - Power, workload at TT
     - 19.2 mW
     - 19.2 mW
     - 118.1 mW
     - 118.1 mW
   * - Static drop, worst rail
     - 0.33%
     - 0.33%
     - 0.33%
     - 0.33%
   * - Cells after synthesis, placed
     - 16,181, 18,029
     - 16,181, 18,029
     - 13,308, 20,241
     - 13,308, 20,250
   * - Lines, branches covered
     - 99.7%, 99.2%
     - 99.7%, 99.2%
     - 99.7%, 99.4%
     - 99.7%, 99.4%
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

The own checks of ``make signoff`` all passed: the scan shift through every
chain of both routed netlists, flat timing at SS and FF in both modes (SS
func setup +34.6 ps, FF func hold +2.3 ps), the targets of both levels
(lane utilization 49.9% of synthesized cells and macros, SLVT 16.9% and
21.5%, channels 11.988 um, band 11.832 um, drop of both levels together
0.657%) and the four-state reset. The phase-loop check, added in this
session, was run by hand on the same netlists: 12 cycles for both readers in
every lane (``make loop-latency``).

The DRC check read its default draw of windows only; the extra draws of run
009 were not repeated on this GDS.
