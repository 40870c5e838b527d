# Metal-only ECO keep_snapshot on release 1.2's routed database

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set step $::env(ECO_STEP)

define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

proc read_layout {def} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $def
}

if {$step eq "route"} {
  # Route
  # Every other net is held as special wiring, so the routers see it as a
  # fixed shape and neither take it up nor lay it again.
  read_layout $reports/eco_held.def
  set_routing_layers -signal M2-M7
  global_route
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt -verbose 0
  write_def $reports/eco_routed.def
  exit
}

if {$step eq "finish"} {
  # Checks of the spliced layout
  read_layout $reports/eco_spliced.def
  set block [ord::get_db_block]
  set unrouted {}
  foreach name [split [string trim [read [open $reports/eco_nets.txt]]] \n] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "changed nets without wires: $unrouted"
  }
  write_db $results/6_1_fill.odb

  # Parasitics
  # Via resistances from the platform's RC set-up, in ohms, and the kit's
  # coupling rules, as sign-off extracts.
  set rc [open $platform/setRC.tcl]
  set rc_lines [split [read $rc] \n]
  close $rc
  foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/eco_after.spef
  exit
}

if {$step eq "timing"} {
  # Timing in one mode at both corners
  read_db $results/6_1_fill.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_after.spef
  }
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  foreach corner {slow fast} {
    puts "mode $::env(MODE), corner $corner"
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
  exit
}

if {$step ne "edit"} {
  error "unknown step $step"
}

# Edit
read_db $::env(START_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) == 1}]

# Netlist queries
# A register here is any cell with a clock pin, and the walk through logic
# stops at registers, macros and ports.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Register pins (instance/pin) that a net reaches through logic
proc register_loads {net} {
  set found {}
  set seen {}
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend work $next
        }
      }
    }
    if {[llength [$current getBTerms]] > 0} {
      dict set found "port [[lindex [$current getBTerms] 0] getName]" 1
    }
  }
  return [dict keys $found]
}

# Logic cells in the fan-in of a set of pins, up to registers and ports
proc fanin_cells {pins} {
  set cells {}
  set work {}
  foreach iterm $pins {
    lappend work [$iterm getNet]
  }
  while {[llength $work] > 0} {
    set work [lassign $work net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [dict exists $cells [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [signal_inputs $inst] {
      lappend work [$iterm getNet]
    }
  }
  return [dict values $cells]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# The net at the head of a chain of buffers
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc snapshot_only {ends} {
  foreach end $ends {
    if {![regexp {^u_fault_router\.snap_q\\?\[.*/D$} $end]} {
      return 0
    }
  }
  return [expr {[llength $ends] > 0}]
}

# Snapshot register and core reset
set snapshot_flops {}
set toggle NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_fault_router\.snap_q\\?\[} $name]} {
    lappend snapshot_flops $inst
  } elseif {[string match "u_fault_router.snap_toggle_q*" $name]} {
    set toggle $inst
  }
}
if {[llength $snapshot_flops] != 35 || $toggle eq "NULL"} {
  error "found [llength $snapshot_flops] snapshot flops and toggle $toggle, expected 35 and one"
}

# The synchroniser's last flop holds the router's reset, active high, and
# drives its complement. Each buffer or inverter after it carries the reset
# at one polarity: 1 where the net is high in reset.
set reset_flop NULL
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync.router_rst_q*" [$inst getName]]} {
    set reset_flop $inst
  }
}
if {$reset_flop eq "NULL"} {
  error "no register u_reset_sync.router_rst_q"
}
set reset_nets [dict create [[$reset_flop findITerm QN] getNet] 0]
set work [dict keys $reset_nets]
while {[llength $work] > 0} {
  set work [lassign $work net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || !([is_buffer $inst] || [is_inverter $inst])} {
      continue
    }
    set next [output_net $inst]
    set polarity [expr {[dict get $reset_nets $net] ^ [is_inverter $inst]}]
    dict set reset_nets $next $polarity
    lappend work $next
  }
}
utl::info FLW 910 "Core reset: [$reset_flop getName], [dict size $reset_nets] nets up to its loads."

# The two gates where the reset joins the status select
# In the snapshot flops' fan-in the reset reaches one OR gate, which gives
# select or reset, and one AND gate, which gives select and not reset. Both
# must compute the same select: the OR's other input and the AND's other
# inputs trace back through buffers to one AND gate and its inputs.
set d_pins {}
foreach flop $snapshot_flops {
  lappend d_pins [$flop findITerm D]
}
set cone [fanin_cells $d_pins]
set or_gate NULL
set and_gate NULL
foreach inst $cone {
  if {[is_buffer $inst] || [is_inverter $inst]} {
    continue
  }
  set reset_pins {}
  foreach iterm [signal_inputs $inst] {
    if {[dict exists $reset_nets [$iterm getNet]]} {
      lappend reset_pins $iterm
    }
  }
  if {[llength $reset_pins] == 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  set polarity [dict get $reset_nets [[lindex $reset_pins 0] getNet]]
  if {[llength $reset_pins] == 1 && [regexp {^OR2x} $master] && $polarity == 1 && $or_gate eq "NULL"} {
    set or_gate $inst
  } elseif {[llength $reset_pins] == 1 && [regexp {^AND[23]x} $master] && $polarity == 0 && $and_gate eq "NULL"} {
    set and_gate $inst
  } else {
    error "the reset reaches [$inst getName] ($master) in the snapshot's fan-in, which this ECO does not handle"
  }
}
if {$or_gate eq "NULL" || $and_gate eq "NULL"} {
  error "no OR and AND gate of the reset in the snapshot's fan-in"
}

proc select_inputs {inst reset_nets} {
  set nets {}
  foreach iterm [signal_inputs $inst] {
    if {![dict exists $reset_nets [$iterm getNet]]} {
      lappend nets [[unbuffered [$iterm getNet]] getName]
    }
  }
  return [lsort $nets]
}
set or_select [lindex [select_inputs $or_gate $reset_nets] 0]
set select_driver [driver_of [$block findNet $or_select]]
if {$select_driver eq "NULL" || ![regexp {^AND2x} [[[$select_driver getInst] getMaster] getName]]} {
  error "the select $or_select at [$or_gate getName] does not come from an AND2 gate"
}
set select_parts [select_inputs [$select_driver getInst] $reset_nets]
if {$select_parts ne [select_inputs $and_gate $reset_nets]} {
  error "[$and_gate getName] ANDs $select_parts with the reset, not the select $or_select"
}
set or_net [output_net $or_gate]
set and_net [output_net $and_gate]

utl::info FLW 911 "Select or reset: [$or_gate getName] drives [$or_net getName]; select and not reset: [$and_gate getName] drives [$and_net getName]; select $or_select."

# The AND gate also drives the read select of the queue words, which is on
# the snapshot's critical path, so the moved loads take a buffered copy of
# its net where one feeds snapshot flops alone.
foreach iterm [$and_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_buffer $inst] && [snapshot_only [register_loads [output_net $inst]]]} {
    utl::info FLW 914 "[$inst getName] buffers [$and_net getName] for snapshot flops alone."
    set and_net [output_net $inst]
    break
  }
}

# Pin moves
# Outside reset both nets equal the select, so a load that takes the AND
# gate's net in place of the OR gate's net changes only what the snapshot
# does in reset: it holds instead of clearing. Only loads whose fan-out
# reaches snapshot flops alone may move. A load that also reaches another
# register first hands those loads to a sibling of the same kind on the OR
# gate's net that reaches snapshot flops only, and takes the sibling's
# loads in exchange, so that the other register keeps its function.
set moves {}
set loads {}
foreach iterm [$or_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set shared {}
set plain {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    error "[pin_name $iterm] is a register pin on the OR gate's net"
  }
  set ends [register_loads [output_net $inst]]
  if {[snapshot_only $ends]} {
    lappend plain $iterm
  } else {
    lappend shared $iterm
  }
}

foreach iterm $shared {
  set inst [$iterm getInst]
  set kind [regexp -inline {^[A-Z]+} [[$inst getMaster] getName]]
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    error "[pin_name $iterm] feeds other registers through a [$inst getMaster] gate"
  }
  set sibling NULL
  foreach other $plain {
    set candidate [$other getInst]
    if {[regexp -inline {^[A-Z]+} [[$candidate getMaster] getName]] eq $kind && [llength [signal_inputs $candidate]] == 1} {
      set sibling $candidate
      set sibling_pin $other
      break
    }
  }
  if {$sibling eq "NULL"} {
    error "[pin_name $iterm] feeds other registers and has no $kind sibling on [$or_net getName]"
  }
  set own_net [output_net $inst]
  set sibling_net [output_net $sibling]
  set foreign {}
  set local {}
  foreach load [$own_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set ends [expr {[is_register [$load getInst]] ? [list "[pin_name $load]"] : [register_loads [output_net [$load getInst]]]}]
    if {[snapshot_only $ends]} {
      continue
    } elseif {[is_register [$load getInst]] || [llength $ends] > 0} {
      lappend foreign $load
    }
  }
  foreach load $foreign {
    set ends [expr {[is_register [$load getInst]] ? [list "[pin_name $load]"] : [register_loads [output_net [$load getInst]]]}]
    foreach end $ends {
      if {[regexp {^u_fault_router\.snap_q\\?\[} $end]} {
        error "[pin_name $load] reaches both snapshot flops and $end"
      }
    }
    lappend moves [list $load $own_net $sibling_net]
  }
  foreach load [$sibling_net getITerms] {
    if {[$load isInputSignal]} {
      lappend moves [list $load $sibling_net $own_net]
    }
  }
  # the sibling now serves the other registers and keeps its input
  set index [lsearch -exact $plain $sibling_pin]
  set plain [lreplace $plain $index $index]
  lappend plain $iterm
}
foreach iterm $plain {
  lappend moves [list $iterm $or_net $and_net]
}

set touched {}
foreach move $moves {
  lassign $move iterm from to
  utl::info FLW 912 "Move [pin_name $iterm]: [$from getName] -> [$to getName]"
  dict set touched [$from getName] 1
  dict set touched [$to getName] 1
}
utl::info FLW 913 "[llength $moves] pins move, [dict size $touched] nets are routed again: [join [dict keys $touched]]"
if {$dry_run} {
  exit
}

# Edits
# The changed nets lose their wires and are written out with the rest.
foreach move $moves {
  lassign $move iterm from to
  $iterm disconnect
  $iterm connect $to
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $reports/eco_edit.def
set listing [open $reports/eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

