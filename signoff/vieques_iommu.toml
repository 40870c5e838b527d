include = ["signoff/vieques_iommu.limits.toml", "signoff/vieques_iommu.common.toml", "signoff/vieques_iommu_sources.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/vieques_iommu/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
command = "make sources check-xcheck XCHECK_NETLIST="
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

# Hand-off views: two own checks with planted faults, and the committed views
# proved equal to the hand-off that make signoff builds before the run.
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
needs = ["build/handoff/vieques_iommu.v", "$results/6_final.def"]

[[fault]]
name = "views_abstract_supply"
build = "python3 tests/faults/views_abstract_supply.py"
command = "make check-abstract"
says = "so a chip on M1 to M7 cannot reach them"
needs = ["build/handoff/vieques_iommu.v", "$results/6_final.def"]

[[rebuilt]]
committed = "views/vieques_iommu.lef"
built = "build/handoff/vieques_iommu.lef"

# The timing models are named by mode, so that the pattern leaves out the
# one-lane derivative's models beside them.
[[rebuilt]]
committed = "views/vieques_iommu_func_*.lib"
built = "build/handoff/vieques_iommu_func_*.lib"

[[rebuilt]]
committed = "views/vieques_iommu_shift_*.lib"
built = "build/handoff/vieques_iommu_shift_*.lib"

[[rebuilt]]
committed = "views/vieques_iommu_pin_order.csv"
built = "build/handoff/vieques_iommu_pin_order.csv"
