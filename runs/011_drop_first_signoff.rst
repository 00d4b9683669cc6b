Final revision: first layout and first lane sign-off
====================================================

The final revision's lane and top were built from ``eco/drop.patch`` by
``make REV=drop``, each from its level's frozen base floorplan. The
floorplan stage reads the base's floorplan DEF with only its fixed cells,
places the taps again with the base's command, and ``scripts/compare_floorplan.py``
then holds the result to the base section by section:

.. code-block:: text

   compare floorplan: die equal, 1 statements
   compare floorplan: rows equal, 414 statements
   compare floorplan: tracks equal, 32 statements
   compare floorplan: pins equal, 423 statements
   compare floorplan: fixed equal, 1067 statements
   compare floorplan: supply equal, 2 statements        (after the grid)

The first try stopped at once (``ODB-0421``): the base's DEF also held its
standard cells and nets, whose generated names meet different cells of the
new netlist. The stage now keeps only the fixed cells other than taps.

The drop lane synthesized to 18,801 cells, 16% more than the base's 16,181
(area 2,711 against 2,387 um2), and placed at 63% of its core against the
base's 55%. The correction units cost about 200 cells each, twelve to a lane
(review row D1). Timing closed through routing with room to spare:

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane setup, SS
     - Lane hold, FF
     - Top setup, SS
     - Top hold, FF
   * - global route
     - +21.4 ps
     - +9.9 ps
     - 
     - 
   * - detailed route
     - +37.7 ps
     - +11.6 ps
     - +20.1 ps
     - +8.5 ps

Both levels routed with no router marker and no antenna violation. The
phase loop measures 12 cycles in the drop's netlists, as in the base's
(``make REV=drop loop-latency``).

The lane's whole sign-off run (``make SIGNOFF_REVISIONS=drop signoff``)
failed six checks, for three causes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 102 s
         fail slew/func/SS: 9 pins over; worst rebuffer108/A 0.3291 ns (at most 0.32)
   FAIL  bench        11 of 14 items passed, 981 s
         fail run/test=asymmetry: ... cannot open tests/cases/asymmetry/traffic.hex
   SIGNOFF FAIL trfe_lane-drop (not signed off): 24 passed; failed: bench, coverage,
     mutants, gatesim, electrical, record

- The nine pins are the loads of one inverter in the scan enable's buffer
  tree. Under case analysis the router's timer leaves that tree untimed in
  both modes, so no repair of the flow saw it, while the sign-off checks slew
  on every net. ``flow/eco_repair.tcl`` now runs on the routed database of
  the drop: it lifts the case analysis of the functional mode, repairs slew
  and load with a 5% margin, and routes the touched nets again. On the lane
  it added one buffer and rerouted two nets, with no marker, and timing did
  not move. On the top it found nothing to do.
- The bench opens its cases from ``tests/cases`` below the project's root,
  where the base's cases lie but not the drop's. The copy in
  ``build/drop/src`` now has its bench pointed at its own cases, as its
  design files already were. Coverage, mutants and the gate-level runs
  failed only through the three missing cases.
- ``record`` had no row of the drop in ``runs/signoff.csv`` yet.

The run was stopped before the top's. Everything else passed, DRC, LVS,
IR drop, the frozen table (ports, pins, pin order, outline) and the
die-area goal among it:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 88 s
   PASS  drc          3 of 3 items passed, 1563 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=18801 ... power_mw=19.496 setup_slack_ns=0.044132 hold_slack_ns=0.009988
