# Delay cells on SRAM inputs of vieques_iommu
#
# The SRAMs want 50 ps of hold at every corner (55 ps derated), which a flop
# beside the macro does not give at FF. Each SRAM input that misses the flow's
# hold margin gets one delay cell right at its pin, sized to the miss, before
# the repair steps spread their own buffers over the net. An input with less
# than 100 ps of setup slack, such as the address bit from a level's
# compare, is left to the repair, which can pad its short paths alone. The
# delay cells placed here are kept from later changes.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]

# Once the clock and the shared write-data nets are routed, hold at the SRAM
# inputs reads up to 20 ps worse than the placement estimate. Left to the
# repair after global routing, those pins took about 2,900 buffers on the
# shared nets, so the delay cells are sized for the routed figure here.
set margin [expr {$margin + $::env(SRAM_HOLD_ALLOWANCE)}]
estimate_parasitics -placement

# Cells by the hold they add at FF with a light load, in ps
set delay_cells {
  12 HB1xp67_ASAP7_75t_L
  19 HB2xp67_ASAP7_75t_L
  25 HB3xp67_ASAP7_75t_L
  32 HB4xp67_ASAP7_75t_L
}

set inserted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [[$pin getMTerm] getName] eq "clk"} {
      continue
    }

    # A pin keeps the one delay cell it got in an earlier step.
    set name [$inst getName]_[string map {[ _ ] {}} [[$pin getMTerm] getName]]_hold
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set sta_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    set slack [get_property $sta_pin slack_min]
    if {$slack eq "" || $slack >= $margin || [get_property $sta_pin slack_max] < 100} {
      continue
    }
    set needed [expr {$margin - $slack}]
    foreach {delay candidate} $delay_cells {
      set cell $candidate
      if {$delay >= $needed} {
        break
      }
    }

    # The cell stands in the channel, level with the pin.
    set master [$db findMaster $cell]
    set pin_box [$pin getBBox]
    set y [expr {[$pin_box yMin] - [$master getHeight] / 2}]
    if {[$pin_box xMin] > $macro_centre} {
      set x [expr {[$box xMax] + int(1.0 * $dbu)}]
    } else {
      set x [expr {[$box xMin] - int(1.0 * $dbu) - [$master getWidth]}]
    }
    set delay_cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $delay_cell setLocation $x $y
    $delay_cell setPlacementStatus PLACED
    $pin disconnect
    $pin connect $output
    [$delay_cell findITerm A] connect $net
    [$delay_cell findITerm Y] connect $output
    $delay_cell setDoNotTouch 1
    incr inserted
  }
}
utl::info FLW 501 "Inserted $inserted delay cells on SRAM inputs."

global_connect
detailed_placement
