# Functional ECO stale_status on release 1.1's routed database
#
# The status snapshot of a QSEL write from before an hclk reset is dropped
# by a stale count in the AHB-Lite slave. The cones that the RTL patch
# changes come from the patched netlist as odb edits (eco_cones.py), the new
# count flops join the hclk scan chain, the old cones that nothing reads any
# more are swept, and the new cells are placed with every other cell locked.
# Only nets whose pins changed are routed again.

set platform $::env(PLATFORM_DIR)
set base $::env(BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Libraries of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $base/5_route.odb
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, with the via resistance of the platform's
# RC set-up and the kit's coupling rules, as in the timing ECO
set rc_setup [open $platform/setRC.tcl]
foreach line [split [read $rc_setup] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_setup
define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extract_routed $reports/eco_before.spef
report_worst_slack -max > $reports/eco_before_slack.rpt
report_worst_slack -min >> $reports/eco_before_slack.rpt

# The start as it stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
}
set nets_before [llength [$block getNets]]

remove_fillers
global_route -start_incremental

# Netlist edits
source $::env(ECO_EDITS)
utl::info FLW 901 "Edits: [llength $eco_new_cells] new cells, [llength $eco_register_sinks] registers take a new cone."

# New flops
# Each count flop takes the clock leaf and scan enable of the status count
# beside it, and the three are stitched into the hclk chain right after it.
set neighbour [$block findInst {u_ahb_slave.status_count_q\[0\]$_SDFF_PP0_}]
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set chain_net [[$neighbour findITerm QN] getNet]
set chain_next {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "the chain after [$neighbour getName] has [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
lappend eco_touched_nets $clock_net $enable_net $chain_net
foreach name $eco_new_registers {
  set flop [$block findInst $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
$chain_next disconnect
$chain_next connect $chain_net
lappend eco_touched_nets $chain_net

# Sweep
# A cell whose outputs reach no pin any more is removed, and so on up its
# inputs, starting from the nets that lost a load. Registers, macros, clock
# gates and physical cells stay.
proc reads_nothing {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set removed {}
set work {}
foreach net $eco_touched_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend work [$driver getName]
  }
}
while {[llength $work] > 0} {
  set work [lassign $work name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![reads_nothing $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend eco_touched_nets $net
    if {![$iterm isOutputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && $driver ne $inst} {
        lappend work [$driver getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
set touched {}
foreach net $eco_touched_nets {
  if {[catch {$net getName} name]} {
    continue
  }
  dict set touched $name 1
}
set empty 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr empty
  }
}
utl::info FLW 902 "Sweep: [llength $removed] cells removed, $empty nets left empty and removed."
set swept [open $reports/eco_swept.txt w]
puts $swept [join $removed \n]
close $swept

# Placement
# Each new cell starts at the mean of the placed cells on its nets, in a
# few passes so that cells that reach only new cells follow their
# neighbours. Every other cell is locked while they are legalized.
foreach inst $eco_new_cells {
  $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

proc legalize_new {block keep} {
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $keep [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
}

legalize_new $block $before
check_placement

# Route
# Every net whose pins changed loses its wires and is routed again.
proc reroute {block names round} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  utl::info FLW 904 "Round $round: $count nets routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 0
  return $count
}

set rerouted [dict keys $touched]
reroute $block $rerouted 1

# Repair of the touched logic
# Timed with extracted wires. Hold is repaired only where it is missed,
# since a margin would also pad paths of release 1.1 that the patch does not
# touch (50 lane input ends in trial e1), and setup is mended by sizing
# alone. A cell that this adds or resizes is legalized with the rest
# locked, and its nets are routed again.
extract_routed $reports/eco_round1.spef
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 0 {*}$::env(HOLD_REPAIR_ARGS)
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  {*}$::env(SETUP_ECO_ARGS)
set repaired {}
set repair_list [open $reports/eco_repaired.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  puts $repair_list "$name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set repaired [$net getName] 1
    }
  }
}
close $repair_list
utl::info FLW 905 "Repair touched [dict size $repaired] nets."
legalize_new $block $before
check_placement
reroute $block [dict keys $repaired] 2
foreach name [dict keys $repaired] {
  dict set touched $name 1
}

# Cells added, removed, resized and moved against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
    continue
  }
  lassign [dict get $before $name] master status x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
foreach name [dict keys $before] {
  if {![string match FILLER* $name] && [$block findInst $name] eq "NULL"} {
    incr gone
  }
}
utl::info FLW 903 "Cells: $added added, $gone removed, $resized resized, $moved moved."

utl::info FLW 906 "Nets: [dict size $touched] routed again, [expr {[llength [$block getNets]] - $nets_before}] more nets than at the start."

filler_placement $::env(FILL_CELLS)
global_connect

# Result
extract_routed $reports/eco_after.spef
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after.rpt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $results/6_1_fill.odb
