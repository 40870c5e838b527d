r2: first sign-off on a legal netlist
=====================================

With the net names fixed and the hooks committed, the second run went through
the flow at 360 x 180 um and through every sign-off check but coverage and
mutants. 23 checks passed, among them slack in both modes at every corner,
equivalence with the RTL, gate-level simulation from random starts, DRC, LVS,
IR drop (1.94%) and clocks (port registers within 19 ps of their mean). Three
failed:

- ``structure``: 68 unread inputs, all unread by specification (reserved
  request bits 127:98 of each slot, ``ahb_burst``, ``ahb_prot`` and
  ``ahb_trans[0]``). They are now listed with that reason.
- ``crossings``: no crossing was listed yet. The entries now follow the
  check's drafts: the core reset into both domains, the Gray pointers and the
  snapshot toggles through synchronisers, and the FIFO words and the status
  snapshot as qualified data.
- ``electrical``: two hold buffers inserted after global routing drove the
  descriptor banks' shared write data across all eight banks, with 349 and
  328 ps of slew at SS against 320 ps. An ECO stage on the routed database
  now mends slew and capacitance and reroutes the nets it touches. On this
  database it changed 6 cells and rerouted 9 nets with no router violation.

The utilization measured here (39,031 um2 of cells, taps and macros, 62.5% of
the first core) sets the outline at RTL freeze, in r3.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - setup slack, SS
     - +14.0 ps
     - +13.8 ps
   * - hold slack (worst corner)
     - -3.6 ps
     - +5.6 ps
   * - placed cells
     - 82,652
     - 75,285
   * - utilization
     - 63.6%
     - 62.5%
   * - power (workload, TT)
     - not run
     - 269 mW
   * - IR drop
     - not run
     - 1.94%
