r9: functional ECO stale_status, release 1.2
=============================================

Release 1.2 is release 1.1 with one functional ECO, ``stale_status``, made
on release 1.1's routed database. Its RTL and testbench changes are patches
under ``eco/stale_status``, which make applies to a copy under
``build/eco``; ``rtl/``, ``tb/``, the flow's scripts and the constraints
stay as release 1.1 has them, so ``make flow`` still rebuilds 1.1's layout.
The base DEF that the ECO starts from has the SHA-256 ``978a1b38...c662c8a``
when rebuilt in the working tree, in the release run's clean clone and in
the CI build of ``32064c4`` kept from release 1.1, which was built from the
same layout sources as r8. r8's own build folder was not kept, so the
comparison with r8 goes through that build.

The case
--------

Design review Q5. Software writes ``QSEL`` = 7, and ``hresetn`` is low for
its 2 cycles before queue 7's snapshot comes back. Release 1.1 clears the
slave's count of snapshots to come with the reset, but the token stays in
the FIFO and its snapshot still returns. With no further write it sets
``STATUS[2]`` and loads queue 7's state while ``QSEL`` reads 0. With
``QSEL`` = 9 written in the first cycle after the reset, queue 7's snapshot
counts the new write down, sets ``STATUS[2]`` and passes for queue 9's. In
both cases busy can read 0 while a snapshot is still to come.

The rule (*Vieques-IOMMU interface*, sections "Table writes" and "Resets")
was written first: the snapshot of a token older than the reset is taken
and dropped, only a ``QSEL`` write after the reset can load ``QSTAT`` and
``QDROP`` and set ``STATUS[2]``, and busy covers the dropped ones too. It
was reviewed from the requirements, the specification and the interface
alone (*Vieques-IOMMU design review*, section "Status snapshots across
resets in release 1.2"): eight findings, seven settled in the text, and H3
(a snapshot on its way back when a core reset starts can load zeros) left
open.

The patch
---------

``eco/stale_status/rtl.patch`` changes ``vq_ahb_slave.sv`` only. A 3-bit
stale count, cleared by the core reset and not by ``hresetn``, takes over
the status count in each cycle that ``hresetn`` is low; a snapshot that
arrives while it is not zero decrements it and loads nothing; busy is the OR
of the FIFO's flag and both counts. Snapshots are taken only while
``STATUS[1]`` is high, which ends release 1.1's false snapshot when a core
reset clears the router's toggle.

``eco/stale_status/tb.patch`` adds ``+test=hstatus`` (seed 13) and a model
of the status registers that checks every ``STATUS``, ``QSTAT`` and
``QDROP`` read in every run. The test has 64 cases with ``hresetn`` at 2
cycles: one write to queue 7, the reset's first low edge swept from the
edge that ends the write's data phase to 14 cycles after it (token in the
FIFO, at the router, in the synchroniser, back), with and without a write
to queue 9 in the first cycle after; two and five writes before the reset;
a core reset after a completed snapshot at both toggle values and 0 to 5
cycles after a write; both resets together and overlapping each way; and a
``QSEL`` write, a ``STATUS`` read or a ``QSTAT`` read in the first cycle
after each reset. Queues 7, 9 and 20 differ in every field. On release
1.1's RTL the run fails at once (the 14 locked runs pass)::

  hclk cycle 705: STATUS[2] is 1 with no snapshot taken since hresetn or the last QSEL write
  hclk cycle 712: QSTAT reads 00070007, but QSTAT/QDROP may hold only 00000000/0

On the patched RTL all 15 runs pass. Sign-off's bench takes twelve runs, so
the ECO's design file gives ``faults`` seed 12 the place of ``hstatus``;
``make eco-bench`` (and CI) still runs all fifteen.

Sign-off's draw of mutants on the patched RTL took none in the new logic, so
six were made by hand in ``vq_ahb_slave.sv`` and ``+test=hstatus`` was run on
each in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - no takeover of the status count while ``hresetn`` is low
     - caught, cycle 705: ``STATUS[2]`` set by a stale snapshot
   * - a snapshot counts as fresh whatever the stale count
     - caught, the same
   * - takeover from the status count's register, without this cycle's
       push and arrival
     - caught, the same
   * - stale count never decremented
     - caught: busy still 1 six cycles after the write
   * - snapshots taken while ``STATUS[1]`` is low
     - caught, cycle 10,395: ``STATUS[2]`` set after a core reset
   * - busy without the stale count
     - not caught

The last one cannot be seen at the ports. The token FIFO's release of a
status token starts two or more ``core_clk`` cycles after the snapshot's
toggle and crosses the same kind of two-flop synchroniser, so the FIFO's
busy flag stays set until the stale snapshot has arrived. This is argued,
not proved, and the term stays so that the busy rule does not rest on that
order.

The ECO
-------

``make eco-layout`` synthesizes the patched RTL with release 1.1's script
(57,896 cells against 57,854), and ``scripts/eco_cones.py`` compares it
with release 1.1's netlist and the routed database's. A register has
changed when its next state differs on 4,096 biased random vectors, when it
reads a new register, or, inside the slave, when the solver cannot prove it
equal to the database's. 58 registers changed (19 of ``QSTAT``, 16 of
``QDROP``, the status count, ``STATUS[2]`` and the 19 read-data bits that
read ``QSTAT`` and ``QDROP`` through), and 3 are new. Their cones come from
the patched netlist; a database net is reused only where the solver proves
it equal (512 calls). ``eco/stale_status/eco.tcl`` then runs on the routed
database in one session of the layout tool: the edits, the count flops on the clock
leaf and scan enable of ``status_count_q[0]`` and after it in the ``hclk``
chain (843 flops now), a sweep of the cones that nothing reads any more,
placement of the new cells with every other cell locked, routing of the
nets whose pins changed, extraction, repair of what misses, and a second
round for the repair's cells. The stock flow's final report and GDS follow.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - goal in the ECO's configuration
   * - cells added
     - 194 (186 from the cones, 3 of them flops; 8 repair buffers)
     - at most 197
   * - cells removed
     - 234 (the old cones, their hold and repair buffers)
     - at most 234
   * - cells resized
     - 6 (drivers of nets that the new cones load)
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted (sign-off's count)
     - 632 (378 whose pins changed, and neighbours the router relaid)
     - at most 640
   * - run time
     - 7 s synthesis, 58 s edits, 34 s layout and GDS
     -

The frozen check compares the ECO's DEF with release 1.1's: ports, pins,
pin order, outline, placement and clock tree, with ``except`` naming the
three count flops (new clock sinks) and the 234 removed cells, which
``make eco-except`` checks against the sweep's report. It passes, 7 of 7.

The fix needed 194 cells, 21.3 um2, and freed 234 cells, 21.9 um2. The
release has no spare cells, and filler and decap cells are all that stands
in the 18,600 um2 between the cells, so a metal-only fix of this size
was not possible. The ECO changes every layer: new cells on the base
layers, and their wires on M2 to M7. A metal-only fix of this kind would
need about 200 spare gates of the kinds above and 3 spare scan flops on the
``hclk`` side, placed with the release.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r8)
     - release 1.2 (r9)
   * - setup slack, ``func`` at SS
     - +6.855 ps
     - +6.763 ps
   * - hold slack, FF
     - +2.323 ps
     - +2.537 ps
   * - ``snap_q`` to ``rdata_q`` crossing, maximum delay slack
     - +286 ps
     - +75 ps
   * - ``ahb_addr`` to ``rdata_q``, setup slack at SS
     - +355 ps
     - +210 ps
   * - ``hclk`` minimum period in the ``func`` model at SS
     - 1.11 ns
     - 1.64 ns
   * - ``ahb_addr`` setup in the ``func`` model at SS
     - up to 0.66 ns
     - up to 0.81 ns
   * - power on the workload (TT)
     - 268.72 mW
     - 268.73 mW

Setup moved by 0.09 ps on the same path as in release 1.1, from lane 0's
level-8 SRAM read (``rd_out[52]``) to the level-9 bank 1 address. No cell or
wire of the path changed. The clock net that ``clkbuf_8_0__f_core_clk``
drives, which clocks the level-8 macro, carries 0.19 fF more coupling
(49.79 to 49.98 fF) from wires that the router laid again beside it, and
the launch clock arrives 0.1 ps later. Hold moved the other way, by 0.2 ps.
The reads of ``QSTAT`` and ``QDROP`` now pass the select of a fresh
snapshot, so the crossing from the router's snapshot register and the AHB
paths into the read data are longer. They keep 75 ps and 210 ps of
slack.

What went wrong on the way
--------------------------

- e1: the repair had the timing ECO's hold margin of 6 ps, and padded 50
  ends of lane 1 that release 1.1 meets by 3 to 6 ps and that the patch
  does not touch. The ECO now repairs only what misses.
- e2: database nets were taken over when their structure, then their
  values on random vectors, matched. The ECO's netlist passed every random
  comparison, but equivalence failed (``ahb_rdata[4]``): reads of ``CTRL``,
  ``QSTAT`` and ``QDROP`` were wrong, since two decodes that differ only at
  one register address agree on nearly every vector. e3 left out nets with
  fewer than 64 vectors of their rarer value and still failed
  (``ahb_rdata[11]``). e4, the committed method, proves each match with the
  solver, and equivalence passes.
- Synthesis of the patched RTL is not structurally stable: 6,809 register
  inputs outside the slave differ in structure from release 1.1's netlist,
  though none in function. Matching by structure would have copied most
  of the block.
- A sign-off run on e1's layout was stopped when the layout was rebuilt
  under it, and judged nothing.

Sign-off
--------

``make signoff`` ran twice on this layout: in the working tree, and for the
release in a clean clone of ``f910dc2`` beside the locked limits, with
``make signoff SIGNOFF_ARGS=--release`` (66 minutes on the wall, from an
empty build folder to the checks of the views). Both
configurations were signed off side by side, with five jobs each. The ECO's
DEF was the same file in both builds (SHA-256 ``c55da76f...fe543b49f6``).

The release run's verdicts::

  SIGNOFF PASS vieques_iommu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS vieques_iommu-stale_status: 32 passed; not applicable: antenna, levels

and the ECO's figures::

  synth_cells=57896 die_area_um2=65254 core_area_um2=62932 cell_area_um2=12539
  wire_length_um=7.813e+05 power_mw=268.73 period_ns=0.6896 setup_slack_ns=0.006763
  hold_slack_ns=0.002537 timed_endpoints=88524 exceptions=14 excepted_endpoints=1444

The ECO's configuration passed every check, the frozen one among them, with
the goals on its size. Equivalence was proved both by sign-off (the ECO's
netlist against the patched RTL's synthesis, and its rtl check against the
patched RTL) and by the equivalence checker (``make eco-equivalence``),
which ran in the working tree on the same netlist (SHA-256
``ce4d062c...8fa9d7cd04`` in both builds) and was not part of
``make signoff`` at ``f910dc2``. It is now. Coverage on the patched RTL with
the patched bench is 99.5% of lines and 99.1% of branches, and mutants 28 of
30 and 16 of 20, with the survivors of r8. The base configuration's figures
equal r8's to the last digit.

Own checks and checks of the views on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - 16 passed, 0 failed (utilization 61.3%, 20,406 flops on 16 chains,
       the ``hclk`` chain 843)
   * - SLVT share
     - 8.54% of 70,662 logic cells
   * - layers above M7
     - no shape on M8, M9, V7 or V8
   * - pin order
     - 0 differences
   * - scan shift simulation
     - 16 chains passed
   * - four-state check
     - passed on the patched RTL and on the ECO's routed netlist
   * - hand-off GDS layers, abstract, pin order
     - passed, abstract and pin order unchanged
   * - timing models against the routed block
     - largest difference at any port 1.06 ps (FF) and 0.70 ps (SS)
