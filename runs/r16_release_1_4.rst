r16: release 1.4, the one-lane derivative signed off beside release 1.3
=======================================================================

``make signoff SIGNOFF_ARGS=--release`` ran on commit ``0967ba2`` in a clean
clone beside the locked limits, with nothing else on the machine, under
``scripts/mem_watch.py``. It rebuilt release 1.1's layout, ran both ECOs,
built the one-lane derivative's layout, both hand-offs, and signed off the
four configurations one after another with 14 jobs each. It then ran the own
checks and the view checks on release 1.3's layout and on the derivative's,
both ECOs' equivalence proofs, ``make check-busy``, and the derivative's
proof. make exited 0 after 8,303 s (2 h 18 min): about 20 minutes of
layouts and hand-offs, 98 minutes of sign-off and 20 minutes of checks.

.. list-table:: Sign-off runs, in the order of the schedule
   :header-rows: 1

   * - configuration
     - verdict
     - time
     - tree peak (planned)
   * - ``vieques_iommu`` (release 1.1's layout)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       levels
     - 1,284 s
     - 30,459 MB (30,200)
   * - ``vieques_iommu-stale_status`` (release 1.2)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - 1,182 s
     - 25,628 MB (27,400)
   * - ``vieques_iommu-keep_snapshot`` (release 1.3)
     - SIGNOFF PASS, 32 passed; not applicable: antenna, levels
     - 2,304 s
     - 24,328 MB (26,800)
   * - ``vieques_iommu_lanes1`` (release 1.4)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels,
       faults
     - 1,100 s
     - 22,041 MB (26,000)

Release 1.1's layout came out 259 MB above its planned peak, within the
8 GB that the 40,000 MB budget leaves free, and the runs did not overlap.
The machine's memory in use peaked at 31,043 MB, 19 minutes in, and at
least 17,284 MB stayed free throughout.

The four layouts were rebuilt exactly. Their DEF SHA-256 checksums are those
of runs r8, r9 and r10 for the two-lane block (``978a1b38...``,
``c55da76f...``, ``6b80918b...``) and of runs r13 and r15 for the derivative
(``df83efc0...``), so every figure of r15 holds for the derivative: setup
+17.2 ps, hold +2.9 ps, 32.5 ps of port-register spread at SS, IR drop
2.58% and 2.14%, 144.02 mW, and the recorded figures within 2% (the
``record`` check passed). The two-lane figures are those of r10 (setup
+6.855, +6.763 and +6.763 ps, hold +2.323, +2.537 and +2.391 ps).

.. list-table:: Checks after the sign-off runs
   :header-rows: 1

   * - check
     - release 1.3's layout
     - the derivative's layout
   * - floorplan and scan targets (own check)
     - 16 passed, 0 failed
     - 18 passed, 0 failed
   * - SLVT share of logic cells (limit 35%)
     - 8.54% of 70,662
     - 5.37% of 47,317
   * - shapes on V7, M8, V8, M9
     - none
     - none
   * - pin order against the placed pins
     - 0 differences
     - 0 differences
   * - scan shift simulation
     - 16 of 16 chains
     - 16 of 16 chains
   * - four-state check of the RTL and the routed netlist
     - passed, passed
     - passed, passed
   * - abstract against the layout, netlist and pin order
     - 0 differences
     - 0 differences
   * - timing models against the routed block, largest difference at a
       port (SS, FF; limit 2 ps)
     - 1.06 ps, 0.70 ps
     - 0.98 ps, 0.77 ps
   * - GDS of the hand-off, layers
     - M1 to M7 only
     - M1 to M7 only
   * - equivalence of the routed netlist with the RTL
     - both ECOs' proofs EQUIVALENT (the metal-only one in two steps)
     - EQUIVALENT, direct proof
   * - ``make check-busy``
     - bounded run of 120 steps passes; the late snapshot fails at step 99,
       as it should
     -

Nothing in this run was listed as pending, and ``signoff/pending`` is empty.
CI (``.ci/run``) ran on a clean clone of ``77252eb``, which differs from the
release only in records and documents, with an empty HOME, just before this
run: ``ci: 19 passed, 0 failed`` in 1,657 s (28 minutes), the derivative's
six steps among them (function checks 401 s, flow 136 s, early sign-off
98 s, overflow check, own checks 134 s, proof 9 s).
