Top: clock tree, routing and first whole sign-off runs
======================================================

The top went from its placed database through the clock tree, global and
detailed routing, fill and a GDS with the routed lanes merged in. Its first
whole sign-off runs failed on four checks, of which three had causes in the
top and one in the lane.

Clock tree
----------

The tree builder puts hardened blocks on a macro tree of their own and pads
the registers against their insertion delay only coarsely. In a first trial
the lanes' registers were clocked 80 ps after the top's. ``flow/top_cts.tcl``
therefore takes the six lane clock pins off ``clk`` before the tree is built,
builds the register tree, and hangs the lanes on a branch of their own from a
buffer beside the clock pin, balanced to 5 ps among themselves. The lanes'
registers sit a whole lane insertion delay (193 ps at SS, 113 ps at FF in the
routed lane's views) behind their pins, so a chain of delay stages in front of
the register tree holds the top's registers back until the lanes are on
average nearest to them at SS. The chain is set after the tree and set again
on the routed wires at global route.

.. code-block:: text

   cts: 3 delay stages, lanes +19.6 ps from the top's registers
   cts: 4 delay stages, lanes -2.7 ps from the top's registers
   global-route: 5 delay stages, lanes -6.0 ps from the top's registers
   route-balance: func_SS u_lane2 pin 162.0 ps, insertion 192.4 ps, registers -17.6 ps from the top's
   route-balance: func_FF u_lane2 pin 104.7 ps, insertion 113.2 ps, registers +3.1 ps from the top's

The top's registers spread over 16 ps at SS. After detailed routing the lanes'
registers lie 17 to 23 ps before the top's at SS and within 4 ps at FF.

Routing
-------

Global routing ends with 23 gcell edges one track over the reduced capacity,
all in the band between the lane rows where the loop's wires run, and none
short of real tracks. Detailed routing ends with no marker and no antenna
violation. The first trial, with the lanes flush to the east edge, left 122
markers in the 48 nm between lanes 2 and 3 and the edge, because the router
reaches the lanes' east pins from outside as well. The lanes now stop 4.5 um
short of the east edge (``east_margin``), and the west column gives up that
width.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - clock tree
     - +29.9
     - +18.1
     - +346.5
     - +5.8
   * - global route, after repair
     - +14.6
     - +29.4
     - +328.6
     - +11.4
   * - detailed route, extracted
     - +29.8
     - +29.1
     - +345.7
     - +10.1

Figures of the flow at commit ``30f86fb``, worst of both modes, TNS 0 in every
row.

Sign-off findings
-----------------

``crossings``: synthesis built the test-mode reset bypass as one complex gate
with a consensus term, ``OA222(~test_mode, rst_n, test_mode, ~stage, rst_n,
~stage)``, so ``rst_n`` reached 1,561 core pins with ``test_mode`` held low.
``rtl/reset_sync.sv`` now keeps the two terms of the bypass as wires of their
own, and the check passes (6 of 6).

``structure``: nine APB inputs are unread (``apb_paddr[1:0]``,
``apb_penable``, ``apb_pwdata[31:26]``). They carry nothing for this slave,
and are listed with the reason in ``signoff/trfe.toml``.

``slack``: the reset pins' input delays referred to the clock tree's mean
arrival, while their bounds ignore the tree, which cost 200 ps at the clock
tree. They now refer to the ideal edge.

``drc``: the merged GDS showed 207 M4.W.3 and 14 M4.S.2 markers on the lane's
supply vias, and after that fix 18 M4.W.3 on the kit's fixed vias at a
macro's edge (run 007).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2064 s
         fail rule/M4.W.3: 18 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (67.66, 71.88) in trfe, ... stock blocks have none
         note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL trfe-base (not signed off): 28 passed; failed: drc

Every other check of that run passed: setup +33.2 ps at SS, hold +5.4 ps at
FF (shift mode), 118.3 mW with each lane counted at the 19.2 mW of its own
run, and a drop of 0.33% at the lanes' M5 pins against the top's 2%. The figures of the final layout are in run 009.
