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
     - straps
     - 0.288
     - 10.8
     - 8%
   * - M7
     - top straps, supply pins
     - 0.544
     - 16.2
     - 9%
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

The block draws about 168 mW, of which 77 mW are the macros (2.0 mW per
256x64, 1.4 per 128x64, 1.1 per 256x32) and the rest the logic, estimated at
an activity of 0.15 (0.2 at the inputs), or about 3.8 uA/um2 on average at
0.7 V. The drop is dominated by the M1 and M2 rails between M5 straps, which
are thin (0.018 um), next to clusters of clock buffers. With the block fed at
its M7 pins, the static drop was estimated on the routed block for several
grids:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - M7 pitch (um)
     - worst VDD drop
     - worst VSS drop
   * - 10.8
     - 10.8
     - 32.4
     - 4.3%
     - 4.6%
   * - 5.4
     - 10.8
     - 16.2
     - 2.4% to 3.6%
     - 1.8% to 4.1%
   * - 2.7
     - 10.8
     - 16.2
     - 1.1% to 2.0%
     - 1.2% to 1.6%

The ranges come from moving the straps against the same placement, since the
worst points sit at the clock buffers. The grid in use is the last row. It
keeps the drop under two thirds of the 3% limit, which leaves room for the
activity of the real workload and for the lower supply at SS. The figures rest
on typical-only SRAM views and an assumed activity, so they are estimates.
Sign-off then measured the drop at the workload's own activity (268 mW at TT,
with the specified macro powers added): 1.96% on VDD, worst at a level-6
macro of lane 1, and 1.88% on VSS, worst at the fault buffer (runs r3 to
r6; the r5 layout gave the same figures).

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
       nothing north or east, supply pins on M7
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
