Runs
====

Every run that decided something, latest last. Timing is at SS with 5% OCV
(10% on the SRAMs) and 30 ps of setup uncertainty. Up to run 004 it is at
placement with ideal clocks and hold is at the same corner; from run 005 on
setup is at SS and hold at FF on the routed and extracted layout, worst of
both modes. Overflow is that of the final global route, DRC the sign-off
command's count of markers beyond a stock block's. Area is the cell count.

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
   * - :doc:`007 <007_lane_grid_vias>`
     - ``68b6ed9``
     - lane
     - SIGNOFF PASS
     - +40.7 (SS)
     - 0
     - +12.1 (FF)
     - 
     - 0
     - 16,181 after synthesis
   * - :doc:`008 <008_top_routed>`
     - ``68b6ed9`` to ``6ab2a17``
     - top
     - sign-off, failed on drc
     - +33.2 (SS)
     - 0
     - +5.4 (FF)
     - 23 edges over reduced capacity, none short of tracks
     - 18
     - 13,233 after synthesis
   * - :doc:`009 <009_signoff>`
     - ``30f86fb``
     - lane
     - SIGNOFF PASS
     - +38.6 (SS)
     - 0
     - +10.5 (FF)
     - 5 edges over reduced capacity, none short of tracks
     - 0
     - 16,181 after synthesis, 18,029 placed
   * - :doc:`009 <009_signoff>`
     - ``30f86fb``
     - top
     - SIGNOFF PASS
     - +36.9 (SS)
     - 0
     - +10.3 (FF)
     - 23 edges over reduced capacity, none short of tracks
     - 0
     - 13,308 after synthesis, 20,241 placed
   * - :doc:`010 <010_base_rebuilt>`
     - ``1c73ee7``
     - lane
     - SIGNOFF PASS
     - +38.6 (SS)
     - 0
     - +10.5 (FF)
     - 5 edges over reduced capacity, none short of tracks
     - 0
     - 16,181 after synthesis, 18,029 placed
   * - :doc:`010 <010_base_rebuilt>`
     - ``1c73ee7``
     - top
     - SIGNOFF PASS
     - +36.5 (SS)
     - 0
     - +2.3 (FF)
     - 5 edges over reduced capacity, none short of tracks
     - 0
     - 13,308 after synthesis, 20,250 placed
   * - :doc:`011 <011_drop_first_signoff>`
     - ``47ec604``, drop
     - lane
     - sign-off, failed on electrical, bench
     - +44.1 (SS)
     - 0
     - +10.0 (FF)
     - 4 edges over reduced capacity, none short of tracks
     - 0
     - 18,801 after synthesis
   * - :doc:`012 <012_drop_signoff>`
     - ``38a8590``, drop
     - lane
     - SIGNOFF PASS
     - +44.1 (SS)
     - 0
     - +10.0 (FF)
     - 4 edges over reduced capacity, none short of tracks
     - 0
     - 18,801 after synthesis, 20,968 placed
   * - :doc:`012 <012_drop_signoff>`
     - ``38a8590``, drop
     - top
     - SIGNOFF PASS
     - +26.6 (SS)
     - 0
     - +8.4 (FF)
     - 11 edges over reduced capacity, none short of tracks
     - 0
     - 15,060 after synthesis, 20,962 placed
   * - :doc:`013 <013_signoff_both>`
     - ``af3af0f``, base
     - lane and top
     - SIGNOFF PASS
     - +38.6, +36.9 (SS)
     - 0
     - +10.5, +10.3 (FF)
     - as run 009
     - 0
     - 16,181 and 13,308 after synthesis
   * - :doc:`013 <013_signoff_both>`
     - ``af3af0f``, drop
     - lane and top
     - SIGNOFF PASS
     - +44.1, +26.6 (SS)
     - 0
     - +10.0, +8.4 (FF)
     - as run 012
     - 0
     - 18,801 and 15,060 after synthesis
   * - :doc:`014 <014_release>`
     - ``ade0b11``, base
     - lane and top
     - SIGNOFF PASS with the release bars
     - +38.6, +36.9 (SS)
     - 0
     - +10.5, +10.3 (FF)
     - 5 and 23 edges over reduced capacity, none short of tracks
     - 0
     - 16,181 and 13,308 after synthesis
   * - :doc:`014 <014_release>`
     - ``ade0b11``, drop
     - lane and top
     - SIGNOFF PASS with the release bars
     - +44.1, +26.6 (SS)
     - 0
     - +10.0, +8.4 (FF)
     - 4 and 11 edges over reduced capacity, none short of tracks
     - 0
     - 18,801 and 15,060 after synthesis
   * - :doc:`015 <015_release>`
     - ``846af8b``, base
     - lane and top
     - SIGNOFF PASS with the release bars
     - +38.6, +36.9 (SS)
     - 0
     - +10.5, +10.3 (FF)
     - as run 014
     - 0
     - 16,181 and 13,308 after synthesis
   * - :doc:`015 <015_release>`
     - ``846af8b``, drop
     - lane and top
     - SIGNOFF PASS with the release bars
     - +44.1, +26.6 (SS)
     - 0
     - +10.0, +8.4 (FF)
     - as run 014
     - 0
     - 18,801 and 15,060 after synthesis
   * - :doc:`016 <016_area_recovery>`
     - ``cffa003``, drop
     - lane, three attempts
     - placement
     - +22.9, +16.2, +13.2 (placed, ideal clocks)
     - 0
     - 
     - not routed
     - not routed
     - 18,808, 19,191 and 17,996 after synthesis
   * - :doc:`016 <016_area_recovery>`
     - ``cffa003``, drop
     - lane and top
     - SIGNOFF PASS, recorded
     - +46.9, +39.1 (SS)
     - 0
     - +10.9, +13.6 (FF)
     - 5 and 25 edges over reduced capacity, none short of tracks
     - 0
     - 17,996 and 15,015 after synthesis
   * - :doc:`017 <017_release>`
     - ``e4710eb``, base
     - lane and top
     - SIGNOFF PASS with the release bars
     - +38.6, +36.9 (SS)
     - 0
     - +10.5, +10.3 (FF)
     - as run 014
     - 0
     - 16,181 and 13,308 after synthesis
   * - :doc:`017 <017_release>`
     - ``e4710eb``, drop
     - lane and top
     - SIGNOFF PASS with the release bars
     - +46.9, +39.1 (SS)
     - 0
     - +10.9, +13.6 (FF)
     - as run 016
     - 0
     - 17,996 and 15,015 after synthesis
   * - :doc:`018 <018_vt_recovery>`
     - ``04a5b4b``, drop
     - lane and top
     - SIGNOFF PASS, recorded
     - +46.6, +37.0 (SS)
     - 0
     - +11.0, +13.6 (FF)
     - 0 and 17 edges over reduced capacity, none short of tracks
     - 0
     - 17,996 and 15,015 after synthesis; lane SLVT 6.8%
   * - :doc:`019 <019_release>`
     - ``13d9534``, base
     - lane and top
     - SIGNOFF PASS with the release bars
     - +38.6, +36.9 (SS)
     - 0
     - +10.5, +10.3 (FF)
     - as run 014
     - 0
     - 16,181 and 13,308 after synthesis
   * - :doc:`019 <019_release>`
     - ``13d9534``, drop
     - lane and top
     - SIGNOFF PASS with the release bars
     - +46.6, +37.0 (SS)
     - 0
     - +11.0, +13.6 (FF)
     - as run 018
     - 0
     - 17,996 and 15,015 after synthesis; lane SLVT 6.8%
   * - :doc:`020 <020_fix_eco>`
     - release 1.2 stand-in, base
     - top, ECO on release 1.1's
     - frozen, equiv, rtl, structure, placement, routing and timing pass
     - +36.9 (SS)
     - 0
     - +10.3 (FF)
     - not rerun
     - not run
     - 184 added, 52 removed
   * - :doc:`020 <020_fix_eco>`
     - release 1.2 stand-in, drop
     - top, ECO on release 1.1's
     - frozen, equiv, rtl, structure, placement, routing and timing pass
     - +36.9 (SS)
     - 0
     - +13.6 (FF)
     - not rerun
     - not run
     - 192 added, 53 removed
   * - :doc:`021 <021_fix_development>`
     - ``befcbc2``, base
     - top, ECO on a development build's release 1.1 top
     - partial sign-off passes; on the released top the route stage misses
       setup
     - +29.3 (SS); -26.2 on the released top
     - 0
     - +2.4 (FF)
     - 83 edges over adjusted tracks
     - not run
     - 2,058 added, 154 removed
   * - :doc:`021 <021_fix_development>`
     - ``befcbc2``, drop
     - top, ECO on a development build's release 1.1 top
     - partial sign-off passes
     - +30.6 (SS)
     - 0
     - +9.5 (FF)
     - 16 edges over adjusted tracks
     - not run
     - 2,010 added, 149 removed
   * - :doc:`022 <022_release>`
     - ``53b8f42``, base
     - release 1.2 top, ECO on release 1.1's routed top
     - SIGNOFF PASS under ``--release``
     - +36.6 (SS)
     - 0
     - +10.5 (FF)
     - none printed by the ECO's incremental route
     - 0
     - 204 added, 64 removed
   * - :doc:`022 <022_release>`
     - ``53b8f42``, drop
     - release 1.2 top, ECO on release 1.1's routed top
     - SIGNOFF PASS under ``--release``
     - +36.9 (SS)
     - 0
     - +13.6 (FF)
     - none printed by the ECO's incremental route
     - 0
     - 244 added, 71 removed
   * - :doc:`023 <023_working_setting>`
     - ``fb6f028``, both
     - model of release 1.2 and of the delay hold
     - model runs of the loop and adaptation setting, no layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`024 <024_release>`
     - ``a3f95ea``, base
     - release 1.2.1 top, release 1.2's layout rebuilt
     - SIGNOFF PASS under ``--release``
     - +36.6 (SS)
     - 0
     - +10.5 (FF)
     - none printed by the ECO's incremental route
     - 0
     - 204 added, 64 removed
   * - :doc:`024 <024_release>`
     - ``a3f95ea``, drop
     - release 1.2.1 top, release 1.2's layout rebuilt
     - SIGNOFF PASS under ``--release``
     - +36.9 (SS)
     - 0
     - +13.6 (FF)
     - none printed by the ECO's incremental route
     - 0
     - 244 added, 71 removed

Run 004 changed only the top's grid; its figures are static drop estimates and
stand in the record. The lane's figures in the CI of ``e16055e`` equal those
of ``c3f994d``, whose lane inputs did not change.
