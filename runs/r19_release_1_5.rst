r19: release 1.5, both blocks laid out again and judged by sign-off
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``7b44803`` beside the locked limits, with nothing else on the machine but
one testbench build of 4 jobs. It rebuilt the sources, both layouts and both
hand-offs from scratch. The DEFs have the checksums of the working tree's
layouts, from which the committed views were made: ``528adcca...`` for
``vieques_iommu`` and ``4c5648c7...`` for ``vieques_iommu_lanes1``. The two
sign-offs ran one after the other with 14 jobs, and the figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - block
     - verdict
     - time, peak memory
     - not passed
   * - ``vieques_iommu``
     - ``SIGNOFF FAIL``, 28 passed
     - 2,169 s, 30,494 MB
     - ``faults`` (2 of 12 items), ``ir`` open (listed)
   * - ``vieques_iommu_lanes1``
     - ``SIGNOFF OPEN``, 28 passed
     - 950 s, 22,328 MB
     - ``ir`` open (listed)

The machine's memory in use peaked at 31,503 MB, with at least 16,824 MB
free. Not applicable on both: ``frozen`` (nothing frozen), ``antenna`` (the
kit has none), ``levels`` (no hardened block) and ``record`` (figures
written, not compared); on the derivative also ``faults`` (it plants none).

Static drop
-----------

::

  fail drop/VDD: 14.465 % (at most 3), 101 mV at u_lane0.u_level8.u_macro (80.768, 72.312)
  fail drop/VSS: 12.77 % (at most 3), 89.4 mV at u_lane0.u_level8.u_macro (80.768, 72.696)
  note: static, with ideal supplies: VDD at the 112 points of power.sources; VSS at the 113 points of power.sources

and 9.84% (68.9 mV, fault buffer) and 10.68% (74.8 mV, descriptor bank 1)
for the derivative, at 268.3 mW and 144.0 mW on the workload at TT. Both
are the misses that ``signoff/pending`` lists, with r17's figures.

The two faults
--------------

Two of the two-lane configuration's planted faults failed, both because of
release 1.5's changes and not because a check missed its fault:

- ``own_overflow``: ``the command fails without the fault``. The new layout
  leaves 3 M6 gcell edges one track over the global router's adjusted
  capacity after every global_route call (with free tracks in the reserve;
  detailed routing clears them with no violation), so ``make
  check-overflow`` failed on the clean copy. The count is now listed in
  ``signoff/pending`` (``global_route_overflow 3``), and the derivative's
  check has a key of its own, since it leaves none (commit ``d75820f``).
- ``own_xcheck``: ``the command exited with 0 and did not print 'ahb_resp
  x'``. The fault patches ``rtl/``, but the four-state check reads the
  release 1.5 sources under ``build/src``, so the fault never reached it.
  The fault's command now runs ``make sources`` first; on a copy with the
  fault the check then prints ``ahb_resp x`` (commit ``d75820f``).

With both mended, ``signoff run signoff/vieques_iommu.toml --only faults`` on commit ``d75820f``, on the same build, gave ``PASS faults 12 of 12 items passed`` (700 s).

Timing and the rest
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vieques_iommu``
     - ``vieques_iommu_lanes1``
   * - setup, ``func`` at SS
     - +3.9 ps, level 10 bank 3 of lane 1 to its descriptor select
     - +12.8 ps, level 9 bank 0 to level 10
   * - hold, worst (FF)
     - +4.4 ps, a scan path from lane 0's completion queue to lane 1's
       fault records
     - +3.4 ps, lane 0's input index to a context bank's address
   * - port registers about their mean, ``core_clk`` at SS
     - 11.5 ps
     - 26.1 ps (the request inputs' register, clocked ahead)
   * - clock slew at register pins (TT)
     - 41.0 ps
     - 34.9 ps
   * - placed cells, cell area, utilization
     - 71,029, 12,487 um2, 61.2%
     - 47,772, 8,314 um2, 62.0%
   * - coverage (lines, branches), mutants (general, control)
     - 99.5%, 99.1%; 28 of 30, 15 of 20
     - 99.5%, 99.1%; 29 of 30, 15 of 20
   * - SLVT share of logic cells (own check)
     - 13.1%
     - 9.2%

Own checks and the rest of ``make signoff``
--------------------------------------------

After the sign-offs, on both layouts: the floorplan and scan rules (16 of
16 and 18 of 18), the SLVT share (13.07% and 9.21% of the logic cells, limit
35%), no shape above M7, the pin order, the scan shift of all 16 chains
(20,397 and 13,338 flops), the four-state check of the RTL and the routed
netlist, and the power sources against the supply pins all passed. The view
checks passed (abstract 0 differences, timing models within their bound,
GDS on M1 to M7). Both routed netlists were proved equal to the release 1.5
RTL (``Verdict: EQUIVALENT (exit 0)``), and ``make check-busy`` passed (BMC
to 120 steps, the late snapshot failing at step 99 as it should). make
exited 2, from the two-lane sign-off's verdict alone.

Function checks again
---------------------

Commit ``e903b02`` adds a check to ``+test=restart`` (drops counted before a
configure must be gone after it), so sign-off's function checks ran again
on the same build (``--only bench,coverage,mutants``, 4 jobs each): bench 16
of 16 items, coverage 99.5% and 99.1%, mutants 28 of 30 and 15 of 20 on the
two-lane block, 29 of 30 and 15 of 20 on the derivative, with the same
survivors as the release run. The drawn survivor of the drop clear changes
queue 13 alone, which the check on queue 5 does not reach
(``runs/r18_release_1_5_rtl.rst``).

Not done: the release bars (``--release``) were not applied, since the
open static drop fails them. Neither block is signed off.
