Threshold recovery of the final revision's lane
================================================

Release 1.1 was first cut at ``e4710eb`` (run 017). Every figure of its
final revision was at release 1.0's or better but one: the lane's SLVT
share, 14.1% against release 1.0's 12.9% (the specification's limit is
25%). Release 1.1 was to keep timing, hold, IR, SLVT and every sign-off
check at release 1.0's or better, so that share missed its bar. This record
gives the cause, the change and the sign-off of the final revision with it.

Cause
-----

Synthesis builds the lane's late paths, the correction stage's among them,
largely from SLVT cells (``runs/016_area_recovery.rst``): the placed lane
holds 21.5% SLVT, and the clock tree stage's repairs leave 14.3%. The ECO on
the routed lane then runs setup repair without threshold swaps and a power
recovery at its 40 ps setup margin. That recovery moved no cell in run 016,
nor at 45 ps in a separate session on the routed lane.

The routed lane of run 017 was read with the stage's own extraction: its
worst setup slack was +42.0 ps at SS, and the worst setup slack through each
of the 2,847 SLVT cells was:

.. list-table::
   :header-rows: 1

   * - Slack through the cell (ps)
     - SLVT cells
   * - under 50
     - 126
   * - 50 to 75
     - 1,072
   * - 75 to 100
     - 964
   * - 100 to 150
     - 573
   * - 150 and more
     - 111
   * - no timed path
     - 1

Most of them sit on paths with 30 ps or more to spare beyond the lane's
worst, where an LVT cell would do.

Change
------

``flow/vt_recovery.tcl``, called by the ECO stage of the routed lane
(``flow/eco_repair.tcl``) after its repairs, swaps SLVT cells to their LVT
twins. An ASAP7 LVT cell has the SLVT cell's outline and pins, so no cell
moves. The script

- leaves out every cell in the fan-out of an input port (the clock's tree
  and every register included) or the fan-in of an output port, so that
  the lane's paths from and to its ports keep their cells;
- takes the other SLVT cells in order of the worst setup slack through
  them, most first, one at a time, and keeps a swap only if every path
  through the cell still has 60 ps of setup slack at the stage's
  extraction, 18 ps above the lane's worst path;
- stops the stage with an error if any scene's worst setup or hold slack
  comes out lower than before it ran.

The floor of 60 ps is a setting of the ECO stage, for the lane only; the
top's ECO does not run it. The stage's check was seen to fail once on a
bad input: with a floor of 30 ps, below the lane's worst path, on run 017's
routed lane, it swapped 2,200 cells and stopped with::

   Error: vt_recovery: func_SS setup slack fell from 42.02 to 29.75 ps

In the ECO stage of the final revision's lane the script gave:

.. code-block:: text

   vt_recovery: 2847 SLVT cells, 139 on the ports' paths or the clock, 1472 to LVT, 1236 kept by the floor of 60.0 ps
   vt_recovery: func_SS   setup    42.2 ps, before    42.2 ps
   vt_recovery: func_FF   hold    11.8 ps, before    11.8 ps
   eco: 92 cells added or resized, 1472 threshold swaps

The router rewired the nets of the swapped cells and their neighbours: the
routed DEF differs from run 017's in 2,148 of 23,576 nets, with no router
marker and no antenna violation. The lane's abstract is unchanged. Its
timing views differ from run 017's only in the extracted loads of some
port nets, in the fourth decimal of a femtofarad, so the top, rebuilt on
them, came out as a different layout.

Sign-off
--------

Run 018 is ``make SIGNOFF_REVISIONS=drop SIGNOFF_FLAGS=--record signoff``
at commit ``04a5b4b``, in a working build folder whose base was built from
release 1.1's inputs. It redid the final revision's lane from its ECO stage and the
top from its synthesis on the new lane views, ran both whole sign-off runs
and the project's own checks, and wrote the final revision's rows of
``runs/signoff.csv``. It took 47 minutes.

.. code-block:: text

   SIGNOFF PASS trfe_lane-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trfe-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS utilization 54.7% of synthesized cells and macros (target 54%), 62.0% routed
   PASS SLVT 1375 of 20148 cells, 6.8% (at most 25%)
   PASS SLVT 3643 of 22309 cells, 16.3% (at most 25%)
   PASS static IR drop of lane and top together 0.662% (at most 3.0%)
   flat: SS func  setup worst     36.3 ps  tns        0.0 ps  0 violating endpoints
   flat: FF func  hold  worst     11.8 ps  tns        0.0 ps  0 violating endpoints
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure, final revision
     - Release 1.0 (run 015)
     - First cut of 1.1 (run 017)
     - Run 018
   * - Lane setup at SS, hold at FF
     - +44.1, +10.0 ps
     - +46.9, +10.9 ps
     - +46.6, +11.0 ps
   * - Top setup at SS, hold at FF
     - +26.6, +8.4 ps
     - +39.1, +13.6 ps
     - +37.0, +13.6 ps
   * - Flat setup at SS, hold at FF
     - +26.4, +8.4 ps
     - +38.3, +11.8 ps
     - +36.3, +11.8 ps
   * - SLVT share, lane and top
     - 12.9%, 22.2%
     - 14.1%, 16.9%
     - 6.8%, 16.3%
   * - Lane utilization, synthesized and routed
     - 56.6%, 64.4%
     - 54.7%, 62.0%
     - 54.7%, 62.0%
   * - Power at the TT workload, lane and block
     - 19.50, 120.44 mW
     - 19.47, 120.43 mW
     - 19.45, 120.24 mW
   * - Static IR drop, lane, top and together
     - 0.327%, 0.336%, 0.663%
     - 0.327%, 0.336%, 0.663%
     - 0.327%, 0.335%, 0.662%
   * - Wire, lane and top
     - 89,092, 282,965 um
     - 87,100, 284,626 um
     - 87,127, 282,637 um
   * - Top's final global route, gcell edges over reduced capacity
     - 11
     - 25
     - 17

Timing, hold, SLVT, IR and power are at release 1.0's or better. The top's
final global route leaves 17 gcell edges in the band one track over their
reduced capacity, none short of real tracks, against 11 in release 1.0 and
25 in run 017, and detailed routing ends clean. The lane's setup slack at
sign-off reads 0.3 ps less than in run 017, on the rewired nets, and the
rebuilt top's 2.1 ps less; both stay above release 1.0's by 2.5 and
10.4 ps. The RTL did not change, and coverage, mutants and the rtl check's
figures are those of run 017.

Pictures: the final revision's routed lane
(``doc/images/trfe_lane_drop_routed.png``) and routed top
(``doc/images/trfe_drop_routed.png``), drawn by ``flow/picture.tcl`` and
scaled down, and its density and congestion maps
(``doc/images/trfe_drop_density.png``, ``trfe_drop_congestion.png``,
``trfe_lane_drop_density.png``), all from run 018.

What was not done
-----------------

- The recovery works at the routed lane only. Synthesis still builds the
  lane from 21.5% SLVT cells at placement; a synthesis that aims at fewer
  was not tried, as the routed stage reached the bar without moving a
  cell.
- The 139 SLVT cells on the ports' paths and the 1,236 whose paths have
  less than 60 ps to spare keep their threshold. A lower floor would take
  more; it was not tried, since 60 ps keeps every changed path well above
  the lane's worst.
- ``make REV=drop pictures-handoff`` stops at the lane's congestion
  picture: the final revision's lane leaves its global route with no
  over-capacity edge, and the router then writes no congestion report for
  the picture to read. The three other pictures were drawn by their own
  targets. The base's lane picture is drawn as before.
