r7: hold cells and the fault router's queue state
=================================================

Release 1.0 (r5 layout, signed off as r6) carried 12,875 hold cells in
80,397 placed instances, and its global route ended with 36 overflowing
gcell edges in the fault router's wiring. This record finds the cause of
each, gives the fix, and compares the layouts before and after. Every trial
below is the whole flow at six threads, which repeats exactly.

Hold cells
----------

We classified the hold cells of the r5 layout by the end that each one
protects (``make hold-cells``, ``scripts/hold_cells.tcl``, on the routed
DEF). The repair inserts cells named ``hold<N>``. The SRAM delay cells are
those that ``flow/hold_sram.tcl`` puts at an SRAM input, one a pin.

.. list-table:: Hold cells of r5 by the end they protect
   :header-rows: 1

   * - end
     - repair cells
     - SRAM delay cells
   * - scan input of the next flop in a chain
     - 3,703
     -
   * - register data input, directly or through buffers
     - 3,011
     -
   * - register data input through logic
     - 730
     -
   * - request input register, from its port
     - 388
     -
   * - output port
     - 205
     -
   * - SRAM input
     - 2,467
     - 2,371
   * - total
     - 10,504
     - 2,371

To see which of these were needed, we took r5's database after the clock
tree, removed every repair cell, and timed it at FF with the placement's
parasitics, once with the ``func`` constraints and once with ``shift``'s.
6,372 ends fell under the repair's 15 ps margin. Both modes gave the same
6,372 ends, because ASAP7's scan flop has a hold check on SI that no
condition on SE qualifies, so ``func`` times the shift links too, and the
clock tree, which is all that sets their hold, is the same in both modes.

.. list-table:: Ends under 15 ps of hold slack in r5 without repair cells (FF)
   :header-rows: 1

   * - end
     - met hold, inside the margin
     - missed hold
   * - scan input, from a flop
     - 3,143
     - 101
   * - scan input, from a scan port
     - 1
     - 9
   * - register data input, from a flop
     - 2,215
     - 63
   * - register data input, from a port
     - 51
     - 150
   * - SRAM input
     - 423
     - 216
   * - total
     - 5,833
     - 539

So 92% of the ends that the repair padded met hold without any cell. A flop
that feeds the next one directly, as every scan link and every pipeline
register without logic does, has 11 to 15 ps of hold slack at FF with the
8 ps uncertainty (3,740 of the ends lie in that band), and the 15 ps margin
put a cell on each. The skew between launch and capture was within 5 ps for
96% of the scan links and 97% of the register ends, and 597 of the 3,254
scan links cross from one clock-gate group to another with the same skew as
the rest. Neither the chain order nor the balance of gated against ungated
branches is the cause. Why r4 needed 3,085 cells and r5 9,203 is that the
natural slack of these links lies so close to the margin: a few
picoseconds of change in the tree moves thousands of them across it.

Two more causes showed in the first trials. The repair after global routing
pads by default the ends that meet the margin narrowly, and chased 23 ends
with 3,297 cells in one trial. Most of those ends were SRAM write-data
inputs, whose hold reads up to 20 ps worse once the clock is routed than in
the placement estimate that sized their delay cells.

Fix
~~~

- The repair after the clock tree and after global routing aims at 0 ps
  (``HOLD_SLACK_MARGIN``), and the ECO stage at 6 ps on extracted routes.
  Every hold repair pads only the ends that miss (``HOLD_REPAIR_ARGS``, in
  ``tools/flow.mk``), and may use the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), which add as much hold as three or four of the smallest
  buffers. Placement and its buffering still may not.
- The SRAM delay cells are sized with 15 ps on top of the repair's margin
  (``SRAM_HOLD_ALLOWANCE = 15`` in ``flow/config.mk``), for the change from
  the placement estimate to sign-off's routed clock. Trials t4 and t15 tried
  25 ps; t15 was taken back because it moved the placement, so the committed
  setting, which r7 and r8 used, is 15 ps.
- The ECO stage gives the cuts the platform's via resistance before it
  extracts, as sign-off's extraction does, and mends slew and capacitance
  again after its hold repair, because a delay cell can land on a long net.

Hold must still pass in both modes at SS and FF with 8 ps uncertainty, and
sign-off checks it (table at the end).

The fault router's queue state
------------------------------

The queue state was restructured under the freeze rule (*Vieques-IOMMU
specification*, sections "Queue state" and "RTL freeze"): one read port for
the check and the status snapshot, one register of the four drop events, a
configure matched by queue number at each queue, and no flop for the tail's
top bit. The queue state has 2,176 flops instead of 2,432, and the router
alone synthesizes to about 1,000 fewer cells. The layout pictures show why
that is not enough by itself: the router keeps its records next to its
macros, but its 64 queue words spread over the south of one lane, 40 to 160
um from the macros, wherever rows are free. Which lane it takes changes from
trial to trial.

Routing room
------------

The trials below are the whole flow, read at global routing, and for the
last ones the timing of sign-off (``signoff run --only
slack,clocks,electrical``). Overflow is the count of overflowing gcell edges
after each call of ``global_route`` in the route stage, which ``make
test-overflow`` reads; a single figure is the first, full route.

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - change against the row above
     - hold cells
     - overflow
     - verdict
   * - r5
     - release 1.0
     - 12,875
     - 36
     - baseline
   * - t1
     - hold margin 4 ps after the tree, 6 ps in the ECO
     - 9,447
     - 63
     - fewer cells, overflow within r5's earlier spread (14 to 63)
   * - t2
     - the new queue state
     - 11,526
     - 11
     -
   * - t3
     - delay cells allowed in the repair after the tree and in the ECO
     - 8,776
     - 5
     - 2,546 of the cells from 77 ends after global routing
   * - t4
     - hold margin 0, SRAM delay cells with 25 ps more
     - not counted
     -
     - the repair after global routing still put 3,297 cells on 23 ends
   * - t5
     - every hold repair pads only the ends that miss
     - 4,904
     - 6
     - kept
   * - t6
     - configure matched by queue number, 15-bit tail (the committed RTL)
     -
     - 11 and 8
     - setup 60 to 70 ps short at the ECO, where the router's placement
       moved the descriptor stage of lane 0
   * - t7
     - a placement region for the 2,240 queue cells around the router's
       macros (132.6 to 228.6 um, up to 70 um)
     -
     - 3,356
     - every other cell jams at the region
   * - t8, t9
     - placement density 0.55 and 0.50 instead of 0.62
     -
     - 5 and 4
     - the router moves to lane 1's south, setup better
   * - t10
     - t9 with the router's macros 10.8 um higher
     -
     - 6
     - no gain
   * - t11
     - placement density 0.45
     -
     - 1, 1, 3, 1
     - kept; sign-off setup +13.0 ps, hold -2.3 ps at one SRAM input
   * - t12, t13
     - t11 and t9 with placement aiming at 90% of the routing capacity
     -
     - 4 and 4
     - no gain
   * - t14
     - t11 with ``core_rst_n``'s input buffer put back after placement and
       the ECO timing with via resistance
     -
     - 0, 0, 0, 0
     - kept; sign-off setup -4.1 ps, hold -2.4 ps at SRAM inputs
   * - t15
     - SRAM delay cells with 25 ps more, the buffer held
     -
     - 5, 5, 3, 3
     - taken back: the placement changed
   * - t16
     - t14 with the buffer put back in the ECO stage instead, the ECO's
       SPEF read for each corner with the kit's rules
     -
     - 0, 0, 0, 0
     - sign-off setup -0.5 ps, hold -1.9 ps at request inputs
   * - t17
     - the ECO reads the project's constraints, and delays the clock of a
       register that misses setup from an SRAM read (run on two earlier
       ECO rounds, see below)
     - 4,607
     - 0, 0, 0, 0
     - sign-off setup +6.9 ps, hold +1.0 ps at an SRAM input
   * - t18
     - ECO hold margin 11 ps (on t17's ECO)
     -
     -
     - taken back: 1,744 more cells
   * - t19
     - 5 ps more hold uncertainty at the SRAM clock pins in the ECO hold
       repair (on t18's ECO)
     - 6,354
     - 0, 0, 0, 0
     - whole sign-off passed but ``record``; not kept, see below
   * - r7
     - t19's settings, one ECO on the router's database
     - 4,857
     - 0, 0, 0, 0
     - sign-off setup +6.9 ps, hold +2.3 ps; released as r8

After t16 only the ECO stage ran again, and it started each time from the
result of the ECO before it, because the stage copied ``5_route.odb``, which
it also writes, as its starting database. t19 carried five ECO rounds and
1,497 more hold cells than r7. The copy is now taken at the end
of the route stage (``tools/flow.mk``), and r7 is the layout of one ECO on
the router's database, as a clean build makes it.

Three findings decided the layout. First, at a target density of 0.62 the
cells packed the narrow rows under the south macros and left the corners
empty; standard cells fill only about 36% of the core outside the macros,
and at 0.45 the placer uses the room. Second, the router's queue words
settle wherever rows are free in the south of one lane, whichever lane that
is, and a region that forced them next to the macros jammed everything
else. Third, the ECO stage timed a different block from sign-off: it read
the flow's copy of the constraints, whose port budgets count from the
reference pin of an earlier tree, and it extracted in a session of two
corners, so the fast corner was timed without wires. Its hold repair then
put about 700 cells on request inputs that sign-off did not need, and left
SRAM inputs that sign-off found short.

Result
------

r7 was signed off as release 1.1 from a clean checkout (run r8,
``runs/r8_release.rst``), which rebuilt the same layout, DEF for DEF. The
figures below are that run's.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r6 (release 1.0)
     - r8 (release 1.1)
   * - hold cells, repair
     - 10,504
     - 2,624
   * - hold cells, SRAM delay cells
     - 2,371
     - 2,233
   * - placed instances (no taps, fill, decap)
     - 80,397
     - 70,702
   * - standard-cell area
     - 13,382 um2
     - 12,540 um2
   * - synthesized cells
     - 59,740
     - 57,854
   * - registers
     - 20,695
     - 20,403
   * - power on the workload, TT (macros about 250.4 mW in both)
     - 268.86 mW
     - 268.72 mW
   * - clock power, TT
     - 6.17 mW
     - 6.83 mW
   * - global-route overflow, M2 / M4 / M6
     - 13 / 15 / 8
     - 0 / 0 / 0
   * - setup, ``func`` at SS
     - +6.7 ps
     - +6.9 ps
   * - hold, FF
     - +5.9 ps
     - +2.3 ps
   * - static drop, VDD and VSS (TT)
     - 1.96%, 1.88%
     - 1.96%, 1.88%
   * - clock skew, port-register spread (SS)
     - 53.8 ps, 12.1 ps
     - 37.5 ps, 12.3 ps
   * - wire length
     - 703 mm
     - 772 mm

.. list-table:: Hold cells of r7 by the end they protect
   :header-rows: 1

   * - end
     - repair cells
     - SRAM delay cells
   * - scan input of the next flop in a chain
     - 334
     -
   * - register data input, directly or through buffers
     - 736
     -
   * - register data input through logic
     - 478
     -
   * - request input register, from its port
     - 111
     -
   * - SRAM input
     - 965
     - 2,233
   * - total
     - 2,624
     - 2,233

The aim was 4,000 hold cells at most. The repair's own cells, which release
1.0's figure of 9,200 counted after the tree alone, are 2,624 after all
three repairs. With one delay cell on each SRAM input that needs one, the
total is 4,857. The delay cells protect the SRAMs' 55 ps of derated hold,
which a flop beside the macro does not give at FF (*Vieques-IOMMU design
review*, R14).

Hold at FF ends at +2.3 ps, 3.6 ps under release 1.0. The worst ends are
request inputs (``req_data[195]`` and ``req_data[139]`` to lane 1's input
word), whose hold budget of 0 ps counts from the mean clock arrival of the
port registers. The ECO's hold repair aims at 6 ps and ended at 5.4 ps in
its own timing, which reads these ends about 3 ps better than sign-off. A margin of 11 ps would have cost about 1,700 cells (t18), so
we left it.

Power fell by only 0.14 mW, to 268.72 mW against release 1.1's goal of
268.8 mW. The standard cells draw about 18 mW of it, and the wider
placement moved some of what the hold cells gave back into the clock tree
(6.83 mW against 6.17 mW).

The five worst paths of the fault write channel, from ``make paths`` on
sign-off's parasitics (r5's are in ``runs/r5_paths.rst``)::

  setup at SS           slack    cell    wire (ps)
  flt_ready -> u_fault_router.flt_valid_q/D        65.5   175.4    2.0
  flt_ready -> u_fault_router.advance_q/D          78.3   155.9    2.3
  u_fault_router.flt_data_q[14]/QN -> flt_data[14] 126.4   190.1    8.3
  u_fault_router.flt_data_q[13]/QN -> flt_data[13] 139.0   178.0    7.8
  u_fault_router.flt_data_q[11]/QN -> flt_data[11] 141.3   176.6    6.9

  hold at FF
  flt_ready -> u_fault_router.advance_q/D          18.7    68.0    2.1
  flt_ready -> u_fault_router.flt_valid_q/D        20.3    69.7    1.8
  u_fault_router.flt_data_q[120]/QN -> flt_data[120] 46.6  51.5    0.7
  u_fault_router.flt_data_q[119]/QN -> flt_data[119] 47.1  52.0    0.7
  u_fault_router.flt_data_q[102]/QN -> flt_data[102] 47.2  50.8    0.6

The router's worst internal setup path is the reset into a queue's clock
gate, 92.7 ps.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- The analysis of the hold need (the second table) was run once, on r5's
  database after the tree, with the placement's parasitics, by a script
  that was not kept. ``make hold-cells`` counts the cells of any routed
  layout, not the need.
- The queue words still do not stay beside the router's macros. Three ways
  of making them did not work (t6, t7, t10), and global routing reaches
  zero through the lower density instead, with a small margin.
- t19's whole sign-off is not kept as a result, since its layout was not
  the one that a clean build makes.
- ``-use_cugr`` on the global router gave routes identical to t9's and
  t11's and is not in the table.

