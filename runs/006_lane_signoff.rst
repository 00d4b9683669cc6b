Lane: sign-off
==============

A whole sign-off run of ``trfe_lane`` on the routed lane of run 005, at commit
``0190944`` (the pending list empty, ``runs/signoff.csv`` from the recorded run
before it), ended ``SIGNOFF PASS``. The lane is signed off at the base
revision. The SRAM macros have a typical timing view only, so the slack of
paths through them is an estimate, as the run's own note says.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 383 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  crossings    2 of 2 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  rtl          6 of 6 items passed, 950 s
   PASS  macros       11 of 11 items passed, 1114 s
   PASS  coverage     3 of 3 items passed, 1128 s
   PASS  power        3 of 3 items passed, 1220 s
   PASS  clocks       10 of 10 items passed, 1263 s
   PASS  constrained  19 of 19 items passed, 1263 s
   PASS  exceptions   3 of 3 items passed, 1263 s
   PASS  sdc          20 of 20 items passed, 1264 s
   PASS  bench        11 of 11 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  gatesim      16 of 16 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 1807 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, 

The figures are those of ``runs/signoff.csv``: setup +34.0 ps at SS, hold
+8.8 ps at FF, 19.2 mW, 78,494 um of wire, 16,181 cells after synthesis. The
top is not routed, so the design as a whole is not signed off.

A later trial sign-off of the top, on a GDS that merges the lanes, found 207
M4.W.3 and 14 M4.S.2 markers on the lane's own M4 to M5 supply vias
(``via4_5_216_96``), inside the lane. The lane's DRC check reads a sample of
its windows and did not reach them. The lane's grid vias must be fixed and its
DRC run again before this pass can be relied on.
