# Electrical and hold ECO on the routed database
#
# Hold repair after global routing can leave a delay cell driving a long net
# (the descriptor banks' shared write data crosses all eight banks), which
# misses the slew limit at the slow corner, and a few SRAM inputs short of
# hold. We time the routed layout with extracted parasitics, let the resizer
# mend slew, capacitance and hold, legalize only the new and resized cells,
# and reroute the nets they touch.

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $results/5_route_base.odb
read_sdc $results/5_route.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_before.rpt

# Repair
remove_fillers
global_route -start_incremental

# Cells that stay where they are, and their masters
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}

repair_design -slew_margin 10 -cap_margin 10

# Hold
# The SRAM write-data pins want 55 ps of hold with their derate, and a few
# of them fall short once the wires are extracted. They get delay cells here,
# with a margin for the difference between this extraction and sign-off's.
repair_timing -hold -hold_margin 5
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net on a new or resized cell are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new or resized, [dict size $nets] nets to route again"

# Reroute
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# Result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_after.rpt
report_worst_slack -max
report_worst_slack -min
write_db $results/5_route.odb
