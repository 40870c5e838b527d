# Scan chains of vieques_iommu
#
# The chains are stitched by location after global placement, one for each
# scan_in port. Each chain keeps to one clock, and the chains of a clock
# share its flops about equally. A clock's flops are cut into horizontal
# stripes, one for each chain. Within a stripe the flops behind one clock
# gate stay together, group after group from west to east, because hold
# fails almost only where a link crosses from one branch of the clock tree to
# another (2,806 of 2,808 misses at FF when the chains ignored the gates).
# SDFH has QN alone, so every flop of a chain inverts what it shifts on.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The one input of a buffer, inverter or clock gate that the signal passes
proc through_pin {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {SE ENA}} {
      lappend inputs $pin
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Clock port at the root of a flop's clock net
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

# Clock net of a flop behind any buffers, which is a clock gate's output or
# the clock port's net
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[through_pin [$driver getInst]] getNet]
  }
  return [$net getName]
}

# Source of a flop's D through buffers and inverters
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
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
      return {}
    }
    set net [[through_pin $source] getNet]
  }
  return {}
}

# Scan flops by clock
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![is_flop $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 401 "Scan flop [$inst getName] is not placed, and the chains need a placement."
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    utl::error FLW 402 "Scan flop [$inst getName] has no clock port."
  }
  dict lappend flops $clock $inst
  dict set clock_of $inst $clock
}

# Synchroniser first stages
# A flop whose D comes straight from a flop of the other clock, or from a
# reset port, must not end a chain, since scan_out would carry its unsettled
# value out of the block.
proc first_stage {inst clock_of} {
  lassign [data_source $inst] kind source
  if {$kind eq "flop"} {
    return [expr {[dict exists $clock_of $source]
      && [dict get $clock_of $source] ne [dict get $clock_of $inst]}]
  }
  return [expr {$kind eq "port" && [regexp {rst|reset} $source]}]
}

# Chains per clock, in proportion to its flops
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
set total [llength [dict keys $clock_of]]
set share {}
set largest ""
dict for {clock members} $flops {
  set count [expr {max(1, int(round(double($chain_count) * [llength $members] / $total)))}]
  dict set share $clock $count
  if {$largest eq "" || [llength $members] > [llength [dict get $flops $largest]]} {
    set largest $clock
  }
}
dict incr share $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $share]]}]

# Order
set chains {}
dict for {clock members} $flops {
  set by_height [lsort -integer -index 2 [lmap inst $members {list $inst {*}[centre $inst]}]]
  set stripes [dict get $share $clock]
  set size [expr {double([llength $by_height]) / $stripes}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {int(round($stripe * $size))}]
    set last [expr {int(round(($stripe + 1) * $size)) - 1}]
    set groups {}
    foreach entry [lrange $by_height $first $last] {
      dict lappend groups [clock_net [lindex $entry 0]] $entry
    }
    set ordered {}
    dict for {net entries} $groups {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 1]
      }
      lappend ordered [list [expr {double($sum) / [llength $entries]}] [lsort -integer -index 1 $entries]]
    }
    set chain {}
    foreach group [lsort -real -index 0 $ordered] {
      foreach entry [lindex $group 1] {
        lappend chain [lindex $entry 0]
      }
    }

    # The chain ends on the last flop that is no first stage and whose output
    # reaches no port.
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
      set inst [lindex $chain $tail]
      set net [[$inst findITerm QN] getNet]
      if {![first_stage $inst $clock_of] && ($net eq "NULL" || ![llength [$net getBTerms]])} {
        break
      }
    }
    if {$tail < 0} {
      utl::error FLW 403 "A chain of $clock has no flop that may end it."
    }
    lappend chains [list $clock [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]]
  }
}

# Stitch
# Chain i runs from scan_in[i] to scan_out[i]. A flop with an open output
# gets a net for it. The buffer or tie cell that drove scan_out goes, with
# whatever drove it alone. The last flop of a chain may drive logic as well,
# so scan_out gets a buffer of its own beside its pin.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$pin getNet]
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_flop [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
      return
    }
    set inst [$driver getInst]
    set input [through_pin $inst]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set index 0
set lengths {}
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set head [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $head
    set head [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${index}_buffer"]
  set buffered [odb::dbNet_create $block "scan_out_${index}_buffered"]
  [$buffer findITerm A] connect $head
  [$buffer findITerm Y] connect $buffered
  $scan_out connect $buffered
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  remove_unloaded $old
  lappend lengths "$index:$clock:[llength $chain]"
  incr index
}
utl::info FLW 404 "Scan chains (index:clock:length): [join $lengths]"

# scan_en tree
# Placement buffers scan_en as it likes, in chains up to 27 cells deep, so
# its repeaters are taken out and the enable gets a tree of its own. The
# loads are grouped by location, 24 to a buffer, and the buffers again, until
# the port drives 24 loads or fewer.
proc buffer_level {net pins cell level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set band_height [expr {10.8 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $pin [expr {$band % 2 ? -$x : $x}] $band]
  }
  set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
  set inputs {}
  for {set first 0} {$first < [llength $keyed]} {incr first 24} {
    set group [lmap entry [lrange $keyed $first [expr {$first + 23}]] {lindex $entry 0}]
    set name scan_en_tree_${level}_[expr {$first / 24}]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [centre [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set scan_en [[$block findBTerm scan_en] getNet]
set repeaters {}
set loads {}
set inverted 0
set queue [list $scan_en 0]
while {[llength $queue]} {
  set queue [lassign $queue net parity]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend repeaters $inst
      lappend queue [[$inst findITerm Y] getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
    } else {
      lappend loads $pin
      incr inverted $parity
    }
  }
}
if {$inverted} {
  utl::error FLW 405 "$inverted loads of scan_en take it inverted, and its tree cannot be rebuilt."
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach pin $loads {
  $pin connect $scan_en
}
set level 0
while {[llength $loads] > 24} {
  set loads [buffer_level $scan_en $loads [expr {$level ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] $level]
  incr level
}
utl::info FLW 406 "scan_en tree of $level levels replaces [llength $repeaters] repeaters."
