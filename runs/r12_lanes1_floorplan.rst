r12: first floorplans of the one-lane derivative
================================================

``vieques_iommu_lanes1`` went from its first synthesis to a routed layout
with the floorplan of *Vieques-IOMMU floorplan*, section "One-lane
derivative", as reviewed (design review L1 to L10), and then through nine
more trials judged at global routing. Each trial ran ``make lanes1-route``
(synthesis of release 1.3's RTL at ``LANES = 1``, floorplan, placement,
clock tree, global and detailed routing) in about two minutes on six
threads, at the planned outline of 272.16 by 136.08 um. Slack is the
flow's own at global routing, at SS, before extraction; overflow is the
global router's count of overflowing gcell edges in its final congestion
report (for trials a to h the same as its last iteration's count).
Release 1.1's, 1.2's and 1.3's layouts were rebuilt after the shared flow
files changed and kept r10's DEF checksums (``978a1b38...``,
``c55da76f...``, ``6b80918b...``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (layer, place)
     - setup (ps)
     - hold misses
   * - a
     - the reviewed plan: context banks at the outer edges of spine 2 in
       tier C
     - 68 (M6, over context bank 0, x 90 to 110 um, y 0 to 45 um)
     - +7.6
     - 0
   * - b
     - context banks up to tier B of spine 2, descriptor banks 0 and 1 to
       spine 5
     - 41 (M6, across spine 3's west column)
     - -57.3
     - 0
   * - c
     - context banks in tier C of spine 4, east of the search spine
     - 25 (M6, over spine 4's west column)
     - -38.5
     - 0
   * - d
     - every macro flipped (R180, MX), the search staggered as in the
       two-lane spine
     - 1,832 (M2 to M6 along the core's top edge)
     - +0.3
     - 0
   * - c'
     - trial c at a placement density of 0.40
     - 409
     - -54.5
     - 0
   * - e
     - c, with the clock copies of far SRAM clock pins beside their leaf
     - 25
     - +8.6
     - 0
   * - f
     - e, with descriptor banks 2 and 3 moved to tier B of spine 5
     - 22 (M6, across spine 3's west column at y 40 and 90 to 100 um)
     - +1.9
     - 0
   * - g
     - f, with levels 5 to 7 from the core's bottom edge and a 3.55 um gap
       in spine 3's west column between levels 7 and 8
     - 3 (M6, at the pin edges of descriptor bank 0 and level 10 bank 2)
     - +2.6
     - 0
   * - h
     - g, with channels of 10.854 um (201 sites) instead of 9.882 um
     - 5
     - +2.4
     - 0
   * - i
     - g, with M6 keeping 15% of its tracks in reserve for global routing
       instead of the platform's 25%
     - 0 (the last iteration's line reads 1)
     - +1.0
     - 0

Causes
------

Trial a. The reviewed plan put context bank 0 at x 96.7 to 105.1 um and
y 6.9 to 48.9 um, right between the west half of the south band and the
lane's input register. Over a macro only M6 runs east and west, and the
130 bits of request slot 0, the fault channel's and slot 0's response wires
all cross there. The overflow sat on those gcells alone::

  14 x100 y10, 9 x90 y30, 9 x90 y10, 9 x100 y20, 8 x90 y20, 8 x100 y30

Trials b and c took the banks out of that band. In b the key and tree
logic then crowded spine 3 from the west, and the worst path ran from level
10 bank 0 into the best-index register. In c the banks stand in spine 4's
south band, east of the search spine, where the key and the flip-flop tree
levels feed level 5's address pins in spine 3's channel directly, and only
the 128-bit request word and the responses cross the search spine. The
pipeline has a cycle for each of those wires (E0 to E1 and E2 to E3).

The worst path of trial c, level 10 bank 0 into ``best_take``, lost 128 ps
to the clock alone: the macro was clocked at 445.6 ps and the register at
317.8 ps. The level-10 and descriptor banks face north (MY, R0), so their
clock pins lie at the core's top edge. ``flow/post_cts.tcl`` hangs each
SRAM on a copy of its nearest leaf buffer, placed beside the pin and fed
from the leaf's input net, and the nearest leaf stood about 60 um away::

  clkbuf_6_7__f_core_clk/Y  16 sinks  81.16 fF  slew 99.91     338.69
  u_level10_bank0.u_macro_clock/A      slew 160.13   +45.60    384.28
  u_level10_bank0.u_macro_clock/Y (BUFx4)            +89.75    474.03

Trial d turned every macro back to the two-lane block's flips, so that
clock and address pins face down, but then every tier-A bank's read data
and the level-10 compare sit at the core's top edge, where no row is, and
routing failed there. Trial e keeps the north-facing banks and, for an SRAM
clock pin more than 30 um from its leaf, places a BUFx12f copy beside the
leaf instead (``SRAM_CLOCK_COPY_REACH`` and ``SRAM_CLOCK_COPY_CELL`` in
``lanes1/flow/config.mk``; the two-lane block does not set them and its
tree is unchanged). Setup went from -38.5 to +8.6 ps.

In trial e the rest of the overflow lay over spine 4's west column, where
descriptor bank 2 stood above context bank 0 between the search spine and
the context channel. Trial f moved descriptor banks 2 and 3 to the free
slots of spine 5, and the overflow moved to spine 3's west column, which
was a wall of macros from 5.3 to 133.9 um. Trial g stands levels 5 to 7 on
the core's bottom edge, so that the core's 3.1 um to spare opens a gap
between levels 7 and 8 for wires on M2 to M5, the only one across the
search spine. The step from level 7 to level 8 grows from 8 to 11 um.

A lower placement density (c') spread the logic into the channels and
made both figures worse. The three edges left in trial g lie where a
macro's pin edge meets the channel, each short by one M6 track::

  capacity:6 usage:7  (112.86, 88.92) - (113.43, 89.49)   descriptor bank 0, pin edge
  capacity:6 usage:7  (198.93, 99.18) - (200.07, 99.75)   level 10 bank 2, pin edge

Wider channels (h) did not help. Every layer but M6 stays at 10 to 31% of
its tracks, and M6 is the only layer that runs east and west over the
macro columns, so trial i keeps less of M6 in reserve in global routing
(``lanes1/flow/fastroute.tcl``, 0.15 against the platform's 0.25 on every
layer). Global routing then ends with no overflow, and detailed routing
still ends with no violation.

Trial i
-------

Trial i is the committed floorplan (``lanes1/flow/macro_placement.tcl``
and ``lanes1/flow/fastroute.tcl``). Its routed layout, from ``make
lanes1-flow`` (DEF SHA-256 ``d57783ce...295b67ece``; trial g's was
``2c35ce04...5ba92242d``, the same in two runs from its files):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization of the core by cells, taps and macros
     - 61.9% (8,436 um2 of cells and taps, 13,403 um2 of macros)
   * - standard-cell instances without taps, fill and decap
     - 47,125 (planned 49,000, estimated 48,200)
   * - global routing (``tools/check_overflow.py`` on its log)
     - 4 calls, no overflow after any
   * - detailed routing
     - 0 violations
   * - the ECO stage's setup and hold at SS and FF (its own extraction)
     - +4.5 ps, +6.3 ps (108 cells new or resized, 206 nets routed again)
   * - the derivative's floorplan and scan check
     - 18 of 18 (16 chains, 843 ``hclk`` flops and 832 or 833 for each
       ``core_clk`` chain, every macro pin on an M4 track, ``core_clk`` at
       the die's middle)
   * - search steps (``scripts/macro_steps.py`` on the routed DEF)
     - 25, 17, 11, 12 and 10, 61, 51, 51 and 61 um

The outline was planned at 62% from the synthesized area; the routed area
gives 61.9%, and 62% of it lands on the same grid outline, so the outline
stays.

.. image:: r12_lanes1_layout.png
   :alt: Routed layout of vieques_iommu_lanes1, trial g (trial i looks the same)

Lane green, range cache cyan, fault router magenta, table port and token
FIFO blue, write engine red, macros hatched.

The derivative's rules of ``scripts/check_floorplan.tcl`` were seen to fail
on bad inputs: on a copy of trial g's placed DEF with level 5 raised by
0.024 um and ``core_clk`` moved to 60 um, ``FAIL macro_pins: 3063 macro
signal pins, 138 off the M4 tracks`` and ``FAIL west_end: core_clk at
60.000 um, the middle of the die at 68.040 um``. On trial a's placement the
orientation rule failed on the fault router's queue pointers, which face
26.6 um of rows and then a bank's back; the rule for open rows was then set
to a channel's width (9.8 um) in front of the pin edge.

Sign-off's timing
-----------------

``signoff run signoff/vieques_iommu_lanes1.toml --only slack,electrical``
with sign-off's own extraction passed both groups on trial g's routed
layout (setup +10.4 ps, hold +1.7 ps) and on trial i's (``SIGNOFF
PARTIAL``, since the other checks were left out)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed, 119 s
  figures: period_ns=0.6896 setup_slack_ns=0.011181 hold_slack_ns=0.00176

On both the worst setup path is the step from level 7 into level 8 (+11.2 ps
at SS on trial i), which crosses the new gap in spine 3's west column, and
the worst hold end a request input of slot 0 into the lane's input register
(``req_data[39]`` at +1.8 ps at FF on trial i, ``req_data[76]`` on g). The plan's +10 ps at the request inputs
(*Vieques-IOMMU specification*, section "One-lane derivative") is not met;
the two-lane block ends at +2.3 ps there.

Not done
--------

The request inputs' hold margin is short of the plan. No full sign-off, no hand-off views, no own
checks beyond the floorplan and scan check, no CI step for the derivative's
layout and no equivalence proof of its routed netlist have been run. The
trials are single runs at one seed and six threads each.
