Vieques-IOMMU specification
===========================

``vieques_iommu`` checks every DMA request of one root complex against sorted
address ranges and answers allow or deny, together with the encryption key ID
that the root complex attaches to the transfer. The server I/O die has four
root complexes and one instance of the block beside each. The block is one
flat level, closed in ASAP7 at 1.45 GHz on M1 to M7 only, with about 82,000
placed standard-cell instances and 43 SRAM macros.

Ports, formats, registers, tokens, fault records and reset behaviour are
specified in *Vieques-IOMMU interface*. The placement of macros, pins and
channels is described in *Vieques-IOMMU floorplan*.

Structure
---------

The block has two lookup lanes. Slot 0 of the request channel is served by
lane 0 and slot 1 by lane 1, so each lane takes at most one request a cycle
and neither lane waits for the other. A lane holds its own copy of the
contexts, the tree and the descriptors, and a pipeline that checks one request
a cycle against them. The range cache, the fault router, the write engine and
the AHB-Lite slave are shared.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - input stage (per lane)
     - ``core_clk``
     - input register, two 256x32 context macros, key register
   * - search pipeline (per lane)
     - ``core_clk``
     - tree levels 0 to 4 in flops, levels 5 to 10 in SRAM, eight descriptor
       banks, limit and permission check
   * - response merge (per lane)
     - ``core_clk``
     - completion queue, output register, four-entry fault record queue
   * - range cache
     - ``core_clk``
     - 16 entries in flops, 16 base and limit comparator pairs for each lane,
       priority resolve
   * - fault router
     - ``core_clk``
     - fault buffer, queue words, per-queue state in flops
   * - write engine
     - ``core_clk``
     - read side of the token FIFO, token insertion into both lanes
   * - AHB-Lite slave
     - ``hclk``
     - registers, staging words, write side of the token FIFO

The sizing parameter ``LANES`` (1 or 2, default 2) sets the number of lanes.
With one lane both slots share it in round-robin order, and the second set of
lane macros is not built. That removes about 40% of the instances. We plan for
two lanes, which gives the 43 macros. The section `Size`_ says how the value
is chosen.

Clocks and modes
----------------

``core_clk`` runs at 1.45 GHz (689.6 ps in the SDC) and clocks everything
except the AHB-Lite slave and the write side of the token FIFO, which run on
``hclk`` at 400 MHz. The two clocks are asynchronous. All crossings go
through the token FIFO or through a synchroniser wrapper. A status snapshot
for ``QSTAT`` and ``QDROP`` is held stable in ``core_clk`` registers and is
read on ``hclk`` only after its valid flag has passed a synchroniser.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``hclk``
     - ``scan_en``
     - use
   * - ``func``
     - 689.6 ps
     - 2.5 ns
     - low
     - operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - high
     - scan shift at 100 MHz

Lane pipeline
-------------

A lane is a fixed pipeline that accepts one request a cycle and never stalls.
Edges are counted after the accepting edge E0. The search starts at E2 for
each request, in parallel with the range cache, and its result is used only
when the cache misses.

.. list-table::
   :header-rows: 1

   * - edge
     - registered
     - why it is there
   * - E0
     - request in the input register
     - beside the south-edge pins, so that the 275 ps input budget ends at a
       register
   * - E1
     - context address in both 256x32 macros
     - the wire from the input register to the context macros and their setup
       take the cycle
   * - E2
     - context read, key ``{view, domain, page}`` formed
     - the macro read (240 ps), the select on index bit 8 and the key mux
   * - E3
     - key at the shared range cache, beside its comparators
     - the cache sits in the central strip, up to half a lane's width away
   * - E4
     - 16 base and 16 limit compares
     - two 60-bit compares an entry, for each lane, need the whole cycle
   * - E5
     - priority resolve, winning entry's fields
     - 16-way lowest-index select and the field mux
   * - E6
     - hit response in the output register
     - back to the lane's response merge at the south edge
   * - E3 to E7
     - tree levels 0 to 4 from flops
     - one level a cycle, because each level's node depends on the previous
       compare
   * - E7 to E12
     - tree levels 5 to 10 from SRAM (level L's address at E(L+2))
     - one SRAM level a cycle, see `Timing of the SRAM step`_
   * - E13
     - best node index, found flag, equality flag
     - the level-10 read and compare take the cycle before
   * - E14
     - best index in the descriptor banks
     - all 11 index bits and all 8 bank enables depend on the level-10
       compare
   * - E15
     - descriptor
     - macro read
   * - E16
     - limit and permission check
     - 44-bit limit compare and the deny decision
   * - E17
     - miss response in the output register
     - through the completion queue

A hit therefore answers in 6 cycles and a miss in 17, against the limits of 6
and 24 cycles.

Tree search
~~~~~~~~~~~

At each level the visited node's key is compared with the 60-bit request key.
A valid node at or below the key becomes the best node, and the search goes to
the right child. Otherwise it goes to the left child. An invalid node
therefore compares above all keys and cannot become the best node. In
parallel with the 60-bit compare, the node's view and domain are compared with
the key's for equality. The best node carries a found flag (some node
qualified) and that equality flag, and E16 denies unless both are set and the
page is at or below the descriptor's limit. A level at or beyond the tree
depth ``D`` passes the best node and its flags through unchanged.

The node index is 1-based in breadth-first order. A level-L node with index
``i`` sits at row ``i - 2**L`` of its level, and levels 9 and 10 spread their
rows over two and four banks of 256. The descriptor of node ``i`` is at bank
``i[10:8]``, row ``i[7:0]``. For example, node 1500 is on level 10 at row 476,
which is bank 1, row 220, and its descriptor is in bank 5 at row 220.

Each SRAM level has one cycle from its read data to the next level's address.
In that cycle the read data is selected among the level's banks, compared with
the key, and the result becomes the low address bit of the next level. The
bank select and all other address bits come from earlier levels, so they are
known a cycle or more ahead.

The best index is registered at E13 and drives the descriptor banks in a cycle
of its own. Done in the same cycle as the level-10 compare, that path adds up
to about 725 ps. If we ever need that cycle back, both candidates can be read
at once, because the earlier best is always below index 1024 (banks 0 to 3)
and a level-10 node is always at or above it (banks 4 to 7).

If the SRAM step cannot close, the fallback is a register behind each SRAM
level. That adds six cycles, and a miss then takes 23, which still meets 24
but leaves no spare stage.

Lookup outcome
~~~~~~~~~~~~~~

The deciding range is the lowest-numbered cache entry that covers the key,
else the tree range that covers it. Tree ranges must not overlap, because the
search finds the greatest base at or below the key. A narrow exception inside
a wider grant therefore goes into the cache. The full rule and the deny causes
are in *Vieques-IOMMU interface*, section "Lookup outcome".

Response merge
--------------

Each lane returns its responses in acceptance order. At E6 a request
either goes straight to the output register (a hit with nothing older waiting)
or is written into an in-order completion queue with its cache result. A hit
at the head leaves at once, and a miss at the head waits for its search
result, which arrives at E17 in order. A miss is not delayed, and a hit
waits at most behind older misses, so all responses are set by E17 under any
load.

The queue depth follows from the two latencies. A request enters at E6 and
has left by E17. When the oldest entry leaves at its E17, the lane may have
accepted one request in each of the 11 cycles after it, and the youngest of
these is written in the same edge. The queue therefore needs
``MISS_LATENCY - HIT_LATENCY + 1`` entries, which is 12, or 18 with the
fallback pipeline. The RTL derives the depth from the two latency parameters,
and an assertion fires on an overflow. Tokens make no response and take no
entry.

Memories
--------

All macros are single-port and sit behind wrapper modules. We write our own
behavioural models, because the kit ships only an empty stub for
``fakeram7_128x64``.

.. list-table::
   :header-rows: 1

   * - table
     - per
     - macro
     - count
     - contents
   * - contexts, 512 x 32
     - lane
     - ``fakeram7_256x32``
     - 2
     - index bit 8 selects the macro
   * - tree levels 5, 6 and 7
     - lane
     - ``fakeram7_128x64``
     - 3
     - 32, 64 and 128 nodes
   * - tree levels 8, 9 and 10
     - lane
     - ``fakeram_256x64``
     - 1 + 2 + 4
     - 256, 512 and 1024 nodes
   * - descriptors, 2048 x 64
     - lane
     - ``fakeram_256x64``
     - 8
     - bank ``i[10:8]``
   * - fault buffer, 128 records of 128 bits
     - block
     - ``fakeram7_128x64``
     - 2
     - low and high halves
   * - fault queue words, 64 queues x 2 words
     - block
     - ``fakeram7_128x64``
     - 1
     - base, and head with size

That is 20 macros a lane and 3 for the block, 43 in all. The area and the
power used for the IR-drop analysis follow from the macro sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area each (um2)
     - count
     - area (um2)
     - power each (mW)
     - power (mW)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.24
     - 30
     - 21,067.2
     - 2.0
     - 60.0
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.15
     - 9
     - 3,250.4
     - 1.4
     - 12.6
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.12
     - 4
     - 1,404.5
     - 1.1
     - 4.4
   * - total
     -
     -
     - 43
     - 25,722.1
     -
     - 77.0

A lane's 20 macros take 12,319.3 um2, and the three block macros 1,083.5 um2.
The macro timing views are typical only, so sign-off derates them by 10% and
the figures that rest on them are estimates.

The rest of the storage is in flops. Tree levels 0 to 4 hold 31 nodes of 61
bits in each lane, 1,891 flops, cleared to invalid by core reset. The range
cache holds 16 entries of 123 bits, 1,968 flops. The fault router keeps 34
bits for each of the 64 queues (tail, phase, overflow flag, drop count and
configured flag), 2,176 flops, in a register file with one read port
(section "Queue state").

Table writes and ordering
-------------------------

Software writes the words of one whole range into the staging registers, and a
commit sends them as one token of up to 128 bits. A cache entry is one token,
and so is a tree node together with its descriptor, so no lookup can see half
of a range. Tokens cross to ``core_clk`` through a four-entry asynchronous
FIFO with Gray-coded pointers. Its storage and write pointer sit on ``hclk``
at the west edge.

The write engine inserts each table or control token into both lanes in the
same cycle. It takes that cycle's request slot, and because ``req_ready`` is a
register output, the engine decides one cycle ahead. The token then travels
down each lane with the lookups, in the payload registers that a request would
use, and each table is written when the token reaches the stage that owns it.
A node and its descriptor are written by the same token as it passes their two
stages. The shared range cache is written once, at the token's E4 edge. A
lookup reads the cache in two cycles (the compares before its E4 and the field
select before its E5), and a write at that edge falls after both reads of the
lookup ahead of the token and before both reads of the lookup behind it.
The enable bit and the tree depth travel the same way, and each stage that
uses them updates its copy as the control token passes.

Because the lanes never stall, a lookup accepted before a token reaches each
stage ahead of it, and a lookup accepted after it reaches each stage behind
it. Each lookup therefore sees exactly the tokens that entered before it. The
token enters both lanes in the same cycle and the cache is written at the same
stage for both, so this holds across the lanes too.

Queue tokens and status tokens go to the fault router and take no request
slot. A token keeps its FIFO entry until it has finished, and the write
engine releases the entries in FIFO order, one a cycle. A lane token has
finished at its E14 edge, 14 cycles after it enters the lanes, because the
lanes never stall and the descriptor write at that edge is the last table
write of any token. A queue or status token has finished when the router
lets it go: a head update or a configure once both of its word writes are
done, and a status token once its snapshot is taken. The router holds one
token at a time, so while a configure waits for the channel, queue and
status tokens behind it wait too, and only lane tokens go on. The
release pointer returns to ``hclk`` in Gray code, the FIFO's write side
frees the entry when it arrives, and ``STATUS[0]`` (busy) is set while the
released count trails the number of tokens sent. So a write that finds the
FIFO full waits for the oldest token alone. Table space is write-only.

Fault routing
-------------

Each lane forms fault records from its in-order response stream, so it makes
at most one record a cycle, and holds them in a four-entry record queue. The
fault router takes one record a cycle from the two lane queues in round-robin
order and writes it into the fault buffer (two 128x64 macros, one for each
half of the record). Buffer writes have priority over buffer reads.

For the oldest buffered record the router reads word 0 (base) and word 1
(head and size) of the record's guest queue, one word a cycle through the
single port of the queue-word macro. It combines them with the tail and phase
that it keeps in flops, forms the entry address, tests for a full queue and
sends the address and the record, with its phase bit, on the 192-bit write
channel. When ``flt_ready`` is high the tail advances and the phase inverts on
a wrap. The two word reads and the send take a cycle each, so the router
drains one written record every three cycles at best, 483 million records a
second, and one that the check drops every two.
Lookups never wait for faults.

Software writes words 0 and 1 only, through queue configure and head update
tokens, which use the same macro port. Tail, phase, overflow flag, drop count
and configured flag are held by the router alone and are read back through
``QSEL``, ``QSTAT`` and ``QDROP``. With this split no write-back of the router
can overwrite a head that software has moved, and software needs no tail to
write a head. A record that finds its lane queue, the buffer or its guest
queue full, or its queue not configured, is dropped and counted against its
queue. The rules are in *Vieques-IOMMU interface*, section "Fault records".

Queue state
~~~~~~~~~~~

Release 1.1 changes how the router holds the state of its 64 queues, with no
change at any port or in any rule of *Vieques-IOMMU interface*. Release 1.0
gave every queue its own copy of all the logic that touches its state: four
comparators on the four drop-event buses, a registered three-bit count of its
drops, a 17-bit saturating adder, the tail and phase update and a clock gate,
and read the 64 states through two 64-way selects, 18 bits for the record in
the check stage and 35 bits for a status snapshot. Placement spread these
2,432 flops and their selects over the south of lane 0, where they carried
84% of the M2 and M4 demand at the hot spot of global routing (run record
r5).

In release 1.1 the 64 state words form a register file of flops next to the
router's macros, 34 bits each: tail, phase, overflow flag, configured flag
and drop count (16 bits). The tail is read as 16 bits, but a queue has at
most ``2**15`` entries, so its top bit is always 0 and is not stored.

- **One read port.** Its address is the queue of the status token while that
  token is applied (``status_now``), and the queue of the record in the check
  stage otherwise. The snapshot takes all 35 bits in the cycle in which the
  token is applied, as in release 1.0, so the busy bound of the interface is
  unchanged. The check stage registers the tail, phase and configured flag
  from the same port. It does so only in a cycle without a status token, so a
  status token delays the check by one cycle at most; the check already
  waits for any cycle in which a token writes the queue words.
- **Drop-event merge.** The four drop sources of a cycle (the two lane
  queues, a full fault buffer and a failed check) are registered in one place
  as four pairs of a valid bit and a queue number, 28 flops. In the next
  cycle each queue adds the number of registered events that name it, 0 to
  4, to its drop count, saturating at ``0xFFFF``, and sets its overflow flag
  if that number is not 0. This replaces the 64 registered three-bit counts
  (192 flops) and keeps the timing of release 1.0: a drop shows in the drop
  count two cycles after the event.
- **Updates.** Each queue's word is written through one clock gate, enabled
  by a configure of that queue, an advance of that queue, a registered drop
  event that names it, or reset. Each queue compares the six-bit queue
  number of a configure and of an advance with its own, in place of the
  64-bit one-hot register that release 1.0 ran across all queues for a
  configure. Reset comes first, then a configure, then
  an advance and the drops. In the cycle in which the router takes a
  configure token, its queue loads the drop count and overflow flag from the
  registered events of that cycle alone, so the drops registered in that
  cycle count after the clear and the earlier ones are cleared with it. The
  configure is applied in the first of its token's two queue-word writes,
  once the channel is empty. It sets the configured flag and the phase to 1
  and clears the tail, and wins over the advance of the record that it
  waited for, while the drops go on counting.
  An advance sets the tail to the sent tail plus one, modulo ``2**s``, and
  inverts the phase if that is 0. In the same cycle the drop count becomes
  the sum of the count and the queue's ``n`` registered events, kept to 17
  bits and saturated at ``0xFFFF``, and the overflow flag is set if ``n`` is
  not 0.

The check stage and the fault write channel follow three rules that make a
record see its queue either wholly before or wholly after a token or a
handshake. They are those of release 1.0, written out here because the
read port now serves the snapshot too.

- The check reads the queue word only while the fault write channel is empty,
  so a record never reads a tail that a waiting record is about to advance.
  In the cycle after a handshake, when the advance is being written, the
  check takes the advanced tail and phase from the advance registers instead
  of from the read port.
- A token that writes the queue words (configure or head update) holds the
  check for both of its write cycles, and a record in the check stage then
  reads words 0 and 1 again and selects its queue word again before it may
  be sent. A configure is thus never applied between a record's check and
  its send, and a record that is not yet on the channel always sees either
  the old words and state or the new ones.
- A configure writes the queue words only while the channel is empty, and
  until then the token waits at the router with busy held. The check sends
  no record meanwhile, because it reads the queue word only on an empty
  channel, so the record that the configure waits for is the last one
  written under the old words. The advance of its handshake may be written
  in the configure's first write cycle, and the configure wins, so the new
  queue starts at tail 0 and phase 1 as the interface requires.

A snapshot holds the queue word as it stood before the edge at which the
token is applied. An advance or drop written at that edge is not in it, and a
drop shows in the drop count at most two cycles after the record is dropped.

A single read-modify-write of one queue's counters a cycle was considered and
rejected. Each record is dropped at most once and the lanes make at most two
records a cycle, so drops arrive at up to two a cycle for as long as traffic
lasts, up to four in one cycle, and each may name another queue. While the
buffer drains 128 records of unconfigured queues, one in two cycles, the
rate is 2 1/2 for about 256 cycles. One update a cycle would need an event
buffer without bound, or lose counts, against the rule that each dropped
record adds one to its queue's count. Each queue therefore keeps its own
saturating adder, fed from the merged events instead of from four
comparators and a count register of its own.

Resets
------

All resets are synchronous. Registers that a reset need not define have none,
such as the token registers and the router's status snapshot. ``core_rst_n``
is asynchronous and passes through a two-flop synchroniser and a registered
fan-out tree of at most four levels. The tree's last level drives the
synchronous resets of the core flops and is ORed into the enable of each clock
gate, so that gated flops see their reset too. A second two-flop synchroniser
brings ``core_rst_n`` into ``hclk``. Its output is ``STATUS[1]`` and the
synchronous reset of the token FIFO's write side and of the slave's
handshake registers, which clear at the next edge.
``hresetn`` is released on an ``hclk`` edge, as AMBA systems provide it, and
resets the AHB-Lite slave directly, so the slave leaves reset in the same
cycle as the fabric's masters.

The token FIFO is reset from ``core_rst_n`` only. ``hresetn`` clears the
slave and the staging words but not the FIFO, so a token that was answered
OKAY is always written, even when ``hresetn`` falls right after the commit.
What each reset clears, and the release of ``req_ready`` and ``STATUS[1]``,
are specified in *Vieques-IOMMU interface*, section "Resets".

The same holds for a status token, which still takes its snapshot after an
``hresetn`` that came after its ``QSEL`` write. The slave counts the snapshots
still to come in two 3-bit counters. The status count holds those of ``QSEL``
writes since the last ``hresetn``. The stale count holds those of older
writes and is not cleared by ``hresetn``. Both are cleared while ``STATUS[1]``
is low, like the toggle pair. In each ``hclk`` cycle, with ``push`` a status
token sent, ``fresh`` a snapshot arriving while the stale count is 0 and
``stale_arrival`` one arriving while it is not:

.. code-block:: text

   status_next = status + push - (fresh and status != 0)
   stale_next  = stale - stale_arrival + (hresetn low ? status_next : 0)
   status      <= hresetn low ? 0 : status_next

So a cycle with ``hresetn`` low moves every snapshot still to come into the
stale count, including one of a token sent at that edge and less one that
arrives at it. A stale snapshot decrements the stale count and is dropped, so
only a snapshot of a write after the reset can load ``QSTAT`` and ``QDROP``
and set ``STATUS[2]``. Busy is the OR of the token FIFO's own busy flag and
both counts. A status token waits at the router until the previous snapshot
has been acknowledged, so at most 6 snapshots are outstanding (four in the
FIFO, one in the router's token register and one on the handshake), which 3
bits hold. The write engine passes router tokens on without a register of
its own.

The slave takes a snapshot only while ``STATUS[1]`` is high. A core reset
clears the router's toggle, and the change that this makes at the slave's
synchroniser must not be taken for a snapshot. The toggle is cleared at the
fifth ``core_clk`` edge after the reset synchroniser first samples
``core_rst_n`` low (two synchroniser stages, the trunk, the router's leaf and
the toggle), 2.76 ns at the least after the fall. If the first ``hclk`` edge
after the fall catches it, ``STATUS[1]`` is low from the second edge, and the
toggle's change, sampled at the first edge at the earliest, passes the slave's
synchroniser at the second edge at the earliest, when the take is already
gated off. If the first edge misses the fall, the fall came within that edge's
aperture, so the toggle's change comes after it and passes at the third edge
at the earliest, when ``STATUS[1]`` is already low. This holds at any ratio of
the clocks, as long as ``core_rst_n`` reaches the two synchronisers within
2.76 ns of each other. Release 1.1 took that change for a snapshot, which
loaded ``QSTAT`` and ``QDROP`` from the cleared snapshot register and set
``STATUS[2]`` after every second core reset.

The slave acknowledges every toggle change that passes its synchroniser while
``STATUS[1]`` is high, whether it loads the snapshot or discards it as stale,
so a discarded snapshot never holds up the next status token.

The router's snapshot register has no reset, unlike the toggle beside it. A
snapshot that is already on its way back when ``core_rst_n`` falls is still
taken if it passes the slave's synchroniser before ``STATUS[1]`` falls, and it
then loads the values that its token read, since the core reset leaves the
register alone. A snapshot that misses ``STATUS[1]`` is dropped with the
tokens, and the slave clears both counts. Releases 1.1 and 1.2 cleared the
register with the toggle, so such a snapshot read as zeros. After power-up the
register is unknown until the first status token. The slave loads ``QSTAT``
and ``QDROP`` from it only on a change of the toggle, and the core reset
clears both ends of the toggle pair. The interface requires the core reset to
reach the slave before ``hresetn`` releases it after power-up, so the unknown
value never reaches a register that software reads.

Minimum lengths
~~~~~~~~~~~~~~~

A change on a reset input acts within the number of edges below. The first
edge can miss the change, because a reset can fall at any point of a cycle and
``core_rst_n`` can also rise at any point.

.. list-table::
   :header-rows: 1

   * - path
     - edges
     - made of
   * - ``core_rst_n`` to the core flops and ``req_ready``
     - 8 ``core_clk``
     - 1 missed, 2 synchroniser, up to 4 tree, 1 to clear or release
   * - ``core_rst_n`` to the ``hclk`` side and ``STATUS[1]``
     - 4 ``hclk``
     - 1 missed, 2 synchroniser, 1 to clear or release
   * - ``hresetn`` to the AHB-Lite slave
     - 2 ``hclk``
     - 1 missed, 1 to clear

A core reset must clear both sides of the FIFO, and each side's cleared
pointer must pass the other side's pointer synchroniser (3 edges) before that
side leaves reset. Otherwise a pointer that jumps to zero changes several Gray
bits at once in front of a live synchroniser. With ``Tc`` and ``Th`` the two
periods, a core reset of length ``L`` is enough when

- ``L >= 8 Tc + 3 Th`` (core side cleared, then seen on ``hclk``), and
- ``L >= 4 Th + 3 Tc`` (``hclk`` side cleared, then seen on ``core_clk``).

At 689.6 ps and 2.5 ns these need 13.0 ns and 12.1 ns. The interface asks for
at least 32 ``core_clk`` cycles and at least 8 ``hclk`` cycles. The 32 core
cycles meet both conditions for any ``Th`` up to 7.25 ``Tc``, and the 8
``hclk`` cycles meet both for any ``Th`` of at least 1.6 ``Tc``, so the pair
holds at every clock ratio. In ``func`` the minimum is 22.1 ns, which leaves
9 ns of margin. ``hresetn`` needs 2 ``hclk`` cycles, from the table above.

Scan and clock gating
---------------------

Full scan uses 16 chains. No chain mixes the clocks, so the ``hclk`` flops
form one chain of their own and the ``core_clk`` flops are split evenly over
the other 15. The ``hclk`` chain is the shortest and sets no limit on the
shift time. Flops are swapped for scan flops (``SDFHx1``) after the floorplan
and stitched by location after the first global placement.

Clock gates are ``ICGx*`` cells behind a wrapper, with their test enable on
``scan_en``. They gate the flop tree levels and the range cache entries, which
change only when a token passes, and the payload registers of idle pipeline
stages. Each gate's enable is ORed with the registered reset. Pipeline valid
bits sit on ungated flops.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south. Lane 0 fills the west
half and lane 1 the east half as its mirror image, so that each slot's pins
sit below its own lane. Each lane's chain runs northward from the south edge.
The input registers, context macros and response merge form a band along the
south edge, the tree levels follow above it in order, and the descriptor banks
sit at the north. The macros stand in facing pairs, so that their M4 pins
open onto a shared channel that holds the level's compare logic. The range
cache and the fault router sit in the central strip, with the router near the
middle of the south edge. The AHB-Lite slave and the token FIFO sit at the
west edge, and the write engine reaches both lanes through register chains of
equal length. *Vieques-IOMMU floorplan* gives the placement script and the
keep-outs.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization counts the macros and the standard cells against the core area.
It is set to 62% at RTL freeze, from the placed area measured after scan, the
clock tree and repair.

.. list-table::
   :header-rows: 1

   * - item
     - planned (um2)
     - measured at RTL freeze (um2)
   * - macros
     - 25,722
     - 25,722
   * - standard cells and taps, with scan flops and hold delay cells
     - 10,000 to 11,000
     - 13,309
   * - placed area
     - 35,700 to 36,700
     - 39,031
   * - core at 62%
     - 57,600 to 59,200
     - 62,953

The plan put the outline between 340 by 170 um and 344 by 172 um. The
measured area is larger, mostly because of hold repair at FF, and the frozen
outline is 361.26 by 180.63 um (a core of 356.94 by 176.31 um). The
measurement and the grid steps are in *Vieques-IOMMU floorplan*, section
Outline.

Pins
~~~~

The south edge carries the request, response and fault write channels, 520
pins in all. From west to east they are grouped so that each slot's pins sit
under its lane.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - request slot 0
     - 130
   * - response slot 0
     - 33
   * - fault write channel
     - 194
   * - response slot 1
     - 33
   * - request slot 1
     - 130
   * - total
     - 520

Each bus runs LSB west, and pins alternate between M3 and M5. A request
slot's 130 pins stand 0.192 um apart under its lane's context channel, so its
bits run straight north into the lane, and the 260 response and fault pins
share the 110 um between the two slots. Run r5 moved the pins there from an
even spread over the whole edge, which had sent the request bits up to 80 um
along the edge. The west edge carries the AHB-Lite port,
the clocks, the resets and scan, 150 pins on a 170 um edge. North and east
face SerDes and carry no pins. The pin order is written by a script from the
port list in *Vieques-IOMMU interface*.

Power and clock
---------------

M1 and M2 carry the rails, M5 and M6 the straps, and M7 the top straps. The
product has no layer above M7, so the supply pins are the straps' ends at
the block's edges, on M7 to the north and south and on M6 to the east and
west. Signals share M5 to M7. Each macro gets M5 straps across its M4 supply
pins. The drop is judged at TT with the 77.0 mW of the macros plus the logic
at the activity of the sustained workload, fed only at the supply pins. Fed
from the edges it misses the 3% limit, as *Vieques-IOMMU floorplan*,
section "Power grid", works out.

``core_clk`` enters at the west edge and runs east on a trunk with a
non-default rule along the middle of the die. The macros hang on the same
tree as the flops, so that one level's read data and the next level's address
see little skew. ``hclk`` serves only the AHB-Lite slave and the write side
of the FIFO at the west edge.

SRAM inputs need 50 ps of hold (55 ps derated) plus the 8 ps hold
uncertainty. A flop beside the macro does not give that at FF, so each
flop-driven SRAM input gets a delay cell, about 1,000 to 3,000 instances that
are counted in the area above.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay is outside them. Each interface's port registers must arrive
within 30 ps of their mean. The time left inside the block is the period less
the outside delay, the setup uncertainty and those 30 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside
     - inside
   * - requests (``req_*``, in and out)
     - ``core_clk``
     - 275 ps
     - 364.6 ps
   * - responses (``rsp_*``)
     - ``core_clk``
     - 310 ps
     - 329.6 ps
   * - fault writes (``flt_*``, in and out)
     - ``core_clk``
     - 345 ps
     - 294.6 ps
   * - AHB-Lite (``ahb_*`` and ``hresetn``)
     - ``hclk``
     - 1.25 ns
     - 1.145 ns
   * - every port in ``shift``
     - both
     - 4.0 ns (40%)
     - 5.9 ns

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF,
in both modes. ``core_rst_n`` is asynchronous and has no budget. The port
registers of the request and response channels sit in the south band right
above their pins, and the fault write registers beside the router.

Timing of the SRAM step
-----------------------

The SRAM step runs from one level's clock edge through its read data, bank
select and compare to the next level's address pins. It is the longest path of
the lane. The wire into level 10 is longer (up to 95 um against 60 um) and
drives four banks.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - into level 10 (ps)
   * - SRAM clock to read data, 218 ps + 10%
     - 240
     - 240
   * - bank select
     - 25
     - 25
   * - 60-bit compare
     - 160
     - 160
   * - address bit and enables
     - 25
     - 25
   * - wire to the next level
     - 40
     - 95
   * - SRAM setup, 50 ps + 10%
     - 55
     - 55
   * - setup uncertainty
     - 20
     - 20
   * - skew and 5% derate
     - 30
     - 30
   * - total
     - 595
     - 650

Against the 689.6 ps period that leaves 94.6 ps on the steps into levels 6 to
9 and 39.6 ps on the step into level 10. The figures rest on typical-only macro views and are
estimates.

Size
----

The standard-cell count is taken from the first synthesis of the full design,
once for each value of ``LANES``. To each count we add the cells that the
layout adds (clock tree buffers, hold delay cells on SRAM inputs and repair
buffers), and ``LANES`` is set to the value whose estimate comes nearest the
planned instance count. After that the count is read from the placed database
after the clock tree and repair, as standard-cell instances without macros,
tap cells and fill cells.

The first synthesis of the full RTL (at the slow corner, registers kept by
name) gave the counts below. Both include the macros and the 239 clock gates
that the RTL instantiates.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - macros
     - cell and macro area (um2)
   * - 1
     - 40,578
     - 13,623
     - 23
     - 19,768
   * - 2
     - 59,784
     - 20,695
     - 43
     - 35,091

The layout adds scan-ready repair, the clock tree and the hold delay cells.
With ``LANES = 2`` the routed runs placed 75,000 to 83,000 standard-cell
instances without taps, fill and decap cells (runs r1 to r3 in ``runs/``),
against the planned 82,000, so ``LANES`` stays at 2. One lane would come to
about two thirds of that.

RTL freeze
----------

The RTL is frozen at commit ``888eaf2``, the last change under ``rtl/`` and
``models/``. At that point the testbench reached the coverage bar (90% of
lines and branches), and the outline was set to 62% utilization from the
measured area. A later change of the RTL needs a reason from a report, a
review or a failing test, and is recorded with it.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``073a6a1``
     - the request word is taken whenever its slot is ready, and
       ``flt_ready`` no longer enables the fault router's advance registers
     - r4's worst setup path ran from ``req_valid`` through a cone of about
       400 cells into the input word (``runs/r5_paths.rst``)
   * - ``073a6a1``
     - the lane assertions start at the end of the first reset
     - two random start states fired them before any reset (bench runs
       ``resets`` with start seeds 22 and 122)
   * - ``e50d37a``
     - the fault router's queue state is a register file with one read
       port, one drop-event merge register and a configure matched by
       queue number (section "Queue state")
     - the router's queue registers and selects carried 84% of the M2 and
       M4 demand at the hot spot of r5's global routing
       (``runs/r5_routing_room.rst``)
   * - ``09a1012``
     - functional ECO ``stale_status``: the slave drops the snapshot of a
       ``QSEL`` write from before an ``hresetn`` by a stale count, and takes
       no snapshot while ``STATUS[1]`` is low (section "Resets")
     - a status token older than an ``hclk`` reset set ``STATUS[2]``, and
       the toggle's clear at a core reset was taken for a snapshot
       (``runs/r9_stale_status.rst``)
   * - ``5659024``
     - metal-only ECO ``keep_snapshot``: the router's snapshot register has
       no reset (section "Resets")
     - a snapshot on its way back at a core reset loaded zeros
       (``runs/r10_keep_snapshot.rst``)

The outline stays as set at the freeze.

Sign-off plan
-------------

The design is signed off as one level, ``vieques_iommu``, in the modes
``func`` and ``shift``. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF, with extracted parasitics and 5% OCV. Setup uncertainty is 20 ps on
``core_clk`` and 75 ps on ``hclk``, and hold uncertainty is 8 ps. At most 35%
of the instances may be SLVT, and the GDS holds no shape on M8, M9, V7 or V8.

The testbench is self-checking against the reference model and has the runs
below, each selected by its ``+test`` argument.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - sustained traffic with every slot offering a request each cycle,
       throughput and the activity for power
   * - ``latency``
     - latency without contention, and 17 misses followed by 17 hits at full
       rate
   * - ``outcome``
     - lookup outcomes, overlaps between cache and tree, unused and invalid
       nodes
   * - ``race``
     - lookups every cycle against ranges being rewritten, at token
       granularity
   * - ``faults``
     - fault records, drops, queue full and ``flt_ready`` stalls with head
       updates
   * - ``order``
     - response order within each slot
   * - ``early``
     - requests before any table is loaded and while disabled
   * - ``resets``
     - each reset alone and both together, in mid-traffic, at minimum length
       and in each cycle of a FIFO transfer
   * - ``ahb``
     - register access, errors, wait states and a transfer right after
       ``hresetn``

The testbench prints the figures below, which the sign-off limits bound.

.. list-table::
   :header-rows: 1

   * - printed line
     - from
     - limit
   * - ``FIGURE hit_latency_cycles``
     - runs without contention
     - at most 6
   * - ``FIGURE miss_latency_cycles``
     - runs without contention
     - at most 24
   * - ``FIGURE lookups_per_lane_kcycle``
     - ``workload``
     - at least 990

A lane takes one request a cycle, so the workload loses only the slots that
tokens take. The limit of 990 leaves one slot in a hundred for them.

The SLVT share, the utilization, the pin order and sides, the macro
orientation, the routing layers, the absence of shapes above M7 and the scan
chains are measured by the project's own scripts. So are a scan shift
simulation through every chain and a four-state simulation in which no control
output is unknown after reset.

One-lane derivative
-------------------

``vieques_iommu_lanes1`` is the block built with ``LANES = 1`` and handed off
as a hard macro of its own. It has the ports, function, clocks, modes and
targets of ``vieques_iommu`` (release 1.3, with both metal-layer changes of
that release in its RTL) and is signed off, laid out and handed off as a
separate level. The two-lane block and its layouts are not changed by it.

Ports and registers
~~~~~~~~~~~~~~~~~~~

Every port exists as in the two-lane block. What differs is how the two
request slots reach the single lane.

.. list-table::
   :header-rows: 1

   * - item
     - two lanes
     - one lane
   * - lanes
     - slot 0 to lane 0, slot 1 to lane 1
     - both slots share lane 0 in round-robin order
   * - ``req_ready``
     - both bits high outside reset and token cycles
     - at most one bit high in a cycle
   * - ``INFO[3:0]``
     - 2
     - 1
   * - SRAM macros
     - 43
     - 23 (one lane's 20 and the fault router's 3)
   * - fault records into the router
     - from two lane queues, round-robin
     - from one lane queue
   * - range cache comparator pairs
     - 16 for each lane
     - 16

The grant is a register, ``grant_q``, held at slot 0 by the core reset, that
names the slot offered the lane. It leaves its reset two cycles before the
first cycle in which ``req_ready`` can be high again, as *Vieques-IOMMU
interface*, section "Request channel", gives, and from then on moves by the
rule below. The next cycle goes to the other slot if it has
``req_valid`` high, and otherwise to the same slot again, so two busy slots
alternate exactly and a lone slot is taken every cycle. A token cycle moves
the grant like any other cycle, so it takes the turn of the slot granted in
it, and that slot waits four cycles between two acceptances instead of two.
Because ``req_ready`` is registered and at most one bit of it may be high,
the lane idles one cycle whenever traffic moves from one lone slot to the
other: single requests that alternate between the slots are taken every
second cycle. ``req_ready`` is
registered from the grant, and the lane's input word is selected from the
granted slot's ``req_data``, so the request path gains one 2:1 mux ahead of
the input register and no cycle. Table tokens still take exactly one cycle,
in which both bits are low. Responses carry their slot in the completion
queue and return on ``rsp_valid[slot]``, in acceptance order for each slot.

Latency is counted from the acceptance edge E0 as in *Vieques-IOMMU
interface*, section "Response channel", so the wait for a grant is not part of
it. Contention is counted over the lane's single stream, because the
completion queue answers both slots in acceptance order: a hit behind an
older miss of the other slot waits for it. Without contention a hit answers
at E6 and a miss at E17, and every response is set by E17 under any load,
against the limits of 6 and 24 cycles. The sustained workload keeps both
slots busy, so the lane takes one request a cycle less the token cycles,
the same figure as one lane of the two-lane block against the limit of 990
lookups per 1,000 cycles.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative (the release 1.3 RTL at ``LANES = 1``,
slow corner, registers kept by name) gave the figures below, next to those of
the two-lane block from the same RTL and script.

.. list-table::
   :header-rows: 1

   * - item
     - one lane
     - two lanes
   * - cells, with macros and the 239 RTL clock gates
     - 39,408
     - 57,753
   * - registers
     - 13,334
     - 20,406
   * - standard-cell area (um2)
     - 6,182
     - 9,148
   * - macro area (um2)
     - 13,403
     - 25,722

Of the 13,334 registers that synthesis keeps, the lane holds 6,979, 3,040 of
them in the flip-flop tree levels and 1,559 in the completion queue. The
fault router (3,239), the range cache (2,089), the token FIFO (605), the
AHB-Lite slave (253), the write engine (157), the reset synchronisers (9),
and the grant and ``req_ready`` registers (3) make up the rest. These units
are the same as in the two-lane block, except that the range cache compares
for one lane only. The two-lane block placed 70,702 standard-cell
instances after the tree and repair (run r8) from 57,753 synthesized cells, a
ratio of 1.224. The same ratio gives about 48,200 placed instances for the
derivative, against the planned 49,000, so nothing needs to be added or cut.
The placed count is read from the derivative's own database after the clock
tree and repair, without taps, fill and decap cells, and recorded against this
estimate: the signed-off layout has 47,317 (run r15).

Outline
~~~~~~~

The outline is set, as for the two-lane block, to 62% utilization of the core
by cells, taps and macros, 2:1 with the long edge south and a core 2.16 um
inside each die edge. The two-lane block's routed cell area was 1.371 times
its synthesized cell area (12,540 against 9,148 um2), which puts the
derivative's at about 8,480 um2. With the 13,403 um2 of macros that is
21,880 um2, and a core of 35,290 um2 at 62%. The nearest 2:1 outline on the
site and row grid is a die of 272.16 by 136.08 um, a core of 267.84 by
131.76 um (488 rows of 4,960 sites). The outline is measured again on the
first placed database and set from that area, as *Vieques-IOMMU floorplan*,
section "One-lane derivative", describes.

Floorplan, power and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core 131.76 um high cannot hold the two-lane block's spine of search
macros, which stacks about 148 um under the core top. The derivative
therefore puts its macros in three tiers. The top tier holds level 9 bank 0,
the level-10 banks and four descriptor banks, the middle tier level 8, level
9 bank 1, the other descriptor banks and the fault router's macros, and the
lowest tier levels 5 to 7 and the context banks at the south edge. The
search starts at the south in the middle of the die, climbs one spine
through levels 5 to 9 and turns outward into the level-10 banks, whose
address pins face north. Every step stays within the distances of the
two-lane block. The south edge keeps the interface's pin order at 0.192 um,
packed over 107 um west of the search spine, with the fault pins under the
fault router, and the context banks stand east of the search spine beside
the flip-flop tree levels. The grid, the clock tree and the scan chains
follow the two-lane block's rules. The positions, step distances and grid
figures are in *Vieques-IOMMU floorplan*, section "One-lane derivative".

The derivative draws about 165 mW at TT on the sustained workload, estimated
from the two-lane block's 268 mW: the macros' specified 40.6 mW (15 banks of
256x64 at 2.0 mW, six of 128x64 at 1.4 mW, two of 256x32 at 1.1 mW) and the
two-lane block's 191 mW of logic scaled by the register count (13,334 against
20,406). Fed at its edges like the two-lane block, it misses the 3% limit
for the same reason. Sign-off measures the drop at the workload's own
activity.

The derivative has 16 scan chains, as the ports require. ``hclk`` keeps one
chain of about 840 flops, and the other 15 chains share the roughly 12,500
``core_clk`` flops, about 833 each. Unlike in the two-lane block, the
``hclk`` chain is then the longest, so a shift takes about 840 cycles a
pattern.

Hold at the request inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request inputs have a minimum input delay of 0 ps from a reference
register whose clock arrives at the mean over all ``core_clk`` registers.
Their hold slack is the delay from the pin to the input register, less that
register's hold time, the 8 ps uncertainty, the register's clock arrival
beyond the mean, and the derates on both clock paths, since a reference pin
earns no credit for the path that launch and capture share (about 20 ps at
FF). The two-lane block ends at +2.4 ps there, set by the repair. The lane's
one input register takes both slots' bits through the grant mux, and
placement puts it over slot 0's pins, so slot 0's nearest bits run only a
port buffer and the mux (about 35 ps at FF). Its clock gate therefore hangs
one buffer up the tree, which clocks its flops 15 ps (FF) to 31 ps (SS)
ahead of the mean, as far as the 34.5 ps allowed to port registers lets it.
The derivative's margin is +9 ps at FF on slot 0 and +21 ps on slot 1, not
the +10 ps first planned, which assumed at least 45 um of wire on slot 0's
bits and left out the derates (run r13).
