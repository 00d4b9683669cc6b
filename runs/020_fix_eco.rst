Release 1.2 as a functional ECO on the routed tops
===================================================

Release 1.2 changes the top's RTL, and the change must go into each
revision's released, routed top with the lanes and every unchanged cell left
in place. The real change was not yet written, so this run built the flow
with a stand-in ``eco/fix.patch`` that puts a fix level of 1 into bits 7 to
4 of the ID register (``ID_VALUE = {16'h5452, 8'(EQ_TAPS), 4'(FIX_LEVEL),
4'(REVISION)}``). Both revisions were built with ``make FIX=1 fix-top`` and
``make REV=drop FIX=1 fix-top`` from release 1.1's build, and no lane or
release 1.1 stage ran again.

Finding the changed cones
-------------------------

The new synthesis of the top is not the old one with a small change. Of the
base top's 6,744 ends (register and clock gate inputs, lane inputs and
output ports), 1,909 had a cone of another structure, and 1,332 still did
once the inputs of symmetric gates and the terms of and-or gates were put
in a fixed order. Synthesis had restructured them, and copying them all
would have replaced 9,255 of the top's gates.

``scripts/eco_cones.py`` therefore also simulates every cone whose
structure differs, on 65,536 random patterns of its leaves (register
outputs, ports and lane outputs, named alike in both netlists), with each
cell's function from its Liberty. One end differs in value, and it is the
expected one:

.. list-table::
   :header-rows: 1

   * - Revision
     - Ends
     - Other structure, same values
     - Changed
     - Gates copied
   * - Base
     - 6,744
     - 1,331
     - ``u_regs.rdata[4]`` (58 of 65,536 patterns)
     - 153
   * - Final revision
     - 7,466
     - 1,569
     - ``u_regs.rdata[4]`` (58 of 65,536 patterns)
     - 161

Ends that agree on every pattern keep their cells. The sign-off's
equivalence check of the final netlist against the new synthesis then
proves them, so a change that the patterns missed would fail there.

Repair on the new logic
-----------------------

The first repair stage timed every net on placement estimates. A trial
patch that adds four registers (an ID read counter, not committed) read
+21.2 ps of setup after repair and -27.4 ps on the routed wires, at
``u_regs.rdata[1]``, a released path that now also drives the new cones.
The repair now times every net on a global route, and the route stage fails
on any negative slack (it failed on the trial before the change).

.. list-table::
   :header-rows: 1

   * - Trial with four new registers, func_SS setup
     - After repair
     - Routed and extracted
   * - Placement estimates
     - +21.2 ps
     - -27.4 ps
   * - Global route
     - +16.3 ps
     - +20.7 ps

The trial's four registers were created under their RTL names and hung on
leaf nets of ``clk``'s tree beside them (``clknet_leaf_1_clk``,
``clknet_leaf_22_clk``). They are on no scan chain. The trial's 8 changed
ends took 277 new cells and swept 180, and the sign-off's equiv check
passed on its routed top. Its frozen check failed on the 128 swept cells
that the stand-in's list does not hold, as it should.

Results
-------

Stage figures of the stand-in, from the stages' own reports (extracted
wires after the route):

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added
     - Cells swept
     - Repair
     - Nets routed again
     - Setup SS
     - Hold FF
   * - Base
     - 153
     - 52
     - 85 cells added or resized
     - 338
     - +25.3 ps
     - +10.3 ps
   * - Final revision
     - 161
     - 53
     - 88 cells added or resized
     - 356
     - +31.0 ps
     - +13.7 ps

Release 1.1's tops read +36.9 / +10.3 ps (base) and +37.0 / +13.6 ps (final
revision) at sign-off.

``signoff run`` with ``--only frozen,equiv,rtl,structure,placement,routing``
passed all six groups on both revisions (``SIGNOFF PARTIAL``), with the
swept cells listed under ``[frozen] except``. The frozen figures against
release 1.1's routed top of the same revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - Base
     - 184
     - 52
     - 0
     - 0
     - 552
   * - Final revision
     - 192
     - 53
     - 0
     - 0
     - 490

The added cells are the copied cones and the repair's buffers. The
rerouted nets outnumber the stages' own count (338 and 356) because the
router also moves some neighbours' wires. The register check left 111
(base) and 110 (final revision) of its compare points to 20,000 random
cycles, all of them sums of the equalizer update (``u_lms.sum_*``).

``--only timing`` passed all eight groups on both revisions. The worst
slacks at sign-off equal release 1.1's within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup (func, SS)
     - Hold (func, FF)
     - Release 1.1
   * - Base
     - +36.9 ps
     - +10.3 ps
     - +36.9 / +10.3 ps
   * - Final revision
     - +36.9 ps
     - +13.6 ps
     - +37.0 / +13.6 ps

Not run: the whole sign-off (DRC, LVS, antennas, power and IR among it),
the bench and function checks on the patched sources, the scan shift, flat
timing and hand-off of the ECO'd tops.

