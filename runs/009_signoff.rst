Both levels: make signoff
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layouts of commit
``30f86fb`` with the RTL frozen at ``6ab2a17``. Both levels were up to date, so
it rebuilt nothing and went straight to the two whole sign-off runs and the
project's own checks. It took 66 minutes on 15 cores, with the lane's run 22
minutes and the top's 43. Both whole runs end ``SIGNOFF PASS``, and every
step of ``make signoff`` passed. The base revision is signed off at both
levels. The SRAM macros have a typical timing view only, so the slack of paths
through them is an estimate, as the runs' notes say.

.. code-block:: text

   SIGNOFF PASS trfe_lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 2403 s
   PASS  mutants      2 of 2 items passed, 2553 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trfe-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step passed

``record`` is N/A because the run wrote its figures to ``runs/signoff.csv``,
which the next run compares with. The top's power counts each lane at the
19.16 mW of the lane's own run ("each trfe_lane counts with the 19.16 mW of
its own run"), and ``levels`` passes because that run gave ``SIGNOFF PASS`` on
the same GDS.

.. image:: ../doc/images/trfe_lane_routed.png
   :alt: routed lane with its three SRAMs along its south edge

The routed lane of this run, drawn by ``flow/picture.tcl``. The top's picture
heads the README.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, SS, worst of both modes
     - +38.6 ps
     - +36.9 ps
   * - Hold, FF, worst of both modes
     - +10.5 ps
     - +10.3 ps
   * - Register clock skew, insertion (SS)
     - 20.6 ps, 198 ps
     - 16.5 ps, 370 ps
   * - Power, workload at TT
     - 19.2 mW
     - 118.1 mW
   * - Static drop, worst rail
     - 0.33% (of 1%)
     - 0.33% (of 2%)
   * - Cells after synthesis
     - 16,181
     - 13,308 (110,202 with the lanes)
   * - Lines, branches covered
     - 99.7%, 99.2%
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - DRC markers beyond a stock block's
     - 0
     - 0
   * - Wire
     - 78,804 um
     - 251,668 um

The DRC check reads a draw of 10 um windows, 36 of the lane's 56 and 94 of
the top's 468. On the same GDS of each level, three more draws (``--only drc
--seed 1`` to ``3``) also found nothing:

.. code-block:: text

   trfe_lane, seeds 1 to 3:  PASS  drc  3 of 3 items passed (each)
   trfe, seed 1:             PASS  drc  3 of 3 items passed, 2023 s
   trfe, seed 2:             PASS  drc  3 of 3 items passed, 1969 s
   trfe, seed 3:             PASS  drc  3 of 3 items passed, 1986 s

Which windows the draws share was not counted. If they fall independently,
four draws of a fifth leave about two fifths of the top's windows unread.

Own checks
----------

Flat timing reads the routed top with all six routed lanes, each with its own
SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, func
     - +36.2 ps
     - +28.3 ps
   * - SS, shift
     - +84.8 ps
     - +28.3 ps
   * - FF, func
     - +337.8 ps
     - +10.3 ps
   * - FF, shift
     - +496.5 ps
     - +10.3 ps

Across the lane edges the tightest setup at SS is 91.6 ps (the capture
registers into ``u_lane2``), and the tightest hold at FF is 36.8 ps (lane to
top). Inside the lanes flat timing gives +38.5 ps setup and +10.5 ps hold,
the lane's own figures.

.. code-block:: text

   scan: 2 chains shift through 1168 cycles
   scan: 16 chains shift through 1168 cycles
   PASS utilization 49.9% of synthesized cells and macros (target 50%), 56.4% routed
   PASS SLVT 3047 of 17997 cells, 16.9% (at most 25%)
   PASS SLVT 4054 of 20041 cells, 20.2% (at most 25%)
   PASS channel from u_lane0 to u_lane1 11.988 um (at most 12.0)
   PASS band between the rows 11.832 um (at most 12.0)
   PASS keep-out northwest 35 x 35 um free of signal wires and pins: 0 inside
   PASS static IR drop of lane and top together 0.657% (at most 3.0%)
   BENCH PASS

The lines are those of the scan shift at both levels, the lane's and the
top's target checks and the four-state reset run.

Not checked
-----------

The SRAMs' timing rests on their typical view. One set of RC rules serves
both corners. Flat timing grounds the coupling capacitance, and does not
judge slew or capacitance, which the whole runs do at each level. The skew
that ``check_targets`` prints counts the clock gates' pins and has no limit.
