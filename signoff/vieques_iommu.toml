include = "signoff/vieques_iommu.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/vieques_iommu/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The seven-layer technology derived from the kit
[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7_7m/lef/fakeram_256x64.lef"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7_7m/lef/fakeram7_128x64.lef"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/asap7_7m/lef/fakeram7_256x32.lef"
model = ["models/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vieques_iommu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vieques_iommu_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
# To be filled in once the RTL's synchroniser names are final. Each entry
# names the first stage that a crossing enters, as the crossings check prints
# it. The crossings known from the RTL so far:
#   synchroniser  core_rst_n into u_reset_sync (core_clk) and into
#                 u_token_fifo.u_core_ready_sync (hclk)
#   synchroniser  u_token_fifo.u_wr_gray_sync (Gray write pointer to core_clk)
#   synchroniser  u_token_fifo.u_rel_gray_sync (Gray release pointer to hclk)
#   synchroniser  u_ahb_slave.u_snap_toggle_sync and
#                 u_fault_router.u_snap_ack_sync (status snapshot handshake)
#   qualified     u_token_fifo.g_entry[*].entry_q, read on core_clk behind
#                 the write pointer's synchroniser
#   reset         core_rst_n, with modes = ["func"], and an entry of its own
#                 for shift
