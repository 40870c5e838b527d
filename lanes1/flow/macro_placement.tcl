# Macro placement of vieques_iommu_lanes1
#
# Six spine pitches stand flush with the core's east edge and spine 0 holds
# no macro. The macros fill three tiers counted down from the core top. The
# search climbs spine 3 (levels 5 to 9, flipped R180 and MX so that address
# pins are at the bottom), and the level-10 and descriptor banks are turned
# MY and R0, address pins at the top, so that level 9's compare reaches level
# 10 along the top of the core and level 10's best index reaches descriptor
# banks 0 and 1 right below it. The context banks stand in spine 4's south
# band, east of the search spine, beside the key and the flip-flop tree
# levels, and the south band west of it stays free of macros for the pins'
# registers and the fault router's logic. Every pin edge faces its spine's
# channel or open rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pins on M4 tracks (pitch 0.048, offset 0.012): a macro flipped in y needs
# its origin 0.024 above a multiple of the pitch, an unflipped one on it.
proc on_track {y orientation} {
  set offset [expr {$orientation in {R180 MX} ? 0.024 : 0.0}]
  return [expr {floor(($y - $offset) / 0.048 + 1e-9) * 0.048 + $offset}]
}

# Macros by role
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_lane0\W+u_((?:context_bank|level|descriptor_bank)\d+(?:_bank\d)?)\W+u_macro$} $name -> role]} {
    dict set macros $role $inst
  } elseif {[regexp {u_fault_router\W+u_(fault_buffer_low|fault_buffer_high|queue_pointers)\W+u_macro$} \
      $name -> role]} {
    dict set macros $role $inst
  } else {
    utl::error FLW 111 "Macro $name has no place in the floorplan."
  }
}

# Spines and tiers
set column_width 16.72
set channel 9.882
set spine_pitch [expr {2 * $column_width + $channel}]
set first_spine [expr {$core_right - 6 * $spine_pitch}]
set gap 0.48
set tier_a [expr {$core_top - 42.0}]
set tier_b [expr {$tier_a - $gap - 42.0}]

# Levels 5 to 7 stand from the core's bottom edge up, which leaves the core's
# 3.1 um to spare between level 7 and level 8 as a gap in spine 3's west
# column: the only place where wires on M2 to M5 can cross the search spine.
set lower_c [expr {$core_bottom + 0.048}]
set upper_c [expr {$lower_c + 21.6 + $gap}]
set router_upper [expr {$tier_a - $gap - 21.6}]
set router_lower [expr {$router_upper - $gap - 21.6}]
set context_y [expr {$tier_b - $gap - 42.0}]
if {$upper_c + 21.6 + $gap > $tier_b} {
  utl::error FLW 112 "The core is too low for the search spine: level 7 would reach [expr {$upper_c + 21.6}] um."
}

# Level 9 bank 1 stands lower, level with level 8's read data across the
# channel: the middle of its address pins (2.83 um above a flipped 256x64's
# bottom) at the middle of level 8's read data (32.88 um above its bottom).
set level8_y [on_track $tier_b R180]
set level9_bank1_y [expr {$level8_y + 32.88 - 2.83}]

# Slots as {spine column y orientation}, column 0 being the west one
set slots [dict create \
  descriptor_bank4 [list 1 0 $tier_a MY] descriptor_bank5 [list 1 1 $tier_a R0] \
  level10_bank0 [list 2 0 $tier_a MY] level10_bank1 [list 2 1 $tier_a R0] \
  level9_bank0 [list 3 0 $tier_a R180] level9_bank1 [list 3 1 $level9_bank1_y MX] \
  level10_bank2 [list 4 0 $tier_a MY] level10_bank3 [list 4 1 $tier_a R0] \
  descriptor_bank6 [list 5 0 $tier_a MY] descriptor_bank7 [list 5 1 $tier_a R0] \
  descriptor_bank0 [list 2 0 $tier_b MY] descriptor_bank1 [list 2 1 $tier_b R0] \
  level8 [list 3 0 $tier_b R180] \
  descriptor_bank2 [list 5 0 $tier_b MY] descriptor_bank3 [list 5 1 $tier_b R0] \
  level5 [list 3 0 $lower_c R180] level6 [list 3 1 $lower_c MX] level7 [list 3 0 $upper_c R180] \
  context_bank0 [list 4 0 $context_y R180] context_bank1 [list 4 1 $context_y MX] \
  fault_buffer_low [list 1 0 $router_lower R180] fault_buffer_high [list 1 1 $router_lower MX] \
  queue_pointers [list 1 0 $router_upper R180]]

# Place
# A macro stands at the outer edge of its column, so the half-width context
# banks leave their spine a channel of 26.6 um.
dict for {role inst} $macros {
  if {![dict exists $slots $role]} {
    utl::error FLW 113 "Macro [$inst getName] has no slot."
  }
  lassign [dict get $slots $role] spine column y orientation
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$first_spine + $spine * $spine_pitch}]
  if {$column == 1} {
    set x [expr {$x + $spine_pitch - $width}]
  }
  set y [on_track $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
if {[dict size $macros] != 23} {
  utl::error FLW 114 "Found [dict size $macros] macros, the floorplan places 23."
}
