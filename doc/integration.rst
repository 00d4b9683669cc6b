Integration
===========

The block is handed to chip integration as a hard macro, in two revisions
that share one outline and one pin placement. The base revision serves the
current heads. The final revision adds the asymmetry correction that the next
head generation needs (:doc:`plan`, "Asymmetry correction"). Either one drops
into the same place on the chip. Its ports and registers are specified in
:doc:`interface`.

Views
-----

``make handoff`` writes the base's views to ``build/handoff`` and ``make
REV=drop handoff`` the final revision's to ``build/drop/handoff``, one folder
a level:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trfe.gds``
     - the routed top with the six routed lanes merged in
   * - ``trfe.lef``
     - the block's abstract: outline, pins on their layers, and obstructions
       on M1 to M7 (the keep-out on every layer)
   * - ``trfe_SS.lib``, ``trfe_TT.lib``, ``trfe_FF.lib``
     - the block's timing views, one corner a session, from the functional
       constraints without input drivers, with each lane's routed view of the
       same corner inside
   * - ``trfe.v``
     - the routed top's netlist, without fill and taps; the lanes are
       instances of ``trfe_lane``
   * - ``trfe_SS.spef``, ``trfe_TT.spef``, ``trfe_FF.spef``
     - the top's extracted parasitics by corner, the lanes left out
   * - ``trfe.func.sdc``, ``trfe.shift.sdc``
     - the constraints of each mode as the timer reads them
   * - ``trfe_lane/*``
     - the lane's GDS, netlist, SPEF by corner and constraints by mode, its
       abstract (``trfe_lane.lef``) and its timing views at SS, TT and FF

Release 1.2 changes the top alone, as an ECO on each revision's routed top
of release 1.1, in how the APB side meets ``presetn`` (:doc:`interface`,
APB transfers). ``make FIX=1 handoff`` writes the
base's release 1.2 views to ``build/fix/handoff`` and ``make REV=drop FIX=1
handoff`` the final revision's to ``build/drop/fix/handoff``, with the same
files. The lane and its views are release 1.1's in both revisions, and so
are the outline, the pins and the place of every released cell. Software
tells the releases apart by ``ID`` (:doc:`interface`): bits 7:4 read 1 in
release 1.2 and 0 before.

``make pin-compare`` compares the two revisions pin by pin: the name,
direction, layer, shape and place of every pin in each level's routed DEF
and abstract, and the lanes' pins as the top reads them. It writes
``build/handoff/pin_compare.rst`` and fails on any difference. With
``FIX=1`` it compares the release 1.2 views and writes
``build/fix/handoff/pin_compare.rst``.

Chip timing can take the block's views, or run flat: the top's netlist and
SPEF with the lane's netlist and SPEF under each ``u_laneN``
(``read_spef -path``), as ``scripts/flat_timing.tcl`` does. The timing views
were written one corner a session from constraints without input drivers, so
that a fast view never carries slow delays.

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
(118.1 mW at TT in the base, each lane at its own 19.2 mW) is 0.33% in a
lane and 0.33% from the M7 pins to the lanes' pins, 0.66% together, against
the specification's 3% a rail. The final revision draws 120.2 mW (lanes at
19.4 mW) in release 1.1 and 120.4 mW in release 1.0, with 0.33%, 0.34% and
0.66% in both. These are the figures that the chip's
own drop to the M7 pins comes on top of. The analysis takes the M7 pins as ideal, so the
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
What a transfer does around either reset is given in :doc:`interface`, APB
transfers.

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
     - Flops in each, base
     - Flops in each, final revision
   * - 0 to 11, two through each lane
     - ``clk``
     - 1040
     - 1094
   * - 12 and 14
     - ``clk``
     - 781
     - 898
   * - 13
     - ``clk``
     - 782
     - 899
   * - 15
     - ``pclk``
     - 80
     - 81

Revisions
---------

The two revisions have the same outline, the same pins on the same layers in
the same places, and the same supply straps, so the chip needs no change
between them. ``make pin-compare`` found no difference at either level, nor
among the lanes' pins as the top sees them (``runs/012_drop_signoff.rst``,
and again on the release's layouts in ``runs/014_release.rst``).
What changes is inside:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Final revision
   * - Asymmetry correction
     - none; the lanes' ``asym_*`` pins are tied off and unread
     - ``x + a x^2 - c`` on every sample, ``a`` adapted at the top; from
       release 1.1 the square loses its four low bits before the product
   * - Lane gain pins ``asym_a_gain``, ``asym_b_gain``
     - unread
     - bits 6:0 read; the top drives -64 to 63, so bit 7 repeats bit 6 and
       is unread
   * - Registers 0x030 to 0x03C
     - unmapped, ``apb_pslverr``
     - ``ASYM_THRESH``, ``ASYM_GAIN_A``, ``ASYM_GAIN_B``, ``ASYM_CFG``
   * - ``ID`` revision field
     - 0
     - 1
   * - Latency from ``adc_*`` to ``det_*``
     - as the stage table gives
     - one cycle more; the phase loop stays at 12 cycles
   * - Power at the TT workload
     - 118.1 mW
     - 120.2 mW
   * - Scan chain lengths
     - see Test
     - see Test

The pictures below are the hand-off's (``make pictures-handoff``): the cell
area over the free row area in each bin of the placed and routed layout, with
the macros and pins outlined, and the global route's demand over the adjusted
tracks in each gcell, with the router's own over-capacity gcells marked. The
base revision's come from the layouts of run 014 at commit ``ade0b11``,
which equal those of the release runs 015, 017 and 019, and the final
revision's from run 018 at commit ``04a5b4b``, whose layouts the release
run 019 repeats byte for byte. The final revision's lane's global route
ends with no over-capacity gcell, so the router writes no congestion report
for it; its congestion picture then says that the router left no gcell over
capacity, once the route's log shows that, and the target stops if the
report is missing for any other reason.

.. image:: images/trfe_base_density.png
   :alt: cell density of the base revision's top level

.. image:: images/trfe_drop_density.png
   :alt: cell density of the final revision's top level

.. image:: images/trfe_lane_base_density.png
   :alt: cell density of the base revision's lane

.. image:: images/trfe_lane_drop_density.png
   :alt: cell density of the final revision's lane

.. image:: images/trfe_base_congestion.png
   :alt: global route congestion of the base revision's top level

.. image:: images/trfe_drop_congestion.png
   :alt: global route congestion of the final revision's top level

The band between the lane rows carries most of the top's demand in both
revisions, as the floorplan intends, and the final revision's lanes are
denser (54.7% of their core in synthesized cells and macros against 49.9%)
without a congested gcell of their own.
