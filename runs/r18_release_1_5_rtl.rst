r18: release 1.5 RTL and its tests
==================================

Release 1.4 let a record of a queue's old ring land in a restarted ring after
busy had read 0, and let a token write wait for every token in the FIFO to
finish. This run records the RTL change, the tests written for it from the
documents by authors other than the RTL's, and the function checks. The RTL
and testbench changes are ``patches/release_1_5/rtl.patch`` and
``tb.patch``, applied after the two ECO patches by ``make sources``.

RTL
---

- **Configure and the channel.** The fault router writes a configure's
  queue words only while no record is on the fault write channel, and the
  token counts as done only once both word writes are done. With a record
  waiting at handshake edge H, the configure is applied at H+1, finishes at
  H+2 and its FIFO entry is released at H+3. The live bit of release 1.4,
  which let a record sent before a configure skip its advance, is gone, and
  the tail advances on every handshake.
- **Drop count.** A configure clears its queue's drop count and overflow
  flag in the cycle in which the router takes the token (T), not when it is
  applied, so every drop while it waits stays counted (design review R3).
  Seen from the lanes, drops in cycle T-1 or later are counted and those in
  T-2 or earlier cleared, because drops pass a merge register. In a
  directed simulation with ``flt_ready`` low for 2,000 cycles behind a
  configure of queue 5, ``QDROP`` read 2,276, every record made less those
  written, where the RTL that cleared at application read 125.
- **FIFO release.** The write engine releases entries in order, one a
  cycle, as the oldest token finishes: a lane token 14 cycles after it
  enters the lanes (its descriptor write at E14 is the last table write of
  any token, and the lanes never stall), a router token when the router
  lets it go. The settle count, and the lanes' and range cache's busy
  outputs that only fed the old release, are gone.

Seen in a directed simulation outside the repository, eight back-to-back
``COMMIT`` writes of tree nodes took 1, 1, 1, 1, 8, 1, 1, 1 wait states on
release 1.4 and one each on release 1.5. With a record waiting, busy read 1
in all 40 reads over 80 ``hclk`` cycles while ``flt_ready`` stayed low.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - on release 1.4
   * - ``+test=restart`` (seeds 15, and 43 in the derivative)
     - the restart at the same base and at a new base, with the guest's
       ring modelled from the channel: no record from before the restart
       after busy reads 0, every later record read once and in order,
       ``QDROP`` counting every record the guest cannot read, ``QSTAT``
       matching the guest, and a flood of
       records while the configure waits, more than the fault buffer and the
       lane queues hold, whose drops ``QDROP`` must count
     - ``restart at the same base: busy read 0 at hclk cycle 98, 6 cycles
       after the configure, while record 4 still waited on the fault write
       channel at 0000000050000030``, and the record written 3.7 ns after
       busy read 0, at both bases
   * - ``+test=fifo`` (seeds 16 and 44)
     - eight back-to-back ``COMMIT`` writes: writes 1 to 4 one wait state,
       write 5 at most 3 (from the documented busy bound of an idle block),
       the nodes read back through lookups
     - ``fifo: COMMIT 5 of 8 took 8 wait states, at most 3``
   * - ``faults`` (configure under stall)
     - busy reads 1 for 24 ``STATUS`` reads while a record of the
       configured queue waits
     - ``busy read 0 ... 2 STATUS reads after a configure, while a record
       of the queue waited``
   * - the fault router's own bench, ``busy``, ``live``, ``check`` and a
       channel monitor in the ``random`` runs
     - a configure held by a waiting record: busy high and the channel
       unchanged for 30 cycles, the record written as presented, the
       configure applied after its handshake, busy low by H+3,
       and drops on both sides of the cycle in which the router takes the
       token
     - 33 of 48 runs fail, such as ``configure of queue 20 held by a record
       of queue 20: busy low in cycle 165 while a record holds the
       configure``

Each new check was also seen to fire on a deliberately broken copy of the
bench. In the four-state simulator, seeds 100 to 139 of ``restart`` and
``fifo`` failed 40 of 40 on release 1.4 and passed 40 of 40 on release 1.5
(before the drop clear moved), on both tops.

Function checks
---------------

Sign-off's function checks in the release run r19 (commit ``7b44803``),
with the twelve runs of each design file (``restart`` and ``fifo`` among
them):

.. list-table::
   :header-rows: 1

   * - block
     - bench
     - lines, branches
     - mutants, general and control
   * - ``vieques_iommu``
     - 16 of 16 items
     - 99.5%, 99.1%
     - 28 of 30, 15 of 20
   * - ``vieques_iommu_lanes1``
     - 16 of 16 items
     - 99.5%, 99.1%
     - 29 of 30, 15 of 20

``make bench`` ran all 18 runs of ``build/src/tb/runs.txt`` and the
derivative's bench its 12, all passing, and the fault router's bench passed
48 of 48. The control draw's new survivor is the queue compare of the drop
clear when the router takes a configure, stuck at 0, in queue 13
(``g_queue[13].clear_hit``): no run had drops of a queue counted before it
was configured again. Commit ``e903b02`` makes ``+test=restart`` fill queue
5's old ring first and check that its earlier drops are gone after the
restart, which fails with the compare stuck at 0 in every queue (planted by
hand in a copy of the sources). It does not kill the drawn mutant, which
changes queue 13 alone: sign-off's function
checks on ``e903b02`` (``--only bench,coverage,mutants``) gave the same
figures and the same survivors. A check of the clear on every queue is
still to be written.

Not done: the write-5 bound of ``+test=fifo`` is met with room on release
1.5, whose FIFO never fills in that test, so writes 5 to 8 are checked
against the bound only, not at a full FIFO. No test stalls a second token
behind a held configure at the router alone. The restart procedure's rule
against head updates with the old words is not tested, and the rule that
the channel's receiver raises ``flt_ready`` only for a write that later
reads will see lies outside the block.
