r6: release 1.0 from a clean checkout
=====================================

Release 1.0 is commit ``a03ab6c``. We cloned it into an empty folder and
ran::

  make signoff SIGNOFF_ARGS=--release

which rebuilt the technology, synthesis and the whole flow to GDS with the
ECO stage, built the hand-off views, ran every sign-off check with the
release bars, and then the project's own checks and the checks of the views.
The layout is the r5 layout: the flow repeats exactly at its fixed thread
count, and the views that sign-off compared with the committed ones were
equal.

Result
------

Sign-off's verdict::

  SIGNOFF PASS vieques_iommu: 30 passed; not applicable: lock, frozen, antenna, levels

Every check passed with the release bars: the bench, coverage (99.5% of lines
and 99.1% of branches) and mutants (28 of 30 and 16 of 20), gate-level
simulation, equivalence, crossings, structure, placement, macros, the grid,
routing, DRC and LVS, parasitics, setup and hold in both modes at every
corner, electrical limits, clocks and port skew, the SDC checks, power and
static IR drop, the goals (the outline's die area among them), the 11
planted faults, the 18 recorded figures and the 6 committed views.

Sign-off's figures of the run, from its last lines::

  bench_lookups_per_lane_kcycle=999.3 bench_hit_latency_cycles=6 bench_miss_latency_cycles=17
  synth_cells=59740 die_area_um2=65254 core_area_um2=62932 cell_area_um2=13382
  wire_length_um=7.0296e+05 power_mw=268.86 period_ns=0.6896 setup_slack_ns=0.006704
  hold_slack_ns=0.005903 timed_endpoints=89680 exceptions=14 excepted_endpoints=1700

Own checks and checks of the views
----------------------------------

``make checks`` and ``make check-views`` ran after sign-off on the same
layout and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - 16 passed, 0 failed (utilization 62.6%)
   * - SLVT share
     - 6.81% of 80,397 logic cells
   * - layers above M7
     - no shape on M8, M9, V7 or V8
   * - pin order
     - 0 differences
   * - scan shift of all 16 chains
     - passed
   * - four-state check after reset
     - passed
   * - views: layers of the hand-off GDS, abstract read back, timing models
       against the routed block
     - passed; the models agree with the block within 0.97 ps at any port

What was not run
----------------

The clone stood outside the folder that holds the locked limits, so
sign-off's lock check had nothing to compare (N/A); the project's copy of
the limits was compared with the lock by ``signoff lock`` in the working
tree, and CI compares it on every landing. Global routing of this layout leaves 36 gcell edges over capacity, which
stands in ``signoff/pending`` (run record r5); sign-off does not judge it.
