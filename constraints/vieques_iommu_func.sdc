# Vieques-IOMMU functional mode, in ps and fF

# Before the clock tree the clocks are ideal. After it the flow sets
# ::clock_tree_built and sources this file again, so that port budgets follow
# the built tree.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
set core_period 689.6
set bus_period 2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get 10% instead of 5%. The early
# check derate is the one that scales hold, hence 1.10 there too.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival hclk]

# Request channel
set request_inputs [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -max 275 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 275 [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]

# Response channel
set_output_delay {*}$core -max 310 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# Fault write channel
set_input_delay {*}$core -max 345 [get_ports flt_ready]
set_input_delay {*}$core -min 0 [get_ports flt_ready]
set_output_delay {*}$core -max 345 [get_ports {flt_valid flt_data*}]
set_output_delay {*}$core -min 0 [get_ports {flt_valid flt_data*}]

# AHB-Lite slave
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$bus -max 1250 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1250 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# hresetn is the bus's own reset and has the same budget as its inputs.
set_input_delay {*}$bus -max 1250 [get_ports hresetn]
set_input_delay {*}$bus -min 0 [get_ports hresetn]

# Scan ports
# Each chain stays on one clock, so a scan port takes the clock of the
# registers it feeds or ends at, with 40% of that clock's period. The chains
# are stitched after global placement. Until then no scan port reaches a
# register and all of them take core_clk. Once one does, a port that reaches
# none is a broken chain and stops the run.
set hclk_registers [lmap cell [all_registers -clock hclk -cells] {get_full_name $cell}]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_ends {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  dict set scan_ends $port [lmap cell $cells {
    if {![dict exists $registers [get_full_name $cell]]} continue
    set cell
  }]
}
set stitched [llength [concat {*}[dict values $scan_ends]]]
dict for {port cells} $scan_ends {
  if {$stitched && ![llength $cells]} {
    error "scan port [get_full_name $port] reaches no register"
  }
  set words $core
  set budget [expr {0.4 * $core_period}]
  if {[llength $cells] && [get_full_name [lindex $cells 0]] in $hclk_registers} {
    set words $bus
    set budget [expr {0.4 * $bus_period}]
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$words -max $budget $port
    set_input_delay {*}$words -min 0 $port
  } else {
    set_output_delay {*}$words -max $budget $port
    set_output_delay {*}$words -min 0 $port
  }
}

# Crossings between core_clk and hclk
# Every crossing goes through a synchroniser or the token FIFO, so it gets no
# hold check, and a bound of one core_clk period that keeps FIFO words and
# Gray pointer bits within a cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Core reset
# core_rst_n is asynchronous and enters a two-flop synchroniser in each
# domain, so it has no hold check and is bounded to one core_clk period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
