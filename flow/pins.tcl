# Pin placement of vieques_iommu
#
# Every port is on the south or the west edge, in the order of the tables
# below. A row is a port or a bus range, LSB first, and the pins run west to
# east on the south edge and south to north on the west edge. Neighbouring
# pins alternate between the two layers of their edge.

set south_order {
  {req_valid 0 0} {req_ready 0 0} {req_data 0 127}
  {rsp_valid 0 0} {rsp_data 0 31}
  flt_valid flt_ready {flt_data 0 191}
  {rsp_valid 1 1} {rsp_data 32 63}
  {req_valid 1 1} {req_ready 1 1} {req_data 128 255}
}
set south_layers {M3 M5}

# core_clk comes last, at the top of the west field, where its trunk starts
# east towards the middle of the die.
set west_order {
  scan_en
  {scan_in 0 15} {scan_out 0 15}
  hresetn
  ahb_sel {ahb_addr 0 31} {ahb_trans 0 1} ahb_write {ahb_size 0 2} {ahb_burst 0 2}
  {ahb_prot 0 3} {ahb_wdata 0 31} ahb_ready
  hclk
  ahb_readyout ahb_resp {ahb_rdata 0 31}
  core_rst_n
  core_clk
}
set west_layers {M4 M6}

proc expand_order {order} {
  set names {}
  foreach row $order {
    lassign $row port first last
    if {$first eq ""} {
      lappend names $port
      continue
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core [$block getCoreArea]

# South edge
# The pins spread over the die width less 10 um at each end, at a pitch of
# whole 24 nm steps, centred on the die.
set south_pins [expand_order $south_order]
set count [llength $south_pins]
set south_pitch [expr {floor(($die_width - 20.0) / $count / 0.024) * 0.024}]
set south_start [expr {($die_width - ($count - 1) * $south_pitch) / 2}]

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
  set x [expr {$south_start + $index * $south_pitch}]
  lappend placed [list $name south [lindex $south_layers [expr {$index % 2}]] $x 0.0]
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
