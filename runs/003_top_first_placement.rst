Top: first placement
====================

The first placement of ``trfe`` with the six lanes as blocks from early
abstracts (12 taps, working tree between commits ``c82c330`` and
``5a32d95``) met setup at SS with +44.9 ps, but two settings had to be
corrected first.

The scan ports had been given the APB budgets (4000 ps in, 4500 ps out) in
the functional mode, on the 1000 ps core clock. ``scan_out`` was then due at
-3530 ps, synthesis relaxed the whole clock and produced 4 ns paths. The scan
budgets are now 300 ps, and the resets got 0 ps input delays under their
maximum-delay bounds, which removed the unconstrained synchronizer first
stages.

The placer's repair had pushed the SLVT share to 30.6% of the cells, over the
specification's 25%. A power recovery step after repair brought it to 12.9%
with the slack unchanged.

The top's static drop estimate was 2.9% on VDD and 3.2% on VSS, over its 2%
share. Run 004 found the cause.
