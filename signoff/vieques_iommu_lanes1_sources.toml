# Power sources of vieques_iommu_lanes1 for sign-off's static IR drop: the centre of each
# supply pin, where a chip on M1 to M7 joins the block's straps. Written by
# scripts/supply_sources.py from the routed layout, and checked against it by
# make check-sources. make supply-sources writes it again.

[power]
sources.VDD = [
  ["M7", 269.410, 1.080],
  ["M7", 269.410, 135.000],
  ["M7", 261.310, 1.080],
  ["M7", 261.310, 135.000],
  ["M7", 253.210, 1.080],
  ["M7", 253.210, 135.000],
  ["M7", 245.110, 1.080],
  ["M7", 245.110, 135.000],
  ["M7", 237.010, 1.080],
  ["M7", 237.010, 135.000],
  ["M7", 228.910, 1.080],
  ["M7", 228.910, 135.000],
  ["M7", 220.810, 1.080],
  ["M7", 220.810, 135.000],
  ["M7", 212.710, 1.080],
  ["M7", 212.710, 135.000],
  ["M7", 204.610, 1.080],
  ["M7", 204.610, 135.000],
  ["M7", 196.510, 1.080],
  ["M7", 196.510, 135.000],
  ["M7", 188.410, 1.080],
  ["M7", 188.410, 135.000],
  ["M7", 180.310, 1.080],
  ["M7", 180.310, 135.000],
  ["M7", 172.210, 1.080],
  ["M7", 172.210, 135.000],
  ["M7", 164.110, 1.080],
  ["M7", 164.110, 135.000],
  ["M7", 156.010, 1.080],
  ["M7", 156.010, 135.000],
  ["M7", 147.910, 1.080],
  ["M7", 147.910, 135.000],
  ["M7", 139.810, 1.080],
  ["M7", 139.810, 135.000],
  ["M7", 131.710, 1.080],
  ["M7", 131.710, 135.000],
  ["M7", 123.610, 1.080],
  ["M7", 123.610, 135.000],
  ["M7", 115.510, 1.080],
  ["M7", 115.510, 135.000],
  ["M7", 107.410, 1.080],
  ["M7", 107.410, 135.000],
  ["M7", 99.310, 1.080],
  ["M7", 99.310, 135.000],
  ["M7", 91.210, 1.080],
  ["M7", 91.210, 135.000],
  ["M7", 83.110, 1.080],
  ["M7", 83.110, 135.000],
  ["M7", 75.010, 1.080],
  ["M7", 75.010, 135.000],
  ["M7", 66.910, 1.080],
  ["M7", 66.910, 135.000],
  ["M7", 58.810, 1.080],
  ["M7", 58.810, 135.000],
  ["M7", 50.710, 1.080],
  ["M7", 50.710, 135.000],
  ["M7", 42.610, 1.080],
  ["M7", 42.610, 135.000],
  ["M7", 34.510, 1.080],
  ["M7", 34.510, 135.000],
  ["M7", 26.410, 1.080],
  ["M7", 26.410, 135.000],
  ["M7", 18.310, 1.080],
  ["M7", 18.310, 135.000],
  ["M7", 10.210, 1.080],
  ["M7", 10.210, 135.000],
  ["M6", 271.080, 128.760],
  ["M6", 1.080, 128.760],
  ["M6", 271.080, 117.960],
  ["M6", 1.080, 117.960],
  ["M6", 271.080, 107.160],
  ["M6", 1.080, 107.160],
  ["M6", 271.080, 96.360],
  ["M6", 1.080, 96.360],
  ["M6", 271.080, 85.560],
  ["M6", 1.080, 85.560],
  ["M6", 271.080, 74.760],
  ["M6", 1.080, 74.760],
  ["M6", 271.080, 63.960],
  ["M6", 271.080, 53.160],
  ["M6", 271.080, 42.360],
  ["M6", 271.080, 31.560],
  ["M6", 271.080, 20.760],
  ["M6", 271.080, 9.960],
]
sources.VSS = [
  ["M7", 265.360, 1.080],
  ["M7", 265.360, 135.000],
  ["M7", 257.260, 1.080],
  ["M7", 257.260, 135.000],
  ["M7", 249.160, 1.080],
  ["M7", 249.160, 135.000],
  ["M7", 241.060, 1.080],
  ["M7", 241.060, 135.000],
  ["M7", 232.960, 1.080],
  ["M7", 232.960, 135.000],
  ["M7", 224.860, 1.080],
  ["M7", 224.860, 135.000],
  ["M7", 216.760, 1.080],
  ["M7", 216.760, 135.000],
  ["M7", 208.660, 1.080],
  ["M7", 208.660, 135.000],
  ["M7", 200.560, 1.080],
  ["M7", 200.560, 135.000],
  ["M7", 192.460, 1.080],
  ["M7", 192.460, 135.000],
  ["M7", 184.360, 1.080],
  ["M7", 184.360, 135.000],
  ["M7", 176.260, 1.080],
  ["M7", 176.260, 135.000],
  ["M7", 168.160, 1.080],
  ["M7", 168.160, 135.000],
  ["M7", 160.060, 1.080],
  ["M7", 160.060, 135.000],
  ["M7", 151.960, 1.080],
  ["M7", 151.960, 135.000],
  ["M7", 143.860, 1.080],
  ["M7", 143.860, 135.000],
  ["M7", 135.760, 1.080],
  ["M7", 135.760, 135.000],
  ["M7", 127.660, 1.080],
  ["M7", 127.660, 135.000],
  ["M7", 119.560, 1.080],
  ["M7", 119.560, 135.000],
  ["M7", 111.460, 1.080],
  ["M7", 111.460, 135.000],
  ["M7", 103.360, 1.080],
  ["M7", 103.360, 135.000],
  ["M7", 95.260, 1.080],
  ["M7", 95.260, 135.000],
  ["M7", 87.160, 1.080],
  ["M7", 87.160, 135.000],
  ["M7", 79.060, 1.080],
  ["M7", 79.060, 135.000],
  ["M7", 70.960, 1.080],
  ["M7", 70.960, 135.000],
  ["M7", 62.860, 1.080],
  ["M7", 62.860, 135.000],
  ["M7", 54.760, 1.080],
  ["M7", 54.760, 135.000],
  ["M7", 46.660, 1.080],
  ["M7", 46.660, 135.000],
  ["M7", 38.560, 1.080],
  ["M7", 38.560, 135.000],
  ["M7", 30.460, 1.080],
  ["M7", 30.460, 135.000],
  ["M7", 22.360, 1.080],
  ["M7", 22.360, 135.000],
  ["M7", 14.260, 1.080],
  ["M7", 14.260, 135.000],
  ["M7", 6.160, 1.080],
  ["M7", 6.160, 135.000],
  ["M6", 271.080, 123.360],
  ["M6", 1.080, 123.360],
  ["M6", 271.080, 112.560],
  ["M6", 1.080, 112.560],
  ["M6", 271.080, 101.760],
  ["M6", 1.080, 101.760],
  ["M6", 271.080, 90.960],
  ["M6", 1.080, 90.960],
  ["M6", 271.080, 80.160],
  ["M6", 1.080, 80.160],
  ["M6", 271.080, 69.360],
  ["M6", 271.080, 58.560],
  ["M6", 271.080, 47.760],
  ["M6", 271.080, 36.960],
  ["M6", 271.080, 26.160],
  ["M6", 271.080, 15.360],
  ["M6", 271.080, 4.560],
]
