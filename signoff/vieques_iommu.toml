include = ["signoff/vieques_iommu.limits.toml", "signoff/vieques_iommu.common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/vieques_iommu/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
command = "make check-xcheck XCHECK_NETLIST="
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
