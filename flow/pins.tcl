# Pin placement of vieques_iommu

source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]

# South edge
# Each request slot's pins stand together under its lane's context channel,
# where the request registers are placed, so that the request bits run
# straight north instead of along the edge. The responses and the fault
# channel fill the space between them, around the fault router in the
# middle. The channel centres follow the spine sizes of macro_placement.tcl:
# the context channel is the middle of a lane's third spine.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set lane_width [expr {($core_right - $core_left - 8.64) / 2}]
set request_centre [expr {$core_left + 2.5 * $lane_width / 4}]
set request_centres [list $request_centre [expr {$core_left + $core_right - $request_centre}]]
set request_pitch 0.192
set middle_gap 2.0

set slot_pins [list [expand_order [lindex $south_order 0]] [expand_order [lindex $south_order 4]]]
set middle_pins [expand_order [concat {*}[lrange $south_order 1 3]]]
set request_span [expr {([llength [lindex $slot_pins 0]] - 1) * $request_pitch}]
set middle_left [expr {[lindex $request_centres 0] + $request_span / 2 + $middle_gap}]
set middle_right [expr {[lindex $request_centres 1] - $request_span / 2 - $middle_gap}]
set middle_pitch [expr {floor(($middle_right - $middle_left) / ([llength $middle_pins] - 1) / 0.024) * 0.024}]
set middle_start [expr {($middle_left + $middle_right - ([llength $middle_pins] - 1) * $middle_pitch) / 2}]

foreach slot {0 1} {
  set start [expr {[lindex $request_centres $slot] - $request_span / 2}]
  set start [expr {round($start / 0.024) * 0.024}]
  set index 0
  foreach name [lindex $slot_pins $slot] {
    dict set south_x $name [expr {$start + $index * $request_pitch}]
    incr index
  }
}
set start [expr {round($middle_start / 0.024) * 0.024}]
set index 0
foreach name $middle_pins {
  dict set south_x $name [expr {$start + $index * $middle_pitch}]
  incr index
}
set south_pins [expand_order [concat {*}$south_order]]

# West edge
# The field runs from the core's bottom to the middle of the die, below the
# macro columns that stand on the west edge of the core.
set west_pins [expand_order $west_order]
set field_bottom [expr {[$core yMin] / double($dbu) + 2.0}]
set field_top [expr {$die_height / 2}]
set west_pitch [expr {($field_top - $field_bottom) / ([llength $west_pins] - 1)}]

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
    utl::error FLW 201 "Port $name of the pin order is not in the design."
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
    utl::error FLW 202 "Port [$bterm getName] has no place in the pin order."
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
