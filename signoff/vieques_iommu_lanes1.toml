# The common part applies to one lane unchanged: the constraints name only
# ports, and the crossings and reserved request bits are outside the lanes.
include = ["signoff/vieques_iommu_lanes1.limits.toml", "signoff/vieques_iommu.common.toml", "signoff/vieques_iommu_lanes1_sources.toml"]
name = "vieques_iommu_lanes1"
design = "lanes1/design.json"

[vars]
results = "build/flow/results/asap7/vieques_iommu_lanes1/base"

# The derivative's own layout
[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Hand-off views, committed under views/ by make lanes1-views
[[rebuilt]]
committed = "views/vieques_iommu_lanes1.lef"
built = "build/lanes1/handoff/vieques_iommu_lanes1.lef"

[[rebuilt]]
committed = "views/vieques_iommu_lanes1_*.lib"
built = "build/lanes1/handoff/vieques_iommu_lanes1_*.lib"

[[rebuilt]]
committed = "views/vieques_iommu_lanes1_pin_order.csv"
built = "build/lanes1/handoff/vieques_iommu_lanes1_pin_order.csv"
