r1: first routed run
====================

The first run took the full-size netlist (59,741 synthesized cells, 43
macros) through the whole flow at the first outline of 360 x 180 um, with the
layout hooks still being written, and ran every sign-off check except the
function group on it.

Timing was already close. Setup at SS met by 14 ps, on the SRAM step from
level 8 into level 9 (``u_lane0.u_level8.u_macro/rd_out[37]`` to
``u_lane0.u_level9_bank0.u_macro/addr_in[0]``), and hold at FF missed on 8
endpoints by 3.6 ps at worst, into descriptor write data
(``u_lane0.u_descriptor_bank6.u_macro/wd_in[32]``). The router left no
violation, and DRC and LVS passed.

Most of the other checks could not run, because the final netlist was not
legal Verilog::

  ERROR: Failed to detect width for identifier
  \g_lane1.u_lane1.u_context_bank0.u_macro_addr_in[0]_hold!

Three hooks (the SRAM delay cells, the clock copies for the macros and the
scan-enable buffer tree) gave an inserted cell and its output net one name.
The scan shift simulation failed on the same netlist. The fix names each
such net ``<cell>_net``. The parasitics check also failed on 4,864 nets with
partial parasitics in this snapshot, and passed on the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
   * - setup slack, SS
     - +14.0 ps
   * - hold slack, FF
     - -3.6 ps (8 endpoints)
   * - placed cells (no taps, fill, decap)
     - 82,652
   * - utilization
     - 63.6%
   * - router violations
     - 0
