Vieques-IOMMU integration notes
===============================

The I/O die places one ``vieques_iommu`` beside each of its four root
complexes. Each instance is a hard block on M1 to M7, delivered with the views
listed under `Hand-off`_, and needs the root complex's request, response and
fault write channels on its south edge and the fabric's AHB-Lite port, clocks,
resets and scan on its west edge. The ports and registers are specified in
*Vieques-IOMMU interface*, and the design in *Vieques-IOMMU specification*.

Resets
------

``core_rst_n`` must be asserted together with the reset of the root complex's
transaction layer, and held as long. A core reset drops the requests in
flight without a response, so the pending-TLP entries that the root complex
reserved for them would not retire if its transaction layer stayed up. The
receiver of the fault write channel must be reset at the same time too,
because ``flt_valid`` falls during a core reset without a handshake.

The minimum lengths are those of *Vieques-IOMMU interface*, section "Resets":

- ``core_rst_n`` low for at least 32 ``core_clk`` cycles and at least 8
  ``hclk`` cycles, with both clocks running,
- ``hresetn`` low for at least 2 ``hclk`` cycles, released on an ``hclk``
  rising edge as AMBA systems provide it.

At power-up we assert both resets, start both clocks and release the resets in
either order once both lengths have passed. ``req_ready`` rises within 8
``core_clk`` cycles after ``core_rst_n`` rises, and ``STATUS[1]`` (core ready)
within 4 ``hclk`` cycles. The root complex just waits for ``req_ready``.

An ``hclk`` reset alone does not disturb lookups or committed tokens. It does
clear the staging words, ``QSEL`` and the value that ``CTRL`` reads back,
which returns to ``0x10`` although the lanes keep their enable and depth.
Software should write ``CTRL`` again after such a reset, so that the register
reads what the lanes use. A core reset alone leaves the block disabled with a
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
   token (table 4) with head 0.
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
bit to mark a whole entry.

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
token clears the overflow flag and the drop count, and it restarts the ring,
so the guest zeroes the ring and resets ``h`` and ``p`` with it.

The router drains at most one record every three ``core_clk`` cycles and waits
while ``flt_ready`` is low. Records wait in the 128-record fault buffer
meanwhile, and lookups never wait for them.

Clocks and port budgets
-----------------------

``core_clk`` (1.45 GHz) and ``hclk`` (400 MHz) are asynchronous to each other.
In scan shift both run at 10 ns with ``scan_en`` high, and the 16 chains run
from ``scan_in`` to ``scan_out`` on the west edge. ``scan_en`` must be held
low in functional mode. The port budgets are given in *Vieques-IOMMU
specification*, section "Port budgets". The outside delay of each interface
belongs to the chip and counts from the mean clock arrival at the block's
port registers, so the block's insertion delay is not part of it. The Liberty
views carry that insertion delay in their arcs. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load, so a longer wire at
the top needs a buffer near the pin. ``core_rst_n`` is synchronised inside and
has no timing requirement.

Pin order
---------

The south edge carries, from west to east, request slot 0, response slot 0,
the fault write channel, response slot 1 and request slot 1. Each bus runs LSB
west, pins alternate between M3 and M5, and the average pitch is 0.65 um.
This is the root complex's bit order, so its pins can line up under the
block without crossing. The west edge carries the AHB-Lite port, the clocks,
the resets and scan. North and east carry no pins. The hand-off holds the pin
order file (``pin_order``), which gives each pin's edge, layer and position.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block, shapes on M1 to M7 only
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and supply pins on the M7
       straps
   * - Liberty
     - one timing model per corner (SS, TT and FF), from the ``func``
       constraints
   * - netlist
     - the final Verilog netlist, scan chains stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of the modes ``func`` and ``shift``
   * - pin order
     - ``pin_order``, described above
   * - technology derivation script
     - derives the seven-layer technology from the installed kit

The Liberty views are written without the input driving cell, so that the
chip's drivers are not counted twice. The macro timing views are typical
only, so the SRAM paths in them are estimates derated by 10%.

The technology derivation script removes M8, M9, V7 and V8 from the
technology LEF, the cell and macro LEFs, and the routing and RC set-up.
Nothing else changes, so the kit's DRC and LVS decks still apply. The chip
must be built on the same derived technology. Its grid joins the block's
supply pins on M7.
