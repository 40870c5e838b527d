# Pin placement of vieques_iommu_lanes1

source [file join [file dirname [info script]] .. .. flow pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]

# South edge
# All 520 pins stand 0.192 um apart, 2 um between groups, packed west of the
# search spine, whose west edge follows the spines of macro_placement.tcl.
# Request slot 1 ends 10.36 um west of it, so that no request bit crosses
# the spine to the input register.
set pitch 0.192
set group_gap 2.0
set spine_pitch [expr {2 * 16.72 + 9.882}]
set spine_west [expr {$core_right - 3 * $spine_pitch}]
set groups {}
foreach group $south_order {
  lappend groups [expand_order $group]
}
set count [llength [concat {*}$groups]]
set span [expr {($count - [llength $groups]) * $pitch + ([llength $groups] - 1) * $group_gap}]
set x [expr {round(($spine_west - 10.36 - $span) / 0.024) * 0.024}]
set south_x {}
foreach group $groups {
  foreach name $group {
    dict set south_x $name $x
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $group_gap}]
}
set south_pins [concat {*}$groups]

# West edge
# Nine M4 tracks apart, ending at the middle of the die with core_clk, where
# its trunk starts east
set west_pins [expand_order $west_order]
set west_pitch 0.432
set field_top [expr {$die_height / 2}]
set field_bottom [expr {$field_top - ([llength $west_pins] - 1) * $west_pitch}]

# Place
set placed {}
set index 0
foreach name $south_pins {
  lappend placed [list $name south [lindex $south_layers [expr {$index % 2}]] [dict get $south_x $name] 0.0]
  incr index
}
set index 0
foreach name $west_pins {
  set y [expr {$field_bottom + $index * $west_pitch}]
  lappend placed [list $name west [lindex $west_layers [expr {$index % 2}]] 0.0 $y]
  incr index
}
foreach pin $placed {
  lassign $pin name edge layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 211 "Port $name of the pin order is not in the design."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# A port that the tables miss would be left to the pin placer, so it stops
# the flow here instead.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 212 "Port [$bterm getName] has no place in the pin order."
  }
}

# Pin order for hand-off
# The positions are read back, since the pins were moved onto free tracks.
set folder [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set csv [open $folder/pin_order.csv w]
puts $csv "order,port,edge,layer,x_um,y_um"
set order 0
foreach pin $placed {
  lassign $pin name edge layer
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $csv [format "%d,%s,%s,%s,%.3f,%.3f" $order $name $edge $layer $x $y]
  incr order
}
close $csv
