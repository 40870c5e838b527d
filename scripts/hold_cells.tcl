# Hold cells of a routed DEF, counted by the kind of end that each protects

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef $platform/lef/fakeram*.lef]] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The end behind a hold cell, through further hold cells, buffers and inverters
proc protected_end {inst depth} {
  if {$depth > 100} {
    error "no end within 100 cells of [$inst getName]"
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      return output_port
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^hold[0-9]+$|_hold$} [$load getName]] || [regexp {^(BUF|INV|HB)} $master]} {
        return [protected_end $load [expr {$depth + 1}]]
      }
      if {[string match fakeram* $master]} {
        return sram_input
      }
      if {[regexp {^SDF} $master]} {
        if {[[$pin getMTerm] getName] eq "SI"} {
          return scan_input
        }
        if {[string match *u_input.* [$load getName]]} {
          return request_register
        }
        return register
      }
      return register_through_logic
    }
  }
  error "[$inst getName] drives nothing"
}

# Repair cells are named hold<N>, the SRAM delay cells <macro>_<pin>_hold
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {_hold$} $name]} {
    set kind sram_delay_cell
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind repair
  } else {
    continue
  }
  dict incr counts "$kind [protected_end $inst 0]"
}
set total 0
foreach key [lsort [dict keys $counts]] {
  puts [format "%-16s %-24s %6d" {*}$key [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts [format "%-41s %6d" total $total]
