# Worst paths of each interface, SRAM step, crossing and reset, with cell and wire delay apart

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set results [setting RESULTS build/flow/results/asap7/vieques_iommu/base]
set netlist [setting NETLIST $results/6_final.v]
set platform [setting PLATFORM_DIR build/platform/asap7_7m]
set parasitics [setting PARASITICS build/signoff/vieques_iommu/parasitics]
set signoff_timing [setting SIGNOFF_TIMING [file dirname $parasitics]/timing/func/$corner]
set sdc [setting SDC constraints/vieques_iommu_func.sdc]
set out [setting OUT build/paths]
set tolerance_ps [setting TOLERANCE_PS 2]
set per_group 5

# Setup is judged at the slow corner and hold at the fast one
switch -- $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { error "CORNER must be SS or FF, not $corner" }
}

foreach input [list $netlist $parasitics/$corner.spef $sdc] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}
file mkdir $out/lib

# Technology and macros
set lef_dir $platform/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef fakeram7_256x32.lef] {
  read_lef $lef_dir/$lef
}

# Libraries of the corner
# The clock gate's CLK to GCLK arcs carry a condition on ENA and SE, under
# which a gate whose enable is tied high passes no edge and its registers go
# untimed. Sign-off times them, so the condition is dropped in a run-time copy.
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib
    if {$family ne "SEQ"} {
      lappend libraries $lib_dir/$name.gz
      continue
    }
    set source [open $lib_dir/$name]
    set text [read $source]
    close $source
    set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$dropped == 0} {
      error "$name: no clock gate condition found"
    }
    set copy [open $out/lib/$name w]
    puts -nonewline $copy $text
    close $copy
    lappend libraries $out/lib/$name
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

# Routed netlist and sign-off parasitics
read_verilog $netlist
link_design vieques_iommu
read_spef $parasitics/$corner.spef

# Constraints
# The SDC asks for clock arrivals while it is read, and the timer keeps the
# nets it reduced then, so the parasitics are read once more after it.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $parasitics/$corner.spef

# Session worst slack against sign-off
set worst_ps [expr {[sta::worst_slack_cmd $side] * 1e12}]
set facts $signoff_timing/sta.tsv
if {![file readable $facts]} {
  error "cannot read the sign-off timing of $corner in $facts"
}
set signoff_ps ""
set source [open $facts]
foreach line [split [read $source] \n] {
  if {[regexp "^worst\t$side\t(\[-0-9.e+\]+)$" $line -> seconds]} {
    set signoff_ps [expr {$seconds * 1000.0}]
  }
}
close $source
if {$signoff_ps eq ""} {
  error "no worst $side slack in $facts"
}
set apart_ps [expr {abs($worst_ps - $signoff_ps)}]

# Path groups
# Each group is a list of queries, and the worst paths of its queries are
# pooled. Crossings have no hold check, because the SDC makes them false paths
# for hold.
set lanes {u_lane0 g_lane1.u_lane1}

proc lane_pins {levels pin} {
  set pins {}
  foreach lane $::lanes {
    foreach level $levels {
      lappend pins {*}[get_pins -quiet $lane.$level.u_macro/$pin]
    }
  }
  if {![llength $pins]} {
    error "no pins $pin on $levels"
  }
  return $pins
}

proc step {from to} {
  list [list -from [lane_pins $from rd_out*] -to [lane_pins $to addr_in*]]
}

# Level 10's compare is registered as the best node (E13) before it addresses
# the descriptor banks, so that step pools the paths into the register and out
# of it.
set level10 {u_level10_bank0 u_level10_bank1 u_level10_bank2 u_level10_bank3}
set descriptor [lmap bank {0 1 2 3 4 5 6 7} { string cat u_descriptor_bank $bank }]

set synchronisers {}
foreach register [all_registers -cells] {
  if {[string match u_reset_sync.* [get_full_name $register]] ||
      [string match u_token_fifo.u_core_ready_sync.* [get_full_name $register]]} {
    lappend synchronisers $register
  }
}

set groups [list \
  request [list [list -from [get_ports {req_valid* req_data*}]] [list -to [get_ports req_ready*]]] \
  response [list [list -to [get_ports rsp_*]]] \
  fault [list [list -from [get_ports flt_ready]] [list -to [get_ports {flt_valid flt_data*}]]] \
  ahb [list [list -from [get_ports ahb_* -filter "direction == input"]] \
          [list -to [get_ports ahb_* -filter "direction == output"]]] \
  level5_level6 [step u_level5 u_level6] \
  level6_level7 [step u_level6 u_level7] \
  level7_level8 [step u_level7 u_level8] \
  level8_level9 [step u_level8 {u_level9_bank0 u_level9_bank1}] \
  level9_level10 [step {u_level9_bank0 u_level9_bank1} $level10] \
  level10_descriptor [list [list -from [lane_pins $level10 rd_out*]] [list -to [lane_pins $descriptor addr_in*]]] \
  crossing [list [list -from [get_clocks hclk] -to [get_clocks core_clk]] \
                 [list -from [get_clocks core_clk] -to [get_clocks hclk]]] \
  reset [list [list -from [get_ports {core_rst_n hresetn}]] [list -from $synchronisers]] \
]
set without_hold {crossing}

# Cell and wire delay of a path
# The data path starts at the clock pin of the launching register or macro,
# or at an input port once its input delay is applied. An arc within one
# instance counts as cell delay and any other as wire delay, except the arc
# from an input port, which is the driving cell that the SDC sets.
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {[$path arrival] * 1e12}
}

proc launch_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return $candidate
    }
  }
  error "no clock pin on the instance of [get_full_name $pin]"
}

proc delays {end side} {
  set points [get_property $end points]
  set previous [get_property [lindex $points 0] pin]
  set arrival [get_property [lindex $points 0] arrival]
  set cell 0.0
  set wire 0.0

  if {![$previous is_top_level_port]} {
    set cell [expr {$arrival - [clock_arrival [launch_clock_pin $previous] $side]}]
  }

  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - $arrival}]
    if {[$previous is_top_level_port] && [sta::pin_direction $previous] eq "input" ||
        ![$pin is_top_level_port] && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $pin
    set arrival [get_property $point arrival]
  }
  list $cell $wire
}

# Worst paths of each group
set table [open $out/paths_$corner.tsv w]
puts $table "group\tcheck\trank\tstartpoint\tendpoint\tslack_ps\tcell_ps\twire_ps"
set report [open $out/paths_$corner.rpt w]
puts $report "func $check at $corner, $per_group worst paths of each group, one per endpoint, scan inputs aside"
puts $report [format "session worst $side slack %.2f ps, sign-off %.2f ps, %.2f ps apart" $worst_ps $signoff_ps $apart_ps]
set block_worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
puts $report "block's worst path: [get_full_name [get_property $block_worst startpoint]] -> [get_full_name [get_property $block_worst endpoint]]"
puts $report "\n     slack    cell    wire  (ps)"
set empty {}
set group_worst {}
foreach {group queries} $groups {

  # A search frees the path ends of the one before, so each is read at once.
  # Scan inputs are left to the shift mode, so more ends are asked for than kept.
  set found {}
  foreach query $queries {
    set kept 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count [expr {10 * $per_group}] -sort_by_slack \
                   -endpoint_path_count 1 {*}$query] {
      set finish [get_full_name [get_property $end endpoint]]
      if {[string match */SI $finish] || $kept == $per_group} {
        continue
      }
      incr kept
      lappend found [list [get_property $end slack] {*}[delays $end $side] \
                       [get_full_name [get_property $end startpoint]] $finish]
    }
  }
  set found [lrange [lsort -real -index 0 $found] 0 [expr {$per_group - 1}]]

  puts $report "\n$group"
  if {![llength $found]} {
    puts $report "  no $check paths"
    if {$check eq "setup" || $group ni $without_hold} {
      lappend empty $group
    }
    continue
  }
  set rank 0
  foreach item $found {
    lassign $item slack cell wire start finish
    incr rank
    puts $table [format "%s\t%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.1f" $group $check $rank $start $finish $slack $cell $wire]
    puts $report [format "  %8.1f %7.1f %7.1f  %s -> %s" $slack $cell $wire $start $finish]
  }
  dict set group_worst $group [lindex $found 0 0]
}
close $table
close $report

# Input cones
# Each input is traced forward through combinational arcs to the first pins
# that have a setup check: register data pins, clock gate enables and macro
# inputs. A register counts as gated when the way to it passes any cell other
# than a buffer or an inverter. The cones do not depend on the corner, so they
# are traced in the slow session only.
proc edges {vertex direction} {
  set iterator [$vertex ${direction}_edge_iterator]
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc endpoint_kind {pin} {
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return macro
  }
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return clock_gate
    }
  }
  return register
}

proc cone {port} {
  set start [sta::get_port_pin $port]
  set waiting [list [list $start 0]]
  array set seen {}
  set cells {}
  set reached {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item pin gated
    if {[info exists seen($pin,$gated)]} {
      continue
    }
    set seen($pin,$gated) 1
    set vertex [lindex [$pin vertices] 0]
    if {$pin ne $start && "setup" in [lmap edge [edges $vertex in] { $edge role }]} {
      set name [get_full_name [$pin instance]]
      if {![dict exists $reached $name] || $gated} {
        dict set reached $name [list [endpoint_kind $pin] $gated]
      }
      continue
    }
    foreach edge [edges $vertex out] {
      set role [$edge role]
      if {$role eq "wire"} {
        lappend waiting [list [$edge to_pin] $gated]
      } elseif {$role eq "combinational"} {
        set instance [$pin instance]
        set view [$instance liberty_cell]
        dict set cells [get_full_name $instance] 1
        set through [expr {$gated || !([$view is_buffer] || [$view is_inverter])}]
        lappend waiting [list [$edge to_pin] $through]
      }
    }
  }
  set counts [dict create register 0 clock_gate 0 macro 0 gated_register 0 gated_clock_gate 0 gated_macro 0]
  dict for {name kind} $reached {
    lassign $kind type gated
    dict incr counts $type
    if {$gated} {
      dict incr counts gated_$type
    }
  }
  list [dict size $cells] $counts
}

if {$corner eq "SS"} {
  set port_groups [list \
    request [get_ports {req_valid* req_data*}] \
    fault [get_ports flt_ready] \
    ahb [get_ports ahb_* -filter "direction == input"] \
    reset [get_ports {core_rst_n hresetn}] \
  ]
  set table [open $out/cones.tsv w]
  puts $table "group\tport\tcells\tregisters\tclock_gates\tmacros\tgated_registers\tgated_clock_gates\tgated_macros"
  set summary {}
  foreach {group ports} $port_groups {
    set named {}
    foreach port $ports {
      dict set named [get_full_name $port] $port
    }
    foreach name [lsort -dictionary [dict keys $named]] {
      lassign [cone [dict get $named $name]] size counts
      puts $table [join [list $group $name $size {*}[dict values $counts]] \t]
      set reached [expr {[dict get $counts register] + [dict get $counts clock_gate] + [dict get $counts macro]}]
      set gated [expr {[dict get $counts gated_register] + [dict get $counts gated_clock_gate] + [dict get $counts gated_macro]}]
      dict lappend summary $group [expr {$reached == 0 ? "unread" : $gated ? "gated" : "buffered"}]
    }
  }
  close $table
  set blind {}
  dict for {group kinds} $summary {
    set count [dict create buffered 0 gated 0 unread 0]
    foreach kind $kinds {
      dict incr count $kind
    }
    puts "cones $group: [dict get $count buffered] through buffers alone, [dict get $count gated] through logic,\
          [dict get $count unread] reaching no register"
    if {[dict get $count unread] == [llength $kinds]} {
      lappend blind $group
    }
  }
}

# Verdict
set failures {}
if {$apart_ps > $tolerance_ps} {
  lappend failures [format "worst $side slack %.2f ps is %.2f ps from sign-off's %.2f ps" $worst_ps $apart_ps $signoff_ps]
}
foreach group $empty {
  lappend failures "group $group has no $check paths"
}
if {$corner eq "SS"} {
  foreach group $blind {
    lappend failures "no input of group $group reaches a register"
  }
}
puts [format "worst $side slack %.2f ps, sign-off %.2f ps, %.2f ps apart" $worst_ps $signoff_ps $apart_ps]
dict for {group slack} $group_worst {
  puts [format "  %-20s %8.1f ps" $group $slack]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS paths at $corner, report in $out/paths_$corner.rpt"
