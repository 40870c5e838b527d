# Technology, macros, modes, scan and crossings of vieques_iommu, shared by
# the release configuration, its ECOs and the one-lane derivative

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
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.rst_sync_stage1_q", "u_token_fifo.u_core_ready_sync.stage1_q"]
reason = "the core reset is asynchronous and enters each clock domain through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_token_fifo.wr_gray_q", "u_token_fifo.rel_gray_q"]
reason = "Gray-coded write and release pointers of the token FIFO, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_fault_router.snap_toggle_q", "u_ahb_slave.snap_prev_q"]
reason = "toggle request and acknowledge of the queue status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_token_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read on core_clk only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_fault_router.snap_q"]
to = ["u_ahb_slave.qdrop_q", "u_ahb_slave.qstat_q", "u_ahb_slave.rdata_q"]
reason = "queue status snapshot, held until the synchronised toggle tells the table port to capture it"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot"]
reason = "the table port ignores burst and protection attributes, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only ahb_trans[1] is read"

[[allow]]
what = "unread_input"
names = [
  "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]",
  "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]",
  "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]",
  "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]",
  "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]",
  "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]",
  "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]",
  "req_data[238]", "req_data[239]", "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]",
  "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]", "req_data[248]", "req_data[249]",
  "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]",
]
reason = "bits 127:98 of each request slot are reserved and ignored, as the interface specifies"
