Top: power grid in the channels
===============================

The top's drop estimate was 2.9% (VDD) and 3.2% (VSS), with the worst spots in
the channels between lanes 1 and 2 and between lanes 4 and 3 (x about 176 um,
y about 47 and 99 um). They stayed put with the lanes' power set to zero.

The top's M5 straps followed one 2.7 um pattern from the die's west edge. The
lane spacing is not a multiple of it, so in those two channels the VDD strap
nearest the rows' west end fell into the 0.54 um strip beside the lane, where
no rail runs, and the nearest VSS strap stood 2.2 um into the rows. The west
2.2 um of every rail there hung from one via stack, right where the loop logic
packs densest (about 2.3 mW in 180 um2). The straps are now fitted to each
stretch of rows, with a pair at both ends, 1.35 um apart in the channels and
2.7 um in the column and the band. The pdn step also made supply pins of the
M1, M2 and M6 shapes at the die edge, because the top's core is the whole die;
the pins are now rebuilt from the M7 straps alone.

.. list-table::
   :header-rows: 1

   * - Database
     - M5 straps
     - Drop VDD / VSS
   * - 12 taps
     - one pattern
     - 2.92% / 3.18%
   * - 12 taps
     - fitted
     - 1.01% / 1.11%
   * - 14 taps
     - one pattern
     - 2.42% / 1.59%
   * - 14 taps, commit ``c3f994d``
     - fitted
     - 1.39% / 1.32%

These are estimates: the top's cells at SS with default activity, each lane at
52.0 mW from its placed database (macros at their Liberty power plus the
stated 1.5 and 2 mW), fed along every M7 strap, without the lane's own drop.
The band is now the worst place. Halving its strap pitch gave 0.91% / 0.79% in
a trial, but it takes M5 tracks that the lane pins need, so it waits for the
first global route.
