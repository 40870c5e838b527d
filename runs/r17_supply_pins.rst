r17: supply pins at the edges and the static drop fed from there
================================================================

Up to release 1.4 the block's supply pins were its M7 straps along their
whole length, from 2.151 um to 178.479 um, and sign-off fed each supply
over them, as if a grid above M7 landed on every strap. The product has no
layer above M7, and the abstract obstructs M1 to M7 over the whole outline,
so a chip could not reach those pins at all. This run moved the pins to the
strap ends at the die's edges and measured the static drop with the block
fed only there, for four grids.

Every layout below is ``make flow`` (or ``make lanes1-flow``) with the
working tree's layout scripts, before the release 1.5 patches: A and C on
the frozen RTL of ``rtl/``, the last two on release 1.4's RTL (the two ECO
patches applied), which differ only in the status snapshot's logic. Each drop is sign-off's own ``ir`` check (``signoff run --only
ir``), at TT on the sustained workload of the routed netlist: 268 mW for the
two-lane block and 145 mW for the derivative, with the specified macro
powers.

Pins
----

``flow/pdn.tcl`` runs the M7 straps on to the die's north and south edges,
and ``flow/supply_pins.tcl`` (the flow's step after the grid) makes each end,
from the die edge to the core edge, a pin. It also runs the M6 straps on to
the east edge, and to the west edge above the field of signal pins there,
with a pin at each of those ends. Sign-off feeds a supply over the pins on
their highest layer only, so it would leave the M6 pins out.
``signoff/vieques_iommu_sources.toml`` and
``signoff/vieques_iommu_lanes1_sources.toml`` list the centre of every
supply pin as sign-off's power sources. ``scripts/supply_sources.py`` writes
them from the routed layout, and ``make check-sources`` (an own check) fails
where the list and the layout differ.

``scripts/check_abstract.py`` now also fails a supply pin shape that meets no
edge of the outline. On release 1.4's abstract (``views/vieques_iommu.lef``
at ``0967ba2``) it says::

  supply pin VDD: 22 of 22 shapes meet no edge of the outline, such as (354.188, 2.151) to
  (354.732, 178.479), so a chip on M1 to M7 cannot reach them
  supply pin VDD has no shape on the north edge
  ...
  6 differences
  FAIL

The floorplan check (``scripts/check_floorplan.tcl``) now wants supply pins
on M6 and M7. On a copy of the final DEF without its M6 pins it gave
``FAIL supply: supply pins on M7``.

Drop fed at the edges
---------------------

.. list-table::
   :header-rows: 1

   * - grid
     - fed at
     - VDD
     - VSS
     - flow's last slack, setup and hold (ps)
   * - release 1.4's (M7 straps at 16.2 um), on release 1.1's layout
     - the old straps' ends, as sources
     - 24.2%
     -
     -
   * - A: M7 at 16.2 um, run to the edges
     - M7 pins, north and south
     - 24.9% (175 mV, level 9 bank 0 of lane 0)
     - 21.2% (148 mV, level 7 of lane 1)
     - +4.6, +2.4
   * - B: A's layout
     - A's pins and the M6 strap ends, east and west, as sources
     - 20.1% (141 mV)
     - 17.2% (120 mV)
     - +4.6, +2.4
   * - C: M7 at 8.1 um
     - M7 pins, north and south
     - 15.6% (109 mV)
     - 13.9% (97.5 mV)
     - +2.3, +4.3
   * - B and C: M7 at 8.1 um, M6 pins east and west
     - every pin, as sources
     - 14.5% (101 mV, level 8 of lane 0)
     - 12.8% (89.4 mV, level 8 of lane 0)
     - +1.5, +6.0
   * - B and C, one-lane derivative
     - every pin, as sources
     - 9.9% (69.4 mV, fault buffer)
     - 10.7% (74.9 mV, descriptor bank 1)
     - +4.5, +6.1

With the grid of B and C fed only on its M7 pins (sign-off's default), the
two-lane block read 15.5% and 13.9%. Every layout routed with 0 violations,
the derivative's global routing ended with no overflow, and sign-off's
``grid`` check passed on A, B and C (7 of 7 items). The slack figures are the
flow's, at its last repair, not sign-off's.

Why no grid meets 3%
--------------------

Fed along its long edges, the die draws 0.38 A on each rail, and the current
crosses half the die's height on the vertical straps of M5 and M7, whose
sheets are 0.46 and 0.40 ohm (sign-off's figures). The drop in the middle of
the die is then ``I R H / 8 W`` for the rail's effective sheet ``R``: 5.5
ohm with release 1.4's straps (132 mV), 3.8 ohm with M7 doubled (90 mV). For
3% the straps may drop about 2.5% if the rails' own drop falls to 0.5%,
which needs ``R`` of about 0.73 ohm, or 1.4 S a rail: for example 60% of the
M7 tracks, 40% of M5 and 24% of M3 given to the supplies, and about 90%,
70% and 60% to leave 1% for the chip. Doubling the M7 straps took a third
off the drop, at the cost of another 9% of the M7 tracks and 3 ps of the
flow's setup slack, and the M6 pins took off another tenth. Grids that take
most of M5 and M7 from the signals that cross the macro field were judged
unroutable and not tried. The model and its shares are estimates.

Result
------

The grid of B and C is the one in use. The drop stays a miss, listed in
``signoff/pending`` for both blocks with the figures of the release run.
Meeting the limit needs feed points inside the block from a layer above M7,
which the product has dropped.

Not done: the drop at the release layouts themselves is measured by the
release run (r19), not here. The chip's own grid up to the pins was not
modelled.
