Integration
===========

The block is handed to chip integration as a hard macro. ``make handoff``
writes its views to ``build/handoff``, one folder a level. Its ports and
registers are specified in :doc:`interface`.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trfe.gds``
     - the routed top with the six routed lanes merged in
   * - ``trfe.v``
     - the routed top's netlist, without fill and taps; the lanes are
       instances of ``trfe_lane``
   * - ``trfe.spef``
     - the top's extracted parasitics, the lanes left out
   * - ``trfe.func.sdc``, ``trfe.shift.sdc``
     - the constraints of each mode as the timer reads them
   * - ``trfe_lane/*``
     - the lane's GDS, netlist, SPEF and constraints, its abstract
       (``trfe_lane.lef``) and its timing views at SS, TT and FF

Chip timing runs flat: the top's netlist and SPEF with the lane's netlist
and SPEF under each ``u_laneN`` (``read_spef -path``), as
``scripts/flat_timing.tcl`` does. The lane's Liberty views were written one
corner a session from constraints without input drivers, so they serve where
the lanes are timed by their views alone.

Outline and pins
----------------

The die is 257.580 x 171.720 um. A keep-out of 35 x 35 um at its north-west
corner is left for the sample-clock PLL. It holds no cell and no wire on any
layer, and the chip must route nothing there either. The ADC pins lie on the
west edge on M4 at the height of the band between the lane rows, ``clk`` just
below the keep-out, the detector pins on the east edge on M4 at the same
height, and the APB, reset and test pins on the south edge on M5 below the
west column. The block uses M1 to M7 for signals.

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide at a pitch of
10.8 um, which are also its supply pins. The chip grid joins every strap
from M8. Inside the block the static drop at the workload's power
(118.1 mW at TT, each lane at its own 19.2 mW) is 0.33% in a lane and 0.33%
from the M7 pins to the lanes' pins, 0.66% together, against the
specification's 3% a rail. The analysis takes the M7 pins as ideal, so the
drop of the chip grid above them comes on top.

Clocks and resets
-----------------

``clk`` is the ADC clock divided by six, and every ADC and detector port is
timed against it: 400 ps of input delay on ``adc_*`` and 500 ps of output
delay on ``det_*``, counted from the mean clock arrival at the port registers
(``-reference_pin`` in the written constraints). The block's clock tree
takes 370 ps from ``clk`` to its registers at SS. ``pclk`` is asynchronous
to ``clk``. ``rst_n`` and ``presetn`` are asynchronous and are synchronized
inside; the chip must hold each low for at least two cycles of its clock.

Test
----

In test mode (``test_mode`` high) the clock gates are open and both resets
come straight from their pins. ``scan_en`` selects shift. The 16 chains shift
at 100 MHz and are listed below. The kit's scan flop has only an inverted
output, so a chain inverts when it holds an odd number of flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Inverting
   * - 0 to 11, two through each lane
     - ``clk``
     - 1040
     - no
   * - 12 and 14
     - ``clk``
     - 781
     - yes
   * - 13
     - ``clk``
     - 782
     - no
   * - 15
     - ``pclk``
     - 80
     - no
