# Pin order of vieques_iommu and its one-lane derivative
#
# Every port is on the south or the west edge, in the order of the tables
# below. A row is a port or a bus range, LSB first, and the pins run west to
# east on the south edge and south to north on the west edge. The south rows
# come in five groups: request slot 0, response slot 0, the fault channel,
# response slot 1 and request slot 1. Neighbouring pins alternate between
# the two layers of their edge.

set south_order {
  {{req_valid 0 0} {req_ready 0 0} {req_data 0 127}}
  {{rsp_valid 0 0} {rsp_data 0 31}}
  {flt_valid flt_ready {flt_data 0 191}}
  {{rsp_valid 1 1} {rsp_data 32 63}}
  {{req_valid 1 1} {req_ready 1 1} {req_data 128 255}}
}
set south_layers {M3 M5}

# core_clk comes last, at the top of the west field, where its trunk starts
# east towards the middle of the die.
set west_order {
  scan_en
  {scan_in 0 15} {scan_out 0 15}
  hresetn
  ahb_sel {ahb_addr 0 31} {ahb_trans 0 1} ahb_write {ahb_size 0 2} {ahb_burst 0 2}
  {ahb_prot 0 3} {ahb_wdata 0 31} ahb_ready
  hclk
  ahb_readyout ahb_resp {ahb_rdata 0 31}
  core_rst_n
  core_clk
}
set west_layers {M4 M6}

proc expand_order {order} {
  set names {}
  foreach row $order {
    lassign $row port first last
    if {$first eq ""} {
      lappend names $port
      continue
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}
