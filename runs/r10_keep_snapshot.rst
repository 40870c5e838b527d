r10: metal-only ECO keep_snapshot, release 1.3
==============================================

Release 1.3 is release 1.2 with one more ECO, ``keep_snapshot``, made on
release 1.2's routed database by moving seven pins of existing cells onto
other existing nets. No cell is added, removed, resized or moved, fill
included, so the base layers are release 1.2's and only M2 to M7 change.
The RTL and testbench changes are patches in ``eco/keep_snapshot``, which
make applies after ``stale_status``'s to a copy under ``build/eco``;
``make flow`` still rebuilds release 1.1's layout (DEF SHA-256
``978a1b38...c662c8a``) and ``make eco-layout`` release 1.2's
(``c55da76f...fe543b49f6``), as in r9.

The case
--------

Design review H3. A status snapshot that is on its way back to the slave
when ``core_rst_n`` falls can still be taken in the first two ``hclk``
cycles, before ``STATUS[1]`` falls. The router clears its snapshot register
with the toggle, so release 1.2 then loads zeros into ``QSTAT`` and
``QDROP`` and sets ``STATUS[2]``, and the interface asked software to write
``QSEL`` again after every core reset. The rule (*Vieques-IOMMU interface*,
sections "Table writes" and "Resets") was written first: a snapshot on its
way back is either taken with the values that its token read or dropped
with the tokens. It was reviewed from the requirements, the specification
and the interface alone (*Vieques-IOMMU design review*, section "Status
snapshots across a core reset in release 1.3"): six findings, all settled
in the text, since the RTL already did what they ask.

The patch
---------

``eco/keep_snapshot/rtl.patch`` takes ``snap_q`` out of the reset branch of
``vq_fault_router.sv``; the toggle beside it keeps its reset. In the routed
netlist each snapshot flop's next state was ``!rst & (select ? word :
snap_q)``, and it must become ``(select & !rst) ? word : snap_q``. Outside
reset the two agree. The router's reset reaches the snapshot flops' fan-in
at two gates only: an OR2 (``_066479_``) that gives select or reset, and an
AND3 (``remap10576``) that gives select and not reset, where the select is
the token's status kind and the handshake's readiness. Every hold term of
the 35 flops comes from the OR2's net, through an INVx3 (16 flops), an INVx1
(1), a BUFx2 (16), or directly into a NOR2 and an OA332 (1 each). Feeding
those loads from the AND3's side instead makes the flops hold in reset, and
changes nothing else, because with the select low both nets are 0.

``eco/keep_snapshot/eco.tcl`` finds all of this by query: the snapshot
flops and the toggle by name, the reset from the synchroniser's last flop
through its buffers and inverters, the two gates by walking the flops' D
cones, and the select by checking that the OR2's other input and the AND3's
other inputs come through buffers from one AND2 and its inputs. Each load of
the OR2's net whose fan-out reaches snapshot flops alone moves; the INVx3
also drives the toggle's hold term, so the toggle's pin and the INVx1's one
snapshot load trade places first, and the INVx1 keeps the old function for
the toggle alone. The script stops with an error where a pin that it would
move reaches another register. The moved loads take the AND3's buffered
copy (``rebuffer7660``, a BUFx3 that already drives the snapshot's load
terms), not the AND3 itself, which also drives the queue-word read select.
Its dry run (``make metal-dry-run``) printed::

  [INFO FLW-0911] Select or reset: _066479_ drives _029148_; select and not reset: remap10576 drives _027580_; select _023399_.
  [INFO FLW-0914] rebuffer7660 buffers _027580_ for snapshot flops alone.
  [INFO FLW-0912] Move _096159_/B2: net7773 -> net4655
  [INFO FLW-0912] Move _066989_/B2: net4655 -> net7773
  [INFO FLW-0912] Move _067823_/A3: _029148_ -> net7660
  [INFO FLW-0912] Move _067823_/A2: _029148_ -> net7660
  [INFO FLW-0912] Move rebuffer4656/A: _029148_ -> net7660
  [INFO FLW-0912] Move _067130_/B: _029148_ -> net7660
  [INFO FLW-0912] Move rebuffer7773/A: _029148_ -> net7660
  [INFO FLW-0913] 7 pins move, 4 nets are routed again: net7773 net4655 _029148_ net7660

``_096159_`` is the toggle's AO32. Afterwards the OR2 drives only the INVx1,
which serves the toggle. On a copy of release 1.2's database in which the
router's ``token_valid_q`` takes its D input from the BUFx2's net, the dry
run stops as it should: ``rebuffer4656/A feeds other registers and has no
BUF sibling on _029148_``.

The test
--------

``eco/keep_snapshot/tb.patch`` applies after ``stale_status``'s bench patch
and keeps every run of both; it adds ``+test=hstatus`` seed 14. The bench
drives and reads the ports alone. The status model no longer accepts zeros
from a snapshot caught by a core reset: a snapshot taken must show exactly
its token's values (queue 7 at ``0x00070007`` and 3, no field zero), and
one dropped must leave ``QSTAT``, ``QDROP`` and ``STATUS[2]`` as they were.

``+test=hstatus`` first measures how long a snapshot takes to come back,
from ``QSEL`` writes at eight consecutive ``hclk`` edges (which cover every
phase of ``core_clk`` to within 0.09 ns) and back-to-back ``QSTAT`` reads:
3 to 4 cycles for a lone write and 5 to 6 for the second of two. It then
sweeps the core reset, at its minimum length of 22.07 ns, from 2.5 to
17.7 ns after the edge that ends the write, in steps of 0.31 ns for a lone
write and coarser for two writes and for ``hresetn`` together with, during
or just before the core reset: 100 cases. Back-to-back ``QSTAT`` reads show
the edge at which each snapshot loads, so every case is sorted afterwards
as loaded before the fall, taken on its way back (loaded at an edge after
``core_rst_n`` fell) or dropped, and judged on its values. The run fails if
no snapshot was taken on its way back, none dropped, or either outcome came
at fewer than two quarters of the ``hclk`` period. Seed 13 prints::

  snapshot return: 3 to 4 hclk cycles after a lone QSEL write, 5 to 6 after the second of two
  core reset sweep: 100 cases from 2.513 to 17.703 ns after the write (0 not judged behind an accepted QSEL write), 25 with hresetn, timed snapshot loaded before the fall 41, taken on its way back 23, dropped 11 (14 behind two QSEL writes)
    hclk phase quarters of the fall: taken 1111, dropped 1111

Two cases from the review were added: a second ``QSEL`` write whose data
phase ends from 4 cycles before to 4 cycles after the first one's return,
timed from a polled return, alone and with a core reset one cycle after the
return (K3), and writes after an ``hresetn`` with a stale snapshot to come
(K4).

On release 1.2's RTL both ``hstatus`` runs fail; the first messages are::

  hclk cycle 1402: QDROP reads 00000000, but QSTAT/QDROP may hold only 00070003/2, 00070007/3, 0007000f/4
  QSEL 7, QSEL 10 ending -4 cycles after queue 7's return, core reset: QDROP read 00000000 after edge 1401, expected queue 7's or a later snapshot

On the patched RTL all sixteen runs pass (``make metal-bench``), each
``hstatus`` run in about 6 s. The new checks were seen to fail on bad copies
of the RTL: an arriving snapshot that counts as the last one by the count
before the edge, so that its set of ``STATUS[2]`` wins over the write's
clear (``STATUS[2] read 1, then QSTAT read 00070007 after edge 953, not the
snapshot of QSEL 10``), and a stale snapshot left unacknowledged
(``transfer 23 of 34 still waiting after 200 hclk cycles``). The sweep's
own checks failed as they should with every fall moved 30 ns later (``no
snapshot was taken on its way back``, ``no snapshot was dropped``).

What the ports cannot show is listed here. At the step where the second
write ends at the first one's return, the write takes the bus slot that
would show the return, so the bench relies on its prediction for that step,
which the reads confirmed in 11 of 18 cases and did not contradict in the
rest. The sweep does not predict which outcome a position should give; a
token lost before it reached the router also counts as dropped. The K4 case
checks that the discarded snapshot caused no stall and no load, not that it
came back. The transfer after each swept core reset comes a few cycles
after ``STATUS[1]`` rises; release 1.2's cases with a transfer in the first
cycle after each reset stay in the test. The check that a fall came after
the load, and the sweep's value checks, were not seen to fail on a bad
input, since release 1.2's RTL stops at the model's error limit first.

The four-state check now also reads ``STATUS``, ``QSTAT`` and ``QDROP``, 118
times, before and after a snapshot, with the resets in the order that the
interface requires after power-up. It passes on release 1.1's, 1.2's and the
patched RTL, and fails on the patched RTL with the toggle also left without
reset (``read of 00000010 returned 0000000000000xxxxxxxxxxxxxxxxxxx``).

Busy without the stale count
----------------------------

The mutant that drops the stale count from busy survives every test, and no
test can catch it. The router flips its snapshot toggle at the edge at which
it ends the status token; the write engine marks the token done one edge
later and the token FIFO moves its release pointer one edge after that,
1.38 ns after the toggle. Both cross into ``hclk`` through the same two-flop
synchroniser, so the stale snapshot reaches the slave no later than the
FIFO's release, and in the tightest case at the same edge, where the stale
count falls from 1 to 0 as the FIFO's busy flag falls. A synchroniser that
resolves one cycle late cannot reverse the order either, since the release
changes 1.38 ns after the toggle, well inside one ``hclk`` period.

``make check-busy`` compares the slave, the token FIFO, the write engine and
the router's token path with and without the term, in SymbiYosys, with
``hclk`` free as long as each of its periods holds three or four
``core_clk`` edges, and with the interface's reset lengths. A bounded run to
120 solver steps (about seven ``hclk`` cycles after the reset) passes in 2
minutes; one extra ``hclk`` flop on the snapshot path gives a
counterexample at step 99 in 3 minutes, which shows that the comparison can
see the difference. An unbounded PDR run gave no verdict in 38 minutes. So
the mutant is equivalent by the argument above and within the bound, not by
a proof, and it stays listed; the term stays, because it is what keeps busy
right if the toggle path ever becomes slower than the release path.

The layout
----------

The router lays the four changed nets in a layout that holds every other
net as special wiring (``scripts/eco_hold_nets.py hold``), so that it can
neither take up nor relay a neighbour; their wires, 229 um in all, are then
spliced into release 1.2's DEF (``splice``), and ``compare`` checks that
cells, pins and power wiring are unchanged and that only the four nets
differ. The detailed router reported no violation. Extraction with the
kit's rules and timing in both modes at both corners follow, then the stock
flow's final report and GDS. The stage takes 52 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - goal in the ECO's configuration
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted (sign-off's count)
     - 4
     - at most 4, the dry run's count
   * - pins moved
     - 7
     -

The frozen check compares the ECO's DEF with release 1.2's and keeps
ports, pins, pin order, outline, placement, clock tree and base layers,
with no exception; it passes, 7 of 7.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r9)
     - release 1.3 (r10)
   * - setup slack, ``func`` at SS
     - +6.763 ps
     - +6.763 ps
   * - hold slack, FF
     - +2.537 ps
     - +2.391 ps
   * - worst ``snap_q`` setup at SS
     - +45.8 ps (``snap_q[5]``)
     - +35.9 ps (``snap_q[25]``)
   * - worst ``snap_q`` hold at SS and FF
     - +65.1 ps, +30.2 ps
     - the same
   * - ``shift`` setup at SS (``snap_q`` to ``rdata_q``)
     - +75.5 ps
     - +75.5 ps

Setup is unchanged, on the same path as in r9. Hold moved by 0.15 ps on the
same path, ``req_data[195]`` into lane 1's input word, although no cell or
wire of it changed. The path's input delay counts from sign-off's reference
register for the mean clock arrival of the port registers, and that
register changed from ``g_lane1.u_lane1.u_descriptor.read_page[29]``
(210.7 ps) to ``u_fault_router.g_queue[41].tail_q[7]`` (210.6 ps) as the
relaid nets' coupling moved some clock arrivals in the router by fractions
of a picosecond. The snapshot's hold terms now pass one more buffer, which
costs the worst snapshot input 10 ps of its setup slack.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of ``4975558``
beside the locked limits (72 minutes on the wall). It rebuilt release 1.1's
layout (DEF SHA-256 ``978a1b38...c662c8a``), release 1.2's
(``c55da76f...fe543b49f6``) and release 1.3's (``6b80918b...57333fe89``,
the same file as in the working tree), and signed off the three
configurations side by side with five jobs each::

  SIGNOFF PASS vieques_iommu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS vieques_iommu-stale_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

The third run, of ``vieques_iommu-keep_snapshot``, was killed by the
kernel's out-of-memory killer two minutes in, while a CI run shared the
machine (47 GB). It was run again by itself in the same clone, on the same
build, with the same configuration and bars (``signoff run
signoff/vieques_iommu_keep_snapshot.toml --release``, ten jobs,
40 minutes)::

  SIGNOFF PASS vieques_iommu-keep_snapshot: 32 passed; not applicable: antenna, levels

and the ECO's figures::

  synth_cells=57710 die_area_um2=65254 core_area_um2=62932 cell_area_um2=12539
  wire_length_um=7.8131e+05 power_mw=268.73 period_ns=0.6896 setup_slack_ns=0.006763
  hold_slack_ns=0.002391 timed_endpoints=88524 exceptions=14 excepted_endpoints=1444

The frozen check kept all seven items with no change, base layers among
them, and the goals held: no cell added, removed, resized or moved, and 4
nets rerouted. Coverage on the patched RTL with the patched bench is 99.5%
of lines and 99.1% of branches, and mutants 28 of 30 and 16 of 20, with the
survivors of r8 and r9. The base and ``stale_status`` configurations'
figures equal r8's and r9's to the last digit.

The rest of ``make signoff`` ran on release 1.3's layout and passed: the
floorplan and scan checks (16 passed), the SLVT share (8.54%), no shape on
M8, M9, V7 or V8, the pin order, the scan shift of all 16 chains (the
``hclk`` chain 843 flops), the four-state check of the patched RTL and of
the routed netlist, the checks of the views (the models within 0.70 ps of
the routed block at any port), the equivalence proofs of both ECOs' routed
netlists against their patched RTL, and ``make check-busy``. ``make
signoff`` itself exited with an error, because of the killed run.

What went wrong on the way
--------------------------

- m1: the changed nets were routed incrementally on the database itself.
  The detailed router also relaid one neighbour, ``_036381_``, moving a jog
  from M3 to M5 beside the new wires, which would have made five nets
  rerouted against the dry run's four. The held routing followed.
  ``eco_hold_nets.py compare`` on m1's DEF fails as it should: ``nets
  changed that should not have: _036381_``.
- m2: the moved loads took the AND3's own net. The extra load slowed the
  queue-word read select, and the layout tool's timing gave -12.75 ps at
  ``snap_q[33]`` (-4.85 and -0.17 ps at two more). Taking the AND3's
  buffered copy instead left the read select as it was.
- m3: the equivalence checker, asked to prove the routed netlist against
  the reference of the RTL with both patches, gave ``INCONCLUSIVE (exit 2):
  no-proof no relation between the registers was found`` after 11 minutes,
  with hints from either ECO's synthesis, and again after 39 minutes with
  the resets named. The patched RTL's own synthesis proves against the same
  reference in under a minute, and the routed netlist against that
  synthesis in under two, so ``make metal-equivalence`` proves it in these
  two steps. Given release 1.2's routed netlist instead, the second step
  fails (exit 2), naming ``u_fault_router.snap_q[0]``. Sign-off's equiv
  and rtl checks prove the routed netlist directly.
- m4: the first version of the testbench patch read the router's toggle and
  the slave's synchroniser by hierarchical name to place the core reset and
  sort the outcomes by position.
  Sign-off's design check failed (``9 places where the bench reaches inside
  the design``), and its power check could not build the bench on the
  routed netlist, where those names do not exist. The bench was rewritten
  to use the ports alone.
- m5: the release run's three sign-off runs and a CI run on the same
  machine needed more than its 47 GB, and the kernel killed the metal-only
  ECO's sign-off (a 7.8 GB process); memory in use had reached 38 GB a few
  minutes before. The three runs without CI beside them were not measured.
  The killed run was repeated by itself, as above.
