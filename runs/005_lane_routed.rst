Lane: clock tree, routing and first whole sign-off run
======================================================

The lane went from its placed database through the clock tree, global and
detailed routing, fill and GDS with the flow of commit ``d82083f``, and the
whole sign-off run on it ended ``SIGNOFF OPEN`` with every check passing but
``record``, which needs a first recorded run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Setup FF (ps)
   * - clock tree
     - +31.8
     - +20.8
     - +7.2
     - +142.6
   * - global route, after repair
     - +22.7
     - +23.7
     - +10.0
     - +146.7
   * - detailed route, extracted
     - +28.9
     - +23.4
     - +9.5
     - +148.8
   * - sign-off
     - +34.0
     - +23.1
     - +8.8
     - +162.0

TNS is 0 in every row. The tree has 117 buffers, 201 ps of insertion at SS
and 14.2 ps of register skew at sign-off. The SRAM clock pins were taken off
the tree before it was built and each SRAM got its own BUFx12 beside the
nearest ungated leaf buffer, which puts the macros' clock pins 2.7 to 22.6 ps
from the registers' mean arrival. Hold repair added 612 buffers, mostly for
the 50 ps hold of the SRAM inputs and for scan paths in the shift mode. The
SLVT share is 13.9%.

Global routing left 2 gcell edges one track over the reduced capacity, both
with free real tracks; the tightest spot (108%) is the 1.76 um gap between the
coefficient banks and ``u_hist``. Detailed routing started from 1,382
violations and ended with none after five passes: 78,494 um of wire and
154,473 vias. The static drop at the workload's power (19.2 mW) is 0.27%,
against the lane's 1% share.

The first whole run failed ``rtl``, ``structure``, ``crossings``, ``equiv``,
``power``, ``ir``, ``parasitics`` and ``gatesim`` with one error:

.. code-block:: text

   ERROR: Cannot add cell `\clock_sram_u_coef_a_u_macro' because a signal
   with the same name was already created

The SRAM clock buffers and their nets had the same names. They are now
``clock_buffer_*`` and ``clock_net_*``. ``structure`` also failed on the base
revision's tied ``asym_*`` pins (8 constant outputs, 28 unread inputs), which
the final drop uses; they are listed under ``[[allow]]`` with that reason.

Hold at FF has 8.8 ps left. Flat timing at the top reads hold inside a block
a few ps worse than the block alone, so a larger hold margin in the lane is
the next step.
