# Worst setup and hold slack at every port, for the timing model check

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
puts "constraints read"

# Clock sources carry no port budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Worst slack over the constrained paths from an input or to an output,
# empty where there is none. The slack that the timer keeps at the port
# itself is no help here, because an input that reaches no check still
# shows one.
proc worst_slack {port direction side} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# With no output named, the session only reads the constraints.
if {$::env(OUT) ne ""} {
  set out [open $::env(OUT) w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    puts $out [join [list $name $direction \
      [worst_slack $port $direction max] [worst_slack $port $direction min]] \t]
  }
  close $out
  puts "port slacks written to $::env(OUT)"
}
