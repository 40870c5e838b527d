r3: frozen outline and the ECO stage
====================================

The third run is the first at the outline set at RTL freeze, 361.26 x 180.63
um, with the crossing and unread-input lists and the ECO stage in place. Every
sign-off check that was run passed (27 of them; mutants ran on their own and
passed after the bench was strengthened). The ECO found nothing left to mend
on this database::

  ECO: 0 cells new or resized, 0 nets to route again

The worst setup path moved from the flop tree levels to an input port
(``req_valid[1]`` to ``g_lane1.u_lane1.u_input.word[4]``), 13 ps inside the
275 ps budget. The SRAM step that the plan names as the main risk met with
more room than in r1. Hold at FF is worst into the descriptor banks' write
data, 8.6 ps, after the flow's delay cells and hold repair.

From the sign-off report::

  setup/func/SS   0.013134 ns (at least 0), req_valid[1] to g_lane1.u_lane1.u_input.word[4]$_DFF_P_/D
  hold/func/FF    0.008569 ns (at least 0), u_lane0.u_descriptor.best_data[63]$_DFF_P_/QN to u_lane0.u_descriptor_bank3.u_macro/wd_in[63]
  port_skew/func/SS/core_clk 0.022507 ns (at most 0.03448); 0 of 597 port registers over
  drop/VDD 1.958 % (at most 3), 13.7 mV at g_lane1.u_lane1.u_level6.u_macro
  drop/VSS 1.8837 % (at most 3), 13.2 mV at u_fault_router.u_fault_buffer_high.u_macro

Global routing ended with 49 gcell edges over capacity, 40 of them on M6,
which carries the power straps beside signals, and the tightest spot at 99%
of what detailed routing can fill near the fault router. Detailed routing
cleared them with no violation, so nothing was changed for this run, but M6
is the layer to watch if the design grows.

The project's own checks passed on the same layout: floorplan and scan
targets (16 of 16), SLVT share 10.6%, no shape on M8, M9, V7 or V8, the pin
order, the scan shift of all 16 chains and the four-state check.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r3
   * - die (um)
     - 360 x 180
     - 361.26 x 180.63
   * - utilization
     - 62.5%
     - 62.2%
   * - setup slack, SS
     - +13.8 ps
     - +13.1 ps
   * - hold slack (worst corner)
     - +5.6 ps
     - +8.6 ps
   * - slew misses
     - 2
     - 0
   * - IR drop, VDD
     - 1.94%
     - 1.96%
   * - power (workload, TT)
     - 269 mW
     - 268 mW
