Vieques-IOMMU design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Findings R1 to R14 come from that review.
Once those findings were fixed, the plan and the requirements were read
through again against the changed design, which gave S1 to S3. The fixes are part of *Vieques-IOMMU
specification* and *Vieques-IOMMU interface*. The bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The search finds the greatest base at or below the key but does not
       check whose range it is. A domain 6 request for page 0x150 lands on
       domain 5's range 0x100 to 0x1FF and is allowed with domain 5's key ID.
       A key below every base reads descriptor row 0, which is never written.
     - serious
     - Each level also compares view and domain for equality. The best node
       carries a found flag and the equality flag, and E16 denies unless both
       are set.
     - ``+test=outcome`` (neighbouring ranges of two domains, keys below and
       above every base)
   * - R2
     - The outcome of a range in the cache overlapping one in the tree is
       undefined. A cached grant with its exception in the tree lets a write
       through the exception. Overlapping tree ranges make a read of page
       0x200 find the exception and be denied although the grant covers it.
     - serious
     - The lowest covering cache entry decides, else the covering tree range,
       else the request is denied. Tree ranges must not overlap, and
       exceptions go into the cache.
     - ``+test=outcome``
   * - R3
     - Both lanes deny in one cycle, or one lane's hit deny and miss deny come
       out together, and the router takes one record. The other is lost with
       no count and no overflow flag. A buffer read also blocks a write in the
       same cycle.
     - serious
     - Each lane forms records from its in-order response stream into a
       four-entry queue. Buffer writes win over reads. Each drop is counted
       against its queue and sets its overflow flag.
     - ``+test=faults`` (both slots denying every cycle for 1,000 cycles,
       drop counts against the model)
   * - R4
     - With the fallback pipeline a miss takes 23 cycles and a 16-entry hit
       queue overflows. After 17 misses and 17 hits at full rate the 17th
       hit's response is lost and its pending-TLP entry never retires.
     - serious
     - One in-order completion queue per lane, 12 entries deep (18 with the
       fallback), derived from both latency parameters and guarded by an
       overflow assertion.
     - ``+test=latency`` (17 misses then 17 hits), and the assertion
   * - R5
     - A write miss to page A and a write hit to page B one cycle later are
       answered 10 cycles apart in reverse order, so the root complex could
       let a posted write pass an earlier one.
     - moderate
     - Responses return in acceptance order within each slot. The tag is for
       matching only.
     - ``+test=order``
   * - R6
     - A core reset alone clears the FIFO's read pointer while the write
       pointer stands at 5, and five old writes are replayed after the reset,
       possibly setting enable. A jump of several Gray bits lets the write side
       overwrite unread entries.
     - serious
     - The core reset clears both sides of the FIFO, the ``hclk`` side through
       a synchroniser. Its minimum length lets each cleared pointer pass the
       other side's synchroniser first. (S2 changed how the FIFO is reset.)
     - ``+test=resets``
   * - R7
     - Clock-gated cache entries and flop tree levels get no clock during
       reset, so the synchronous reset does not reach them. Random valid bits
       after power-up give hits with random key IDs.
     - serious
     - Each clock gate's enable is ORed with the registered reset. Pipeline
       valid bits sit on ungated flops.
     - ``+test=resets`` (random start state, then lookups with an empty
       cache), and the four-state simulation after reset
   * - R8
     - A range committed in 64-bit pieces leaves, for about 7 core cycles, a
       cache entry with the new domain and the old permissions and key ID, or
       a tree node with its new key and the old descriptor.
     - serious
     - Software stages a whole range, and one commit sends it as one token of
       up to 128 bits. A node and its descriptor are written by the same
       token.
     - ``+test=race``
   * - R9
     - While the block is disabled after power-up, a deny reads an unknown
       context row with its fault enable set, and the router sends a 192-bit
       write to a random host address taken from unknown queue words.
     - serious
     - No fault record while disabled. A configured flag per queue, cleared
       by core reset and set by a queue configure token. Records for a queue
       that is not configured are dropped and counted.
     - ``+test=early``, and the four-state simulation (``flt_valid`` known
       after reset)
   * - R10
     - The first AHB transfer after ``hresetn`` rises meets a slave still held
       by its reset synchroniser and completes with OKAY, and the write is
       lost.
     - moderate
     - ``hresetn`` is released on an ``hclk`` edge, as AMBA systems provide
       it, and resets the slave directly.
     - ``+test=ahb``
   * - R11
     - The level-10 compare feeds all 11 descriptor address bits and 8 bank
       enables in the same cycle, about 725 ps in all.
     - serious (as first read)
     - The best index is registered at E13 and drives the banks in a cycle of
       its own. Reading both candidate banks at once is kept as the way to
       win that cycle back.
     - placed timing of descriptor address paths at SS
   * - R12
     - A clock insertion delay of about 280 ps was taken to fail the 345 ps
       output budget of the fault write channel.
     - moderate
     - None as stated, because port budgets count from the mean clock arrival
       at the port registers. What remains is that each interface's port
       registers must arrive within 30 ps of their mean.
     - sign-off clocks check per interface
   * - R13
     - The scan flop swap (0.36 against 0.29 um2) pushes a 340 by 170 um
       outline to about 63% utilization.
     - moderate
     - The outline is set at RTL freeze from the placed area after scan, the
       clock tree and repair.
     - utilization check at RTL freeze
   * - R14
     - Hold into SRAM inputs (55 ps derated plus 8 ps) fails at FF by 13 to
       25 ps from a flop beside the macro, on about 1,000 pins.
     - moderate
     - One delay cell for each such input, counted in the instance count and
       the area.
     - hold at FF in sign-off
   * - S1
     - Core reset cleared the flop nodes to key 0 with depth 1. With every
       range in the cache and no node written, a view 0, domain 0 request
       that misses the cache matches the root (base 0) and reads descriptor
       row 1, which was never written. With nodes 2 and 1 in use and node 3
       unused, a domain 5 key covered by node 1 moves on to node 3, takes its
       key 0 as the best base and fails the equality check.
     - serious
     - Each node has a valid bit, and core reset clears the flop levels to
       invalid. An invalid node compares above all keys. Software writes
       each SRAM node of the levels in use, as invalid where it holds no
       range.
     - ``+test=outcome`` (cache-only tables, partly filled trees),
       ``+test=early`` and ``+test=resets`` (flop nodes after a core reset)
   * - S2
     - A commit that revokes a grant is answered OKAY and ``hresetn`` falls
       0.2 ns later. The reset and the new write pointer pass their
       synchronisers together, so the core side clears its pointers instead
       of reading the token, and the revoked DMA stays allowed.
     - serious
     - The FIFO is reset from ``core_rst_n`` only, synchronised into ``hclk``
       for the write side. ``hresetn`` clears only the AHB slave and the
       staging words, so a token answered OKAY is always written.
     - ``+test=resets``
   * - S3
     - Head and tail shared one queue word. The router read it, ``flt_ready``
       stalled for 20 cycles while software moved the head, and the router's
       write-back of its old copy restored head 0. Software cannot write a
       current tail itself, because table space is write-only.
     - serious
     - Software alone writes words 0 and 1 (base, head and size). The router
       alone keeps tail, phase, overflow flag, drop count and configured flag
       in flops, read back through ``QSEL``, ``QSTAT`` and ``QDROP``. Each
       record carries a phase bit. The router now reads two words for each
       record and drains one written record every three cycles at best.
     - ``+test=faults``

Cases settled without a finding: the completion queue bound in the 17-cycle
pipeline, the order of table writes against lookups within a lane and across
both lanes at the shared cache, row addressing at each tree level, the area of
the 43 macros (25,722 um2), the macro power (77.0 mW), the 520 south-edge pins
at 0.65 um average pitch, and the steps of the range cache each having a whole
cycle. A core reset in mid-traffic drops accepted requests without a response.
That is intended, and *Vieques-IOMMU integration notes* require the root
complex's transaction layer to be reset with the block.

Queue state of release 1.1
--------------------------

The change of the fault router's queue state (*Vieques-IOMMU
specification*, section "Queue state") was reviewed in the same way before
the RTL was changed, from the requirements, the specification and the
interface alone, by a review that had no part in the change. It worked
cases of four drops in one cycle, drops racing a configure, a full queue
while ``flt_ready`` is low, a reset in the middle of a drop, status tokens
against advances and drops, and the busy bound. Three of the serious findings were rules that the
release 1.0 logic already follows but that the text under review left out.
The specification now states them, and the fault router's own testbench
(``make test-router``, runs listed in ``tests/cases/router.txt``) has a test
for each finding. Its runs pass on release 1.0's router and on release
1.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - Queue 3 has head 5 and tail 3, record A waits on the channel at entry
       3 with ``flt_ready`` low, and record B for queue 3 reads the queue
       word before A's handshake. B keeps tail 3, is sent to entry 3 with
       A's phase and overwrites A, and no drop is counted.
     - serious
     - The check reads the queue word only while the write channel is empty,
       and takes the advanced tail and phase from the advance registers in
       the cycle after a handshake. Release 1.0 did so already; the text now
       says it.
     - ``+test=stall`` (stalls of 0 to 6 cycles, head 5 and head 0)
   * - Q2
     - The interface's queue 5 example with the handshake one or more cycles
       after the configure: the advance writes tail 4, and the next record
       goes to 0x1_2345_67C0 instead of 0x1_2345_6780.
     - serious
     - A record on the channel carries a live bit that a configure of its
       queue clears in any cycle while it waits, and a handshake advances
       only with the bit set (release 1.0 logic, now in the text).
     - ``+test=live`` (handshake 0, 1, 2, 3 and 10 cycles after)
   * - Q3
     - A configure applied between the check's read of the queue word and
       its send. The record goes out with the old tail and phase, or is
       dropped for a queue that the configure has just set up.
     - serious
     - A token that writes the queue words holds the check for both write
       cycles and makes it read words 0 and 1 and the queue word again
       (release 1.0 logic, now in the text).
     - ``+test=check`` (token 20 cycles before to 3 after the record)
   * - Q4
     - A head update that frees a full queue lands between the check's read
       of word 1 and its decision, and the record is dropped although there
       is room.
     - moderate
     - Covered by the rule of Q3, since a head update also writes the words.
     - ``+test=check`` (head update freeing and filling a queue)
   * - Q5
     - ``hresetn`` alone while a status token is in the token FIFO. The
       interface does not say whether the snapshot that the token takes
       afterwards sets ``STATUS[2]`` for a queue that ``QSEL`` no longer
       names. Worked through the release 1.1 RTL it is a wrong answer: the
       reset clears the slave's count of snapshots to come, so the old
       snapshot sets ``STATUS[2]`` with queue 7's state while ``QSEL``
       reads 0, or is taken for the snapshot of a ``QSEL`` write made
       after the reset, and busy can read 0 while it is still to come.
     - serious
     - Release 1.2 (ECO ``stale_status``): a stale count, which ``hresetn``
       does not clear, drops the snapshots of older tokens, and busy covers
       them (see `Status snapshots across resets in release 1.2`_).
     - ``+test=hstatus`` in the patched testbench (fails on release 1.1)
   * - Q6
     - The interface gives no window for "a record dropped while a configure
       token for its queue is being applied", so a model cannot bound the
       count.
     - minor
     - The specification now says that the drops registered up to the
       configure's first write cycle are cleared and later ones counted,
       and that a drop shows in the count at most two cycles after it
       happens. The testbench accepts exactly that window.
     - ``+test=race`` (drops 5 cycles before to 5 after)
   * - Q7
     - A status token in the same cycle as an advance or a drop of its
       queue: no rule says whether the snapshot includes them.
     - minor
     - The specification now says that the snapshot holds the word as it
       stood before the edge at which the token is applied.
     - ``+test=status``
   * - Q8
     - The rejected single read-modify-write was argued with 2 1/3 drops a
       cycle sustained. Over a long time the figure is 2, since each record
       is dropped at most once and the lanes make two a cycle.
     - minor
     - The text now gives 2 a cycle sustained, 4 in one cycle and 2 1/2 for
       about 256 cycles while the buffer drains records that the check
       drops. The conclusion stands.
     - ``+test=sum``, ``+test=drop4``
   * - Q9
     - "An advance writes the tail and phase that the record was sent with"
       reads as writing the old tail back, and says nothing of an advance
       and drops of one queue in one cycle.
     - minor
     - The text now gives each field's next value.
     - ``+test=merge``

Cases settled without a finding: four drops in one cycle to one queue add 4
and saturate at ``0xFFFF`` from ``0xFFFE`` (``+test=drop4``,
``+test=saturate``), a core reset with drop events in flight leaves every
count at 0 (``+test=reset``), and the busy bound is unchanged, because a
queue token takes the word port and the read port ahead of the check
(``+test=busy``).

Status snapshots across resets in release 1.2
---------------------------------------------

The rule for status snapshots across an ``hclk`` reset (*Vieques-IOMMU
interface*, sections "Table writes" and "Resets", and the specification's
section "Resets") was written before the RTL patch and reviewed from the
requirements, the specification and the interface alone, by a review that
had no part in it. It worked a ``QSEL`` write with ``hresetn`` at its
minimum length, with no write after it and with one in the first cycle after
it, the reset with the token in the FIFO, at the router and in the
synchroniser, two writes before the reset, both resets together and
overlapping, a transfer in the first cycle after each reset, and a write
whose last data-phase cycle ends at the reset's first edge. Eight findings
followed. The RTL already did what H1, H2 and H4 ask, but the text did not
say so. H3 was left open and is fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - A snapshot that arrives at an edge where ``hresetn`` is low. The text
       said that the stale count takes over the status count, but not that
       the arrival is taken off, so a coding of the text could leave the
       stale count at 1 with nothing to come, busy stuck at 1 and the next
       genuine snapshot dropped.
     - serious
     - The specification gives the equations of both counts for every
       cycle, with the push and the arrival of that cycle.
     - ``+test=hstatus`` (reset's first edge swept from the write's last
       data-phase edge to 14 cycles after it)
   * - H2
     - A core reset while a snapshot is outstanding. The text had only
       ``hresetn`` clear the status count, so busy would stay high for good.
     - serious
     - Both counts are cleared while ``STATUS[1]`` is low (release 1.1
       already cleared the status count so). The text says it.
     - ``+test=hstatus`` (core reset 0 to 5 cycles after a write)
   * - H3
     - A snapshot on its way back when ``core_rst_n`` falls is taken before
       ``STATUS[1]`` falls, but the router has cleared its snapshot
       register by then, so ``QSTAT`` and ``QDROP`` load zeros and
       ``STATUS[2]`` rises. The window is about one ``hclk`` cycle at each
       core reset.
     - serious
     - Fixed in release 1.3 by the metal-only ECO ``keep_snapshot``: the
       router's snapshot register has no reset, so a snapshot taken in that
       window holds its token's values (section "Status snapshots across a
       core reset in release 1.3"). Release 1.2 stated it as an exception
       of the interface. Release 1.1 also loaded zeros after every second
       core reset with no snapshot pending; release 1.2 ends that.
     - ``+test=hstatus`` (core reset swept over the snapshot's return, no
       zeros accepted)
   * - H4
     - The timing argument that the toggle's clear never passes as a
       snapshot gave ``STATUS[1]`` two ``hclk`` edges and the toggle six
       ``core_clk`` cycles, neither of which the text supports.
     - moderate
     - The argument now counts the actual path: the toggle is cleared at
       the fifth ``core_clk`` edge (2.76 ns at the least), after the first
       ``hclk`` edge, and is taken one registered edge after the
       synchroniser, when ``STATUS[1]`` is already low. It holds while the
       ``hclk`` period is below four ``core_clk`` periods.
     - ``+test=hstatus`` (core reset after completed snapshots, toggle at
       both values)
   * - H5
     - If ``hresetn`` can fall at any point of a cycle, the counts may see
       it at one edge and not another, which splits them.
     - moderate
     - The interface now says that ``hresetn`` is synchronous to ``hclk``,
       within the AHB-Lite input budget, as the constraints already time it.
     - constraints (``hresetn`` has the AHB-Lite input delay)
   * - H6
     - A ``QSEL`` write answered ERROR while ``STATUS[1]`` is low: the text
       did not say whether it changes ``QSEL``.
     - minor
     - Such a write changes no register, as the RTL does. The text says it.
     - ``+test=hstatus`` (first transfer after each reset)
   * - H7
     - ``hresetn`` alone from a random power-up state leaves the stale count
       and the toggle pair undefined.
     - minor
     - The interface requires both resets after power-up.
     - ``+test=resets`` (random start states, both resets)
   * - H8
     - "Exactly one snapshot" and "every snapshot has been taken" are false
       once a core reset drops a token, "cuts the transfer short" describes
       a transfer that ends at that edge, and the bound of 6 outstanding
       snapshots would leave out a token register in the write engine, if
       it had one.
     - wording
     - Reworded. The write engine passes router tokens on without a
       register, which the specification now says, so the bound stays 6.
     - none

Status snapshots across a core reset in release 1.3
---------------------------------------------------

The rule that a snapshot keeps its values through a core reset
(*Vieques-IOMMU interface*, sections "Table writes" and "Resets", and the
specification's section "Resets") was written before the RTL patch and
reviewed from the requirements, the specification and the interface alone,
by a review that had no part in it. It worked the core reset falling in each
cycle of a snapshot's return at its minimum length, both resets together and
overlapping each way, two ``QSEL`` writes before the core reset, a ``QSEL``
write and a ``QSTAT`` read in the first cycle after each reset, and power-up
with the snapshot register unknown. Six findings followed. The RTL already
did what K2, K3 and K4 ask, and the text now says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - After power-up, if ``hresetn`` rises before the core reset has
       reached the ``hclk`` side, the slave can take the unknown snapshot
       register while ``STATUS[1]`` is still unknown or high, and a core
       reset no longer clears it, so ``QSTAT`` reads unknown bits after
       both resets.
     - moderate
     - The interface requires ``core_rst_n`` low for at least 4 ``hclk``
       cycles before ``hresetn`` rises after power-up, which holding both
       resets from power-up meets.
     - four-state check (reads of ``STATUS``, ``QSTAT`` and ``QDROP``
       before and after a snapshot)
   * - K2
     - The specification described the ``hclk`` side's view of the core
       reset both as a two-flop synchroniser and as a synchroniser and a
       register. With the register, the toggle's clear could pass as a
       snapshot at ``hclk`` below 362 MHz.
     - moderate
     - The text now gives the RTL's structure, a bare two-flop synchroniser
       whose output is ``STATUS[1]`` and gates the take, and the argument
       that the clear is never taken at any clock ratio.
     - ``+test=hstatus`` (core reset after completed snapshots, toggle at
       both values; core reset swept over four phases of ``hclk``)
   * - K3
     - A ``QSEL`` write that ends at the edge at which an earlier snapshot
       returns. If the arrival's set of ``STATUS[2]`` won, a core reset that
       then drops the new token would leave ``STATUS[2]`` at 1 with the
       earlier queue's values.
     - serious
     - The interface states that such a snapshot is not the last: it loads
       ``QSTAT`` and ``QDROP``, and the write clears ``STATUS[2]``, as the
       RTL does.
     - ``+test=hstatus`` (second write stepped across the first's return,
       alone and with a core reset)
   * - K4
     - Neither document said that a snapshot discarded as stale is
       acknowledged to the router. Without that, the next status token
       would wait at the router for good and busy would stay 1.
     - moderate
     - The specification and the interface say that every snapshot that
       passes the synchroniser while ``STATUS[1]`` is high is
       acknowledged, taken or discarded, as the RTL does.
     - ``+test=hstatus`` (writes after an ``hresetn`` with a stale
       snapshot to come)
   * - K5
     - "A core reset drops every status token that has not yet returned its
       snapshot" contradicted the window in which a snapshot on its way
       back is still taken, and the promise of busy at 0 did not allow for
       tokens that a core reset drops.
     - wording
     - Reworded.
     - none
   * - K6
     - The table of changes after the RTL freeze recorded neither ECO.
     - wording
     - Both are in the specification's table.
     - none

The one-lane derivative
-----------------------

The plan of ``vieques_iommu_lanes1`` (*Vieques-IOMMU specification* and
*Vieques-IOMMU floorplan*, sections "One-lane derivative") was reviewed before
any layout from the requirements, the specification, the interface and the
floorplan document alone, by a review that had no part in the plan, with the
kit's technology and macro abstracts for physical figures. It worked the
south and west pins against edge length and layer pitch, the macro tiers
against the core height, the channels, every SRAM step from the macros' pin
positions against the one-cycle budget, the grid and static drop with the
specified macro powers, the clock tree's reach, the scan chains by clock,
the round-robin order of both slots in cycle-by-cycle cases, the latency
bounds and the outline arithmetic. Ten findings followed, all settled in the
plan's text and positions before any layout. Nothing was simulated or laid
out for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - The floorplan gave each slot a request register ahead of the grant
       mux and the lane's input register, which adds a cycle: a hit would
       answer at E7 against the limit of 6. Built as the specification
       says, slot 0's pins lie 57 to 82 um west of the context channel,
       because the interface's order puts 57.3 um of response and fault
       pins between the two request groups, so the hold plan's 15 um from
       pin to register held for slot 1 only.
     - serious
     - The floorplan now describes the RTL's structure (no register per
       slot, the grant mux straight into the one input register), places
       that register between the two groups and budgets slot 0's 45 to
       85 um within the request inputs' 364.6 ps. The hold plan rests on
       each slot's own wire.
     - ``+test=latency`` at ``LANES = 1`` (hit latency 6); setup and hold
       at the input register by slot in run r13, which found that placement
       put the register over slot 0's pins (finding D1)
   * - L2
     - Every macro bottom edge of the plan was a multiple of the M4 pitch.
       The abstracts put signal pins at 0.060 + 0.288k um from the origin,
       so the 11 macros flipped in y had their pins at 0.036 um modulo
       0.048, half a track off the grid that the other 12 used (level 9
       bank 0's ``addr_in[0]`` at 95.748 um).
     - moderate
     - Every flipped macro stands 0.024 um above a multiple of the pitch
       and every other on a multiple, as in the two-lane block.
     - the derivative's floorplan check (macro pins on M4 tracks) and no
       pin-access failure at macro pins in its first detailed route
   * - L3
     - Level 7 faces no partner and no channel: open rows run 113 um from
       its pin edge to the core edge, so it failed the derivative's own
       orientation rule.
     - moderate
     - The rule accepts open rows in front of a pin edge, and the floorplan
       says that level 7 faces the free slot above level 6.
     - the derivative's floorplan check on its first placed database
   * - L4
     - "The lane takes one request a cycle whenever either slot offers
       one" is false. With ``req_ready`` registered and one bit high at
       most, the lane idles a cycle whenever traffic moves from one lone
       slot to the other, so single requests that alternate slots are
       taken every second cycle.
     - moderate
     - The interface and the specification state the idle cycle. The
       sustained workload keeps both slots busy and is not affected.
     - ``+test=grant`` at ``LANES = 1`` (each acceptance edge of lone
       requests on alternating slots and of runs on one slot), the grant
       check in every run of the derivative's bench, ``+test=workload`` and
       ``+test=order`` among them
   * - L5
     - The next grant after a token cycle, and the first grant after a
       core reset, were not defined. With both slots busy and a token in
       the cycle granted to slot 1, slot 1 waits from one acceptance to the
       next four cycles, so "taken at least every second cycle" failed.
     - moderate
     - The interface and the specification give the rule the RTL follows:
       a token cycle moves the grant like any other and takes the turn of
       the slot granted in it, and the first grant after a core reset
       follows from ``grant_q``, which the core reset clears to slot 0.
     - ``+test=grant`` at ``LANES = 1`` (the slot taken after each token
       cycle with both slots busy, and the first grant after core resets
       while slot 1 holds the grant), and the grant check in every run of
       the derivative's bench
   * - L6
     - "Without contention" was defined per slot, but the derivative's
       completion queue answers both slots in acceptance order, so a slot 0
       hit accepted one cycle after a slot 1 miss answers after 16 cycles
       while no older request of its own slot is in flight.
     - moderate
     - With ``LANES = 1`` contention is counted over the lane's single
       stream, whatever the slot, in the interface and the specification.
       The bench already counts both slots' requests in flight at
       ``LANES = 1``.
     - ``+test=latency`` at ``LANES = 1``
   * - L7
     - 150 west pins from 4.14 um at 0.432 um end at 68.508 um, not at the
       middle of the die (68.04 um).
     - minor
     - The west pins start at 3.672 um.
     - the pin rule of the derivative's floorplan check
   * - L8
     - The step from level 8 to level 9 bank 1 measured 22.3 um, against
       12 um in the two-lane block, whose closest setup path is that step,
       so "every step is at most as long" was false.
     - minor
     - Level 9 bank 1 stands 12.4 um lower, level with level 8's read
       data across the channel: the step is now 10 um and level 9 to
       level 10 51 to 61 um, both shorter than in the two-lane block and
       within the budget's 60 and 95 um.
     - ``scripts/macro_steps.py`` on the derivative's placed database
   * - L9
     - The ``hclk`` chain (about 840 flops) is longer than each
       ``core_clk`` chain (833), although the specification says that it
       is the shortest and sets no limit on the shift.
     - minor
     - The derivative's section says that its ``hclk`` chain sets the
       shift length, about 840 cycles a pattern.
     - the chain lengths of the derivative's floorplan check and its scan
       shift simulation
   * - L10
     - The register breakdown summed to 13,382, not the 13,334 of the
       table, because it counted registers that synthesis removes.
     - minor
     - The breakdown is taken from the registers that synthesis keeps and
       adds up to 13,334.
     - none
   * - D3
     - The derivative's bench did not check exact acceptance cycles. It
       checked only that a slot refused in one cycle was granted in the
       next. A grant that stays with its slot through a token cycle, one
       that a core reset does not clear and one that changes slot every
       cycle, asked or not, each passed all twelve runs when put into a
       copy of the RTL.
     - moderate
     - The derivative's bench follows the grant from the ports and checks
       ``req_ready`` against it in every cycle of every run: the other
       slot if it asks and the same slot otherwise, with a token cycle
       counted as a grant. ``+test=grant`` replaces the second
       ``+test=race`` seed. The first grant after every core reset is
       checked by the rule of the interface, section "Request channel",
       from ``req_valid`` in the two cycles before ``req_ready`` first
       rises.
     - ``+test=grant``, which fails on all three faults, as do from four
       to eleven other runs through the grant check
   * - D1
     - Hold at the request inputs ended at +1.8 ps at FF on slot 0
       (``req_data[39]``), against the +10 ps planned by placement. The
       plan's slack formula left out the early and late derates on the
       reference register's and the input register's clock paths (about
       20 ps at FF, with no credit for the shared path), and placement put
       the input register over slot 0's pins, so slot 0's bits ran a port
       buffer and the grant mux with almost no wire.
     - serious
     - The input register's clock gate hangs one buffer up the tree, so its
       flops are clocked 15 ps (FF) to 31 ps (SS) ahead of the mean, as far
       as the 34.5 ps allowed to port registers lets them. Slot 0 ends at
       +9.4 ps and slot 1 at +21.5 ps at FF. The specification gives +9 ps
       as the derivative's margin and why.
     - run r13 (each slot timed apart before and after); sign-off's slack
       and clocks checks
   * - D2
     - Global routing keeps only 15% of M6 in reserve, against the
       platform's 25%, to end the last three overflowing edges at macro pin
       edges, and the margin given away was not measured.
     - moderate
     - Kept at 15%, measured on the routed layout: M6 is 32% used over the
       macros and 54% at the two pin edges of trial g, and detailed routing
       reaches no violation in its sixth iteration. Moving those macros was
       not tried.
     - run r13 (``scripts/layer_use.py`` and the router's iterations)
   * - D4
     - The derivative's picture in run r12 was trial g's, not the routed
       layout's.
     - minor
     - ``make lanes1-picture`` draws the routed layout into
       ``doc/lanes1_layout.png`` and a small copy for the README.
     - none

Findings D1 to D4 came later than the review, from the first routed
layout and the derivative's bench. D3 settles the coverage that L4 and L5
left open.

Release 1.5
-----------

The change of release 1.5 (a queue configure that waits for an empty fault
write channel, the in-order release of token FIFO entries, the supply pins
at the edges and the static drop fed from there, and the ``hresetn``
budget) was reviewed from the requirements and the four documents alone, by
a review that had no part in the change, before its layouts were signed off.
It worked the restart procedures at both bases, a waiting configure against
head updates, status tokens, both resets and a full FIFO, the busy bounds,
the wait-state rule and the drop arithmetic. Nothing was simulated for the
review. Ten findings followed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A head update sent while the guest takes the old entries carries the
       old words. At a new base it puts the old base back, and the next
       record lands in the freed ring. At the same base it makes the full
       queue not full, a record lands in entry 0 before the ring is zeroed,
       and the guest then waits a lap for it.
     - serious
     - The restart procedures send no head update from the configure until
       the restart ends. The guest takes the old entries without them, and
       later head updates carry the new words.
     - none: a rule of the procedure, which ``+test=restart`` follows
   * - R2
     - Busy reading 0 says only that a record's handshake has happened. A
       fabric that posts the write can let a later read of the guest's
       memory miss it, so the guest zeroes or frees a ring that the record
       then reaches.
     - serious
     - The integration notes require the channel's receiver to raise
       ``flt_ready`` only once any later read will see the write.
     - none: a rule for the chip's fabric, outside the block
   * - R3
     - Records of the restarted queue dropped while the configure waits
       (a buffer full behind a long ``flt_ready`` stall) were counted and
       then cleared when the configure was applied, so ``QDROP`` missed
       them.
     - moderate
     - A configure clears the drop count and the overflow flag when it
       reaches the router, and every later drop of the queue counts.
     - ``+test=restart`` (a flood of records while the configure waits, so
       that some are dropped before it is applied) and the router's own
       ``busy`` runs (drops on both sides of the cycle in which the router
       takes the token)
   * - R4
     - With ``flt_ready`` held low, busy stays 1 after a configure and the
       fourth token write behind it holds the AHB-Lite bus, for as long as
       the stall lasts. Before release 1.5 a full FIFO always drained in a
       bounded time.
     - moderate
     - Kept, because the rule that busy falls only once no record goes to
       the old ring needs it. The interface and the integration notes state
       the dependence, and the receiver must never make ``flt_ready`` wait
       for the AHB-Lite bus.
     - ``+test=restart`` and the ``faults`` runs (busy stays 1 while a
       record waits)
   * - R5
     - The busy bound on an idle block fails for a configure when a record
       from an earlier request waits on the channel.
     - minor
     - The bound now also asks for an empty fault write channel.
     - the router's own ``busy`` runs (bounds from presentation and from
       the handshake)
   * - R6
     - "Tokens behind it may still be applied" reads as if a status token
       or head update passed a waiting configure. The release point of a
       configure was given two ways, and "every record goes to the new
       queue" left out drops.
     - minor
     - Queue and status tokens wait behind a waiting configure and lane
       tokens go on. A configure's entry is released once both word writes
       are done. "Unless it is dropped" is added.
     - the router's ``busy`` and ``live`` runs
   * - R7
     - The wait-state rule said that only ``CTRL`` and ``COMMIT`` take a
       wait state, while a ``QSEL`` write is held when the FIFO is full.
     - minor
     - The rule now adds the FIFO-full wait states of every write that
       sends a token.
     - ``+test=fifo``, ``+test=ahb``
   * - R8
     - What an ``hclk`` reset does to a write held for room was not said.
     - minor
     - A write whose last data-phase cycle ends at the first edge with
       ``hresetn`` low still sends its token, and one still in its wait
       states sends none.
     - none: not tested, read from the slave's RTL
   * - R9
     - The floorplan said that no grid on M1 to M7 can meet 3% fed at the
       edges, but its 1.9% for the rails is the sparse grid's. With dense
       M3 and M5 that term shrinks, and by the same model about 60% of M7,
       40% of M5 and 24% of M3 would meet 3%. The derivative's lower drop
       was put down to its height, which cancels at the same 2:1 shape.
     - moderate
     - The floorplan and run r17 now give the track shares that 3% needs,
       and why such a grid would not route. The derivative's drop is lower
       because it draws half the current.
     - run r17 (four grids measured), run r19
   * - R10
     - Stale text: a placeholder in the integration notes' power section,
       supply pins "on the M7 straps" in the hand-off table, the chip's share
       of the drop in the figures, the specification's power section and
       the derivative's estimate of 2.1% to 2.2%.
     - minor
     - All rewritten for release 1.5.
     - none
