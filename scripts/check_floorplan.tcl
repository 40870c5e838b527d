# Floorplan and scan targets of vieques_iommu and its one-lane derivative, held against a DEF and the flow's settings

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Inputs
# DEF_FILE and PLATFORM_DIR name the design and its LEFs, FLOW_CONFIG the
# flow's settings (flow/config.mk by default).
foreach name {DEF_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    result 0 inputs "$name is not set"
    finish
  }
}
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# A setting of the flow, from its own file or else the platform's default
proc setting {name config} {
  foreach file [list $config $::env(PLATFORM_DIR)/config.mk] {
    if {![file exists $file]} {
      continue
    }
    set text [open $file]
    foreach line [split [read $text] "\n"] {
      if {[regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $line -> value]} {
        close $text
        return $value
      }
    }
    close $text
  }
  return ""
}

# Design
set lef_dir $::env(PLATFORM_DIR)/lef
if {[catch {
  read_lef [lindex [glob $lef_dir/*tech*.lef] 0]
  foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef $lef_dir/fakeram*.lef] {
    if {![string match *SRAM* $lef]} {
      read_lef $lef
    }
  }
  read_def $::env(DEF_FILE)
} message]} {
  result 0 inputs "the design could not be read: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Outline
# 2:1 with the long edge south
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
result [expr {abs($width / $height - 2.0) <= 0.01}] outline \
  "die [format %.2f $width] x [format %.2f $height] um, ratio [format %.3f [expr {$width / $height}]]"

# Placement and utilization
set macros {}
set cells {}
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
result [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of the core (%.0f um2 of cells and taps, %.0f um2 of macros, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# Once the outline is frozen, UTILIZATION_TARGET gives the utilization in
# percent, and the design must be within 2 points of it.
if {[info exists ::env(UTILIZATION_TARGET)]} {
  result [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= 2.0}] utilization \
    "$detail against $::env(UTILIZATION_TARGET)%"
} else {
  result 1 utilization "$detail, no target set yet"
}

# Macros and keep-outs
# Macros lie in the core and apart. No cell comes nearer to a macro than the
# flow's row halo, which keeps the channels' pin edges free.
set halo_x [setting MACRO_ROWS_HALO_X $config]
set halo_y [setting MACRO_ROWS_HALO_Y $config]
if {$halo_x eq "" || $halo_y eq ""} {
  result 0 keepout "the flow sets no MACRO_ROWS_HALO_X and _Y"
  set halo_x 0
  set halo_y 0
}
set keep_x [expr {int(round($halo_x * $dbu)) - 1}]
set keep_y [expr {int(round($halo_y * $dbu)) - 1}]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
result [expr {![llength $bad]}] macros "[llength $macros] macros in the core, apart; [lrange $bad 0 3]"

set zones [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
    [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}] [$macro getName]
}]
set intruders {}
foreach cell $cells {
  set box [$cell getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$cell getName] by $name"
      break
    }
  }
}
result [expr {![llength $intruders]}] keepout \
  "[llength $intruders] cells within $halo_x x $halo_y um of a macro; [lrange $intruders 0 3]"

# Facing pairs
# A macro's pin edge is its east edge in R180 or MY and its west edge in MX
# or R0. Each macro faces a partner across a channel of 1 to 30 um. The
# two-lane block uses R180 and MX alone. The one-lane derivative also turns
# banks MY and R0 (address pins at the top), and a macro there may face open
# rows instead: no macro within a channel's width (9.8 um) of its pin edge
# over its height. There
# a partner must also stand beside the macro, not only across the channel.
set derivative [expr {[$block getName] eq "vieques_iommu_lanes1"}]
set allowed [expr {$derivative ? {R180 MX MY R0} : {R180 MX}}]
proc pins_east {orientation} {
  return [expr {$orientation in {R180 MY}}]
}
set bad {}
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni $allowed} {
    lappend bad "[$macro getName] is $orientation"
    continue
  }
  set box [$macro getBBox]
  set east [pins_east $orientation]
  set partner ""
  set open 1
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {$east} {
      set channel [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set channel [expr {[$box xMin] - [$other_box xMax]}]
    }
    set beside [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$beside && $channel >= 0 && $channel < 9.8 * $dbu} {
      set open 0
    }
    if {[pins_east [$other getOrient]] == $east} {
      continue
    }
    if {[$other getOrient] ni $allowed || ($derivative && !$beside)} {
      continue
    }
    if {$channel >= $dbu && $channel <= 30 * $dbu} {
      set partner $other
    }
  }
  if {$partner eq "" && !($derivative && $open)} {
    lappend bad "[$macro getName] faces no partner"
  }
}
result [expr {![llength $bad]}] orientation "[llength $macros] macros facing partners or open rows; [lrange $bad 0 3]"

# Macro pins on tracks
# In the derivative every signal pin of a macro must sit on an M4 track of
# the DEF, since pins half a track off are hard to reach.
if {$derivative} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set bad {}
  set count 0
  if {$grid eq "NULL"} {
    lappend bad "the DEF has no M4 tracks"
  } else {
    set tracks {}
    foreach y [$grid getGridY] {
      dict set tracks $y 1
    }
    foreach macro $macros {
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin_box [$iterm getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
        if {![dict exists $tracks $y]} {
          lappend bad "[$macro getName]/[[$iterm getMTerm] getName] at y [um $y]"
        }
      }
    }
  }
  result [expr {$count > 0 && ![llength $bad]}] macro_pins \
    "$count macro signal pins, [llength $bad] off the M4 tracks; [lrange $bad 0 3]"
}

# Pins
# The south edge carries the request, response and fault channels in the
# order of the interface, LSB west, on M3 and M5 by turns. The west edge
# carries the AHB port, clocks, resets and scan. North and east carry none.
set south_order {}
foreach {port first last} {
  req_valid 0 0 req_ready 0 0 req_data 0 127 rsp_valid 0 0 rsp_data 0 31
  flt_valid - - flt_ready - - flt_data 0 191 rsp_valid 1 1 rsp_data 32 63
  req_valid 1 1 req_ready 1 1 req_data 128 255
} {
  if {$first eq "-"} {
    lappend south_order $port
    continue
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend south_order "$port\[$bit\]"
  }
}

set south {}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side east
  }
  if {[regexp {^(req|rsp|flt)_} $name]} {
    set wanted south
  } elseif {[regexp {^(ahb_|scan_|core_clk$|hclk$|core_rst_n$|hresetn$)} $name]} {
    set wanted west
  } else {
    set wanted none
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on the $side side"
  }
  if {$side eq "south"} {
    lappend south [list $name [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
  }
}
result [expr {![llength $misplaced]}] sides "ports on their edges; [lrange $misplaced 0 3]"

# In the derivative the west pins end with core_clk at the middle of the die,
# within one pin pitch (0.432 um).
if {$derivative} {
  set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  result [expr {abs($clock_y - $middle) <= 0.432}] west_end \
    [format "core_clk at %.3f um, the middle of the die at %.3f um" $clock_y $middle]
}

set south [lsort -integer -index 1 $south]
set names [lmap pin $south {lindex $pin 0}]
set first_wrong [lsearch -exact -not [lmap wanted $south_order name $names {expr {$wanted eq $name}}] 1]
result [expr {$names eq $south_order}] order [expr {$names eq $south_order
  ? "[llength $names] south pins in the interface's order"
  : "south pin $first_wrong is [lindex $names $first_wrong], not [lindex $south_order $first_wrong]"}]
set bad {}
foreach pin $south previous [concat {{}} [lrange $south 0 end-1]] {
  set layer [lindex $pin 2]
  if {$layer ni {M3 M5} || $layer eq [lindex $previous 2]} {
    lappend bad "[lindex $pin 0] on $layer"
  }
}
result [expr {![llength $bad]}] layers "south pins on M3 and M5 by turns; [lrange $bad 0 3]"
result [expr {[lsort [dict keys $supply_layers]] eq {M6 M7}}] supply "supply pins on [dict keys $supply_layers]"

# Scan chains
# Each scan_in port starts a chain that ends at the scan_out port of the same
# index, through repair buffers if need be. A chain keeps to one clock and
# must not end on a synchroniser's first stage: a flop whose D comes straight
# from a flop of the other clock or from a reset port.
proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc through_pin {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {SE ENA}} {
      lappend inputs $pin
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [set pin [through_pin [$driver getInst]]] eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [list flop $source]
    }
    if {![repeater $source]} {
      return {}
    }
    set net [[through_pin $source] getNet]
  }
  return {}
}

# The scan inputs and scan_out ports that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI" && [is_flop $inst]} {
        lappend found $inst
      } elseif {[repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set all_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr all_flops
    if {[$inst findITerm SI] eq "NULL"} {
      incr plain_flops
    }
  }
}

set chains {}
set bad {}
set on_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set length 0
  set clocks {}
  set last ""
  set loads [scan_loads [$bterm getNet]]
  while 1 {
    if {[llength $loads] != 1} {
      lappend bad "chain $index branches or breaks after $length flops ($loads)"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$index\]"} {
      break
    }
    if {[string match scan_out* $next]} {
      lappend bad "chain $index ends at $next"
      break
    }
    if {$length > $all_flops} {
      lappend bad "chain $index loops"
      break
    }
    incr length
    dict set clocks [clock_port $next] 1
    set last $next
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  incr on_chains $length
  lappend chains [list $index $length [dict keys $clocks]]
  if {[dict size $clocks] > 1} {
    lappend bad "chain $index mixes [dict keys $clocks]"
  }
  if {$last ne ""} {
    lassign [data_source $last] kind source
    if {($kind eq "flop" && [clock_port $source] ne [clock_port $last])
        || ($kind eq "port" && [regexp {rst|reset} $source])} {
      lappend bad "chain $index ends on the synchroniser stage [$last getName]"
    }
  }
}
result [expr {[llength $chains] == 16 && ![llength $bad]}] chains \
  "[llength $chains] chains (index length clock: [lsort -integer -index 0 $chains]); [lrange $bad 0 3]"
result [expr {$plain_flops == 0 && $on_chains == $all_flops}] coverage \
  "$on_chains of $all_flops flops on the chains, $plain_flops without scan"

set spread {}
foreach entry $chains {
  lassign $entry index length clock
  dict lappend spread $clock $length
}
set bad {}
dict for {clock lengths} $spread {
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - [tcl::mathfunc::min {*}$lengths] > 0.05 * $longest} {
    lappend bad "$clock chains from [tcl::mathfunc::min {*}$lengths] to $longest"
  }
}
result [expr {![llength $bad]}] balance "chains of a clock within 5% of each other; $bad"

set scan_en [[$block findBTerm scan_en] getNet]
set fanout [llength [lsearch -all -inline [lmap pin [$scan_en getITerms] {$pin isInputSignal}] 1]]
result [expr {$fanout <= 32}] scan_en "the port drives $fanout loads through its own tree"

# Routing layers
# The flow routes on M1 to M7, and nothing in the design lies above M7.
set top [setting MAX_ROUTING_LAYER $config]
result [expr {$top eq "M7"}] top_layer "the flow's MAX_ROUTING_LAYER is $top"
set allowed {M1 M2 M3 M4 M5 M6 M7}
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        dict set used [[$decoder getLayer] getName] 1
      } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
        dict set used [[[$decoder getTechVia] getTopLayer] getName] 1
      } elseif {$step == $odb::dbWireDecoder_VIA} {
        dict set used [[[$decoder getVia] getTopLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        dict set used [[$via getTopLayer] getName] 1
      } else {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
set above [lmap layer [dict keys $used] {expr {$layer in $allowed ? [continue] : $layer}}]
result [expr {![llength $above]}] layers_used "wires, vias and pins on [lsort [dict keys $used]]"

finish
