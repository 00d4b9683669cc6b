Runs
====

Every run that decided something, latest last. Timing is at SS with 5% OCV
(10% on the SRAMs) and 30 ps of setup uncertainty, at placement with ideal
clocks; hold is at the same corner. Nothing is routed yet, so overflow and
DRC counts do not exist. Area is the placed standard-cell count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
   * - :doc:`001 <001_lane_first_placement>`
     - before ``be28e63``
     - lane, 12 taps
     - placement
     - -11.2, then +28.8
     - -11.2, then 0
     - +8.3
     - not routed
     - not routed
     - 14,584 (synthesis)
   * - :doc:`002 <002_equalizer_taps>`
     - ``0bb00b8``
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,584 at 12 taps, 16,184 at 14
   * - :doc:`003 <003_top_first_placement>`
     - between ``c82c330`` and ``5a32d95``
     - top, 12 taps
     - placement
     - +44.9
     - 0
     - +22
     - none at a trial global route
     - not routed
     - 12,138 (synthesis)
   * - :doc:`004 <004_top_grid>`
     - ``c3f994d``
     - top
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI of ``c3f994d``
     - ``c3f994d``
     - lane, 14 taps
     - placement
     - +32.7
     - 0
     - +8.0
     - not routed
     - not routed
     - 17,144 (16,184 after synthesis)
   * - CI of ``c3f994d``
     - ``c3f994d``
     - top
     - placement
     - +49.0
     - 0
     - +30.7
     - not routed
     - not routed
     - 19,713 (13,200 after synthesis)

   * - CI of ``e16055e``
     - ``e16055e``
     - top
     - placement
     - +51.0
     - 0
     - +33.3
     - not routed
     - not routed
     - 20,097 (13,518 after synthesis)
   * - :doc:`005 <005_lane_routed>`
     - ``d82083f``
     - lane
     - sign-off
     - +34.0 (SS)
     - 0
     - +8.8 (FF)
     - 2 edges over reduced capacity, free real tracks
     - 0
     - 17,927 (16,150 in sign-off's count)
   * - :doc:`006 <006_lane_signoff>`
     - ``0190944``
     - lane
     - SIGNOFF PASS
     - +34.0 (SS)
     - 0
     - +8.8 (FF)
     - as run 005
     - 0
     - 16,181 after synthesis

Run 004 changed only the top's grid; its figures are static drop estimates and
stand in the record. The lane's figures in the CI of ``e16055e`` equal those
of ``c3f994d``, whose lane inputs did not change.
