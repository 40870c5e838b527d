Vieques-IOMMU floorplan
=======================

The block is a 2:1 rectangle with its long edge south. Lane 0 fills the west
half and lane 1 the east half as its mirror image, and each lane's search runs
north from the request registers at the south edge to the descriptor banks at
the north edge. The range cache, the fault router and the write engine sit in
the strip between the lanes. Every position below is worked out by the layout
scripts in ``flow/`` from the core outline and the macros they find by name,
so the same scripts serve the outline that is set at RTL freeze.

Outline
-------

The die is 361.26 by 180.63 um, set at RTL freeze so that the routed cells,
taps and macros fill 62% of the core. The core keeps 2.16 um (eight rows)
from each die edge, which gives 653 rows of 6,610 sites from (2.16, 2.16) to
(359.10, 178.47), 62,932 um2 in all.

The area behind that figure comes from the second routed run, on the frozen
RTL at the first outline of 360 by 180 um: 13,309 um2 of cells and taps and
25,722 um2 of macros, 39,031 um2 in all, which needs a core of 62,953 um2 at
62%. With the 2.16 um margins and the 2:1 die the outline above is the
nearest on the site and row grid. The cell area includes the hold buffers
that repair adds with the flow's hold margin of 15 ps at FF, and one delay
cell on each SRAM input that misses hold. The run at this outline (r3)
measured 62.2%.

Lanes and spines
----------------

A lane is four spines wide. A spine is a vertical channel with a column of
macros on each side, and every macro turns its pin edge (all pins are on M4,
on one edge) to the channel. The west column is flipped R180 and the east
column MX. Both flips put the address pins at the bottom of the macro and the
read data at the top, so a level's read data lands next to the address pins
of the level stacked above it and the search runs north through short steps.
(In R0 or MY the read data leaves at the bottom and the address enters at the
top, so each step north would cross a whole macro, about 60 um on a 256x64.)

The four spines of a lane take what the core width leaves after a strip of at
least 8.64 um between the two descriptor rows. Channel widths are whole sites.

.. list-table::
   :header-rows: 1

   * - size
     - um
   * - column (the width of a 256x64 or 128x64)
     - 16.72
   * - channel
     - 9.882
   * - spine pitch
     - 43.322
   * - lane (four spines)
     - 173.288
   * - strip between the descriptor rows
     - 9.068

The macro field is built down from the core top. Macros that are stacked in a
column stand 0.48 um (ten M4 tracks) apart, because a pin next to the corner
of an abutting macro cannot be reached without breaking the M4 spacing rules.
Back-to-back macros of neighbouring spines abut, since their backs carry no
pins.

.. list-table:: Lane 0 (lane 1 is its mirror, with R180 and MX swapped)
   :header-rows: 1

   * - macro
     - spine
     - column
     - bottom edge (um)
   * - descriptor banks 0 to 7
     - 0 to 3
     - west, east
     - 135.624
   * - level 10 banks 0, 1
     - 0
     - west, east
     - 93.144
   * - level 10 banks 2, 3
     - 2
     - west, east
     - 93.144
   * - level 9 bank 1
     - 1
     - east
     - 93.144
   * - level 9 bank 0
     - 1
     - west
     - 72.744
   * - level 8
     - 1
     - east
     - 50.664
   * - level 7
     - 1
     - west
     - 50.664
   * - level 6
     - 1
     - east
     - 28.584
   * - level 5
     - 1
     - west
     - 28.584
   * - context banks 0, 1
     - 2
     - west, east
     - 23.736

The context banks are half a column wide and stand at the outer edges of
their columns, so their channel is 26.6 um wide. It holds the request
registers and the key logic, with 21.6 um of rows under the macros for the
registers of the request pins and for the wires that cross the lane there.
Over a macro only M6 runs east and west, so these rows carry most of the
traffic between a lane's request channel, its search spine and the middle of
the die (run record r5). Spine 3 has only its two descriptor banks, and
the area below them joins the strip between the lanes, where the range cache
and the write engine are placed. Spine 0 is empty below level 10, and in lane
0 that area at the west edge takes the AHB-Lite slave and the token FIFO.

The fault router's buffer halves face each other across the centre line at
the south edge (bottom edge 12.936 um), and the queue pointers stand on the
low half (35.016 um).

Search steps
~~~~~~~~~~~~

Each SRAM level has one cycle from its read data to the next level's address
bit, with about 40 ps (60 um) of it for wire, and 95 um into the four level-10
banks. The table gives the distance from the middle of a level's read data
pins to the next level's address pins in lane 0, along the channel and across
it.

.. list-table::
   :header-rows: 1

   * - step
     - um
   * - level 5 to level 6
     - 25
   * - level 6 to level 7
     - 17
   * - level 7 to level 8
     - 24
   * - level 8 to level 9 (banks 0, 1)
     - 18, 13
   * - level 9 to level 10 (banks 0 to 3)
     - 52 to 62

Level 9's compare sits in the channel of spine 1, between its two banks, and
the four level-10 banks face the channels on either side. The best index goes
from there to the descriptor banks, whose address pins face south, in a cycle
of its own.

Keep-outs
~~~~~~~~~

The placement rows are cut 2 um from every macro (the flow's row halo), so no
cell comes nearer to a pin edge than that, and the channels keep 5.9 um of
rows. The core grid stays 0.5 um away from the macros, whose own grid covers
them.

Pins
----

All pins are on the south and west edges, in the order of the tables in
``flow/pins.tcl``, which follow *Vieques-IOMMU interface*. The order is also
written to ``pin_order.csv`` in the flow's results, with each pin's edge,
layer and position.

Each request slot's 130 pins stand together under its lane's context
channel, where the request registers are placed, so that the request bits
run straight north into the lane instead of along the edge. The centre of a
context channel is the middle of the lane's third spine (111.08 um in lane 0,
250.18 um in lane 1), and the request pins are 0.192 um apart around it. The
responses and the fault write channel fill the edge between the two request
groups, 2 um clear of each, at 0.408 um, which puts the fault channel under
the fault router. Pins alternate between M3 and M5, and each pin is moved to
the nearest free track of its layer. The positions below are those of the
flow's ``pin_order.csv``.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - group
     - pins
     - from x (um)
     - to x (um)
   * - request slot 0 (``req_valid[0]``, ``req_ready[0]``, ``req_data[127:0]``)
     - 130
     - 98.61
     - 123.37
   * - response slot 0 (``rsp_valid[0]``, ``rsp_data[31:0]``)
     - 33
     - 127.81
     - 140.84
   * - fault write channel (``flt_valid``, ``flt_ready``, ``flt_data``)
     - 194
     - 141.28
     - 220.01
   * - response slot 1
     - 33
     - 220.43
     - 233.48
   * - request slot 1
     - 130
     - 237.86
     - 262.62

Every bus runs LSB west. The 150 west pins run from 2 um above the core's
bottom to the middle of the die (4.14 to 90 um, 0.576 um apart) on M4 and M6
by turns: ``scan_en``, ``scan_in``, ``scan_out``, ``hresetn``, the AHB-Lite
inputs, ``hclk``, the AHB-Lite outputs, ``core_rst_n`` and ``core_clk``. The
west pins stay below the macro columns that stand on the core's west edge,
and ``core_clk`` enters at the middle of the die, where its trunk starts.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - share of the tracks
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     -
   * - M5
     - straps
     - 0.12
     - 2.7
     - 21%
   * - M6
     - straps, with supply pins at their east and west ends
     - 0.288
     - 10.8
     - 8%
   * - M7
     - top straps, with supply pins at their north and south ends
     - 0.544
     - 8.1
     - 18%
   * - M5 over macros
     - straps across the M4 supply bars
     - 0.12
     - 4.32
     -

A strap blocks the tracks whose wires would come within the wide-metal
spacing (72 nm) of it: six M5 tracks for a 0.12 um strap, seven M6 tracks for
0.288 um and eleven M7 tracks for 0.544 um. The VDD and VSS straps of a layer
alternate at half their pitch. The M6 to M7 vias are cut at a pitch of 78 nm,
because the kit's rules want 45 nm between V6 cuts and the grid generator
would place them 34 nm apart.

The product has no layer above M7, so the chip can join the block's supplies
only at its edges. The M7 straps run from the die's south edge to its north
edge, and the M6 straps on to its east edge, and to its west edge above the
field of signal pins there. Each strap end, from the die edge to the core
edge, is a supply pin: 88 on M7 and 24 on M6 for ``VDD``, 88 on M7 and
25 on M6 for ``VSS``. Sign-off feeds each supply at these pins alone
(``signoff/vieques_iommu_sources.toml``).

The block draws about 268 mW at TT on the sustained workload, with the
specified macro powers (2.0 mW per 256x64, 1.4 per 128x64, 1.1 per 256x32),
or 0.38 A on each rail at 0.7 V. Fed from the edges, that current crosses
half the die's height on the vertical straps. M5 and M7 have sheets of 0.46
and 0.40 ohm, so a strap pair at the old M7 pitch of 16.2 um gives each rail
an effective sheet of 5.5 ohm across the block, and the drop in the middle
of a die fed along its long edges is ``I R H / 8 W``, about 130 mV before the
rails' own drop. Run r17 measured the drop of four grids fed at their edges:

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - pins
     - worst VDD drop
     - worst VSS drop
   * - 16.2
     - M7, north and south
     - 24.9%
     - 21.2%
   * - 16.2
     - M7, north and south, and M6, east and west
     - 20.1%
     - 17.2%
   * - 8.1
     - M7, north and south
     - 15.6%
     - 13.9%
   * - 8.1
     - M7, north and south, and M6, east and west
     - 14.5%
     - 12.8%

The grid in use is the last row, which misses the 3% limit by a factor of
about five. By the same model, 3% needs an effective sheet of about
0.73 ohm on each rail, or 1.4 S across the block: for example 60% of the
M7 tracks, 40% of M5 and 24% of M3 given to the supplies, with M5 straps
dense enough to bring the rails' own drop from 1.9% (this grid's drop when
it was fed along every M7 strap, runs r3 to r6) down to about 0.5%. To
leave 1% for the chip it needs about 90%, 70% and 60%. M5 to M7 also carry
the routes that cross the macro field and the 520 south pins, and the grid
in use already takes 18% of M7 and 21% of M5, so no such grid would route.
These shares come from the model, not from a layout. Meeting the limit
with room to route needs feed points inside the block, from a layer above
M7. The miss is listed in ``signoff/pending``, and the README's table of
targets gives the figure of the release run.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. The tree is built with a
skew bound of 25 ps and a slew limit of 60 ps at the registers, from LVT
buffers (BUFx4, BUFx8, BUFx12f), with its clock wires estimated on M5
(19 ohm/um, against the platform's 51). Its root nets,
which run east along the middle of the die, get a non-default rule with
double spacing. ``hclk`` drives only the AHB-Lite slave and the FIFO's write
side at the west edge.

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would give the macros a tree of their own, clocked
well before the flops that feed them. After the tree, each SRAM gets a copy of
the leaf buffer nearest its clock pin, fed from that leaf's input and placed
beside the pin, so the macro is clocked with the flops around it. The leaves
are chosen among buffers that descend from the clock port through buffers
alone, so no SRAM hangs behind a clock gate.

On the r5 netlist the tree reaches the flops of ``core_clk`` in 382 to
406 ps and those of ``hclk`` in 211 to 216 ps at SS, by the tree builder's
estimate, with slews of 60 ps at most at the registers. Sign-off, with
extracted parasitics, measured a mean arrival of 352 ps at SS at the
``core_clk`` port registers, 12.1 ps between the latest of them and that
mean against 34.5 ps allowed, and 41 ps of clock slew at TT (runs r5 and
r6). On r4 the tree was about 30 ps shorter (313 ps mean arrival).

Each SRAM input that misses hold after the tree by the estimate of the
placement, with 15 ps more for the change once the clock is routed, gets
one delay cell (HB1 to HB4, chosen by the miss) right at its pin, ahead of
the hold repair, which would otherwise mend it with a chain of buffers. An
input with less than 100 ps of setup slack, such as the address bit from a
level's compare, is left to the repair, which can pad its short paths alone.

Placement and hold repair
-------------------------

Standard cells fill about 36% of the core outside the macros, so placement
aims at a density of 0.45. At 0.62 the fault router and the lanes packed
the narrow rows under the south macros and left the corners empty, and
global routing overflowed there (run record r7).

Hold is repaired three times, each time only at the ends that miss: after
the tree and after global routing to 0 ps, and in the ECO stage to 6 ps on
the extracted routes, where the SRAM clock pins get 5 ps more uncertainty
because sign-off reads their hold that much worse. The repair may use the
delay cells. A flop that feeds the next one directly, as every scan link
does, has 11 to 15 ps of hold slack at FF, so the margin of 15 ps that
release 1.0 used put a cell on almost every such link (run record r7).
The ECO stage also delays the clock of a register that misses setup from
an SRAM read by one buffer, where hold at the register and setup from it
allow, and puts back any input-port buffer that an earlier repair took out.

Scan chains
-----------

Every flop is swapped for its scan twin (``DFFHQNx1`` for ``SDFHx1`` of the
same threshold) after the floorplan. Both have QN alone, so the function is
unchanged, and each flop of a chain inverts what it shifts on. After global
placement the 16 chains are stitched by location. The chains of a clock share
its flops equally, so ``hclk`` gets one chain of 840 flops and ``core_clk``
fifteen of 1,323 or 1,324. Each chain takes a horizontal stripe of its clock's
flops, and within the stripe the flops behind one clock gate stay together,
group after group from west to east. Hold on a scan link fails almost only
where the link crosses from one branch of the tree to another. With the gates
ignored, 2,808 links missed hold at FF, 2,806 of them between branches, and
grouping the flops cut that to 157 (3,304 against 13,779 at the 15 ps
margin). A chain never ends on the first stage of a synchroniser, a flop whose
D comes straight from a flop of the other clock or from a reset port.

Placement buffers ``scan_en`` in long chains of small cells, so those are
taken out and the enable gets a tree of its own: its loads are grouped by
location, 24 to a buffer, and the buffers again, in three levels for the
20,900 loads.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed or routed DEF and the flow's
settings to this floorplan. It prints a line for each check and fails if any
check fails or cannot run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline
     - die width twice its height, within 1%
   * - utilization
     - cells, taps and macros over the core, reported, and within 2 points of
       ``UTILIZATION_TARGET`` once that is set
   * - placement
     - every instance placed
   * - macros
     - inside the core, none overlapping another
   * - keep-out
     - no cell within the flow's row halo of a macro
   * - orientation
     - R180 or MX, each macro facing a partner across a channel of 1 to 30 um
   * - pins
     - south edge ``req_``, ``rsp_`` and ``flt_`` in the interface's order on
       M3 and M5 by turns, west edge ``ahb_``, clocks, resets and ``scan_``,
       nothing north or east, supply pins on M6 and M7
   * - scan
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each on one clock,
       none ending on a synchroniser's first stage, every flop a scan flop on
       a chain, the chains of a clock within 5% of each other in length, and
       ``scan_en`` driving at most 32 loads
   * - layers
     - the flow routes up to M7, and no wire, via or pin lies above it

It runs in the open-source OpenROAD, for example on the placed design::

  DEF_FILE=build/flow/results/asap7/vieques_iommu/base/3_place.def \
    PLATFORM_DIR=build/platform/asap7_7m openroad -exit scripts/check_floorplan.tcl

A DEF with ``req_data[5]`` moved to the north edge fails the side, order and
layer checks.

One-lane derivative
-------------------

``vieques_iommu_lanes1`` has one lane and the fault router's three macros,
23 in all, in a core that is 131.76 um high. The two-lane spine of search
macros is about 148 um tall, so it cannot be carried over. The derivative
keeps the spine as the unit (two columns facing a channel, 43.322 um pitch,
channel 9.882 um) and stacks its macros in three tiers instead of one column.

Outline
~~~~~~~

The die is planned at 272.16 by 136.08 um with the core 2.16 um inside each
edge, 488 rows of 4,960 sites from (2.16, 2.16) to (270.00, 133.92), 35,291
um2 in all. The area behind it is estimated in *Vieques-IOMMU
specification*, section "One-lane derivative": about 8,480 um2 of cells and
taps and 13,403 um2 of macros. The first placed database measures the cell
and tap area after scan, the tree and repair, and the outline is then set
from that area at 62% on the same grid, as was done for the two-lane block at
RTL freeze. The macro positions below follow the core, so they move with it.

Cells are expected to fill about 39% of the core outside the macros, a
little more than the two-lane block's 36%, so placement aims at a density of
0.45 to 0.5.

Tiers and spines
~~~~~~~~~~~~~~~~

Six spine pitches (259.93 um) stand flush with the core's east edge, and
spine 0 holds no macro, which leaves a strip of 51 um at the west edge for
the AHB-Lite slave, the token FIFO and the write engine beside their pins.
The tiers are counted down from the core top, with 0.48 um between stacked
macros as in the two-lane block, except in spine 3 (below). Each macro is
then lowered to the nearest origin that puts its M4 pins on the track grid
(pitch 0.048 um, offset 0.012 um): a multiple of the pitch for a macro in R0
or MY, and 0.024 um above one for a macro flipped in y (R180 or MX), as in
the two-lane block.

.. list-table::
   :header-rows: 1

   * - tier
     - bottom edge (um)
     - holds
   * - A
     - 91.92
     - level 9 bank 0 in spine 3, level 10 in spines 2 and 4, descriptor
       banks 4 to 7 in spines 1 and 5
   * - B
     - 49.44
     - level 8 and level 9 bank 1 in spine 3, descriptor banks 0 and 1 in
       spine 2 and 2 and 3 in spine 5, the fault router's macros in spine 1
       (47.736 and 69.816)
   * - C
     - 2.184 and 6.936
     - levels 5 and 6 and above them level 7 in spine 3, from the core's
       bottom edge, and the context banks in spine 4

The search climbs spine 3. Its macros are flipped R180 (west column) and MX
(east column), so that each one's address pins are at its bottom and its
read data at its top, as in the two-lane block. Levels 5 to 7 stand from
the core's bottom edge up, so the core's 3.1 um to spare opens a gap of
3.55 um between levels 7 and 8. Spine 3's west column is otherwise a wall of
macros from the bottom to the top of the core, and the gap is the one place
where wires on M2 to M5 can cross it (run r12, trial g). Over the macro
columns only M6 runs east and west, so global routing keeps 15% of M6's
tracks in reserve instead of the platform's 25% (``lanes1/flow/fastroute.tcl``),
which ended the last overflow at macro pin edges (trial i). On the routed
layout M6 is 32% used over the macros and 54% at the two pin edges that
overflowed in trial g, where about a third of the tracks are full, and
detailed routing ends with no violation by its sixth iteration (run r13).
Level 9 bank 1
stands 12.4 um lower than bank 0, in the east column, so that the middle of
its address pins is level with the middle of level 8's read data across
the channel. The level-10 banks and all descriptor banks are turned the
other way up, MY in a west column and R0 in an east column, so their
address pins are at the top and their read data at the bottom. Level 9's
compare, at the top of spine 3's channel, then reaches the four level-10
address rows along the top of the core, and the best index of level 10,
taken at the bottom of tier A, reaches the address rows of descriptor
banks 0 and 1 right below it. Every pin edge faces its spine's channel or
open rows.

Their clock pins are at the top as well, up to 60 um from the nearest leaf
buffer of the clock tree. The copy of a leaf that clocks such a macro
(section "Clock tree" above) stands beside the leaf as a BUFx12f and drives
the wire to the pin, rather than beside the pin at the end of a long input
wire, which clocked level 10 bank 0 128 ps after the registers it feeds
(run r12, trial c).

.. list-table:: Macro positions of the routed layout (lower-left corner, um)
   :header-rows: 1

   * - macro
     - spine, column
     - x
     - y
     - orientation
   * - descriptor banks 4, 5
     - 1, west and east
     - 53.390, 79.992
     - 91.920
     - MY, R0
   * - level 10 banks 0, 1
     - 2, west and east
     - 96.712, 123.314
     - 91.920
     - MY, R0
   * - level 9 banks 0, 1
     - 3, west and east
     - 140.034, 166.636
     - 91.896, 79.464
     - R180, MX
   * - level 10 banks 2, 3
     - 4, west and east
     - 183.356, 209.958
     - 91.920
     - MY, R0
   * - descriptor banks 6, 7
     - 5, west and east
     - 226.678, 253.280
     - 91.920
     - MY, R0
   * - descriptor banks 0, 1
     - 2, west and east
     - 96.712, 123.314
     - 49.440
     - MY, R0
   * - level 8
     - 3, west
     - 140.034
     - 49.416
     - R180
   * - descriptor banks 2, 3
     - 5, west and east
     - 226.678, 253.280
     - 49.440
     - MY, R0
   * - fault buffer halves (low, high)
     - 1, west and east
     - 53.390, 79.992
     - 47.736
     - R180, MX
   * - queue pointers
     - 1, west
     - 53.390
     - 69.816
     - R180
   * - level 7
     - 3, west
     - 140.034
     - 24.264
     - R180
   * - levels 5, 6
     - 3, west and east
     - 140.034, 166.636
     - 2.184
     - R180, MX
   * - context banks 0, 1
     - 4, outer halves
     - 183.356, 218.318
     - 6.936
     - R180, MX

``lanes1/flow/macro_placement.tcl`` places them from the core outline. The
reviewed plan (design review L1 to L10) had the context banks in spine 2
and descriptor banks 2 and 3 in spine 4; run r12 records why they moved.
Free macro slots remain in tier B of spine 4 and above level 6 and level 9
bank 1, and they hold logic.

Search steps
~~~~~~~~~~~~

The table gives the distance from the middle of a level's read-data pins
(both banks' for level 9) to the middle of the next level's address pins, by
``scripts/macro_steps.py`` on the derivative's routed DEF (run r12, trial i)
and on the two-lane block's routed layout of release 1.3. (The two-lane
section above measures level 9's step from its compare in the channel,
which gives 52 to 62 um.) Every step is within the 60 um (95 um into level
10) of wire that *Vieques-IOMMU specification*, section "Timing of the SRAM
step", allows, and none is longer than the same step of the two-lane block,
whose closest setup path (+6.8 ps) is the step from level 8 into level 9.

.. list-table::
   :header-rows: 1

   * - step
     - one lane (um)
     - two lanes, lane 0 (um)
   * - level 5 to level 6
     - 25
     - 25
   * - level 6 to level 7
     - 17
     - 17
   * - level 7 to level 8
     - 11
     - 24
   * - level 8 to level 9 (banks 0, 1)
     - 12, 10
     - 18, 12
   * - level 9 to level 10 (banks 0 to 3)
     - 61, 51, 51, 61
     - 68, 58, 58, 68

The step from level 10 to the descriptor banks has a cycle of its own, as in
the two-lane block. Its longest wire runs from the bottom of tier A in spine
2 or 4 to the address rows of descriptor banks 2 to 7 at the top of tier B
in spine 5 and of tier A in spines 1 and 5, 60 to 90 um.

Request path
~~~~~~~~~~~~

Neither slot has a register of its own. The grant mux takes both slots'
``req_data`` straight from the pins into the lane's one input register, as in
*Vieques-IOMMU specification*, section "One-lane derivative". The
interface's pin order puts the 260 response and fault pins (57.3 um) between
the two request groups, so the two slots cannot both sit under the register.
The register was expected between the groups in the south band, with slot
1's bits 0 to 40 um and slot 0's 45 to 85 um of wire. Placement put it at
x = 30 to 60 um instead, over slot 0's pins, so slot 0's bits reach it with
0 to 30 um and slot 1's with 45 um or more (run r13). Both fit the request
inputs' 364.6 ps inside the block. Hold at slot 0 then rests on the port
buffer and the grant mux alone, and the input register's clock gate hangs
one buffer up the tree (section "Clock tree" below).

The context banks stand at the outer edges of spine 4's columns, east of the
search spine, so their channel is 26.6 um wide (191.72 to 218.32 um). The
input register reaches their address pins in a cycle of its own (E0 to E1),
and their read data, the key and the flip-flop tree levels 0 to 4 stay east
of the search spine, where level 4 drives level 5's address pins in spine
3's channel directly. Only the request word and the responses cross the
search spine. In the reviewed plan the banks stood in spine 2, where context
bank 0 sat across the path of slot 0's request bits, the fault channel and
slot 0's responses, and global routing overflowed over it (run r12, trial
a). The range cache, the fault router's logic and the completion queue take
free rows where the placer puts them; no region is set for any of them.

Pins
~~~~

The south edge carries the same 520 pins in the interface's order, all
0.192 um apart with 2 um between groups, on M3 and M5 by turns. They stand
under spines 0 to 2, and request slot 1 ends 10.36 um west of the search
spine, so that no request bit has to cross the spine to reach the input
register.

.. list-table:: South edge, west to east (pin_order.csv of run r12, trials g and i)
   :header-rows: 1

   * - group
     - pins
     - from x (um)
     - to x (um)
   * - request slot 0
     - 130
     - 22.80
     - 47.58
   * - response slot 0
     - 33
     - 49.58
     - 55.70
   * - fault write channel
     - 194
     - 57.71
     - 94.76
   * - response slot 1
     - 33
     - 96.78
     - 102.92
   * - request slot 1
     - 130
     - 104.91
     - 129.66

The groups take 107 um of the 267.84 um edge. On each layer a pin falls every
0.384 um, which is 10.7 M3 tracks (pitch 0.036 um) or 8 M5 tracks (pitch
0.048 um). M3 carries no straps. On M5 the straps of the grid below block 12
of every 56 tracks (two 0.12 um straps in each 2.7 um pair, six tracks each),
so a pin whose track is blocked moves at most three tracks to a free one, and
the groups keep their order. The same rule placed the two-lane block's
request pins at this pitch.

The 150 west pins keep their order and layers (M4 and M6 by turns) from
3.672 um to the middle of the die at 68.04 um, 0.432 um apart (nine M4
tracks), with ``core_clk`` last (3.66 to 68.05 um once on their tracks).

Power grid
~~~~~~~~~~

The grid is the two-lane block's: rails on M1 and M2, 0.12 um M5 straps at
2.7 um, 0.288 um M6 straps at 10.8 um, 0.544 um M7 straps at 8.1 um, and M5
straps at 4.32 um across each macro's M4 supply bars, with the supply pins
at the strap ends: 66 on M7 for each supply at the north and south edges,
and 18 for ``VDD`` and 17 for ``VSS`` on M6 at the east edge and at the west
edge above its signal pins. The M6 to M7 vias keep the 78 nm cut pitch. Fed
at these pins alone (``signoff/vieques_iommu_lanes1_sources.toml``), the
drop is lower than the two-lane block's, because the die has the same 2:1
shape, so that its size drops out of ``I R H / 8 W``, and draws about half
the current. At about 10% on either rail (run r17) it misses the 3% limit
as well, for the reason given in the section "Power grid" above.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the west edge and its trunk runs east
along the middle of the die, across tier B, with the two-lane block's skew
bound (25 ps), slew limit (60 ps), buffers and non-default rule on the root
nets. Its farthest sink lies about 270 um east and 65 um north or south of
the pin, against 360 and 90 um in the two-lane block, so the insertion delay
is expected to be lower. The SRAM clock pins are taken off the net before the
tree and hung on copies of the nearest leaf buffers after it, as in the
two-lane block. ``hclk`` serves the west strip only.

The input register's clock gate is moved after the tree from its leaf
buffer's output to the buffer's input (``EARLY_CLOCK_GATES``), so that its
140 flops are clocked about 15 ps at FF and 31 ps at SS ahead of the mean
arrival. A request input's hold budget counts from a reference register and
gets no credit for the clock path that both share, so the early and late
derates of the whole tree, about 20 ps at FF, come on top of the
uncertainty. The move gives that back to the request inputs. One buffer is
as far as the flops can go, because port registers must stay within 5% of
the period (34.5 ps) of the mean at every corner, and at SS they stand
32.5 ps ahead of it (run r13).

Scan chains
~~~~~~~~~~~

The chains follow the two-lane block's rules: 16 chains stitched by location
after global placement, one for ``hclk`` (about 840 flops) and 15 for
``core_clk`` (about 833 flops each), horizontal stripes with the flops behind
one clock gate kept together, no chain ending on a synchroniser's first stage
and a buffer tree of its own for ``scan_en``.

Checks
~~~~~~

The derivative's floorplan check is the one above, with three changes.
Macros may also be turned MY or R0, and each must face a partner across a
channel of 1 to 30 um or open rows on its pin edge. Every macro signal pin
must lie on an M4 track. The west pins end at the middle of the die.

``make lanes1-checks`` runs it on the routed layout with the derivative's
own settings, beside the other own checks. The scan shift simulation
flushes all 16 chains (843 flops on the ``hclk`` chain, 832 or 833 on each
``core_clk`` chain).
