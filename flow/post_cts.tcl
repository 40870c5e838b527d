# After the clock tree of vieques_iommu

set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs on the register tree
# Each SRAM gets a copy of the leaf buffer nearest to its clock pin, fed from
# that leaf's own input and placed beside the pin, so that the macro is
# clocked with the flops around it. Leaves are buffers of the tree that clock
# flops and descend from the SRAM's old clock net through buffers alone,
# never through a clock gate.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocks_flops 0
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {!$clocks_flops} {
    continue
  }
  set root $net
  while {[set source [$root getFirstOutput]] ne "NULL"
         && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    set root [[[$source getInst] findITerm A] getNet]
  }
  lappend leaves [list [$driver getInst] [$root getName] {*}[centre [$driver getInst]]]
}

set gap [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry pin old
  lassign [centre $pin] x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf buffer root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq [$old getName] && ($best_distance eq "" || $distance < $best_distance)} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $old
    continue
  }
  set name [[$pin getInst] getName]_clock

  # Where the nearest leaf stands far from the pin, as for a macro whose
  # clock pin is at the core's top edge, a copy beside the pin hangs at the
  # end of a long input wire and is clocked late. SRAM_CLOCK_COPY_REACH (um)
  # then places a stronger copy beside the leaf instead, to drive the wire.
  set reach [expr {[info exists ::env(SRAM_CLOCK_COPY_REACH)] ? $::env(SRAM_CLOCK_COPY_REACH) : ""}]
  set macro [[$pin getInst] getBBox]
  if {$reach ne "" && $best_distance > $reach * [$block getDbUnitsPerMicron]} {
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_COPY_CELL)]
    lassign [centre $best] x y
    set x [expr {$x + $gap}]
  } elseif {$x > ([$macro xMin] + [$macro xMax]) / 2} {
    set master [$best getMaster]
    set x [expr {[$macro xMax] + $gap}]
  } else {
    set master [$best getMaster]
    set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
  }
  set copy [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $pin connect $output
  incr hung
}
utl::info FLW 601 "Hung $hung SRAMs on the register tree."

# Early clock gates
# A port's hold budget counts from the reference register and gets no credit
# for the clock path that both share, so the full tree's early and late
# derates come on top of the uncertainty. Each clock gate named in
# EARLY_CLOCK_GATES moves from its leaf buffer's output to that buffer's
# input, so that its registers are clocked one buffer earlier.
if {[info exists ::env(EARLY_CLOCK_GATES)]} {
  foreach name $::env(EARLY_CLOCK_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLW 602 "Clock gate $name not found."
    }
    set pin [$gate findITerm CLK]
    set leaf [[$pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
      utl::error FLW 603 "Clock gate $name is not driven by a buffer of the tree."
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    utl::info FLW 604 "Clock gate $name moved from [[$leaf getNet] getName] to [$upper getName]."
  }
}

# Constraints with the built tree
# Port budgets count from the mean arrival at the port registers, which the
# constraints read from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# SRAM hold
# The delay cells go in ahead of the repair, which would otherwise mend the
# SRAM inputs with chains of its own buffers.
source [file join [file dirname [info script]] hold_sram.tcl]

# Repair and legalise
# Hold repair may use the delay cells here, which add as much hold as three
# or four of the smallest buffers, and pads only the ends that miss. Padding
# the ends that meet hold narrowly, with a margin of 15 ps on top of the
# uncertainty, took about 9,200 cells (run record r7).
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
unset_dont_use $delay_cells
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
