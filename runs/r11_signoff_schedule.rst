r11: make signoff within the machine's memory
=============================================

Release 1.3 (``4975558``, run r10) was not signed off by one run of ``make
signoff``. Its three sign-off runs started side by side with five jobs each,
and in the release run and once more on a quiet machine the kernel's
out-of-memory killer stopped one of them: memory in use reached 47,958 MB
of the machine's 48 GiB three minutes after they started. This run measures
each configuration's memory, sets the schedule from the figures and signs
off release 1.3 with one ``make signoff``. Nothing was changed in the RTL,
the constraints, the layout scripts, the limits or the testbench.

Measurement
-----------

``scripts/mem_watch.py`` samples, every 2 s, the machine's memory in use
(MemTotal less MemAvailable) and the resident memory of a command's whole
process tree, with its four largest processes and the sign-off check that
each works for. Each configuration was run alone, one after the other, on
the layouts already built (``make final eco-layout metal-layout
metal-synth`` and ``make handoff`` up to date), with 14 jobs. A first run
of release 1.1's layout with 7 jobs was stopped after four minutes, already
at 22.5 GB, since that ruled out two runs side by side with half the cores
each. The fourth to eleventh minutes of the ``keep_snapshot`` run shared
the machine with a 4-core testbench build.

.. list-table::
   :header-rows: 1

   * - configuration
     - peak of the process tree (MB)
     - machine in use at its peak (MB)
     - peak at (s)
     - wall time (s)
     - verdict
   * - ``vieques_iommu`` (release 1.1's layout)
     - 30,147
     - 31,311
     - 169
     - 1,155
     - SIGNOFF PASS, 30 passed
   * - ``vieques_iommu-stale_status``
     - 24,116
     - 25,248
     - 282
     - 1,100
     - SIGNOFF PASS, 30 passed
   * - ``vieques_iommu-keep_snapshot``
     - 26,710
     - 29,268
     - 408
     - 2,111
     - SIGNOFF PASS, 32 passed

Every run peaks in its first seven minutes. At the peak the sign-off
process itself holds 7.9 to 10.5 GB (it reads the routed DEF), the routing
check's OpenROAD 6.5 GB and each of the two setup timing audits 1.9 GB,
beside the bench build and the other checks that start together::

  408,28073,20254,26710,10471,10471:python3:main 6542:openroad.bin:routing 1856:openroad.bin:timing 1855:openroad.bin:timing

So the peaks of runs started together coincide, and any two of the three
add up to 50.8 GB or more, against the 40 GB that keep 8 GB free. Two runs
with half the cores each are ruled out as well: the first run with 7 jobs
held 22.5 GB at 183 s. The runs therefore go one after another, each with
14 jobs, one core left for make and the sampling. With five jobs each,
three side by side had taken about 60 minutes in r10.

Schedule
--------

``scripts/signoff_schedule.py`` starts the runs in the order given and
starts the next one only while the planned peaks of the runs still going
plus its own stay within the budget of 40,000 MB, so a fourth configuration
is one more entry in the Makefile's ``SIGNOFF_RUNS``, and one with a small
enough peak runs beside another. It writes each run's log to
``build/signoff_NAME.log`` and the samples to ``build/signoff_memory.csv``,
and fails if any run exits non-zero, is killed (the signal is named) or
prints no verdict line. Its own test (``make test-schedule``, in CI) runs
a stand-in for the sign-off command: a failed, killed or silent run and a
plan over the budget fail it, runs over the budget together start one after
the other and runs within it together, and ``--release`` must reach every
run. The test was seen to fail on a copy of the schedule that always exits
0 (three cases).

The first release run, of ``376c988``, showed why the last case is there:
make passed ``--args "--release"``, which the schedule read as an option of
its own, so it stopped before any run (``error: argument --args: expected
one argument``), and make signoff exited 1 after its other checks had
passed. ``2dbf758`` passes the value as ``--args=--release``.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``2dbf758``
beside the locked limits, with nothing else on the machine, run under
``mem_watch.py``, exited 0 after 5,409 s (90 minutes): about 10 minutes for
the flow, both ECOs and the hand-off, 68 for the three sign-offs, and 12 for
the own checks, the checks of the views, both equivalence proofs and ``make
check-busy``. The schedule printed::

  schedule: budget 40000 MB; wall 4102 s; machine in use peak 30496 MB, least free 17831 MB
  schedule: base: exit 0; 1126 s; tree peak 29759 MB (planned 30200); SIGNOFF PASS vieques_iommu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  schedule: stale_status: exit 0; 960 s; tree peak 27377 MB (planned 24200); SIGNOFF PASS vieques_iommu-stale_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
  schedule: keep_snapshot: exit 0; 2010 s; tree peak 24555 MB (planned 26800); SIGNOFF PASS vieques_iommu-keep_snapshot: 32 passed; not applicable: antenna, levels

Over the whole ``make signoff`` the machine's memory in use peaked at
30,643 MB (about 190 s into the first sign-off, the only one then going), and
at least 17,684 MB stayed free throughout, against the 8 GB asked for.
``stale_status`` peaked 3.3 GB above its measurement alone, so a run's peak
moves between runs. The planned peaks in the Makefile were raised
afterwards to the larger of the two figures of each run (27,400 MB for
``stale_status``); the schedule stays the same, since any two runs still
pass the budget.

The layouts are r10's, rebuilt from the committed files:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF SHA-256
     - setup (ps)
     - hold (ps)
     - power (mW)
   * - release 1.1 (r8)
     - ``978a1b38...48c662c8a``
     - +6.855
     - +2.323
     - 268.72
   * - release 1.2 (r9)
     - ``c55da76f...e543b49f6``
     - +6.763
     - +2.537
     - 268.73
   * - release 1.3 (r10)
     - ``6b80918b...e57333fe89``
     - +6.763
     - +2.391
     - 268.73

In the same run, on release 1.3's layout: the floorplan and scan checks 16
of 16, SLVT 8.54% of 70,662 logic cells, no shape on M8, M9, V7 or V8, the
pin order (670 rows, 0 differences), the scan shift of all 16 chains, the
four-state check of the patched RTL and of the routed netlist, the checks
of the views (the abstract read back with 0 differences, the four timing
models within 0.70 ps of the routed block at any port, the hand-off GDS on
M1 to M7), both ECOs' equivalence proofs (``EQUIVALENT``, the metal-only
ECO in its two steps) and ``make check-busy`` (bounded comparison passes to
120 steps, the late snapshot fails at step 99 as it should) all passed.

Not done
--------

The figures are samples every 2 s, so a peak shorter than that can be
missed, and a process tree's resident memory counts shared pages once for
each process, so it errs high. Wall times of the runs alone and in the
schedule differ by up to 140 s. The budget counts only the schedule's own
runs, so anything else on the machine, such as a CI run (``.ci/run``), comes
out of the 8 GB margin; CI was not run beside this release run.
