r8: release 1.1 from a clean checkout
=====================================

Release 1.1 is commit ``548d4af``. We cloned ``671ea25`` into an empty
folder beside the locked limits, and ``make signoff`` there rebuilt the
technology, synthesis and the whole flow to GDS with the ECO stage, and the
hand-off views. Its DEF is the same file as the working tree's build of r7.
Sign-off refuses ``--record`` in a release run, so the figures that the new
layout moved were renewed in a run of their own on the working tree and
committed as ``548d4af``, which changes ``runs/signoff.csv`` alone. We
checked that commit out in the same clone, where every stage of the build
was up to date by its content hash, and ran::

  make signoff SIGNOFF_ARGS=--release

which rebuilt the hand-off views, ran every sign-off check with the release
bars, and then the project's own checks and the checks of the views.

Result
------

Sign-off's verdict::

  SIGNOFF PASS vieques_iommu: 31 passed; not applicable: frozen, antenna, levels

Every check passed with the release bars, the lock among them: the bench,
coverage (99.5% of lines and 99.1% of branches) and mutants (28 of 30 and
16 of 20), gate-level simulation, equivalence, crossings, structure,
placement, macros, the grid, routing, DRC and LVS, parasitics, setup and
hold in both modes at every corner, electrical limits, clocks and port
skew, the SDC checks, power and static IR drop, the goals (the outline's
die area, and release 1.1's goals of 268.8 mW and 80,396 placed instances
among them), the 11 planted faults, the 18 recorded figures and the 6
committed views.

Sign-off's figures of the run, from its last lines::

  bench_lookups_per_lane_kcycle=999.3 bench_hit_latency_cycles=6 bench_miss_latency_cycles=17
  synth_cells=57854 die_area_um2=65254 core_area_um2=62932 cell_area_um2=12540
  wire_length_um=7.7238e+05 power_mw=268.72 period_ns=0.6896 setup_slack_ns=0.006855
  hold_slack_ns=0.002323 timed_endpoints=88512 exceptions=14 excepted_endpoints=1444

Own checks and checks of the views
----------------------------------

``make checks`` and ``make check-views`` ran after sign-off on the same
layout and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - 16 passed, 0 failed (utilization 61.3%)
   * - SLVT share
     - 8.53% of 70,702 logic cells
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
     - passed; the models agree with the block within 0.69 ps at any port

Global routing of this layout ends with no overflowing gcell edge
(``make test-overflow``), and ``signoff/pending`` is empty.

What was not run
----------------

After the release run, the bench, setup and hold slack and power figures
of ``runs/signoff.csv`` were renewed from this layout in a run of their own
(``--only slack,power,bench --record``). ``timed_endpoints`` still holds
release 1.0's value, 89,680 against this run's 88,512, within the record
check's 2%. CI ran on ``671ea25``, not on ``548d4af``.
