r20: release 1.5 judged with ``hresetn`` in the AHB-Lite port budget
=====================================================================

The locked limits now name ``hresetn`` beside ``ahb_*`` in the AHB-Lite port
entry, in the limits of ``vieques_iommu``, ``vieques_iommu_lanes1`` and the
1.6 GHz speed grade (commit ``d66a284``). Before, sign-off's port budget
check held ``hresetn`` only to the 40% floor of every port (1.0 ns). The
functional constraints of both blocks already set 1.25 ns on it, so no RTL,
constraint or layout changed.

Both release 1.5 layouts in the build folder, whose DEF checksums are run
r19's (``528adcca...`` and ``4c5648c7...``), were judged on commit
``d66a284`` by sign-off's lock, timing and record checks, first against
``runs/signoff.csv`` and then again with ``--record``, each block with 7 jobs
and both side by side.

.. list-table::
   :header-rows: 1

   * - block
     - verdict
     - checks
     - time
   * - ``vieques_iommu``
     - ``SIGNOFF PARTIAL``, 10 passed
     - lock, corners, parasitics, slack, clocks, electrical, sdc (21 of 21),
       constrained, exceptions, record (8 of 8)
     - 862 s
   * - ``vieques_iommu_lanes1``
     - ``SIGNOFF PARTIAL``, 10 passed
     - the same
     - 551 s

::

  vieques_iommu:        period_ns=0.6896 setup_slack_ns=0.003924 hold_slack_ns=0.004387 timed_endpoints=88532
  vieques_iommu_lanes1: period_ns=0.6896 setup_slack_ns=0.012802 hold_slack_ns=0.003389 timed_endpoints=57388

In the timing runs' constraint audit, ``hresetn`` has ``set_input_delay``
1250 ps (max) and 0 (min) against ``hclk``, and the sdc check's input delay
items pass at all three corners in both modes. The record check found each
block's seven figures equal to the ones that run r19 wrote, so the second
run's ``--record`` (862 s and 551 s again, within 30 s) left
``runs/signoff.csv`` unchanged.

Not run: the function, logic, layout and deck checks, power, ir, goals and
faults, which the limits change does not reach. The static drop stays open
on both blocks as r19 gives it.
