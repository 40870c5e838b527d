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

# The project's constraints, with port budgets from the routed tree as
# sign-off reads them. The flow's own copy keeps the reference pin of an
# earlier tree, which put request-port hold 7 ps away from sign-off's.
read_db $results/5_route_base.odb
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
# As in sign-off's extraction, the cuts take the via resistance of the
# platform's RC set-up, in kilohms, since the technology LEF gives them none,
# and the kit's rules file gives the coupling. The SPEF is read back for each
# corner: extracted in a session of two corners, the parasitics reach only
# the slow one, and the fast corner was timed without wires, which put the
# ECO's hold up to 18 ps away from sign-off's (run record r7).
set rc_setup [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_setup] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_setup
if {$cuts == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extract_routed $::env(REPORTS_DIR)/eco_before.spef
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

source [file join [file dirname [info script]] port_buffers.tcl]
repair_design -slew_margin 10 -cap_margin 10

# Setup
# A few cells on failing paths are resized or swapped to a faster threshold
# voltage, one at a time, so that the ECO takes no buffer out and adds none
# for setup.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  {*}$::env(SETUP_ECO_ARGS)

# Useful skew on SRAM read paths
# A register that misses setup from an SRAM's read data, and has hold and
# setup to spare around it, gets its clock one buffer later. The level-10
# read into the descriptor stage is the block's longest path, and sizing
# alone leaves it a few picoseconds short on some layouts.
set skewed 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set source [get_cells -of_objects [get_property $path_end startpoint]]
  set register [get_cells -of_objects [get_property $path_end endpoint]]
  if {![string match fakeram* [get_property $source ref_name]]} {
    continue
  }
  set name [get_full_name $register]
  set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  set output_slack [get_property [get_pins -of_objects $register -filter "name == QN"] slack_max]
  set hold_slack [get_property [get_property $path_end endpoint] slack_min]
  if {$output_slack < 40 || $hold_slack < 20} {
    continue
  }
  set label [regsub -all {\W} $name _]
  insert_buffer -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${label}_skew \
    -net_name ${label}_skew_clock
  incr skewed
}
utl::info FLW 801 "Delayed the clock of $skewed registers behind SRAM reads."

# Hold
# The SRAM write-data pins want 55 ps of hold with their derate, and a few
# of them fall short once the wires are extracted. They get delay cells here,
# with a margin of 6 ps. Sign-off reads hold at the SRAM inputs about 5 ps
# worse than this session does, so their clock pins get 5 ps more
# uncertainty for the repair.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 13 $sram_clocks
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 6 {*}$::env(HOLD_REPAIR_ARGS)
set_clock_uncertainty -hold 8 $sram_clocks

# A delay cell can land on a long net, so slew and capacitance are mended again
repair_design -slew_margin 10 -cap_margin 10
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
extract_routed $::env(REPORTS_DIR)/eco_after.spef
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_after.rpt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $results/5_route.odb
