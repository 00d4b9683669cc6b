Area recovery of the final revision's lane
==========================================

Release 1.0's final revision filled 56.6% of the frozen lane core with its
synthesized cells and macros, against the specification's "about 54%",
which ``make REV=drop targets-lane`` holds to within one point. The lane had
grown by 2,620 cells over the base's 16,184. This record says where they
went, measures three different ways to win them back, and gives the layout
and sign-off of the one that reached the target.

Where the cells went
--------------------

The synthesized netlist is flat, so the lane of both revisions was
synthesized once more with every module kept as a group of its own cells,
optimised across the borders as in the flow (the totals equal the flow's
16,184 and 18,804 exactly). The correction units hold the growth. The input
registers of the samples moved from the ingress to the lane's own level, in
front of the correction, and the gain and offset pins got their registers:

.. list-table::
   :header-rows: 1

   * - Module
     - Base cells
     - Release 1.0 cells
     - Difference
     - Of it, flops
   * - ``lane_asym`` (two, twelve units)
     - 0
     - 2,666
     - +2,666
     - +72
   * - ``trfe_lane`` own logic
     - 676
     - 891
     - +215
     - +102
   * - ``lane_ingress``
     - 464
     - 318
     - -146
     - -73
   * - ``lane_csa_stage``, ``lane_ring``, ``lane_lms`` and the rest
     - 15,044
     - 14,929
     - -115
     - +9
   * - lane, with its three macros
     - 16,184
     - 18,804
     - +2,620
     - +110

A unit of the exact correction took 216 gates and six flops, and 319 of the
lane's 325 um2 of added cell area. Its product and sum were built as one
operator (a 16-bit sum of the 8 x 7 product in radix-4 digits, 22.8 um2 in
the synthesis estimate, built for speed), and the table of squares ahead of
it took about 450 ps of the cycle. The units' path was the lane's latest in
synthesis (-83.5 ps before repair).

Attempts
--------

Each attempt changed only the correction and was synthesized as the whole
lane by the flow's script and constraints, then laid out by ``make REV=drop
place-lane`` from the base's frozen floorplan in a checkout of its own.
Utilization is the targets check's figure, the synthesized cells and
macros over the 62.316 x 77.760 um core. Slack at synthesis is its estimate
before any repair, at placement that of the placed netlist with ideal
clocks.

1. **Gain width.** The update holds ``G`` within -16384 to 16383, so ``a``
   needs seven bits. The top now limits the gain that it drives to -64 to
   63, also for a written ``G`` beyond the limits, and the lane registers
   and uses bits 6:0 only. This gave a 7 x 7 product.
2. **One sum per unit**, on top of 1. The seven rows of ``a`` times the bits
   of the square, the small multiple, ``x`` and a shared row that holds
   ``-c``, the rounding constant and the rows' sign corrections went into
   one carry-save tree (``lane_csa_tree``), with one adder at its end of
   which only the bits above the rounding point are read. A second form
   that only shared ``128 - 256 c`` between the six units and left the sum
   to synthesis was measured on the correction stage alone, where it came
   out 5.4 um2 larger than attempt 1.
3. **Truncation**, on top of 1. The square drops its four low bits before
   the product, ``q = (a * ((x * x) >> 4) + 128) >>> 8``, and the small
   multiples and their choice go. ``q`` stays within 0.641 of
   ``a*x^2/4096`` and differs from the exact rounding by one in 196 of the
   8,192 pairs of ``a`` and ``x`` (``doc/plan.rst``, Asymmetry
   correction).

.. list-table::
   :header-rows: 1

   * - Design
     - Cells, synthesis
     - Cell area with macros (um2)
     - Utilization
     - Slack, synthesis
     - Instances, placed
     - Cell area, placed (um2)
     - Slack, placed
   * - release 1.0
     - 18,801
     - 2,743.6
     - 56.6%
     - -83.5 ps
     - 21,048
     - 3,031
     - +43.7 ps
   * - attempt 1, gain width
     - 18,808
     - 2,737.3
     - 56.5%
     - -94.1 ps
     - 21,026
     - 3,022
     - +22.9 ps
   * - attempt 2, one sum per unit
     - 19,191
     - 2,763.8
     - 57.0%
     - -116.3 ps
     - 21,434
     - 3,049
     - +16.2 ps
   * - attempt 3, truncation
     - 17,996
     - 2,652.8
     - **54.7%**
     - -85.5 ps
     - 20,206
     - 2,935
     - +13.2 ps

The seven-bit gain saved only 6 um2: the product loses one row, but the
operator stays one built for speed. The explicit tree was larger than the
operator that synthesis builds from the text, because its seven rows of AND
gates need more counters than radix-4 digits do, and synthesis cannot
rebuild a tree that the text writes out. It was also slower. Neither reached
the target, so the truncation followed. It takes out the small multiples,
their choice and one row of the sum, and the lane's correction units fall
from 2,666 cells and 319 um2 to 1,784 cells and 225 um2.

Two questions were settled on the correction stage alone (the two readers'
units with their registers, synthesized under the lane's clock). With the
clock relaxed to 1,500 ps the exact units shrank by only 30 um2 of 340, so
the time that the table of squares takes is not what makes them large. Of
the truncations, dropping five or six bits of the square reached 54.9% and
54.0% in the lane but leave errors of up to 0.89 and 1.39 LSB, and rounding
the square to four bits instead of truncating it came to 55.1%. Four bits,
truncated, is the smallest error that reaches the target.

Layout and sign-off of the chosen form
--------------------------------------

Run 016 is ``make SIGNOFF_REVISIONS=drop SIGNOFF_FLAGS=--record signoff``
on the final revision at commit ``cffa003`` (its second pass ran before one
comment of the ECO script was reworded), which rebuilt the lane from its synthesis (the base's
frozen floorplan, through the ECO stage, to GDS) and the top on the new lane
views, ran both whole sign-off runs and the project's own checks, and wrote
the final revision's rows of ``runs/signoff.csv``. It ran twice.

The first pass gave ``SIGNOFF PASS`` at both levels and every own check
passed, but three figures fell behind release 1.0. The top's first global
route had stopped the flow with 26.2% SLVT, because the top's synthesis,
disturbed by the small change of its gain output, came out about 200 cells smaller
and met the clock with nothing to spare (-4 ps by its estimate). Its
synthesis now aims 5% beyond the layout's late derate, as the lane's does
(``TOP_AIM_DERATE`` in the ``Makefile``, for the final revision only), which
took the share at global route to 18.1%. Then the lane's setup read +43.0 ps
against +44.1, now on the correction stage, and the top's hold at FF +2.7 ps
against +8.4, on the APB inputs (``apb_pwdata[17]`` to
``u_apb.req_wdata[17]``). The ECO stage of both levels now repairs timing
on the routed database too: 40 ps of setup margin at the lane, which put 92
buffers on the correction stage's late paths, and 10 ps of hold margin at
the top, which put 500 hold buffers on 38 APB input ends. The second pass
again gave ``SIGNOFF PASS`` at both levels with every own check passing, in
56 minutes:

.. code-block:: text

   SIGNOFF PASS trfe_lane-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trfe-drop: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS utilization 54.7% of synthesized cells and macros (target 54%), 62.0% routed
   PASS SLVT 2847 of 20148 cells, 14.1% (at most 25%)
   PASS SLVT 3846 of 22705 cells, 16.9% (at most 25%)
   PASS static IR drop of lane and top together 0.663% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure, final revision
     - Release 1.0 (run 015)
     - First pass
     - Run 016
   * - Lane setup at SS, hold at FF
     - +44.1, +10.0 ps
     - +43.0, +11.0 ps
     - +46.9, +10.9 ps
   * - Top setup at SS, hold at FF
     - +26.6, +8.4 ps
     - +37.9, +2.7 ps
     - +39.1, +13.6 ps
   * - Flat setup at SS, hold at FF
     - +26.4, +8.4 ps
     - +37.2, +2.7 ps
     - +38.3, +11.8 ps
   * - Lane cells after synthesis, placed
     - 18,801, 20,968
     - 17,996, 20,086
     - 17,996, 20,178
   * - Lane utilization, synthesized and routed
     - 56.6%, 64.4%
     - 54.7%, 61.9%
     - 54.7%, 62.0%
   * - Top cells after synthesis
     - 15,060
     - 15,015
     - 15,015
   * - SLVT share, lane and top
     - 12.9%, 22.2%
     - 14.2%, 18.1%
     - 14.1%, 16.9%
   * - Power at the TT workload, lane and block
     - 19.50, 120.44 mW
     - 19.47, 120.39 mW
     - 19.47, 120.43 mW
   * - Static IR drop, lane and top
     - 0.33%, 0.34%
     - 0.33%, 0.34%
     - 0.33%, 0.34%
   * - Lane wire
     - 89,092 um
     - 86,980 um
     - 87,100 um

Every figure is at release 1.0's or better but one: the lane's SLVT share
rose from 12.9% to 14.1%, against the specification's limit of 25%. The
correction stage stays the lane's latest path in synthesis (-85.5 ps before
repair against -83.5), which builds it largely from SLVT cells, and the
ECO's power recovery found no threshold to give back without going under
its setup margin. A separate session on the routed lane, with recovery at
40 and 45 ps of margin, moved no cell either. The block's share fell from
22.2% to 16.9%.

Coverage and mutants are as in release 1.0: lines and branches of 99.7% and
99.3% at the lane and 99.7% and 99.5% at the top, and 29 of 30 and 17 of 20
mutants caught at the lane, 27 of 30 and 18 of 20 at the top. The rtl check
left 68 of 6,924 compare points of the lane to random cycles, against 72 of
6,930.

What was not done
-----------------

The attempts' sources are not kept in the repository, only their
description above, and only attempt 3 was routed. The adaptation figures
before and after the change come from the model, not the RTL (the bench
compares the RTL with the model record for record).
