Layout runs
===========

Each row is a run of the whole flow on the full-size design, judged by the
sign-off command. Slack is the sign-off's, with extracted parasitics, at the
worst corner of either mode. Overflow is the global router's count of
overflowing gcell edges after its first full route, which detailed routing
then cleared, and DRC counts the router's violations and the KLayout deck's
markers beyond a stock block's. The trials of r5 and r7, which went no further than
the flow or a timing sign-off, are in their records. Area is the placed standard-cell area without taps, fill and
decap cells; the 43 macros add 25,722 um2. Each run that decided something
has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r1
     - 360 x 180
     - GDS, sign-off without function checks
     - +14.0
     - 0
     - -3.6
     - 12
     - 0
     - 13,624
     - ``r1_first_routed.rst``
   * - r2
     - 360 x 180
     - GDS, sign-off without coverage and mutants
     - +13.8
     - 0
     - +5.6
     - log not kept
     - 0
     - 13,001
     - ``r2_clean_netlist.rst``
   * - r3
     - 361.26 x 180.63
     - GDS, ECO, sign-off without mutants
     - +13.1
     - 0
     - +8.6
     - 49
     - 0
     - 13,098
     - ``r3_frozen_outline.rst``
   * - r4
     - 361.26 x 180.63
     - GDS, whole sign-off from a clean checkout: SIGNOFF PASS
     - +13.1
     - 0
     - +8.6
     - 49
     - 0
     - 13,098
     - ``r4_clean_signoff.rst``
   * - r5
     - 361.26 x 180.63
     - GDS, ECO, whole sign-off: every check passed but the committed views,
       which were copied from this run's hand-off after it
     - +6.7
     - 0
     - +5.9
     - 36
     - 0
     - 13,382
     - ``r5_routing_room.rst``, ``r5_paths.rst``
   * - r6
     - 361.26 x 180.63
     - release 1.0: GDS, ECO, whole sign-off with the release bars from a
       clean checkout of ``a03ab6c``: SIGNOFF PASS
     - +6.7
     - 0
     - +5.9
     - 36
     - 0
     - 13,382
     - ``r6_release.rst``
   * - r7
     - 361.26 x 180.63
     - GDS, ECO, sign-off of slack, clocks and electrical limits; the same
       layout as r8
     - +6.9
     - 0
     - +2.3
     - 0
     - 0
     - 12,540
     - ``r7_hold_and_router.rst``
   * - r8
     - 361.26 x 180.63
     - release 1.1: GDS, ECO, whole sign-off with the release bars, beside
       the locked limits, of ``548d4af``: SIGNOFF PASS
     - +6.9
     - 0
     - +2.3
     - 0
     - 0
     - 12,540
     - ``r8_release.rst``
   * - r9
     - 361.26 x 180.63
     - release 1.2: functional ECO ``stale_status`` on r8's routed database
       (194 cells added, 234 removed, none moved, 632 nets rerouted), whole
       sign-off of both layouts with the release bars, beside the locked
       limits, of ``f910dc2``: SIGNOFF PASS on both
     - +6.8
     - 0
     - +2.5
     - 0 (release 1.1's global route)
     - 0
     - 12,539
     - ``r9_stale_status.rst``
   * - r10
     - 361.26 x 180.63
     - release 1.3: metal-only ECO ``keep_snapshot`` on r9's routed database
       (7 pins moved, 4 nets rerouted with every other net held, no cell
       changed), whole sign-off of all three layouts with the release bars,
       beside the locked limits, of ``4975558``: SIGNOFF PASS on all three
       (the third run again by itself after the out-of-memory killer stopped
       it)
     - +6.8
     - 0
     - +2.4
     - 0 (release 1.1's global route)
     - 0
     - 12,539
     - ``r10_keep_snapshot.rst``
   * - r11
     - 361.26 x 180.63
     - release 1.3 again, from a clean clone of ``2dbf758``: each sign-off
       measured alone (peaks 24 to 30 GB), then one ``make signoff`` with
       the release bars, the three sign-offs one after another with 14
       jobs: SIGNOFF PASS on all three, exit 0, at least 17.7 GB free
       throughout; the layouts are r8's, r9's and r10's
     - +6.8
     - 0
     - +2.4
     - 0 (release 1.1's global route)
     - 0
     - 12,539
     - ``r11_signoff_schedule.rst``
   * - r12
     - 272.16 x 136.08
     - one-lane derivative ``vieques_iommu_lanes1``: nine floorplan trials
       judged at global routing, trial i routed to GDS, sign-off's slack and
       electrical checks only (not a release)
     - +11.2
     - 0
     - +1.8
     - 0
     - 0
     - 8,437 (with taps; 23 macros add 13,403)
     - ``r12_lanes1_floorplan.rst``
   * - r13
     - 272.16 x 136.08
     - one-lane derivative: request paths read by slot, the input
       register's clock gate one buffer up the tree (slot 0 hold +1.8 to
       +9.4 ps at FF), M6 track use measured; slack, electrical and clock
       checks only
     - +17.2
     - 0
     - +2.9
     - 0
     - 0
     - 8,280 (sign-off's cell area)
     - ``r13_lanes1_request_hold.rst``
   * - r14
     - 272.16 x 136.08
     - one-lane derivative: r12's trial i built again with the same DEF, the
       own checks on it and the proof of its routed netlist against its RTL
       (equivalent); sign-off not run again
     - +11.2
     - 0
     - +1.8
     - 0
     - 0
     - 8,437 (with taps; 23 macros add 13,403)
     - ``r14_lanes1_checks.rst``
   * - r15
     - 272.16 x 136.08
     - one-lane derivative: r13's layout, full sign-off with the outline
       goal and the committed views, figures recorded: SIGNOFF PASS
     - +17.2
     - 0
     - +2.9
     - 0
     - 0
     - 8,280 (sign-off's cell area)
     - ``r15_lanes1_signoff.rst``
   * - r16
     - 272.16 x 136.08
     - release 1.4: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       clone of ``0967ba2``, SIGNOFF PASS on the derivative and on release
       1.1's, 1.2's and 1.3's layouts, own and view checks on 1.3's and the
       derivative's layouts
     - +17.2
     - 0
     - +2.9
     - 0
     - 0
     - 8,280 (sign-off's cell area)
     - ``r16_release_1_4.rst``
   * - r17
     - 361.26 x 180.63
     - supply pins at the strap ends on the edges: four grids laid out and
       their static drop measured fed only at the pins (sign-off's ir
       check), on release 1.4's RTL; the two-lane grid in use read 14.5%
       and 12.8%, the derivative 9.9% and 10.7%
     - +1.5 (the flow's)
     -
     - +6.0 (the flow's)
     - 0
     - 0
     -
     - ``r17_supply_pins.rst``
   * - r18
     -
     - release 1.5 RTL and its tests: function checks only, no layout
     -
     -
     -
     -
     -
     -
     - ``r18_release_1_5_rtl.rst``
   * - r19
     - 361.26 x 180.63 and 272.16 x 136.08
     - release 1.5: ``make signoff SIGNOFF_ARGS=--record`` from a clean
       clone of ``7b44803``; SIGNOFF FAIL on the two-lane block (two
       planted faults broken by the release, mended in ``d75820f``) and
       SIGNOFF OPEN on the derivative, the static drop open on both
     - +3.9 (two lanes), +12.8 (one lane)
     - 0
     - +4.4, +3.4
     - 3 (two lanes, listed), 0
     - 0
     - 12,487 and 8,314 (sign-off's cell area)
     - ``r19_release_1_5.rst``
   * - r20
     - 361.26 x 180.63 and 272.16 x 136.08
     - release 1.5's layouts judged by sign-off's lock, timing and record
       checks with ``hresetn`` in the locked AHB-Lite port entry, on
       ``d66a284``; all passed with r19's figures
     - +3.9, +12.8
     -
     - +4.4, +3.4
     -
     -
     -
     - ``r20_hresetn_budget.rst``
   * - r21
     -
     - the one-lane bench's first-grant check after a core reset follows
       the interface's rule: function and gate-level checks only, no layout
     -
     -
     -
     -
     -
     -
     - ``r21_lanes1_first_grant.rst``
