# Input buffers of vieques_iommu
#
# Timing-driven placement, and the setup repair after the clock tree, can take
# out the buffer that the flow puts on an input port, which left core_rst_n
# driving its two synchronisers directly. Every data input without one gets
# its buffer back, after global placement and again in the ECO stage. Clocks
# and scan ports, whose chains and enable tree are built after placement, are
# left as they are.

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {core_clk hclk scan_en} || [string match scan_in* $port]} {
    continue
  }
  set net [$bterm getNet]
  set logic 0
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [regsub -all {\W} $port _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -buffer_name ${name}_input -net_name ${name}_buffered
    incr buffered
  }
}
utl::info FLW 702 "Buffered $buffered input ports again."
