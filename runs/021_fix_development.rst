Release 1.2: the delay hold's ECO, development runs
===================================================

These runs built release 1.2's delay hold (``doc/plan.rst``, Delay hold)
into each revision's routed top as a functional ECO, with the scripts of
``flow/fix_*.tcl`` at commits ``61ee66e`` to ``befcbc2``, in a development
build. They did not cut the release, and the figures below are not release
figures.

The development build's release 1.1 tops were not the released ones. Its
first make ran ``lane-layout`` and ``top-layout`` in one call, in which the
top took the placed lane's views, and its top stages were not all redone
when the second call gave them the routed ones. A clean-checkout ``make
signoff SIGNOFF_FLAGS=--release`` of ``3763ed4`` later rebuilt the released
lane byte for byte the same as the development build, but not the top: the
two ``final.def`` differ throughout, and the ECO swept cells of other names
(148 against 154 in the base).

What the ECO does
-----------------

``scripts/eco_cones.py`` found 141 changed ends of 6,928 in the base and of
7,650 in the final revision: 92 new registers, the 48 integrator bits of
both loop filters, whose next state takes the hold's operand, and bit 4 of
the APB read data, which reads the release level. It copied their cones
(1,340 and 1,293 gates) into the routed database and swept the old ones.
The stages then:

- make the new registers as scan flops, hang them on leaf buffers of their
  own beside the released leaf buffer (on the released leaves the first
  trial drew up to 152 ps of clock slew at SS), give them the scan enable
  of their nearest released scan flop through buffers of their own (43 new
  flops on one enable net drew 470 ps of slew), and stitch them between the
  end of the nearest top chain and its output buffer;
- read input ports through the port's buffer (a gate on ``rst_n``'s own net
  failed the port-buffer check);
- repair the new logic with a higher price on setup
  (``tools/fix_hooks.tcl``), let go the nets of released ends that already
  miss hold on the global route, hold every clock net, and pass the router
  over all nets once more after the repair, which took the base's route
  stage from 203 to 77 gcell edges over their adjusted tracks and gave
  10 ps of setup;
- route the touched nets on the released wires, route the nets of any
  marker again from new guides (two new nets of the final revision kept an
  M4 spacing marker), and swap thresholds if setup is short.

The RTL changed once for timing: the hold term's rounding bit joins the
integrator's sum as a carry instead of an adder ahead of the shifter (the
same result for all 4,096 hold values and 16 ``KI``).

Development figures
-------------------

From the last development ECO of each revision (``befcbc2``), on the
development build's release 1.1 tops. Its sign-off runs were partial
(structure, frozen, equiv, parasitics, electrical, slack, corners, clocks),
and all of them passed. The whole runs before it, on the ECO of
``5e5d3b9``, failed ``levels`` alone in the base, which needs the lane's own
run in the same build, and ``levels`` and ``electrical`` in the final
revision, whose scan enable slew ``befcbc2`` fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Top setup at SS, hold at FF (sign-off)
     - +29.3, +2.4 ps (release 1.1: +36.9, +10.3)
     - +30.6, +9.5 ps (release 1.1: +37.0, +13.6)
   * - ``[frozen]``: cells added, removed, resized, moved
     - 2,058, 154, 1, 0
     - 2,010, 149, 0, 0
   * - ``[frozen]``: nets rerouted
     - 3,957
     - 3,818
   * - SLVT share of the top (router's count)
     - 24.5%
     - 18.9%
   * - Block power at the TT workload, lanes at their own runs' power
     - 118.44 mW (release 1.1: 118.1)
     - 120.53 mW (release 1.1: 120.2)
   * - Global route after the repair and at the route stage
     - 114 and 83 gcell edges over adjusted tracks
     - 4 and 16
   * - Coverage and mutants of the top (whole runs at ``5e5d3b9``)
     - 100% lines and branches; 28 of 30, 17 of 20
     - 100% lines and branches; 27 of 30, 18 of 20

On the released base top
------------------------

The stopped release make ran the base's ECO on the released top. The cone
search and the copy gave the same 141 ends and 1,340 gates, and the
placement stitched 73 new flops onto chain 13 and 19 onto chain 12. The
repair ended at -52.7 ps of setup at SS on the global route, and the route
stage failed its own check::

   Startpoint: u_lms.rebase_request[0]$_DFF_P_  Endpoint: u_filter_a.integ[20]$_DFF_P_  -26.2 slack (VIOLATED)
   Startpoint: u_lms.rebase_request[0]$_DFF_P_  Endpoint: u_filter_a.integ[21]$_DFF_P_  -14.1 slack (VIOLATED)
   Startpoint: u_lms.rebase_request[0]$_DFF_P_  Endpoint: u_filter_a.integ[16]$_DFF_P_   -9.9 slack (VIOLATED)
   Startpoint: u_lms.eqw_en$_DFF_P_             Endpoint: u_lane3                         -6.1 slack (VIOLATED)
   fix route: func_SS has a negative slack on the routed wires

The hold's gate (``LMS_EN``, the request and armed bits and ``MAIN_TAP``
within the window) lay between registers and the integrator's shifter and
adder, and ``u_lms.eqw_en`` now also loads the moment logic.

At ``7f157cf`` the loop filter took the drift and the gate apart and gated
the term after its shifter. That version's route closed on the released
base top (+11.8 ps after threshold swaps), but its gate wrote an unsized
zero beside the shift, which made the conditional unsigned and the shift a
logical one; the bench failed every run on it. With the signed zero
(``d5f34c2``, the same integrator next state as before in every case, all
4,096 hold values, 16 ``KI`` and both gate values compared), in the build
of the stopped make:

.. code-block:: text

   base, released top
   fix-repair: func_SS   setup   -56.6 ps  tns   -1352.6 ps  hold    29.9 ps
   fix-route:  func_SS   setup   -41.2 ps  tns    -614.1 ps  hold    29.5 ps
   fix-swap:   func_SS   setup   -12.3 ps  tns     -54.2 ps  hold    29.5 ps
   Startpoint: u_regs.ki[0]$_DFFE_PP_  Endpoint: u_filter_a.integ[13]$_DFF_P_  -12.3 slack (VIOLATED)

   final revision, released top
   fix-repair: func_SS   setup    -3.3 ps  tns      -3.3 ps  hold    34.7 ps
   fix-route:  func_SS   setup    26.4 ps  tns       0.0 ps  hold    28.0 ps
   fix-route:  func_FF   setup   343.0 ps  tns       0.0 ps  hold     7.8 ps
   fix-route:  SL   4610 cells, 19.0%
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The final revision's ECO closes on its released top, with its route
stage's global route at 4 gcell edges over their adjusted tracks (17 in
release 1.1) and the same 149 swept cells as in the development build. Its
partial sign-off (structure, frozen, electrical, parasitics, slack,
corners, equiv) passed, with +34.8 ps of setup at SS and +9.1 ps of hold at
FF (release 1.1: +37.0 and +13.6). The
base's misses from ``KI``: its bits select the term's 24-bit shifter, whose
output then passes the integrator's three-operand adder and saturation in
the same cycle. The detector's own step is shifted by ``KI`` a stage
earlier and registered, so the next change is to form the hold's shifted
term in a register as well, which moves the term by a cycle when ``KI``,
the drift or the gate changes and so needs the model and the cases again.

Model long runs
---------------

``MODEL_PROCESSES=3 make FIX=1 model-long`` on the committed model passed
its three tests in 288 s. With the hold, the largest NCO offset over any
tenth of a run is 0.207 samples (offset, 2.4 samples a bit, reader A, first
tenth) and the largest spread from the second tenth on 0.083 samples; the
largest tap stays the main tap except for 1 and 13 rounds at tap 4 in the
falling ramp at 2.4 samples a bit. Without the hold the lobe moves or the
offset passes 0.3 samples on at least one reader of every rising ramp and
offset run. Excerpt (offsets of the ten tenths, samples)::

   offset    2.4 hold 1 reader A offsets -0.207 -0.112 -0.105 -0.092 -0.100 -0.104 -0.117 -0.125 -0.125 -0.115
   offset    2.4 hold 0 reader A offsets -0.108  0.424 -0.018 -0.101 -0.112 -0.153 -0.170 -0.213 -0.247 -0.243
   ramp      2.2 hold 1 reader A offsets -0.064 -0.062 -0.057 -0.021  0.002 -0.038 -0.061 -0.069 -0.007  0.002
   ramp      2.2 hold 0 reader A offsets -0.493  0.568 -0.406 -0.563 -0.170 -0.086  0.112  0.491  0.373  0.090
   test_ramp ... ok
   test_ramp_falling_first ... ok
   test_weak_integrator ... ok

Not done
--------

- The release make, and with it every whole sign-off run of the ECO'd
  tops on the released layouts; the base's ECO still misses setup by
  12.3 ps on its released top.
- The final revision's ``[frozen] except`` list and both revisions' record
  rows in ``runs/signoff.csv`` come from the development build; the base's
  ``except`` list comes from the released top's run.
- Flat timing, the targets check and the hand-off ran on the development
  build only, with the lane's parasitics of a partial run.
