# Clock tree of vieques_iommu
#
# core_clk enters at the middle of the west edge, and its root nets run east
# along the middle of the die under a non-default rule (double spacing).
# hclk serves only the AHB slave and the FIFO's write side at the west edge.

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree's long wires go
# on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops that feed them. Their clock pins leave the clock net here
# and join the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Tree builder
# The flow's own call takes its options from CTS_ARGS. Skew is bounded so
# that the builder does not spend it on timing, since the port registers of
# each interface must arrive within 30 ps of their mean. Clock slews at the
# registers stay under 60 ps at SS. The tree is built of LVT buffers, the
# flops' own threshold.
set ::env(CTS_ARGS) [list \
  -max_skew 25 \
  -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -apply_ndr root_only]
