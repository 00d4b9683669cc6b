Lane: supply vias over the macros, and hold margin
==================================================

The first top sign-off run on a GDS with the lanes merged in found DRC
markers inside every lane, on the vias that join the M5 straps to the macros'
M4 supply pins. The lane's own run had passed, because its DRC reads a sample
of windows and none of them held such a via.

.. code-block:: text

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width   207
   M4.S.2 : Min. horizontal spacing between M4 : 40nm                                      14

Cause
-----

The macros' M4 supply pins are 96 nm tall. pdngen fits a two-row via into the
crossing of pin and strap, and its M4 shape takes the pin's full 96 nm, four
minimum widths. The SRAM models have no layout, so the via's M4 stands alone
in the GDS and breaks M4.W.3.

The 14 M4.S.2 markers all sat beside the east edge of ``u_coef_b``, which is
flipped so that its pins face the logic. The last VSS strap over that macro
ends 56 nm inside the edge. The signal wires that reach the macro's pins on
the same tracks start 24 nm outside it, so the via's M4 stood 32 nm from
them, against 40 nm in the deck.

Fix
---

``flow/pdn.tcl`` now cuts every such via to one row of cuts in an M4 shape of
three minimum widths (72 nm, inside the pin), and removes the vias whose M4
lies closer than 64 nm to a macro's edge. Every pin keeps its other strap
crossings. The grid check still finds both nets whole.

The next top run (run 008) found 18 more M4.W.3 markers at ``u_coef_b``'s
west edge. Where a strap covers only the end of a pin, pdngen takes the kit's
fixed via (``VIA45_1_2_58_58``), whose M4 is 96 nm tall and has no parameters
to cut down. The edge rule first looked only at generated vias. It now takes
every via with M4 below, and 30 vias go, 15 at each edge of ``u_coef_b``.

In the same change the lane's hold margin went from 5 to 12 ps, because hold
inside a block usually reads a few ps worse in flat timing than alone.

Result
------

The lane was rebuilt from the grid on (commit ``68b6ed9``, first fix alone)
and its whole sign-off run ended ``SIGNOFF PASS``, with 0 DRC violations in its
sampled windows. The function checks of that run read a testbench that was
being extended at the time, and the layout had the second fix still to come,
so the figures below stand only for the first fix. Run 009 holds those of the
final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (``0190944``)
     - This run (``68b6ed9``)
   * - Setup, SS
     - +34.0 ps
     - +40.7 ps
   * - Hold, FF
     - +8.8 ps
     - +12.1 ps
   * - Static drop, worst rail
     - 0.27%
     - 0.33%
   * - Power, workload
     - 19.2 mW
     - 19.2 mW
   * - Wire
     - 78,494 um
     - 78,978 um
   * - DRC markers of the lane's vias, seen at the top
     - 221
     - see run 008

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 1957 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trfe_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drop rose from 0.27% to 0.33% with one row of cuts in each via, well
inside the lane's 1%.
