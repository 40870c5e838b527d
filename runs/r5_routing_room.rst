r5: routing room in the south of the lanes
==========================================

r4 signed off, but its global route ended with 49 gcell edges over the
router's adjusted capacity, 40 of them on M6, which only detailed routing
cleared. An ECO on such a database starts with no room to spare. We read the
congestion map and the layout picture, changed the floorplan where they
pointed, and judged every change at global route with the flow at six
threads, which repeats exactly.

Cause
-----

The overflow of r4 sat in three narrow columns at x = 228, 236 and 263 um,
from the core's bottom to about 38 um, which are the back and pin edges of
lane 1's context banks (``congestion-5.rpt`` of the r4 run)::

  M6             1105107        350199           31.69%             1 /  0 / 40
  Total          6814360       1289550           18.92%             3 /  0 / 49
  [INFO GRT-9011] Tightest area (234.8, 9.1) (237.1, 11.4) um: 99% ...

The context banks stood with only 10.8 um of rows under them. Over a macro
only M6 runs east and west, so every wire from a lane's request channel to
its search spine or to the middle of the die either squeezed through those
rows or took M6 over the bank, where the M6 straps already held a twelfth
of the tracks. The request pins added to it. They were spread evenly over
the south edge, so the 98 request bits of a slot ran up to 80 um along the
edge before turning north into the lane (``runs/r5_congestion_before.png``).

The layout picture of the first trials showed a second cause. The fault
router's queue registers and their 64-way selects do not stay beside the
router's macros. They spread over the south of lane 0, and lane 0's own
logic moves into the middle of the die. Net by net, 84% of the M2 and M4
demand in the hot spot under lane 0's level 5 is the router's own wiring.

Trials
------

Each trial is the whole flow to GDS with one change against the row above
it, read at the first global route. Hold buffers are those that the repair
after the clock tree inserted.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers
     - overflow (edges)
     - verdict
   * - r4
     - the signed-off layout
     - 3,085
     - 49 (M6 40)
     - baseline
   * - a
     - request word taken on ``req_valid`` (old RTL), new constraints
     - 4,458
     - 45
     - same as r4
   * - b
     - request word taken on ready, token on ``tok_valid || rst``
     - 9,672
     - 245
     - the input registers drift off the pins
   * - e
     - a region that holds the router's registers in the centre strip
     - 5,853
     - 27,188
     - clock tree skew 103 ps, global route fails
   * - e2
     - the same region for global placement only
     - 4,240
     - 7,328
     - everything else jams at the region's top edge
   * - h
     - request word taken on ready (the committed RTL), request pins
       clustered under each lane's context channel
     - 9,430
     - 87
     - kept
   * - k1
     - context banks 10.8 um higher
     - 9,203
     - 36 (M6 8)
     - kept
   * - k2
     - context banks 21.6 um higher
     - 10,575
     - 34 (M6 4)
     - no gain over k1
   * - n1, n2
     - placement density held to 45% and 35% in the south of each lane
     - 12,242 and 8,328
     - 113 and 159
     - the crowding moves just above the held area
   * - p1
     - M6 straps at 21.6 um instead of 10.8 um
     - 9,575
     - 21 (M2 5, M4 13, M6 3)
     - static drop 4.0% on VDD and 3.8% on VSS, over the 3% limit;
       taken back
   * - q1, q2
     - padding on the router's cells, placement aiming at 90% of the
       routing capacity
     - 9,899 and 8,948
     - 45 and 21
     - no gain
   * - r1, r2
     - the router's macros 32.4 and 21.6 um higher
     - 10,506 and 9,364
     - 258 and 92
     - the router spreads further
   * - s
     - p1 with the old request RTL
     - 3,879
     - 18
     - the RTL is not the cause
   * - r5
     - k1 with hold repaired in the ECO stage
     - 9,203 and 122 in the ECO
     - 36 (M2 13, M4 15, M6 8)
     - signed off

Trial b also showed that the request word must stay at its pins. With the
word taken on ready, nothing in the timing pulls its 98 registers to the
south edge, and they were placed half a lane away. Clustering the pins under
the context channel (trial h) brought them back. Every trial with the new
request RTL inserts about 9,500 hold buffers against about 4,000 with the
old, most of them on scan links between clock-gate groups in the lanes. We
did not find the reason. Sign-off's hold slack is what counts, and it is in
the r5 row of the run table.

Fix
---

The layout of trial k1, with the ECO below, is r5:

- Each request slot's pins stand under its lane's context channel, 0.192 um
  apart, and the responses and fault channel fill the edge between them
  (``flow/pins.tcl``, *Vieques-IOMMU floorplan*, section Pins).
- The context banks stand 21.6 um above the core's bottom (``context_y`` in
  ``flow/macro_placement.tcl``).

Halving the M6 straps (trial p1) took M6 down to 3 edges, but sign-off's
static drop of that layout was 4.0% on VDD, at the fault router's queue
pointers, and 3.8% on VSS, at lane 1's level 5. The M6 straps are what feed
the macros' own grid, so they stay at 10.8 um.

The first sign-off of the k1 layout missed hold at FF by 9.5 ps on four
write-data pins of a descriptor bank. The ECO stage now repairs hold with a
5 ps margin after slew and capacitance (``flow/eco.tcl``), which took 122
delay cells on this layout.

.. list-table:: Global route of r4 and r5, overflowing gcell edges
   :header-rows: 1

   * - layer
     - r4
     - r5
   * - M2
     - 4
     - 13
   * - M4
     - 5
     - 15
   * - M6
     - 40
     - 8
   * - total
     - 49
     - 36

What is left
------------

36 edges remain, mostly in the fault router's M2 and M4 wiring over the south
of lane 0 (``runs/r5_congestion_after.png``; the picture counts the route
guides against the tracks and leaves out the router's own 25% reserve, so
its worst gcell reads 112% on M6). The three kinds of change that reach them
(a region for the router, a density limit on the area it takes, and moving
its macros) each made it worse, and the change that helped most broke the
static drop limit. The overflow stands in ``signoff/pending`` under
``global_route_overflow`` with its count, and ``make test-overflow`` holds CI
to it. Detailed routing clears it as before. A router that keeps its queue
state compact would need its selects restructured in the RTL, which is not
done.
