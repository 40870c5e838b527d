Vieques-IOMMU interface
=======================

This is everything that can be seen at the ports and registers of
``vieques_iommu``. A testbench and a reference model can be written from it
alone. Bit ranges are written ``[high:low]``, and every bus is little-endian
(bit 0 is the least significant).

Ports
-----

``LANES`` is the only parameter (1 or 2, default 2). All ports exist for both
values.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - lookup clock, 1.45 GHz (689.6 ps)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` rising edge
   * - ``req_valid``
     - in
     - 2
     - ``core_clk``
     - request valid, one bit per slot
   * - ``req_ready``
     - out
     - 2
     - ``core_clk``
     - request ready, one bit per slot, a register output
   * - ``req_data``
     - in
     - 256
     - ``core_clk``
     - slot 0 in ``[127:0]``, slot 1 in ``[255:128]``
   * - ``rsp_valid``
     - out
     - 2
     - ``core_clk``
     - response valid, one bit per slot, a register output
   * - ``rsp_data``
     - out
     - 64
     - ``core_clk``
     - slot 0 in ``[31:0]``, slot 1 in ``[63:32]``
   * - ``flt_valid``
     - out
     - 1
     - ``core_clk``
     - fault write valid
   * - ``flt_data``
     - out
     - 192
     - ``core_clk``
     - fault write, entry address in ``[63:0]``, record in ``[191:64]``
   * - ``flt_ready``
     - in
     - 1
     - ``core_clk``
     - fault write ready
   * - ``ahb_sel``, ``ahb_addr[31:0]``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_burst[2:0]``, ``ahb_prot[3:0]``,
       ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST,
       HPROT, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, driven low in the RTL and connected by the
       layout flow

Pin order
---------

Every pin is on the south or the west edge. On the south edge the groups run
from west to east in this order, and within a group the handshake bits come
first and each bus runs LSB west:

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
   * - request slot 0
     - ``req_valid[0]``, ``req_ready[0]``, ``req_data[0]`` to ``req_data[127]``
   * - response slot 0
     - ``rsp_valid[0]``, ``rsp_data[0]`` to ``rsp_data[31]``
   * - fault write channel
     - ``flt_valid``, ``flt_ready``, ``flt_data[0]`` to ``flt_data[191]``
   * - response slot 1
     - ``rsp_valid[1]``, ``rsp_data[32]`` to ``rsp_data[63]``
   * - request slot 1
     - ``req_valid[1]``, ``req_ready[1]``, ``req_data[128]`` to ``req_data[255]``

South pins alternate between M3 and M5. The AHB-Lite port, both clocks, both
resets and the scan ports are on the west edge. The layout flow writes the
placed order, with each pin's position and layer, as a hand-off file.

Request channel
---------------

A request is accepted on a ``core_clk`` rising edge at which ``req_valid[s]``
and ``req_ready[s]`` are both high. That edge is called E0 below.
``req_ready`` is a register output and never depends on ``req_valid`` in the
same cycle. Once ``req_valid[s]`` is high, it stays high, with the slot's
``req_data`` unchanged, until the request is accepted.

.. list-table:: Request slot (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - byte address
   * - ``[79:64]``
     - requester ID
   * - ``[88:80]``
     - context index (0 to 511)
   * - ``[96:89]``
     - tag
   * - ``[97]``
     - access type, 1 for a write and 0 for a read
   * - ``[127:98]``
     - ignored

``req_ready`` is low:

- while the core is in reset, and for up to 8 ``core_clk`` cycles after
  ``core_rst_n`` rises,
- for exactly one cycle for each table token that enters the lanes (see
  `Table writes`_). Both bits are low in that cycle.

With ``LANES = 2`` slot 0 is served by lane 0 and slot 1 by lane 1, and
otherwise both bits of ``req_ready`` are high. With ``LANES = 1`` at most one
bit of ``req_ready`` is high in a cycle. The next cycle is granted to the
slot that is not granted now if that slot has ``req_valid`` high, and
otherwise to the same slot again. A token cycle counts as a grant like any
other, so it takes the turn of the slot granted in it. A core reset gives
the turn to slot 0 in the cycle two before the first one in which
``req_ready`` can be high again, and from there the turn moves by the same
rule, so with both slots asking from that cycle on, slot 0 has the first
turn. With both slots busy they alternate, and each token cycle delays one
slot's turn by two cycles. A lone slot is taken every cycle,
and the lane idles one cycle whenever traffic moves from one lone slot to
the other.

Response channel
----------------

Responses have no ready. Each slot returns its responses in the order in
which its requests were accepted. There is no order between the two slots.

.. list-table:: Response slot (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - tag of the request
   * - ``[8]``
     - allow
   * - ``[20:9]``
     - key ID (zero on a deny)
   * - ``[24:21]``
     - attributes (zero on a deny)
   * - ``[27:25]``
     - deny cause (zero on an allow)
   * - ``[31:28]``
     - zero

Latency is counted in ``core_clk`` edges from E0 to the edge that sets
``rsp_valid``. A bench that samples at rising edges therefore sees
``rsp_valid`` high one edge later. Without contention (no older request of the
same slot still in flight) a request that is decided by the range cache
answers at E6 and any other at E17. A request is decided by the range cache when a valid
entry covers its key, whatever its outcome, so a request denied because the
block is disabled answers at E6 if the cache covers it and at E17 otherwise. Under any load every response is set by
E17. With ``LANES = 1`` the same holds for the lane's single stream, with both
slots' requests in it: a request is without contention when no older request
of either slot is in flight, because the lane answers both slots in the order
of acceptance. A slot 0 hit accepted one cycle after a slot 1 miss is
answered after the miss.

Lookup outcome
--------------

The key of a request is 60 bits, ``{view[3:0], domain[11:0], page[43:0]}``,
where view and domain come from the request's context and the page is address
bits ``[55:12]``. Keys are compared as unsigned 60-bit numbers.

A range covers a key when the range is valid, its view and domain equal the
key's, and ``base <= page <= limit``. The range that decides a request is the
lowest-numbered valid range cache entry that covers the key. If no cache entry
covers it, it is the tree range found by the search (see `Tree`_), provided
that range covers the key. Otherwise no range decides it.

The first row that applies gives the outcome.

.. list-table::
   :header-rows: 1

   * - condition
     - allow
     - deny cause
   * - the block is disabled
     - 0
     - 1
   * - any of address bits ``[63:56]`` is set
     - 0
     - 2
   * - the context's valid bit is clear
     - 0
     - 3
   * - no range decides the request
     - 0
     - 4
   * - the deciding range lacks the read (or write) permission
     - 0
     - 5
   * - otherwise
     - 1
     - 0

On an allow the response carries the deciding range's key ID and attributes.

A fault record is made for a denied request when the block was enabled and
the context's fault-enable bit was set, whatever the context's valid bit.

Each lookup sees the tables exactly as left by the tokens that entered the
lanes before it was accepted, and by none that entered after it. This holds
in both lanes and for the shared range cache.

Tables
------

Contexts
~~~~~~~~

512 contexts of 32 bits, one per context index. They are not cleared by any
reset, so software must write every context that requests can name before it
sets the enable bit.

.. list-table:: Context word
   :header-rows: 1

   * - bits
     - field
   * - ``[0]``
     - valid
   * - ``[4:1]``
     - view
   * - ``[16:5]``
     - domain
   * - ``[22:17]``
     - fault queue (0 to 63)
   * - ``[23]``
     - fault enable
   * - ``[31:24]``
     - reserved, write zero

Range cache
~~~~~~~~~~~

16 entries held in flip-flops. Core reset clears every entry's valid bit.
Among entries that cover a key the lowest index wins, so software keeps a
narrow exception at a lower index than a wider grant that contains it. An
exception to a tree range also goes into the cache, because tree ranges must
not overlap.

Tree
~~~~

The tree holds up to 2047 ranges in one implicit binary search tree, in
breadth-first order with 1-based node indices: the root is node 1 and node
``i`` has children ``2i`` and ``2i+1``. Node ``i`` lies on level
``floor(log2(i))``. Levels 0 to 4 (nodes 1 to 31) are flip-flops, cleared to
invalid by core reset. Levels 5 to 10 (nodes 32 to 2047) and all descriptors
are SRAM and are not cleared by any reset.

The tree depth ``D`` (1 to 11, see ``CTRL``) says how many levels are in use.
The search visits exactly one node on each level below ``D``, starting at the
root. At a visited node ``i``, if the node is valid and its key is less than
or equal to the request's key, node ``i`` becomes the best node and the search
goes on to ``2i+1``. Otherwise it goes on to ``2i``. An invalid node thus
compares above every key. After the last level in use, the best node is the
valid node with the greatest key at or below the request's key on the visited
path, and there is none if no visited node qualified.

The tree range found is the best node's. It covers the request's key only if
there is a best node, its view and domain equal the key's, and the page is at
or below the limit in its descriptor. Software must write every node of the
SRAM levels below ``D`` (as invalid where it holds no range) before it sets
the enable bit, and must keep tree ranges from overlapping.

.. list-table:: Tree node key (61 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[43:0]``
     - base page
   * - ``[55:44]``
     - domain
   * - ``[59:56]``
     - view
   * - ``[60]``
     - valid

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[43:0]``
     - limit page (the last page of the range)
   * - ``[44]``
     - read permitted
   * - ``[45]``
     - write permitted
   * - ``[57:46]``
     - key ID
   * - ``[61:58]``
     - attributes
   * - ``[63:62]``
     - reserved, write zero

Fault queue pointers
~~~~~~~~~~~~~~~~~~~~

64 guest queues. Software owns two words of each queue, the base and the
size-and-head word, and writes both with one token. The tail, phase, overflow
flag, drop count and configured flag belong to the fault router, and software
reads them through ``QSEL`` and ``QSTAT``. A queue of size ``s`` has ``2**s``
entries of 16 bytes, of which at most ``2**s - 1`` are in use.

.. list-table:: Queue words
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - ``[63:0]``
     - base byte address, 16-byte aligned (bits ``[3:0]`` are ignored)
   * - 1
     - ``[15:0]``
     - head, the index of the oldest entry not yet consumed by the guest
   * - 1
     - ``[19:16]``
     - size ``s``, 1 to 15
   * - 1
     - ``[63:20]``
     - reserved, write zero

Table writes
------------

The AHB-Lite slave has 32-bit data, and only word transfers (``ahb_size``
2) to word-aligned addresses are supported. Any other transfer, and any
access to an unmapped address, gets an ERROR response. Reads of table space
(``0x100`` to ``0x113``) get ERROR too. ERROR is the usual two-cycle response.
The slave decodes all 32 bits of ``ahb_addr``, so the interconnect passes the
offset within the block's window.
IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_prot`` and ``ahb_burst``
are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``INFO``
     - read
     - ``[3:0]`` lanes built, ``[11:8]`` 11 (the maximum depth)
   * - ``0x004``
     - ``CTRL``
     - read, write
     - ``[0]`` enable, ``[7:4]`` tree depth ``D``. A write sends a control
       token. A read returns the last value written since ``hresetn``
       (reset value ``0x10``)
   * - ``0x008``
     - ``STATUS``
     - read
     - ``[0]`` busy, ``[1]`` core ready, ``[2]`` queue status valid
   * - ``0x00C``
     - ``QSEL``
     - read, write
     - ``[5:0]`` queue. A write sends a status token and clears
       ``STATUS[2]``
   * - ``0x010``
     - ``QSTAT``
     - read
     - ``[15:0]`` tail, ``[16]`` phase, ``[17]`` overflow, ``[18]``
       configured, of the queue last selected
   * - ``0x014``
     - ``QDROP``
     - read
     - ``[15:0]`` drop count of the queue last selected, saturating
   * - ``0x100`` to ``0x10C``
     - ``STAGE0`` to ``STAGE3``
     - write
     - staging words, bits ``[31:0]`` to ``[127:96]`` of the payload
   * - ``0x110``
     - ``COMMIT``
     - write
     - ``[3:0]`` table, ``[27:16]`` index. Sends a table token with the
       staged payload. Other bits are ignored

.. list-table:: Table tokens
   :header-rows: 1

   * - table
     - name
     - index
     - payload
   * - 1
     - context
     - 0 to 511
     - ``[31:0]`` context word
   * - 2
     - range cache entry
     - 0 to 15
     - see below
   * - 3
     - tree node and its descriptor
     - 1 to 2047
     - ``[60:0]`` node key, ``[127:64]`` descriptor
   * - 4
     - queue configure
     - 0 to 63
     - ``[63:0]`` word 0, ``[127:64]`` word 1
   * - 5
     - queue head update
     - 0 to 63
     - ``[63:0]`` word 0, ``[127:64]`` word 1

.. list-table:: Range cache entry payload
   :header-rows: 1

   * - bits
     - field
   * - ``[43:0]``
     - base page
   * - ``[87:44]``
     - limit page
   * - ``[91:88]``
     - view
   * - ``[103:92]``
     - domain
   * - ``[104]``
     - read permitted
   * - ``[105]``
     - write permitted
   * - ``[117:106]``
     - key ID
   * - ``[121:118]``
     - attributes
   * - ``[122]``
     - valid

Payload bits that the tables do not list are ignored.

Register bits that the map does not list read as 0, except that ``CTRL``
returns the whole word last written. A write to ``INFO``, ``STATUS``,
``QSTAT`` or ``QDROP`` gets ERROR. Writes to ``CTRL`` and ``COMMIT`` that pass
the size, alignment and ``STATUS[1]`` checks take one wait state before their
response, because the decision to answer ERROR then depends on the write
data. Other transfers take none. In addition, a write that sends a token
(``CTRL``, ``QSEL`` or ``COMMIT``) is held with further wait states while the
token FIFO is full, as described below.

A ``COMMIT`` with a table other than 1 to 5 or an index out of its range gets
ERROR and sends nothing. A write to ``CTRL`` with a depth of 0 or above 11
gets ERROR and changes nothing. The staging words keep their values after a
commit, so a range that differs in one word needs one staging write and a
commit.

Tokens cross to ``core_clk`` through a four-entry asynchronous FIFO. Tokens
leave the FIFO in the order of their writes, and the fault router applies
queue and status tokens in that order. A token keeps its FIFO entry until its
table writes are done (a status token until its snapshot is taken). When the
FIFO is full, a write that sends a token is held with wait states
(``ahb_readyout`` low) until the oldest entry is released and that release has
crossed to ``hclk``. While the core side is in reset
(``STATUS[1]`` low) every write to ``CTRL``, ``QSEL`` or ``COMMIT`` gets ERROR,
sends nothing and changes no register. Writes to the staging words are always accepted.

On the core side, tokens of tables 1, 2 and 3 and control tokens enter both
lanes in the same cycle, and take that cycle's request slot, so ``req_ready``
is low for exactly that cycle. Each table is written when the token reaches
the stage that owns it. Control tokens change the enable bit and the depth for
every request accepted after them. Queue tokens go to the fault router and
take no request slot. A status token takes a snapshot of the selected queue's
router state into ``QSTAT`` and ``QDROP`` and then sets ``STATUS[2]``. Each
status token takes one snapshot unless a core reset drops it first, and
snapshots return in the order of the ``QSEL`` writes. A snapshot always
holds the values that its token read, also when a core reset starts while
it is on its way back. When several are still to come, each one loads ``QSTAT``
and ``QDROP`` as it returns, and only the last one sets ``STATUS[2]``. A
``QSEL`` write whose last data-phase cycle ends at the edge at which a
snapshot returns makes that snapshot not the last: the snapshot still loads
``QSTAT`` and ``QDROP``, and the write clears ``STATUS[2]``. An ``hclk``
reset changes which snapshots count, as the section `Resets`_ describes.

``STATUS[0]`` (busy) is set from the data phase of a write that sends a token
until every table write of that token has been done, and while any status
snapshot is still to come, including one of a ``QSEL`` write from before an
``hclk`` reset. Once software has read busy as 0, every request accepted after
that read sees all tokens sent before it, and every status snapshot that was
still to come has returned, unless a core reset has dropped them since they
were sent.

Busy is short on an idle block. Take a write that sends one token while the
FIFO holds no other, no snapshot is pending, no request is in flight and no
record is on the fault write channel, with both clocks at their specified
rates. Busy then reads 0 in every data phase
from the 10th ``hclk`` cycle after the write's last data-phase cycle for a
token that enters the lanes, and from the 6th for a queue token or a ``QSEL``
write. So of the ``STATUS`` reads that software issues back to back behind the
write, at most the first 9, or the first 5, show busy.

Fault records
-------------

A lane makes at most one fault record a cycle, from its own in-order response
stream, and puts it into a four-entry lane queue. The fault router takes one
record a cycle from the two lane queues, in round-robin order, into a fault
buffer of 128 records. Then, one buffered record at a time and in buffer order,
it looks up the record's guest queue and, if the queue is configured and not
full, writes the record on the fault write channel to the queue's tail entry.

.. list-table:: Fault record (``flt_data[191:64]``)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - address of the request
   * - ``[79:64]``
     - requester ID
   * - ``[88:80]``
     - context index
   * - ``[96:89]``
     - tag
   * - ``[97]``
     - access type
   * - ``[100:98]``
     - deny cause
   * - ``[101]``
     - slot
   * - ``[107:102]``
     - fault queue
   * - ``[108]``
     - phase
   * - ``[127:109]``
     - zero

``flt_data[63:0]`` is the entry address, ``(base & ~0xF) + 16 * tail``,
modulo ``2**64``. A queue is full when ``(tail + 1) mod 2**s`` equals its
head. ``flt_valid`` stays high, with ``flt_data`` unchanged, until a rising
edge at which ``flt_ready`` is high. At that edge the tail advances by one,
modulo ``2**s``, and the phase inverts when the tail wraps to 0. A queue
configure token clears its queue's overflow flag and drop count when it
reaches the fault router, and when it is applied it sets the configured
flag, clears the tail and sets the phase to 1, so that a guest that zeroes
its queue can tell new entries by their phase. A head update token changes
only the two words. Core reset clears every configured flag.

A record gets its entry address and phase when it is put on the fault write
channel, and keeps them until its handshake. A queue configure token is
applied only while no record is on the channel. When it reaches the fault
router while a record waits there, it waits for that record's handshake, and
meanwhile the router puts no other record on the channel. The token counts
as done, and busy can fall, only once it has been applied. So once busy reads
0 after a configure, the queue's old entries are written no more, and every
later record of the queue is checked against the new words and goes to entry
0 of the new queue with phase 1, unless it is dropped. While the configure
waits, queue and status tokens behind it wait too, and tokens that enter the
lanes are applied, but each keeps its FIFO entry until the configure's is
released. So with ``flt_ready`` held low, busy stays 1 and the fourth token
write after the configure is held with wait states, both for as long as
``flt_ready`` stays low. The receiver of the channel must therefore never
make ``flt_ready`` wait for the AHB-Lite bus. A head update applied while a record waits does not change the record,
and its handshake advances the tail as usual. Every record of the queue
dropped after the configure token has reached the router is counted, also
while the token waits, and one dropped as it arrives may be counted before
the clear, and then cleared, or after it.

For example, take queue 5 with base ``0x4000_0000``, size 4 and tail 3, and a
record for it waiting on the channel at ``0x4000_0030`` with phase 1. Software
configures queue 5 again with base ``0x1_2345_6780``. Busy stays 1 until
``flt_ready`` rises and the record is written at ``0x4000_0030`` with phase 1.
The configure is applied after that handshake, ``QSTAT`` then shows tail 0 and
phase 1, and the next record for queue 5 goes to ``0x1_2345_6780``.

A record is dropped when its lane queue is full, when the fault buffer is
full, or when its guest queue is full or not configured at the moment it is
looked up. Each dropped record adds one to its queue's drop count and sets its
queue's overflow flag. Lookups never wait for fault records.

Records of one lane are written in the order of that lane's responses. Records
of both lanes that reach the router in the same cycle are taken in
round-robin order, the lane not taken last time first.

Resets
------

``core_rst_n`` is asynchronous. It must stay low for at least 32
``core_clk`` cycles and at least 8 ``hclk`` cycles, with both clocks running,
so that the core's two-flop reset synchroniser and fan-out tree and the
``hclk`` side's synchroniser of it have all acted. A core reset alone:

- clears the lanes, the range cache, the flip-flop tree levels, the fault
  router and its configured flags, and both sides of the token FIFO,
- drops requests in flight without a response and drops fault records not yet
  written, so the root complex's transaction layer must be reset with it,
- drops tokens that were committed but not yet written. A write that sends a
  token and is still in its wait states when the core reset arrives may end
  with OKAY or ERROR, and its token is lost either way,
- clears every queue's tail, phase, overflow flag, drop count and configured
  flag,
- leaves the block disabled with a tree depth of 1. ``CTRL`` still reads its
  last written value until software writes it again,
- holds ``req_ready`` low until up to 8 cycles after ``core_rst_n`` rises, and
  ``STATUS[1]`` low until up to 4 ``hclk`` cycles after it rises.

``hresetn`` is synchronous to ``hclk``. It falls and rises only after an
``hclk`` rising edge, within the budget of the other AHB-Lite inputs, and must
stay low for at least 2 ``hclk`` cycles. An ``hclk`` reset
alone clears the AHB slave, the staging words, ``CTRL``'s read value,
``QSEL``, ``QSTAT``, ``QDROP`` and ``STATUS[2]``. Tokens already committed
stay in the FIFO and are written as usual, and lookups go on. A write whose
last data-phase cycle ends at the first ``hclk`` rising edge at which
``hresetn`` is low still sends its token, and one that is still in its wait
states at that edge sends none. The slave
accepts a transfer in the first cycle after ``hresetn`` rises.

A status token that entered the FIFO before the reset still takes its
snapshot, wherever it is when ``hresetn`` falls: in the FIFO, at the fault
router, or on its way back. Such a token is older than the reset. It counts as
entered when its ``QSEL`` write's last data-phase cycle ends at or before the
first ``hclk`` rising edge at which ``hresetn`` is low, even though the slave
is reset at that edge. The slave discards the snapshot of an older token,
which leaves ``QSTAT``, ``QDROP`` and ``STATUS[2]`` as they are, and
acknowledges it to the router as it does every snapshot, so the next status
token is not held up. Only the snapshot of a ``QSEL`` write accepted after
``hresetn`` rises loads ``QSTAT`` and ``QDROP``, and the last of those sets
``STATUS[2]``. ``STATUS[0]`` stays 1 until the snapshots of older tokens have
returned as well, so after an ``hclk`` reset software waits for busy to read
0, and then for ``STATUS[2]``, as it does at any other time.

For example, software writes 7 to ``QSEL``, and ``hresetn`` is low for 2
cycles before queue 7's snapshot returns. If software writes nothing more,
queue 7's snapshot is discarded when it returns, ``QSEL``, ``QSTAT``,
``QDROP`` and ``STATUS[2]`` keep reading 0, and ``STATUS[0]`` reads 1 until
that return. If software writes 9 to ``QSEL`` in the first cycle after the
reset, queue 7's snapshot is discarded, queue 9's loads ``QSTAT`` and
``QDROP`` and sets ``STATUS[2]``, and ``STATUS[0]`` reads 1 until then.

A core reset drops every status token whose snapshot the router has not yet
taken, older ones included, as it drops other tokens, and drops a snapshot on
its way back unless the slave still takes it, as below. ``QSTAT``, ``QDROP``
and ``STATUS[2]`` keep their values through a core reset alone. A snapshot
that the router has taken but the slave has not yet loaded when ``core_rst_n``
falls is on its way back. It is taken if it passes the slave's synchroniser
before ``STATUS[1]`` falls, which can happen in the first two ``hclk`` cycles
of the reset, and is dropped otherwise. A snapshot that is taken loads
``QSTAT`` and ``QDROP`` with the values that its token read at the router, as
at any other time, and sets ``STATUS[2]`` if it is the last one to come. One
that is dropped leaves ``QSTAT``, ``QDROP`` and ``STATUS[2]`` as they are. So
whenever ``STATUS[2]`` reads 1, ``QSTAT`` and ``QDROP`` hold the snapshot of
the last ``QSEL`` write, and when it reads 0 with ``STATUS[0]`` at 0 after a
core reset, the snapshot was dropped.

For example, software writes 7 to ``QSEL`` while queue 7 has a tail of 5
and a drop count of 2, and ``core_rst_n`` falls just after the router has
read queue 7. Once ``STATUS[1]`` is high again, either ``STATUS[2]`` reads 1
with ``QSTAT`` showing the tail of 5 and ``QDROP`` 2, or ``STATUS[2]`` reads
0 and both registers read what they held before the write.

``hresetn`` alone does not define the token FIFO, the fault router or the
counts of snapshots still to come. After power-up both resets must be applied
before the block is used, and ``core_rst_n`` must be low for at least 4
``hclk`` cycles before ``hresetn`` rises, so that ``STATUS[1]`` is already low
when the slave leaves reset. The router's snapshot register is unknown until
the first status token, and the slave must not take it before the core reset
has cleared the toggle pair. Holding both resets low from power-up,
``hresetn`` for at least 4 ``hclk`` cycles, meets this.

While disabled, every request is denied with cause 1 and makes no fault
record. SRAM contents are unknown after power-up, so software writes every
context, the tree levels in use and the queue words of the queues in use
before it sets the enable bit.

Cases where requests meet
-------------------------

- Two requests for the same address in the same cycle, one in each slot, are
  independent. Each gets the outcome that the tables give it.
- A token and a request are never accepted in the same cycle. A request
  accepted before the token's cycle sees the old table and one accepted after
  it sees the new one, in both lanes.
- Records of the two lanes have no order between them beyond the round-robin
  rule above. Drops are counted whatever their cause.
- A queue head update and a record for that queue meet at the fault router,
  where the token is applied first when both arrive in the same cycle.
- A queue configure token and a record meet at the fault router too. The
  token waits until no record is on the fault write channel, and then every
  record of its queue that is not yet written goes to the new queue, unless
  it is dropped (see `Fault records`_).
- Two AHB masters are not supported. AHB transfers complete in order.
