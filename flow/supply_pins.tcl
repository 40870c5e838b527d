# Supply pins of vieques_iommu
#
# Each M7 strap gets a pin at both ends, from the die edge to the core edge,
# where a chip on M1 to M7 joins it with straps of its own.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]
set north_pins [list [$core yMax] [$die yMax]]
set south_pins [list [$die yMin] [$core yMin]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # The grid generator leaves a pin only a wire width long at each strap end.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
        continue
      }
      if {[$wire yMin] != [$die yMin] || [$wire yMax] != [$die yMax]} {
        utl::error FLW 901 "$net_name strap at x [$wire xMin] does not reach both edges of the die"
      }
      foreach span [list $south_pins $north_pins] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 [$wire xMin] [lindex $span 0] [$wire xMax] [lindex $span 1]
        $pin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 902 "$net_name has no M7 strap"
  }
  puts "supply pins: $net_name on $straps M7 straps, at the north and south edges"
}

# East and west pins on M6
# The M6 straps run on to the east edge, and to the west edge outside the
# field of signal pins there, so the chip can feed the block from the side
# as well. Each extension gets a pin from the die edge to the core edge.
set m6 [[ord::get_db_tech] findLayer M6]
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set field_low [$die yMax]
set field_high [$die yMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set field_low [expr {min($field_low, [$box yMin] - $margin)}]
        set field_high [expr {max($field_high, [$box yMax] + $margin)}]
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set ends {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      if {[$wire xMax] > [$die xMax] - $reach} {
        lappend ends [list $swire [$wire xMax] [$die xMax] [$core xMax] [$die xMax] [$wire yMin] [$wire yMax]]
      }
      if {[$wire xMin] < [$die xMin] + $reach && ([$wire yMax] < $field_low || [$wire yMin] > $field_high)} {
        lappend ends [list $swire [$die xMin] [$wire xMin] [$die xMin] [$core xMin] [$wire yMin] [$wire yMax]]
      }
    }
  }
  foreach end $ends {
    lassign $end swire wire_x1 wire_x2 pin_x1 pin_x2 y1 y2
    odb::dbSBox_create $swire $m6 $wire_x1 $y1 $wire_x2 $y2 STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 $pin_x1 $y1 $pin_x2 $y2
    $pin setPlacementStatus FIRM
  }
  puts "supply pins: $net_name on [llength $ends] M6 strap ends at the east and west edges"
}
