r15: first full sign-off of the one-lane derivative
===================================================

``signoff run signoff/vieques_iommu_lanes1.toml -j 14 --record`` ran on the
layout of r13 (commit ``e080ed2``'s flow, DEF SHA-256 ``df83efc0...``), with
the bench of ``86c620f`` (``+test=grant`` among the twelve runs), the
derivative's views committed in ``904dd02`` and the outline goal of the
locked limits. Nothing else ran on the machine. It gave::

  SIGNOFF PASS vieques_iommu_lanes1: 29 passed; not applicable: frozen,
  antenna, levels, faults, record

in 931 s, and wrote the derivative's 16 recorded figures into
``runs/signoff.csv`` (commit ``af468ff``). Not applicable: nothing is
frozen, the kit has no antenna rules, the block has no levels, the
configuration plants no faults of its own, and a recording run compares
nothing. An earlier run of the same checks with 8 jobs, while other work
shared the machine, had passed every check but ``record`` (28 passed, no
row yet in ``runs/signoff.csv``).

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, SS / TT / FF
     - +17.2 / +118.4 / +172.8 ps (level 7 read to level 8 address)
   * - hold, ``func``, SS / TT / FF
     - +12.3 / +7.7 / +2.9 ps (FF: input word to context bank 0's write
       data)
   * - setup, ``shift``, SS
     - +179.2 ps
   * - port registers against the mean, ``core_clk``, SS / TT / FF
     - 32.5 / 22.4 / 16.5 ps (limit 34.5), the input register
   * - clock slew at register pins, TT
     - 35.8 ps (limit 60)
   * - static IR drop, ideal supplies on the M7 pins
     - 2.58% VDD, 2.14% VSS (limit 3%)
   * - power on the workload (``test=workload``, seed 31, TT)
     - 144.02 mW, 133.37 mW of it in the macros
   * - die, core, utilization
     - 37,035.5 um2 (goal 37,030 to 37,040), 35,290.6 um2, 61.9%
   * - placed cells, cell area, wire length
     - 47,317, 8,279.9 um2, 531,187 um
   * - DRC, LVS, routing
     - 0 violations (the deck ran on 79 of 392 windows), 0 opens and
       shorts, 0 routing violations
   * - coverage, mutants
     - 99.47% lines, 99.10% branches; 29 of 30 and 16 of 20
   * - gate-level simulation
     - all twelve runs on the synthesized and the final netlist

Memory was sampled every 2 s over the whole process tree by
``scripts/mem_watch.py``: the run peaked at 22,758 MB at 137 s (the routing
check 6.1 GB, sign-off's own process 5.4 GB, two timing runs 1.6 GB each),
and the machine's use at 23,282 MB. ``make signoff`` plans the run at
26,000 MB, 3.2 GB above the measurement, because the two-lane runs moved by
up to 3.3 GB between runs (run r11). Any pair of runs then passes the
40,000 MB budget, so the derivative runs after the other three.

Not run here: the own checks, the view checks and the equivalence proof,
which ``make lanes1-checks``, ``make lanes1-check-views`` and ``make
lanes1-equivalence`` ran on the same layout in the same session (all pass:
18 of 18 floorplan rules, SLVT 5.37% of 47,317 logic cells, no shapes
above M7, pin order with 0 differences, 16 of 16 chains shifted, both
four-state runs clean, abstract with 0 differences, timing models within
0.98 ps at SS and 0.77 ps at FF, EQUIVALENT). The release run repeats all of
them from a clean clone.
