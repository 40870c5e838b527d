include = ["signoff/vieques_iommu.limits.toml", "signoff/vieques_iommu.common.toml"]
name = "vieques_iommu-keep_snapshot"
design = "eco/keep_snapshot/design.json"

[vars]
start_results = "build/flow/results/asap7/vieques_iommu/stale_status"
eco_results = "build/flow/results/asap7/vieques_iommu/keep_snapshot"

# The RTL with both ECOs' patches, synthesized for comparison, and the layout
# after the metal-only ECO
[files]
synth = "build/eco/keep_snapshot/synth/vieques_iommu.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# Release 1.2's routed layout. The ECO only moves pins of existing cells
# onto other nets, so every cell and filler stays where it was.
[frozen]
start = "$start_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# The ECO's size, set from the script's dry run before the layout ran: seven
# pins move among four existing nets, and only those four are routed again,
# with every other net held.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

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
needs = ["build/handoff/vieques_iommu.v", "$eco_results/6_final.def"]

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
