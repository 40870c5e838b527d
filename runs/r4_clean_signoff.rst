r4: sign-off from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``d8e4604``, with an empty build folder: technology derivation, synthesis,
the whole layout flow with the ECO stage, the sign-off command with every
check, and the project's own checks. The layout came out identical to r3
(same slack, area, power and wire length), as the flow is pinned to a fixed
thread count. The verdict::

  SIGNOFF PASS vieques_iommu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks, as printed (the not applicable ones with their reasons: no frozen
start, no antenna rules in the kit, no committed views, no hardened block, no
project fault listed, and ``record`` wrote ``runs/signoff.csv`` in this run)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 51 s
  PASS  grid         7 of 7 items passed, 78 s
  PASS  crossings    7 of 7 items passed, 157 s
  PASS  equiv        6 of 6 items passed, 187 s
  PASS  rtl          6 of 6 items passed, 229 s
  PASS  bench        16 of 16 items passed, 235 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  parasitics   3 of 3 items passed, 269 s
  PASS  electrical   13 of 13 items passed, 269 s
  PASS  slack        36 of 36 items passed, 272 s
  PASS  corners      11 of 11 items passed, 272 s
  PASS  lvs          7 of 7 items passed, 294 s
  PASS  macros       15 of 15 items passed, 391 s
  PASS  routing      6 of 6 items passed, 744 s
  PASS  power        4 of 4 items passed, 961 s
  PASS  exceptions   3 of 3 items passed, 1016 s
  PASS  clocks       16 of 16 items passed, 1017 s
  PASS  constrained  19 of 19 items passed, 1017 s
  PASS  sdc          21 of 21 items passed, 1018 s
  PASS  ir           2 of 2 items passed, 1163 s
  PASS  gatesim      24 of 24 items passed, 1176 s
  PASS  drc          3 of 3 items passed, 1454 s
  PASS  mutants      2 of 2 items passed, 1545 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The own checks on the same layout, from ``make checks``::

  16 passed, 0 failed                      (floorplan and scan targets)
  SLVT share 10.60% of 76803 logic cells (limit 35%)
  M1 to M7 896599 shapes; M8, V7, V8, M9 none
  pin order: 0 differences
  shift: 16 passed, 0 failed               (scan shift simulation)
  X check passed                           (four-state, after reset)

Not run here: the ``LANES = 1`` bench, which CI runs (``make lanes1``), and
the equivalence proof of the routed netlist, which CI runs too.
