# The common part applies to one lane unchanged: the constraints name only
# ports, and the crossings and reserved request bits are outside the lanes.
include = ["signoff/vieques_iommu_lanes1.limits.toml", "signoff/vieques_iommu.common.toml"]
name = "vieques_iommu_lanes1"
design = "lanes1/design.json"
