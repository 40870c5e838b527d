r14: own checks and equivalence of the one-lane derivative
===========================================================

We ran the project's own checks and the equivalence proof on the routed
layout of ``vieques_iommu_lanes1``. The layout is r12's trial i, built again
by ``make lanes1-flow`` from the committed files with the same DEF
(SHA-256 ``d57783ce...295b67ece``). Until now the checks and the proof
assumed the top ``vieques_iommu`` and the two-lane flow settings. They now
take the top and the settings as make variables, and the scan and four-state
benches take the module under test from a macro. Every default is the
two-lane block's, so ``make checks`` and ``make equivalence`` run the same
commands as before.

Results
-------

``make lanes1-checks`` runs the six own checks with the derivative's flow
settings (``lanes1/flow/config.mk``) and sources (``build/lanes1/src``) and
writes its logs to ``build/lanes1/checks``. ``make lanes1-equivalence``
proves the routed netlist against the derivative's RTL in one step.

.. list-table::
   :header-rows: 1

   * - check
     - verdict on the derivative
   * - floorplan and scan targets
     - ``18 passed, 0 failed``
   * - SLVT share
     - ``SLVT share 6.76% of 47125 logic cells (limit 35%)``, ``PASS``
   * - shapes above M7
     - no shape on V7, M8, V8 or M9, 572,063 on M1 to M7, ``PASS``
   * - pin order
     - 670 signal pins (520 south, 150 west), ``0 differences``, ``PASS``
   * - scan shift
     - 13,334 scan flops, all on the 16 chains, ``shift: 16 passed, 0
       failed``, ``PASS``
   * - four-state check, RTL and routed netlist
     - ``X check of the rtl passed``, ``X check of the netlist passed``
       (3,071 ``core_clk`` edges, 859 ``hclk`` edges, 2,265 responses each)
   * - equivalence of the routed netlist with the RTL
     - proved equivalent (exit 0), with registers free and the 23 macros
       compared at their pins

The direct proof needed no help. The routed netlist was synthesized from
this RTL and changed only by the flow, so the checker matched its registers
at once. The two-step proof of ``make metal-equivalence`` is not needed
here.

Planted faults
--------------

Each check was run once on a copy of the layout or sources with one fault
(scripts in ``tests/faults``). The layout faults went through ``make
lanes1-checks`` with ``LAYOUT_RESULTS`` pointing at the copy, which ended
with ``Error 2`` each time while the other checks passed. The four-state
fault went through ``make check-xcheck`` with the derivative's variables,
and the equivalence faults through ``make run-equivalence`` with the
arguments of ``make lanes1-equivalence``.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - message
   * - ``req_valid[0]`` moved to the north edge
       (``own_pin_edge.py``)
     - floorplan
     - ``FAIL sides: ports on their edges; {req_valid[0] on the north
       side}`` and ``FAIL order: south pin 0 is req_ready[0], not
       req_valid[0]``
   * - the same
     - pin order
     - ``pin req_valid[0] is on the north edge``, ``4 differences``,
       ``FAIL``
   * - LVT cells swapped to SLVT (``own_slvt_share.py``)
     - SLVT share
     - ``SLVT share 40.00% of 47125 logic cells (limit 35%)``, ``FAIL``
   * - a 2 x 2 um box on M8 (``own_gds_m8.py``)
     - shapes above M7
     - ``M8  (layer 80)         1 shapes in 1 cells, such as
       vieques_iommu_lanes1``, ``FAIL``
   * - one scan input tied low (``own_scan_break.py``)
     - scan shift, trace
     - ``chain 13 ends after 213 flops at net _00375_, which reaches no scan
       input and no scan_out``, ``FAIL``
   * - one scan enable tied low (``own_scan_enable.py``)
     - scan shift, simulation
     - ``chain 13: FAIL, scan_out never shows the pattern shifted in``,
       ``shift: 15 passed, 1 failed``
   * - ``resp_q`` without its reset value
       (``own_xcheck_reset.patch`` on the derivative's sources)
     - four-state
     - ``ahb_readyout 1 ahb_resp x``, ``FAIL: X check of the rtl``
   * - the buffer of ``rsp_valid[0]`` turned into an inverter
       (``eq_port_inverted.py``)
     - equivalence
     - not equivalent, a difference at ``rsp_valid[0]`` (exit 1), after
       46 s
   * - one AND2x2 turned into an OR2x2 (``eq_gate_swap.py``)
     - equivalence
     - inconclusive, no relation found between the registers (exit 2),
       after 14 min 21 s

The scan-enable fault leaves every chain connected, so the trace passes and
only the shift simulation finds it. The gate swap inside the logic shows
that a real fault can end without a counterexample. The recipe fails on any
exit but 0, so it still fails the target. The checker's own lines are in
``tools/README.rst``.

Two-lane block
--------------

After these changes ``make flow`` rebuilt release 1.1's layout with DEF
SHA-256 ``978a1b38...``, and the ECO layouts kept ``c55da76f...`` and
``6b80918b...``. ``make checks`` passed with ``16 passed, 0 failed`` in the
floorplan check and its logs in ``build/checks`` and ``build/xcheck`` as
before. ``make equivalence``, ``make eco-equivalence`` and ``make
metal-equivalence`` (both steps) ended equivalent. The job files
written for the two-lane block are byte for byte those of the earlier
script.

Run times
---------

Wall-clock times on four cores, with the layout already built.

.. list-table::
   :header-rows: 1

   * - target
     - time
   * - ``make lanes1-checks``
     - 1 min 34 s (scan shift 77 s, floorplan 18 s, four-state 3 s, the
       rest 2 s)
   * - ``make lanes1-equivalence``
     - 10 s
   * - ``make lanes1-flow``, for comparison
     - 1 min 57 s

Not done
--------

The derivative's targets are not yet steps of ``.ci/run`` or of ``make
signoff``. No full sign-off and no hand-off views of the derivative have
been made. The four-state check covers the RTL and the routed netlist at
one power-up order of the resets, as for the two-lane block.
