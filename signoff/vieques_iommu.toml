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

# Release 1.1 aims below release 1.0's figures (run r6: 268.86 mW on the
# workload at TT, 80,397 placed instances)
[[goal]]
figure = "power_mw"
max = 268.8

[[goal]]
figure = "placed_cells"
max = 80396

# Own checks, each seen to fail on a bad input of its own
[[fault]]
name = "own_floorplan"
build = "python3 tests/faults/own_macro_orientation.py"
command = "make check-floorplan"
says = "FAIL orientation"
needs = ["build/flow/results/asap7/vieques_iommu/base/6_final.def"]

[[fault]]
name = "own_vt_share"
build = "python3 tests/faults/own_slvt_share.py"
command = "make check-vt"
says = "SLVT share 40.00% of"
needs = ["build/flow/results/asap7/vieques_iommu/base/6_final.def"]

[[fault]]
name = "own_gds_layers"
build = "python3 tests/faults/own_gds_m8.py"
command = "make check-layers"
says = "1 shapes in 1 cells, such as vieques_iommu"
needs = ["build/flow/results/asap7/vieques_iommu/base/6_final.gds"]

[[fault]]
name = "own_pin_order"
build = "python3 tests/faults/own_pin_edge.py"
command = "make check-pins"
says = "pin req_valid[0] is on the north edge"
needs = ["build/flow/results/asap7/vieques_iommu/base/6_final.def"]

[[fault]]
name = "own_scan_chains"
build = "python3 tests/faults/own_scan_break.py"
command = "make check-scan"
says = "which reaches no scan input and no scan_out"
needs = ["build/flow/results/asap7/vieques_iommu/base/6_final.v"]

[[fault]]
name = "own_xcheck"
patch = "tests/faults/own_xcheck_reset.patch"
command = "make check-xcheck"
says = "ahb_resp x"

[[fault]]
name = "own_overflow"
build = "python3 tools/fault_overflow.py"
command = "make check-overflow"
says = "global routing leaves up to 999 overflowing gcell edges"
needs = ["build/flow/logs/asap7/vieques_iommu/base/5_1_grt.log"]

# Technology derivation
[[fault]]
name = "tech_m8_left_in"
build = "python3 tests/faults/tech_lef.py m8_left_in"
command = "make check-technology"
says = "removed layer M8 left in"

[[fault]]
name = "tech_m3_spacing"
build = "python3 tests/faults/tech_lef.py m3_spacing"
command = "make check-technology"
says = "differs from the kit in LAYER M3"

# Hand-off views: two own checks with a planted fault each, and the committed
# views proved equal to the hand-off that make signoff builds before the run.

[[fault]]
name = "views_timing_model"
build = "python3 tests/faults/views_model_arc.py"
command = "make check-timing-model"
says = "flt_ready setup: the model's slack"
needs = [
  "build/handoff/vieques_iommu.v",
  "build/handoff/vieques_iommu_slow.spef",
  "build/handoff/vieques_iommu_fast.spef",
  "build/handoff/vieques_iommu_func_slow.lib",
  "build/handoff/vieques_iommu_func_fast.lib",
  "build/handoff/vieques_iommu_shift_slow.lib",
  "build/handoff/vieques_iommu_shift_fast.lib",
  "build/handoff/work/liberty/*.lib",
]

[[fault]]
name = "views_abstract"
build = "python3 tests/faults/views_abstract_pin.py"
command = "make check-abstract"
says = "pin req_valid[0] touches west, the pin order gives the south edge"
needs = ["build/handoff/vieques_iommu.v", "build/flow/results/asap7/vieques_iommu/base/6_final.def"]

[[rebuilt]]
committed = "views/vieques_iommu.lef"
built = "build/handoff/vieques_iommu.lef"

[[rebuilt]]
committed = "views/vieques_iommu_*.lib"
built = "build/handoff/vieques_iommu_*.lib"

[[rebuilt]]
committed = "views/vieques_iommu_pin_order.csv"
built = "build/handoff/vieques_iommu_pin_order.csv"
