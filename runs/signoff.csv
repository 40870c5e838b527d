name,figure,value
vieques_iommu,bench_hit_latency_cycles,6
vieques_iommu,bench_lookups_per_lane_kcycle,999.3
vieques_iommu,bench_miss_latency_cycles,17
vieques_iommu,cell_area_um2,12487.5
vieques_iommu,core_area_um2,62932.1
vieques_iommu,die_area_um2,65254.4
vieques_iommu,excepted_endpoints,6064
vieques_iommu,exceptions,14
vieques_iommu,hold_slack_ns,0.004387
vieques_iommu,max_delays_ns,0.6896
vieques_iommu,period_ns,0.6896
vieques_iommu,power_mw,268.276
vieques_iommu,setup_slack_ns,0.003924
vieques_iommu,synth_cells,58675
vieques_iommu,timed_endpoints,88532
vieques_iommu,wire_length_um,739535
vieques_iommu-keep_snapshot,bench_hit_latency_cycles,6
vieques_iommu-keep_snapshot,bench_lookups_per_lane_kcycle,999.3
vieques_iommu-keep_snapshot,bench_miss_latency_cycles,17
vieques_iommu-keep_snapshot,cell_area_um2,12539.3
vieques_iommu-keep_snapshot,core_area_um2,62932.1
vieques_iommu-keep_snapshot,die_area_um2,65254.4
vieques_iommu-keep_snapshot,excepted_endpoints,1444
vieques_iommu-keep_snapshot,exceptions,14
vieques_iommu-keep_snapshot,hold_slack_ns,0.002391
vieques_iommu-keep_snapshot,max_delays_ns,0.6896
vieques_iommu-keep_snapshot,period_ns,0.6896
vieques_iommu-keep_snapshot,power_mw,268.733
vieques_iommu-keep_snapshot,setup_slack_ns,0.006763
vieques_iommu-keep_snapshot,synth_cells,57710
vieques_iommu-keep_snapshot,timed_endpoints,88524
vieques_iommu-keep_snapshot,wire_length_um,781315
vieques_iommu-stale_status,bench_hit_latency_cycles,6
vieques_iommu-stale_status,bench_lookups_per_lane_kcycle,999.3
vieques_iommu-stale_status,bench_miss_latency_cycles,17
vieques_iommu-stale_status,cell_area_um2,12539.3
vieques_iommu-stale_status,core_area_um2,62932.1
vieques_iommu-stale_status,die_area_um2,65254.4
vieques_iommu-stale_status,excepted_endpoints,1444
vieques_iommu-stale_status,exceptions,14
vieques_iommu-stale_status,hold_slack_ns,0.002537
vieques_iommu-stale_status,max_delays_ns,0.6896
vieques_iommu-stale_status,period_ns,0.6896
vieques_iommu-stale_status,power_mw,268.733
vieques_iommu-stale_status,setup_slack_ns,0.006763
vieques_iommu-stale_status,synth_cells,57896
vieques_iommu-stale_status,timed_endpoints,88524
vieques_iommu-stale_status,wire_length_um,781295
vieques_iommu_lanes1,bench_hit_latency_cycles,6
vieques_iommu_lanes1,bench_lookups_per_lane_kcycle,999.3
vieques_iommu_lanes1,bench_miss_latency_cycles,17
vieques_iommu_lanes1,cell_area_um2,8313.56
vieques_iommu_lanes1,core_area_um2,35290.6
vieques_iommu_lanes1,die_area_um2,37035.5
vieques_iommu_lanes1,excepted_endpoints,6064
vieques_iommu_lanes1,exceptions,14
vieques_iommu_lanes1,hold_slack_ns,0.003389
vieques_iommu_lanes1,max_delays_ns,0.6896
vieques_iommu_lanes1,period_ns,0.6896
vieques_iommu_lanes1,power_mw,144.015
vieques_iommu_lanes1,setup_slack_ns,0.012802
vieques_iommu_lanes1,synth_cells,39938
vieques_iommu_lanes1,timed_endpoints,57388
vieques_iommu_lanes1,wire_length_um,515387
