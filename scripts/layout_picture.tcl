# Layout picture of a routed DEF with the standard cells of each unit in a colour of their own

# Highlights are drawn only in the GUI, so the script stops without it
# rather than save a picture with no unit in it.
if {![gui::enabled]} {
  puts "layout_picture: run openroad with -gui"
  exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef]] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Units and their highlight groups
# The groups' colours are fixed: 0 green, 1 yellow, 2 cyan, 3 magenta,
# 4 red, 7 blue.
set units {
  {lane0 0 {u_lane0.*} green}
  {lane1 1 {g_lane1.u_lane1.*} yellow}
  {range_cache 2 {u_range_cache*} cyan}
  {fault_router 3 {u_fault_router.*} magenta}
  {table_port 7 {u_ahb_slave.* u_token_fifo.*} blue}
  {write_engine 4 {u_write_engine.*} red}
}
set legend {
  lane0 {lane 0} lane1 {lane 1} range_cache {range cache} fault_router {fault router}
  table_port {table port and token FIFO} write_engine {write engine}
}

proc unit_of {name} {
  foreach unit $::units {
    foreach pattern [lindex $unit 2] {
      if {[string match $pattern $name]} {
        return [lindex $unit 0]
      }
    }
  }
  return ""
}

# Logic cells
# Taps, fill, decap, the clock trees and the scan_en tree belong to no unit.
set label [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE"
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [regexp {^(clkbuf|scan_en_tree)} $name]} {
    continue
  }
  lappend logic $inst
  set unit [unit_of $name]
  if {$unit ne ""} {
    dict set label $name $unit
  }
}
puts "[llength $logic] logic cells, [dict size $label] named by their unit"

# Neighbours through signal nets
# Synthesis flattens the design, so only registers keep their unit's prefix.
# A gate takes the unit that most of its neighbours on short signal nets
# have, round by round, so that the logic between registers is coloured too.
# Wide nets such as resets and enables would join unrelated cells, so nets
# with more than 16 pins are skipped.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set members [lmap pin [$net getITerms] {[$pin getInst] getName}]
  if {[llength $members] < 2 || [llength $members] > 16} {
    continue
  }
  foreach member $members {
    dict lappend neighbours $member {*}$members
  }
}

set open [lmap inst $logic {
  set name [$inst getName]
  if {[dict exists $label $name]} continue
  set name
}]
for {set round 1} {$round <= 40 && [llength $open]} {incr round} {
  set found {}
  set still {}
  foreach name $open {
    set votes [dict create]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {$other ne $name && [dict exists $label $other]} {
          dict incr votes [dict get $label $other]
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still $name
    }
  }
  if {![llength $found]} {
    break
  }
  set label [dict merge $label $found]
  set open $still
}
puts "[dict size $label] logic cells coloured after [expr {$round - 1}] rounds, [llength $open] left uncoloured"

# Highlights
set counts [dict create]
foreach unit $units {
  dict set counts [lindex $unit 0] 0
}
foreach inst $logic {
  set name [$inst getName]
  if {[dict exists $label $name]} {
    dict incr counts [dict get $label $name]
    gui::highlight_inst $name [lindex [lsearch -index 0 -inline $units [dict get $label $name]] 1]
  }
}
foreach unit $units {
  lassign $unit key group patterns colour
  puts [format "  %-28s %-8s %6d cells" [dict get $legend $key] $colour [dict get $counts $key]]
}

# Legend under the die
# A unit with no cells, such as lane 1 of the one-lane derivative, is left out.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set x 2.0
foreach unit $units {
  lassign $unit key group patterns colour
  if {[dict get $counts $key] == 0} {
    continue
  }
  set text [dict get $legend $key]
  add_label -position [list $x -6.0] -anchor "left center" -color $colour -size 14 $text
  set x [expr {$x + 8.0 + 2.9 * [string length $text]}]
}

# Supply straps, nets, pins and fill hidden
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Misc/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Labels} visible true

# The picture needs an explicit area, because the offscreen view is never
# fitted to the design.
set area [list -2.0 -12.0 [expr {$width + 2.0}] [expr {$height + 2.0}]]
save_image -area $area -width 1200 $::env(IMAGE)
if {[info exists ::env(IMAGE_SMALL)]} {
  gui::clear_labels
  save_image -area [list -2.0 -2.0 [expr {$width + 2.0}] [expr {$height + 2.0}]] -width 600 $::env(IMAGE_SMALL)
}
