Vieques-IOMMU integration notes
===============================

The I/O die places one ``vieques_iommu`` beside each of its four root
complexes. Each instance is a hard block on M1 to M7 of ASAP7, 361.26 by
180.63 um, with the root complex's request, response and fault write channels
on its south edge and the fabric's AHB-Lite port, clocks, resets and scan on
its west edge. The product has no layer above M7, so the chip routes around
the block and joins its supplies at its edges. The ports and registers
are specified in *Vieques-IOMMU interface*, and the design in
*Vieques-IOMMU specification*. Figures that change from run to run are
collected under `Figures of run r19`_.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into
``build/handoff``, and ``make signoff`` runs it. From release 1.5 the final
layout is the flow's own, laid out from the release 1.5 RTL. The copies that
the chip reads are committed under ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - corners and modes
     - content
   * - GDS
     -
     - the routed block, with shapes on M1 to M7 only
   * - LEF abstract
     -
     - pins, supply pins at the strap ends on the edges (M7 north and south,
       M6 east and west), and an obstruction over the whole outline on M1
       to M7
   * - Liberty timing models
     - ``func`` and ``shift``, each at SS and at FF
     - one model per mode and corner, each written in a session with that
       corner alone
   * - netlist
     -
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - one file for SS and one for FF
     - the extracted parasitics of the routed block, from the kit's own
       extraction rules as sign-off uses them; the kit has a single RC
       corner, so the two files are the same
   * - SDC
     - ``func`` and ``shift``
     - the block's constraints, with every figure written in place
   * - pin order
     -
     - each pin's edge, layer and position, as described under `Pins`_

The timing models are written from constraints without the input driving
cell, so that the chip's own drivers are not counted twice. The hand-off SDC
of each mode holds every figure as a number, the clock arrival that the port
budgets count from included, so it reads without the project's scripts.

Boundary timing
---------------

``core_clk`` runs at 1.45 GHz (689.6 ps) and ``hclk`` at 400 MHz, and the two
are asynchronous. Every budget below counts from the mean clock arrival at the
port registers of its interface, not from the clock port, so the block's
insertion delay is outside the budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - delay outside the block, max
     - left inside the block
   * - requests (``req_valid``, ``req_data`` in, ``req_ready`` out)
     - ``core_clk``
     - 275 ps each way
     - 364.6 ps
   * - responses (``rsp_*``)
     - ``core_clk``
     - 310 ps
     - 329.6 ps
   * - fault writes (``flt_valid``, ``flt_data`` out, ``flt_ready`` in)
     - ``core_clk``
     - 345 ps each way
     - 294.6 ps
   * - AHB-Lite (``ahb_*`` each way, ``hresetn`` in)
     - ``hclk``
     - 1.25 ns
     - 1.145 ns
   * - every port in ``shift`` (10 ns)
     - both
     - 4.0 ns (40% of the period)
     - 5.9 ns

The minimum delay is 0 on every port. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load, so a longer wire at
the chip level needs a buffer near the pin. ``core_rst_n`` is asynchronous,
enters a synchroniser in each domain and has no budget.

The chip's registers on the far side of each interface must be clocked at
the block's mean port-register arrival, so the chip's clock tree has to reach
the block's clock ports earlier than those registers by the block's insertion
delay. In other words the clock ports are sinks with the insertion delay given
under `Figures of run r19`_, and any skew between the chip's registers and
that mean comes out of the budgets above. Within the block, the port
registers of each interface stay within 5% of the clock period of their mean
(34.5 ps for ``core_clk``, 125 ps for ``hclk``).

Each timing model takes the clock at its port with no source latency, and
every setup, hold and clock-to-output arc counts from that port. The block's
insertion delay is therefore inside the arcs and must not be added again as
latency at the top. The chip's cell derate applies to the model's arcs as to
any cell, and ``core_rst_n``, which the models leave untimed, should be a
false path at the top, as it is inside the block.

Pins
----

The south edge carries, from west to east, request slot 0, response slot 0,
the fault write channel, response slot 1 and request slot 1, 520 pins in
all. Each request slot's 130 pins stand 0.192 um apart under its lane (x =
98.61 to 123.37 um and 237.86 to 262.62 um), and the 260 response and fault
pins about 0.41 um apart between them. The pin order file gives each pin's
place. Each bus runs LSB west and pins alternate between M3 and M5. This is the root complex's bit order, so its pins can line up under the
block without crossing. The west edge carries 150 pins on M4 and M6 by turns,
from 4.14 to 90 um above the die's bottom and in this order from the south:
the scan ports, ``hresetn``, the AHB-Lite inputs, ``hclk``, the AHB-Lite
outputs, ``core_rst_n`` and ``core_clk``. North and east carry no signal
pins.

Power
-----

The chip joins the block's supplies at its edges, since the product has no
layer above M7 and the abstract obstructs M1 to M7 over the whole outline.
Each supply pin is the end of a strap, from the die edge to the core edge
(2.16 um), so a chip strap on the same layer and at the same place abuts it
at the block's outline.

.. list-table::
   :header-rows: 1

   * - pins
     - layer and width
     - places
   * - north and south
     - M7, 0.544 um
     - 88 ``VDD`` and 88 ``VSS``, one at each end of every M7 strap. The
       ``VSS`` straps are centred at x = 6.16 um plus multiples of 8.1 um,
       and each ``VDD`` strap lies 4.05 um east of its ``VSS`` strap.
   * - east and west
     - M6, 0.288 um
     - 24 ``VDD`` and 25 ``VSS``, at the east ends of the M6 straps and at
       their west ends above the west signal pins. The straps of each
       supply are 10.8 um apart. The abstract gives each pin's place.

A chip grid on M6 and M7 with the block's pitches and offsets runs straight
into these pins, and a chip that feeds fewer of them raises the drop.

Sign-off measured the block's static drop with ideal supplies at all of these
pins and nowhere else: 14.5% on ``VDD`` and 12.8% on ``VSS``, and 9.8% and
10.7% for the one-lane derivative (run r19). The 3% limit holds for the path
from the chip's supplies to the block's cells, so the block alone misses it,
before any share for the chip's own grid. A grid that met the limit fed at
the edges would take most of M5 and M7 from the block's signals, as
*Vieques-IOMMU floorplan*, section "Power grid", works out, so the block
needs feed points inside its outline, from a layer above M7, to meet it. The
miss is listed among the open items.

Placement and keep-out
----------------------

The chip places no cell within 2 um of the block's outline, the same row halo
that the block keeps around its own macros. The block's own cells stay
2.16 um inside its edge, so cells on either side are at least 4.16 um apart.
Chip routing stays off M1 to M7 over the outline, which the abstract
obstructs, so no chip wire crosses the block. The block's SPEF was extracted
with nothing above M7 and nothing beside the block.

Resets
------

``core_rst_n`` must be asserted together with the reset of the root complex's
transaction layer, and held as long. A core reset drops the requests in
flight without a response, so the pending-TLP entries that the root complex
reserved for them would not retire if its transaction layer stayed up. The
receiver of the fault write channel must be reset at the same time too,
because ``flt_valid`` falls during a core reset without a handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
     - release
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 8 ``hclk`` cycles, both clocks running
     - any time, it is synchronised inside
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - synchronous to ``hclk``: it falls and rises after an ``hclk`` rising
       edge, within the AHB-Lite input budget

The lengths are those of *Vieques-IOMMU interface*, section "Resets". At
power-up we assert both resets, start both clocks and release the resets in
either order once both lengths have passed. ``req_ready`` rises within 8
``core_clk`` cycles after ``core_rst_n`` rises, and ``STATUS[1]`` (core ready)
within 4 ``hclk`` cycles. The root complex just waits for ``req_ready``.

An ``hclk`` reset alone does not disturb lookups or committed tokens. It does
clear the staging words, ``QSEL`` and the value that ``CTRL`` reads back,
which returns to ``0x10`` although the lanes keep their enable and depth.
Software should write ``CTRL`` again after such a reset, so that the register
reads what the lanes use. Since release 1.2 a status snapshot of a ``QSEL``
write from before the reset is still taken but dropped: it no longer sets
``STATUS[2]`` or loads ``QSTAT`` and ``QDROP``, and ``STATUS[0]`` stays 1
until it has come back. After an ``hclk`` reset software waits for busy to
read 0 and writes ``QSEL`` again. Since release 1.3 the router keeps its
snapshot register through a core reset. A snapshot that is on its way back
when a core reset starts is either taken with the values that its token
read, or dropped with the tokens, and release 1.2's zeros are gone. So
after a core reset, ``STATUS[2]`` at 1 means that ``QSTAT`` and ``QDROP``
hold the last ``QSEL`` write's snapshot, and software writes ``QSEL`` again
only when ``STATUS[2]`` reads 0 once busy has fallen. Both resets must be
applied after power-up, with ``core_rst_n`` low for at least 4 ``hclk``
cycles before ``hresetn`` rises, which holding both from power-up meets. A core reset alone leaves the block disabled with a
tree depth of 1, clears the range cache, the flop tree levels and the queues'
configured flags, and drops tokens not yet written. Software then repeats the
whole bring-up below.

Bring-up
--------

The SRAM tables are unknown after power-up and no reset clears them, so
software loads each table that a request can reach before it enables the
block. Until then all requests are denied with cause 1 and make no fault
record.

1. Wait until ``STATUS[1]`` reads 1. Until then the slave answers writes to
   ``CTRL``, ``QSEL`` and ``COMMIT`` with ERROR.
2. Write every context that a request can name (table 1), as invalid where it
   is not used.
3. Write the range cache entries in use (table 2). The others are invalid
   after core reset.
4. Choose the tree depth ``D`` so that ``2**D - 1`` nodes hold the tree
   ranges, and write the tree (table 3). Every node on the SRAM levels below
   ``D`` (nodes 32 to ``2**D - 1``) must be written, as invalid (key bit 60
   clear) where it holds no range. The flop nodes 1 to 31 are cleared to
   invalid by core reset and need a write only where they hold a range.
5. Zero the memory of each fault queue in use and send its queue configure
   token (table 4) with head 0. Before the enable bit is set no request makes
   a record, so these queues hold no old record. A queue that is started
   again later is restarted as `Fault queues`_ describes.
6. Write ``CTRL`` with the enable bit set and the depth ``D``.
7. Poll ``STATUS[0]`` until it reads 0. Requests accepted after that see the
   whole load.

A simple way to fill the tree is to sort the ranges by ``{view, domain,
base}``, pad the list with invalid nodes to ``2**D - 1`` entries, and assign
the list to the nodes in order (left subtree, node, right subtree). With two
ranges A below B and ``D = 2``, node 2 holds A, node 1 holds B and node 3 is
invalid. With 100 ranges, ``D = 7`` gives 127 nodes and 27 invalid ones. The
96 nodes 32 to 127 on the SRAM levels are all written, 21 of them as invalid,
and the other 6 invalid nodes lie on the flop levels, where core reset has
already cleared them.

A range is sent by writing the staging words and then ``COMMIT``. For example,
tree node 5 holding view 1, domain 5, pages 0x12000 to 0x12FFF, read and write
permitted, key ID 0x2A and no attributes is written as follows.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - value
     - holds
   * - ``STAGE0``
     - ``0x100``
     - ``0x00012000``
     - base page ``[31:0]``
   * - ``STAGE1``
     - ``0x104``
     - ``0x11005000``
     - valid, view, domain, base page ``[43:32]``
   * - ``STAGE2``
     - ``0x108``
     - ``0x00012FFF``
     - limit page ``[31:0]``
   * - ``STAGE3``
     - ``0x10C``
     - ``0x000AB000``
     - key ID, write, read, limit page ``[43:32]``
   * - ``COMMIT``
     - ``0x110``
     - ``0x00050003``
     - index 5, table 3

Rewriting a range
-----------------

A cache entry, and a tree node together with its descriptor, change as a
whole with one commit, so a lookup sees either the old range or the new one.
The staging words keep their values after a commit, so a range that differs
in one word needs one staging write and a commit. After the commit, software
polls ``STATUS[0]`` until it reads 0. From then on all accepted requests see
the change. A revoke is complete only then, and the memory it protected must
not be handed on earlier.

A change that takes several tokens is seen step by step, because lookups go on
between the tokens. Moving ranges between tree nodes without changing their
permissions can only cause false denials on the way. These are avoided by
copying the moving ranges into free cache entries first, rewriting the nodes,
and freeing the cache entries after ``STATUS[0]`` has read 0. An exception
inside a wider grant always goes into the cache, at a lower index than the
grant if the grant is cached too. To raise ``D``, the nodes of the new SRAM
levels are written before ``CTRL``.

Fault queues
------------

Each guest queue is a ring of ``2**s`` entries of 16 bytes at its base
address, of which at most ``2**s - 1`` are in use. The router writes each
record at the queue's tail and advances the tail. A queue configure token sets
the tail to 0 and the phase to 1, so a guest that zeroed its ring before can
tell new entries by their phase bit (record bit 108). The software that
consumes the queue is called the guest below. The record arrives as
one 16-byte write, so the fabric must write it as one transfer for the phase
bit to mark a whole entry. The receiver of the fault write channel raises
``flt_ready`` for a record only once any later read of the guest's memory
will see its write, since software learns of a write only from the
handshake, through busy or the queue's tail.

The guest keeps its own head ``h`` and an expected phase ``p``, which starts
at 1. The entry at ``h`` is new when its phase bit equals ``p``. The guest
handles it, advances ``h`` and inverts ``p`` when ``h`` wraps to 0. From time
to time it sends a head update token (table 5) with the new head, so that the
router can reuse the entries. The token carries both queue words, so the base
and the size must be sent unchanged. Word 1 is staged in ``STAGE2`` (head in
``[15:0]``, size in ``[19:16]``), so when the other staging words still hold
that queue's values, a head update is one staging write and a commit.

A record that finds its queue full or not configured is dropped, counted and
flags an overflow. Software reads these by writing ``QSEL``, polling
``STATUS[2]`` and reading ``QSTAT`` and ``QDROP``. Only a queue configure
token clears the overflow flag and the drop count, when it reaches the
router, and every record of the queue dropped from then on is counted.

A configure token restarts the ring at tail 0 and phase 1. It waits at the
router while a record is on the fault write channel, and busy reads 1 until
it has been applied, so once busy reads 0 no record goes to the old entries
any more. While it waits, busy and any fourth token write behind it wait for
``flt_ready``. A ring is restarted as follows, and from the configure token
until the restart ends no head update for the queue is sent, so that the
old words cannot come back.

- At a new base: zero the new ring, send the configure token with the new
  base and head 0, and poll ``STATUS[0]`` until it reads 0. The guest then
  takes the entries of the old ring that are still new, since the record
  that the token waited for may have landed there, without head updates,
  and the old ring's memory is then free. The guest starts the new ring at
  ``h`` = 0 and ``p`` = 1, and its head updates carry the new base.
- At the same base: send the configure token with head 1, which leaves the
  queue full, so records that arrive meanwhile are dropped and counted. Poll
  ``STATUS[0]`` until it reads 0, let the guest take the entries that are
  still new without head updates, zero the ring, and send a head update
  token with head 0. The guest starts at ``h`` = 0 and ``p`` = 1, and
  ``QDROP`` counts every record of the queue dropped since the configure
  token reached the router.

Zeroing a ring that is still configured, and then sending the configure
token, is not safe: a record written just before the token is applied lands
in the zeroed ring with phase 1, and the guest reads it as new.

The router drains at most one written record every three ``core_clk``
cycles, and one that it drops every two. It waits while ``flt_ready`` is low,
and records wait in the 128-record fault buffer meanwhile. Lookups never wait
for them.

Scan
----

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, all on the
west edge. In shift mode both clocks run at 100 MHz (10 ns) with ``scan_en``
high, and ``scan_en`` must be held low in functional mode, since it also
opens every clock gate. The chain lengths below were traced on the netlist
of run r8.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - output
   * - 0, 1, 3, 4, 5, 6, 8, 9, 10, 11, 13, 14
     - ``core_clk``
     - 1,304
     - as shifted in
   * - 2, 7, 12
     - ``core_clk``
     - 1,305
     - inverted
   * - 15
     - ``hclk``
     - 840
     - as shifted in

Every scan flop has only an inverting output, so a chain with an odd number
of flops delivers the complement of what was shifted in, and the tester's
patterns must allow for it. A full load takes 1,324 shift cycles, 13.2 us at
100 MHz. The ``hclk`` chain is shorter because no chain mixes the clocks, and
it sets no limit on the shift time.

Technology
----------

The block is built on a seven-layer version of the kit's ASAP7 platform. It
is derived from the platform installed with the flow
(``$FLOW_HOME/platforms/asap7``) by ``scripts/derive_technology.py``, which
``make technology`` runs into ``build/platform/asap7_7m``. It can also be run
by hand::

  python3 scripts/derive_technology.py --kit $FLOW_HOME/platforms/asap7 \
    --out build/platform/asap7_7m

The script removes V7, M8, V8 and M9, and with them V9 and Pad, which stand
on M9. It writes only files whose content changed, and a ``manifest.txt``
that lists each file with its checksum and what was taken out of it.

.. list-table::
   :header-rows: 1

   * - file
     - taken out
   * - technology LEF
     - the six layers, the vias ``VIA78``, ``VIA89`` and ``VIA9Pad``, and the
       via rules ``M8_M7``, ``M9_M8`` and ``Pad_M9``
   * - cell and macro LEFs
     - shapes and vias on the six layers (the kit's files have none, so they
       are copied unchanged)
   * - track set-up (``make_tracks.tcl``)
     - the tracks of M8, M9 and Pad
   * - RC set-up (``setRC.tcl``)
     - the via resistances of V7 and V8
   * - extraction rules (``rcx_patterns.rules``)
     - the pattern tables of metals 8 to 10, and those of lower metals that
       have one of them as a neighbour, with the layer count set from 10 to 7
   * - KLayout technology and layer properties
     - the layer map entries, connections and symbols of the six layers, and
       their display entries (GDS layers 75, 80, 85, 90 and 95)

Nothing else changes. The Liberty, GDS, Verilog models and DRC deck are the
kit's own folders, linked unchanged, and every other file is copied as it is.
Because M1 to M7 keep the kit's rules exactly, the block's views read
unchanged into a chip built on the kit's full stack. ``make check-technology``
(``scripts/check_technology.py``) checks this on the derived platform. No file
may name one of the six layers, and with their blocks and lines taken out of
the kit's files every derived file must equal the kit's. A derived LEF with
M8 left in, or with the M3 spacing changed, fails it.

One-lane derivative
-------------------

``vieques_iommu_lanes1`` is the same block with one lookup lane
(*Vieques-IOMMU specification*, section "One-lane derivative"). It is a hard block of its own, 272.16 by
136.08 um on M1 to M7, with 23 SRAM macros, and everything above holds for it
except where this section says otherwise.

At the ports the only difference is how requests are taken. Both request
slots exist, but they share one lane: at most one bit of ``req_ready`` is high
in a cycle, the two slots take turns while both ask, a lone slot is taken
every cycle, and the lane idles one cycle whenever traffic moves from one
lone slot to the other (*Vieques-IOMMU interface*, section "Request
channel"). Responses return on the slot that the request came in on, and
the lane answers both slots in the order it accepted them, so a hit behind
an older miss of the other slot waits for it. ``INFO[3:0]`` reads 1.

.. list-table::
   :header-rows: 1

   * - item
     - ``vieques_iommu``
     - ``vieques_iommu_lanes1``
   * - outline
     - 361.26 x 180.63 um
     - 272.16 x 136.08 um
   * - south pins
     - 520, each request slot's 130 at 0.192 um, the 260 response and fault
       pins at about 0.41 um between them
     - 520 at 0.192 um, 2 um between groups, x = 22.80 to 129.66 um
   * - west pins
     - 150, 4.14 to 90 um
     - 150, 3.67 to 68.05 um
   * - supply pins
     - on M7, 88 ``VDD`` and 88 ``VSS`` at the north and south edges; on
       M6, 24 ``VDD`` and 25 ``VSS`` at the east and west edges
     - on M7, 66 ``VDD`` and 66 ``VSS`` at the north and south edges,
       ``VSS`` at x = 6.16 um plus multiples of 8.1 um and each ``VDD``
       4.05 um east of its ``VSS``; on M6, 18 ``VDD`` and 17 ``VSS`` at the
       east and west edges
   * - SRAM macros
     - 43
     - 23
   * - scan chains
     - 15 of about 1,304 flops and the ``hclk`` chain of 840
     - 15 of 832 or 833 flops and the ``hclk`` chain of 843, which sets the
       shift length

The pins keep the interface's order and layers, so the groups take only
107 um of the south edge, under its western part. The budgets under
`Boundary timing`_ and the SDC are the same. Inside the block the request
inputs' register is clocked one buffer ahead of the mean arrival, to keep
hold margin at FF, so at SS it stands 26.1 ps ahead of the mean, within
the 34.5 ps that sign-off allows port registers. The budgets still count from the mean,
and the chip sees nothing of this beyond the timing models' arcs.

``make lanes1-handoff`` builds the derivative's views into
``build/lanes1/handoff``, each file named ``vieques_iommu_lanes1`` with the
same suffixes as the two-lane block's, and ``make signoff`` runs it. The
LEF, pin order and timing models are committed under ``views/`` beside the
two-lane block's. Figures of its layout are under `Figures of run r19`_.

Estimates
---------

The SRAM macros have typical timing views only, so timing through them is
derated by 10% instead of 5%, and every figure that rests on them is an
estimate. This covers the setup slack of the SRAM search steps, hold into the
SRAM inputs at FF (the ECO stage pads the SRAM inputs' write data to meet
it), and the macro share of power and IR drop, which uses the specified
macro powers of 2.0 mW for each ``fakeram_256x64``, 1.4 mW for each
``fakeram7_128x64`` and 1.1 mW for each ``fakeram7_256x32``.

Figures of run r19
------------------

The figures come from the release run r19 of release 1.5, at SS (0.63 V,
100 C), TT and FF, with extracted parasitics and 5% OCV. The mean clock
arrivals and the spreads are those of sign-off's clock check. Release 1.5
keeps the signal pins, the pin order and the budgets, except that
``hresetn`` now has the AHB-Lite budget of 1.25 ns. Its supply pins are the
strap ends at the edges, its layout is new, and so are the timing models.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``vieques_iommu``
     - ``vieques_iommu_lanes1``
   * - mean clock arrival at the ``core_clk`` port registers, SS, TT, FF
     -
     - 320.1, 243.3, 200.7 ps
     - 308.2, 231.0, 188.7 ps
   * - mean clock arrival at the ``hclk`` port registers, SS, TT, FF
     -
     - 199.0, 147.5, 118.7 ps
     - 170.6, 122.6, 96.1 ps
   * - spread of the port registers about their mean, ``core_clk`` (SS)
     - 34.5 ps
     - 11.5 ps
     - 26.1 ps (the request inputs' register)
   * - spread of the port registers about their mean, ``hclk`` (SS)
     - 125 ps
     - 3.9 ps
     - 4.6 ps
   * - static IR drop of the block fed only at its supply pins, ``VDD`` and
       ``VSS`` (TT)
     - 3%, shared with the chip
     - 14.5% (101.3 mV) and 12.8% (89.4 mV), missed
     - 9.8% (68.9 mV) and 10.7% (74.8 mV), missed
   * - power on the sustained workload, TT
     -
     - 268.3 mW, 250.4 mW of it in the macros
     - 144.0 mW, 133.4 mW of it in the macros
   * - setup slack, ``func`` at SS
     - at least 0
     - +3.9 ps
     - +12.8 ps
   * - hold slack, worst corner (FF)
     - at least 0
     - +4.4 ps
     - +3.4 ps
