Release 1.2: the bus reset out of the APB side's decision
=========================================================

Release 1.1's APB side took the raw ``presetn`` pin into ``accept``, the
decision that the ``req`` flop, the state flops and the enable latch of the
request gate sample apart (``doc/design_review.rst``, B1). The kit's flops
have no asynchronous reset, so a fall of the pin inside their aperture
could leave them disagreeing: ``req`` set while the gate stays shut, and
the core repeats the previous write, or a runt gated clock and a write of
a mixed address and word. The synchronized reset clears ``req`` two edges
later, after the core has taken it. Release 1.1's SDC timed the pin as if
``pclk`` launched it, and its crossing entry accepted it as scheme other,
so neither timing nor the crossing check could show the fault.

Release 1.2 takes the pin out of ``accept``, so the synchronized reset alone
blocks a new transfer, and gives ``ID`` the release level 1 in bits 7:4
(``eco/bus_reset.patch``, ``eco/bus_reset_drop.patch``). The ECO'd tops have
their own functional SDC, ``constraints/trfe_fix.func.sdc``, and
``presetn`` is now a crossing of scheme reset.

The APB side's own testbench
----------------------------

``tb/apb_reset_tb.sv`` splits the decision between the request flop and
the request gate wherever the pin still reaches ``accept``
(``doc/verification.rst``, APB side under a bus reset). On release 1.1's
``apb_if`` it fails:

.. code-block:: text

   t=1034.850 ns: accept is 1 with presetn high, 0 with presetn low, split REQUEST_GATE_SHUT
   ERROR t=1037.500 ns: core took transfer 13 (split: request, gate shut, previous write, write 1e6 data 08d12e65) 2 times
   ERROR t=1837.500 ns: core took write 1c7 data 736ae311, which matches no transfer on the bus
   48 transfers (39 OKAY, 3 SLVERR, 6 abandoned), 45 core accesses, 4 probes, 3 splits
   BENCH FAIL

On release 1.2's it passes in both revisions (``make FIX=1 apb-reset``):

.. code-block:: text

   48 transfers (39 OKAY, 3 SLVERR, 6 abandoned), 47 core accesses, 4 probes, 0 splits
   BENCH PASS

The ECO in development builds
-----------------------------

We built release 1.1's lanes and tops of both revisions in a development
folder, in separate make calls for the lane and the top, and ran the ECO
on them. The changed ends were the three that take ``accept`` and
``u_regs.rdata[4]``, which reads the new ``ID`` bit. The first ECO passed
``frozen``, ``slack`` and ``electrical``, and failed the crossing check in
both revisions:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 73 s
           fail reset/presetn: presetn to u_apb.state[1]: stage 1 of 2 (u_apb.state[1]) must feed one flip-flop of its own clock and nothing else, and feeds u_apb.pready_q, u_apb.pslverr_q, u_apb.req and 4 more

Release 1.1's synthesis had built the next state of ``state[1]`` from
gates that read ``psel`` and the raw pin without depending on them. The
ECO found that cone equal in value and kept it, so the raw reset still
reached a register. ``scripts/eco_cones.py`` now also takes a cone as
changed when it reads other leaves than the new one, which added
``state[1]`` and the read-data gate's enable to the changed ends. The second
ECO passed all four checks in both revisions, with ``presetn`` reaching only
``u_apb.u_reset.stage[0]``. The router's own figures at its route stage
were +29.8 ps of setup at SS and +10.2 ps of hold at FF for the base, +31.0
and +13.8 ps for the final revision, with 20.3% and 16.3% SLVT and no
threshold swap. The ECO's incremental global routes printed no gcell edge
over capacity.

Release make
------------

The release make ran on a clean checkout of ``53b8f42``, from an empty
build folder, as CI runs (``env -i`` with only ``PATH``, an empty ``HOME``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``)::

   make signoff SIGNOFF_FLAGS=--release

It built release 1.1's lanes and tops of both revisions from the released
RTL, applied release 1.2's ECO to both tops, and ran the whole sign-off of
each lane and ECO'd top under ``--release``, each revision's own checks and
hand-off views, and the pin comparison last. It took 56 minutes on 15 cores.
An earlier start of the same commit passed ``--release --record`` together,
which the sign-off command refuses, so the record was written first by
whole runs of the development build with ``--record``, whose rows
``53b8f42`` commits, and the release make then ran with ``--release`` alone.

.. code-block:: text

   signoff run signoff/trfe_lane.toml -j 12 --release --out build/signoff/trfe_lane.full
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trfe_fix.toml -j 12 --release --out build/signoff/trfe_fix.full
   PASS  frozen       6 of 6 items passed, 90 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-base-fix: 31 passed; not applicable: antenna, rebuilt, faults
   flat: SS func  setup worst     35.9 ps  tns        0.0 ps  0 violating endpoints
   flat: FF func  hold  worst     10.5 ps  tns        0.0 ps  0 violating endpoints
   PASS SLVT 4100 of 20181 cells, 20.3% (at most 25%)
   PASS static IR drop of lane and top together 0.657% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   signoff run signoff/trfe_lane_drop.toml -j 12 --release --out build/drop/signoff/trfe_lane.full
   PASS  frozen       4 of 4 items passed, 65 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trfe_drop_fix.toml -j 12 --release --out build/drop/signoff/trfe_fix.full
   PASS  frozen       6 of 6 items passed, 94 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trfe-drop-fix: 31 passed; not applicable: antenna, rebuilt, faults
   flat: SS func  setup worst     36.2 ps  tns        0.0 ps  0 violating endpoints
   flat: FF func  hold  worst     11.8 ps  tns        0.0 ps  0 violating endpoints
   PASS SLVT 3665 of 22482 cells, 16.3% (at most 25%)
   PASS static IR drop of lane and top together 0.662% (at most 3.0%)
   verdict: PASS, 12 loops, longest 12 cycles, limit 14
   compare pins: trfe routed DEF: 282 against 282 pins, 282 equal
   compare pins: trfe_lane lanes in the top: 2550 against 2550 pins, 2550 equal
   compare pins: no difference, see build/fix/handoff/pin_compare.rst
   signoff: every step passed

All four release runs give ``SIGNOFF PASS``, and each report gives
``"release": true`` and an empty list of checks not run. The tops' frozen
tables pass against release 1.1's routed tops: no port, pin, pin order,
outline or placement changed, and every name in the except lists matches a
removed cell. Every own check passed for both revisions, the APB side's
testbench among them, and nothing stands in ``signoff/pending``.

The routed DEFs that the make built are byte for byte those of the
development build, at both levels of both revisions. Their sha256 begins
``78ad54d0a4e1049f`` (base lane), ``278dc07caaebb371`` (release 1.1's base
top), ``494ccca4085e8e9a`` (release 1.2's base top), ``d722165bb48d01a6``
(final revision's lane), ``304d64751565f01a`` (release 1.1's final-revision
top) and ``7d67c01b2006bfe2`` (release 1.2's final-revision top). Run 019
kept no hashes, so release 1.1's tops were not compared byte for byte with
that run's; their figures in the table below equal it.

.. image:: ../doc/images/trfe_fix_routed.png
   :alt: routed top of the base in release 1.2

The base's release 1.2 top, drawn by ``flow/picture.tcl`` from this run. At
this scale it can't be told from release 1.1's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1 (run 019)
     - Base, release 1.2
     - Final revision, release 1.1 (run 019)
     - Final revision, release 1.2
   * - Verdict, with ``--release``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
   * - Top setup at SS, hold at FF
     - +36.9, +10.3 ps
     - +36.6, +10.5 ps
     - +37.0, +13.6 ps
     - +36.9, +13.6 ps
   * - Flat timing, SS setup and FF hold
     - +36.2, +10.3 ps
     - +35.9, +10.5 ps
     - +36.3, +11.8 ps
     - +36.2, +11.8 ps
   * - Lane setup at SS, hold at FF
     - +38.6, +10.5 ps
     - the same
     - +46.6, +11.0 ps
     - the same
   * - Top cells after synthesis
     - 13,308
     - 13,252
     - 15,015
     - 14,842
   * - ECO: cells added, removed, resized, moved; nets rerouted
     -
     - 204, 64, 0, 0; 607
     -
     - 244, 71, 0, 0; 662
   * - SLVT share of the top
     - 20.2%
     - 20.3%
     - 16.3%
     - 16.3%
   * - Power at the TT workload, block
     - 118.1 mW
     - 118.1 mW
     - 120.2 mW
     - 120.2 mW
   * - Static drop, top and together
     - 0.330%, 0.657%
     - 0.330%, 0.657%
     - 0.335%, 0.662%
     - 0.335%, 0.662%
   * - Over-capacity gcell edges, final global route
     - 23
     - none printed by the ECO's incremental route
     - 17
     - none printed by the ECO's incremental route
   * - Top lines and branches covered
     - 99.7%, 99.4%
     - 100%, 100% (two points excluded)
     - 99.7%, 99.5%
     - 100%, 100% (two points excluded)
   * - Top mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Lane lines and branches, mutants
     - 99.7%, 99.2%; 29 of 30, 17 of 20
     - the same
     - 99.7%, 99.3%; 29 of 30, 17 of 20
     - the same

The ECO's 204 and 244 new cells are 1.0% and 1.1% of the tops' 20,181 and
22,482 cells. Power reads 118.12 and 120.25 mW, against 118.1 and 120.24
before. The ECO's incremental global route leaves the released route's
congestion markers in place, and the router notes that it stored none of
its own, so the released top's 23 and 17 edges are the last ones counted.

CI
--

``.ci/run`` on a clean clone of ``257a7a4``, with an empty ``HOME``, passed
in 708 s. It now runs the lock, design, bench, coverage and mutant checks of
both revisions' lanes and release 1.2 tops, with the final revision's lane
and top side by side and the top at six threads; in sequence at three
threads the same checks had taken 1,240 s.

What was not run
----------------

The delay hold on release 1.2 (``eco/hold.patch``) ran its model tests on
both revisions and the lock, design and bench checks of both tops, outside
the make; its ECO, coverage and mutants did not run on release 1.2. The
flat timing of the ECO'd tops could not run in the development build
before the whole runs existed, and failed there for want of their
netlists, as it should; it ran and passed in the release make. The
scenario of a bus master that holds its transfer through an APB reset of
the block alone, which makes a write twice, was run only in a variant of
the APB side's testbench and is not in the committed one.
