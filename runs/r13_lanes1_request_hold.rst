r13: request-input hold and the M6 reserve of the one-lane derivative
=====================================================================

Trial i of run r12 routed ``vieques_iommu_lanes1`` with no overflow and met
timing, but with +1.8 ps of hold at FF on a slot 0 request input, where the
specification planned +10 ps by placement, and with only 15% of M6 kept in
reserve in global routing. This run read the request paths, changed the
clock branch of the lane's input register, and measured M6 on the routed
layout. Every figure below comes from ``make lanes1-flow`` at commit
``e080ed2`` (DEF SHA-256 ``df83efc0...``) against trial i (``d57783ce...``),
timed by ``signoff run --only slack,electrical,clocks`` and by
``scripts/slot_timing.tcl`` on sign-off's database and parasitics.

Request-input hold
------------------

The worst hold path at FF ran from ``req_data[39]`` through its port buffer
(a delay cell, ``HB2xp67``, 21.8 ps) and the grant mux (``AO332x1``,
20.8 ps) into ``u_lane0.u_input.word[39]``, with almost no wire. Three
things made it short, and none of them was the wire that the plan relied
on::

  0.1924   input external delay (reference register, early clock)
  0.2362   data arrival
  0.2214   capture clock (late), word[39] behind the input register's gate
  0.0080   uncertainty
  0.0051   library hold time
  0.0018   slack

- The port budget counts from a reference register's clock pin, and a
  reference pin earns no credit for the clock path that launch and capture
  share. The early derate on the reference's 192 ps and the late derate on
  the capture's 221 ps take about 20 ps at FF. The specification's formula
  for the hold slack left this out.
- ``word[39]``'s flop sat 7 ps after the block's mean arrival (the input
  register's 140 flops as a whole within 1 ps of it). Their clock gate hangs
  on a leaf six buffers down the tree, one deeper than the reference
  register's, and two more buffers follow it.
- Placement put the input register at x = 30 to 60 um, over slot 0's own
  pins (x = 23 to 42 um), and not between the two request groups as the
  floorplan expected. Slot 0's bits reached it with 0 to 30 um of wire,
  slot 1's with 45 um or more. Slot 0 is the harder slot for that reason.
  The hold repair had already made 99 of slot 0's port buffers delay cells.

The fix is in the clock branch. ``flow/post_cts.tcl`` now moves each clock
gate named in ``EARLY_CLOCK_GATES`` from its leaf buffer's output to that
buffer's input, ahead of the hold repair, and the derivative names the input
register's gate. Its 140 flops are then clocked 15 ps (FF) to 31 ps (SS)
ahead of the mean. How far they can go is bounded by sign-off's rule that a
port register stands within 5% of the period (34.5 ps) of the mean at every
corner: one buffer uses 32.5 ps of it at SS, so a second is not available.
A finer step (a buffer between the higher net and the gate) was not tried.

.. list-table:: Worst slack from each slot's 99 ports (ps)
   :header-rows: 1

   * - slot, corner
     - setup, trial i
     - setup, r13
     - hold, trial i
     - hold, r13
   * - slot 0, FF
     - +263.3
     - +246.7
     - +1.8 (``req_data[39]``)
     - +9.4 (``req_data[92]``)
   * - slot 1, FF
     - +235.6
     - +244.3
     - +10.5 (``req_data[144]``)
     - +21.5 (``req_valid[1]``)
   * - slot 0, SS
     - +137.2
     - +103.5
     - +27.2
     - +39.0
   * - slot 1, SS
     - +93.8
     - +110.4
     - +34.4
     - +59.8

.. list-table:: Block figures
   :header-rows: 1

   * - figure
     - trial i
     - r13
   * - input register flops, clock arrival against the mean (FF / SS)
     - -1.0 / -5.3 ps
     - -15.1 / -30.7 ps
   * - port registers, largest distance from the mean at SS (limit 34.5)
     - 10.6 ps
     - 32.5 ps (``word[80]``)
   * - setup / hold, sign-off's worst
     - +11.2 / +1.8 ps
     - +17.2 / +2.9 ps
   * - hold cells placed by the repair
     - 500
     - 619
   * - standard-cell instances without taps, fill and decap
     - 47,125
     - 47,317

Slot 0 now ends at +9.4 ps at FF, against +10 planned. Its nearest bit,
``req_data[92]``, runs 35.1 ps from pin to register (port buffer 17.7 ps,
grant mux 16.6 ps), and the capture clock stands 20.4 ps after the reference
at FF, all of it derate. A further step would need the input register
placed between the groups, as the floorplan planned, which this run did not
try. The specification now gives +9 ps as the derivative's margin and the
reason. The gate move cost 119 hold cells on the paths that the input
register launches, which now start earlier, and it gained 6 ps of setup.

M6 in reserve
-------------

Trial i ended global routing with no overflow by keeping 15% of M6 in
reserve instead of the platform's 25%. The margin given away was measured
on the routed layout of r13 with ``scripts/layer_use.py``, which takes
every M6 wire of the DEF, per track, over each macro and in windows around
the two edges that overflowed in trial g. Percentages are of each track's
length inside the region; a full track has less than 10% of its length free.

.. list-table:: M6 use on the routed layout
   :header-rows: 1

   * - region
     - tracks
     - signal
     - power
     - full tracks
   * - over the 23 macros
     - 13,189
     - 31.6%
     - 0.1%
     - 3,676
   * - busiest macro (level 7)
     - 338
     - 63.9%
     - 0.0%
     - 194
   * - descriptor bank 0's pin edge, 4.6 x 4.6 um
     - 72
     - 53.9%
     - 1.4%
     - 23
   * - level 10 bank 2's pin edge, 5.1 x 4.6 um
     - 71
     - 54.2%
     - 0.0%
     - 19
   * - whole core
     - 2,059
     - 23.4%
     - 0.1%
     - 3

At the two pin edges, 54% of M6's length is used and about a third of the
tracks are full, so the detailed router had the room that global routing
counted there. Over the macros as a whole M6 is a third used. Detailed
routing converged in the usual way, with no iteration stalled:

.. list-table:: Detailed routing violations by iteration (r13)
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 9
   * - violations
     - 3,190
     - 658
     - 224
     - 128
     - 67
     - 0

The floorplan keeps 15% of M6 in reserve. The three edges of trial g stand
where a macro's pin edge meets a channel; moving those macros was not tried.

Checks
------

``scripts/slot_timing.tcl`` fails where a slot reaches no constrained path
or no input register is found. ``scripts/layer_use.py`` was seen failing on
a DEF cut short ("no macros placed"), on a layer without tracks ("no units
or no M9 tracks") and on a DEF whose M6 wires were renamed ("no signal wires
on M6"). The two-lane layout was rebuilt after the change to
``flow/post_cts.tcl`` and kept DEF ``978a1b38...``. The global-route
overflow check passed on all four calls (0, 0, 0, 0).
