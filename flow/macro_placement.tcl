# Macro placement of vieques_iommu
#
# Each lane is four spines wide. A spine is a vertical channel with a column
# of macros on each side, and every macro turns its pin edge (M4) to the
# channel, so the west column is R180 and the east column MX. Both flips put the
# address pins at the bottom edge and the read data at the top, so a level's
# read data lands next to the address pins of the level stacked above it and
# the search runs north. Lane 1 is the mirror image of lane 0.
#
#   spine 0: level 10 banks 0 and 1 under descriptor banks 0 and 1
#   spine 1: levels 5 to 9 stacked, under descriptor banks 2 and 3
#   spine 2: context banks at the south, level 10 banks 2 and 3 under
#            descriptor banks 4 and 5
#   spine 3: descriptor banks 6 and 7, with the range cache below them
#
# The fault router's macros sit on the centre line at the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# A flipped macro has its pins on the M4 tracks (pitch 0.048, offset 0.012)
# when its origin lies 0.024 above a multiple of the pitch.
proc on_track {y} {
  return [expr {floor(($y - 0.024) / 0.048) * 0.048 + 0.024}]
}

# Macros by role
# Lane macros are found by their wrapper's name, whichever separator the
# netlist uses for the hierarchy.
set lane_macros {}
set router_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_lane([01])\W+u_(context_bank|level|descriptor_bank)(\d+)(?:_bank(\d))?\W+u_macro$} \
      $name -> lane kind number bank]} {
    dict set lane_macros $lane $kind$number:[expr {$bank eq "" ? 0 : $bank}] $inst
  } elseif {[regexp {u_fault_router\W+u_(fault_buffer_low|fault_buffer_high|queue_pointers)\W+u_macro$} \
      $name -> role]} {
    dict set router_macros $role $inst
  } else {
    utl::error FLW 101 "Macro $name has no place in the floorplan."
  }
}

# Spine sizes
# The four spines of each lane share what the core width leaves after a
# strip of at least 8.64 um between the lanes' descriptor rows.
set column_width 16.72
set strip_width 8.64
set lane_width [expr {($core_right - $core_left - $strip_width) / 2}]
set channel [expr {floor(($lane_width / 4 - 2 * $column_width) / $site_width) * $site_width}]
set spine_pitch [expr {2 * $column_width + $channel}]
set mirror_axis [expr {$core_left + $core_right}]

# Rows of the macro field, from the top of the core down
# The descriptor row is flush with the core top, level 10 and level 9 bank 1
# fill the row below it, and the rest of the search hangs under them in
# spine 1. Level 9 bank 0 sits 20.4 um lower than bank 1, so that the read
# data of level 8 faces the address pins of both banks. Stacked macros stand
# ten M4 tracks apart, because a pin next to an abutting macro's corner cannot
# be reached without breaking the M4 spacing rules.
set gap 0.48
set descriptor_y [on_track [expr {$core_top - 42.0}]]
set level10_y [expr {$descriptor_y - $gap - 42.0}]
set level8_y [expr {$level10_y - $gap - 42.0}]
set level5_y [expr {$level8_y - $gap - 21.6}]
set search_y [dict create \
  level5:0 $level5_y \
  level6:0 $level5_y \
  level7:0 $level8_y \
  level8:0 $level8_y \
  level9:0 [expr {$level10_y - 20.4}] \
  level9:1 $level10_y]

# The contexts stand in spine 2 with 21.6 um of rows under them for the
# request registers at the south edge and for the wires that cross the lane
# there, from its request channel to the search spine and to the middle of
# the die. Above the rows only M6 runs east and west over a macro. They are
# half as wide as a column, so their channel spans the column halves they
# leave free (26.6 um), which hold the input registers and the key logic.
set south_y [on_track [expr {$core_bottom + 10.8}]]
set context_y [on_track [expr {$core_bottom + 21.6}]]

# Slots in lane 0 as {spine side y}, side 0 being the west column
set slots [dict create \
  context_bank0:0 [list 2 0 $context_y] \
  context_bank1:0 [list 2 1 $context_y] \
  level10:0 [list 0 0 $level10_y] \
  level10:1 [list 0 1 $level10_y] \
  level10:2 [list 2 0 $level10_y] \
  level10:3 [list 2 1 $level10_y]]
foreach level {5 7 9} {
  dict set slots level$level:0 [list 1 0 [dict get $search_y level$level:0]]
}
foreach role {level6:0 level8:0 level9:1} {
  dict set slots $role [list 1 1 [dict get $search_y $role]]
}
for {set bank 0} {$bank < 8} {incr bank} {
  dict set slots descriptor_bank$bank:0 [list [expr {$bank / 2}] [expr {$bank % 2}] $descriptor_y]
}

# Place
# A macro stands at the outer edge of its column. Lane 1 takes the mirror
# position and the opposite flip.
foreach lane [lsort [dict keys $lane_macros]] {
  dict for {role inst} [dict get $lane_macros $lane] {
    if {![dict exists $slots $role]} {
      utl::error FLW 102 "Macro [$inst getName] has no slot."
    }
    lassign [dict get $slots $role] spine side y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set column_left [expr {$core_left + $spine * $spine_pitch}]
    if {$side == 0} {
      set x $column_left
      set orientation R180
    } else {
      set x [expr {$column_left + $spine_pitch - $width}]
      set orientation MX
    }
    if {$lane == 1} {
      set x [expr {$mirror_axis - $x - $width}]
      set orientation [dict get {R180 MX MX R180} $orientation]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Fault router
# The two halves of the fault buffer face each other across the centre line,
# and the queue pointers stand on the low half.
set centre [expr {$mirror_axis / 2}]
set router_slots [dict create \
  fault_buffer_low [list [expr {$centre - $channel / 2 - $column_width}] $south_y R180] \
  fault_buffer_high [list [expr {$centre + $channel / 2}] $south_y MX] \
  queue_pointers [list [expr {$centre - $channel / 2 - $column_width}] [expr {$south_y + 21.6 + $gap}] R180]]
dict for {role inst} $router_macros {
  lassign [dict get $router_slots $role] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
