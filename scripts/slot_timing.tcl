# Request-slot timing of a routed layout at one corner
#
# Reports, for each request slot, the worst setup and hold slack from its
# ports, and the clock arrival at the lane's input registers against the mean
# arrival over every core_clk register, which the port budgets count from.
# Reads the libraries, database and parasitics that sign-off's timing step
# wrote, so that its figures can be set beside sign-off's.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set corner $::env(CORNER)
set mean [mean_clock_arrival core_clk]
puts [format "mean core_clk arrival %s: %.1f ps" $corner $mean]

# Worst slack over the constrained paths from a set of ports
proc worst_from {ports side} {
  set worst ""
  set where ""
  foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    error "no constrained path from [llength $ports] ports ($side)"
  }
  return [list $worst $where]
}

# Slots
# A slot is its valid bit and its 128 data bits. Bits 127 to 98 of each slot
# are ignored by the block and reach no register.
foreach slot {0 1} {
  set low [expr {128 * $slot}]
  set names [list "req_valid\[$slot\]"]
  for {set bit $low} {$bit < $low + 98} {incr bit} {
    lappend names "req_data\[$bit\]"
  }
  set ports [get_ports $names]
  lassign [worst_from $ports max] setup setup_where
  lassign [worst_from $ports min] hold hold_where
  puts [format "slot %d %s: setup %+.1f ps (%s), hold %+.1f ps (%s)" $slot $corner $setup $setup_where $hold $hold_where]
}

# Input registers
# Arrival midway between the early and late clock paths, as the mean uses
set arrivals {}
foreach pin [get_pins {u_lane0.u_input.*/CLK}] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    continue
  }
  lappend arrivals [sta::time_sta_ui [lindex [dict values [dict get $times core_clk]] 0]]
}
if {![llength $arrivals]} {
  error "no input register clock pins found"
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
puts [format "input registers %s: %d, clock arrival %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the block's mean" \
  $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
  [expr {$sum / [llength $arrivals]}] [expr {$sum / [llength $arrivals] - $mean}]]
