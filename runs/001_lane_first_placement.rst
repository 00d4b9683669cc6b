Lane: first placement
=====================

The first placement of ``trfe_lane`` at 12 taps, on the working tree just
before commit ``be28e63``, missed setup at SS by 11.2 ps on one endpoint:

.. code-block:: text

   startpoint  u_fse_b.u_stage1 ... held
   endpoint    u_fse_b.total_q[14]
   slack       -11.2 ps   (TNS -11.2 ps)

Synthesis had met the same path with 1 ps to spare, so placement had nothing
left for wire. The path is the second equalizer stage, which is long but sound
logic, so the fix went into synthesis rather than the RTL: synthesis now times
against a 10% late derate, 5% beyond the layout's, which gives the placer its
margin back. The cost was 0.25% more cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS at SS (ps)
     - TNS (ps)
   * - synthesis at the layout's derate
     - about 14,550 (0.25% fewer)
     - -11.2
     - -11.2
   * - synthesis at a 10% late derate
     - 14,584
     - +28.8
     - 0

The lane's grid first gave 1.73% of static drop (estimate, default activity),
all of it in the vias and rails under busy cells. Wider and denser M5 straps
(0.216 um at a 1.944 um pitch) brought it to 0.69% on VDD and 0.78% on VSS,
within the lane's 1% share. Hold and the shift mode were not timed in this
run.
