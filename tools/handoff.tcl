# Timing model of one corner and the abstract, from the final layout
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The model holds the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)/vieques_iommu_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/vieques_iommu.lef
}
