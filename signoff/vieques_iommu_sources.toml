# Power sources of vieques_iommu for sign-off's static IR drop: the centre of each
# supply pin, where a chip on M1 to M7 joins the block's straps. Written by
# scripts/supply_sources.py from the routed layout, and checked against it by
# make check-sources. make supply-sources writes it again.

[power]
sources.VDD = [
  ["M7", 358.510, 1.080],
  ["M7", 358.510, 179.550],
  ["M7", 350.410, 1.080],
  ["M7", 350.410, 179.550],
  ["M7", 342.310, 1.080],
  ["M7", 342.310, 179.550],
  ["M7", 334.210, 1.080],
  ["M7", 334.210, 179.550],
  ["M7", 326.110, 1.080],
  ["M7", 326.110, 179.550],
  ["M7", 318.010, 1.080],
  ["M7", 318.010, 179.550],
  ["M7", 309.910, 1.080],
  ["M7", 309.910, 179.550],
  ["M7", 301.810, 1.080],
  ["M7", 301.810, 179.550],
  ["M7", 293.710, 1.080],
  ["M7", 293.710, 179.550],
  ["M7", 285.610, 1.080],
  ["M7", 285.610, 179.550],
  ["M7", 277.510, 1.080],
  ["M7", 277.510, 179.550],
  ["M7", 269.410, 1.080],
  ["M7", 269.410, 179.550],
  ["M7", 261.310, 1.080],
  ["M7", 261.310, 179.550],
  ["M7", 253.210, 1.080],
  ["M7", 253.210, 179.550],
  ["M7", 245.110, 1.080],
  ["M7", 245.110, 179.550],
  ["M7", 237.010, 1.080],
  ["M7", 237.010, 179.550],
  ["M7", 228.910, 1.080],
  ["M7", 228.910, 179.550],
  ["M7", 220.810, 1.080],
  ["M7", 220.810, 179.550],
  ["M7", 212.710, 1.080],
  ["M7", 212.710, 179.550],
  ["M7", 204.610, 1.080],
  ["M7", 204.610, 179.550],
  ["M7", 196.510, 1.080],
  ["M7", 196.510, 179.550],
  ["M7", 188.410, 1.080],
  ["M7", 188.410, 179.550],
  ["M7", 180.310, 1.080],
  ["M7", 180.310, 179.550],
  ["M7", 172.210, 1.080],
  ["M7", 172.210, 179.550],
  ["M7", 164.110, 1.080],
  ["M7", 164.110, 179.550],
  ["M7", 156.010, 1.080],
  ["M7", 156.010, 179.550],
  ["M7", 147.910, 1.080],
  ["M7", 147.910, 179.550],
  ["M7", 139.810, 1.080],
  ["M7", 139.810, 179.550],
  ["M7", 131.710, 1.080],
  ["M7", 131.710, 179.550],
  ["M7", 123.610, 1.080],
  ["M7", 123.610, 179.550],
  ["M7", 115.510, 1.080],
  ["M7", 115.510, 179.550],
  ["M7", 107.410, 1.080],
  ["M7", 107.410, 179.550],
  ["M7", 99.310, 1.080],
  ["M7", 99.310, 179.550],
  ["M7", 91.210, 1.080],
  ["M7", 91.210, 179.550],
  ["M7", 83.110, 1.080],
  ["M7", 83.110, 179.550],
  ["M7", 75.010, 1.080],
  ["M7", 75.010, 179.550],
  ["M7", 66.910, 1.080],
  ["M7", 66.910, 179.550],
  ["M7", 58.810, 1.080],
  ["M7", 58.810, 179.550],
  ["M7", 50.710, 1.080],
  ["M7", 50.710, 179.550],
  ["M7", 42.610, 1.080],
  ["M7", 42.610, 179.550],
  ["M7", 34.510, 1.080],
  ["M7", 34.510, 179.550],
  ["M7", 26.410, 1.080],
  ["M7", 26.410, 179.550],
  ["M7", 18.310, 1.080],
  ["M7", 18.310, 179.550],
  ["M7", 10.210, 1.080],
  ["M7", 10.210, 179.550],
  ["M6", 360.180, 171.960],
  ["M6", 1.080, 171.960],
  ["M6", 360.180, 161.160],
  ["M6", 1.080, 161.160],
  ["M6", 360.180, 150.360],
  ["M6", 1.080, 150.360],
  ["M6", 360.180, 139.560],
  ["M6", 1.080, 139.560],
  ["M6", 360.180, 128.760],
  ["M6", 1.080, 128.760],
  ["M6", 360.180, 117.960],
  ["M6", 1.080, 117.960],
  ["M6", 360.180, 107.160],
  ["M6", 1.080, 107.160],
  ["M6", 360.180, 96.360],
  ["M6", 1.080, 96.360],
  ["M6", 360.180, 85.560],
  ["M6", 360.180, 74.760],
  ["M6", 360.180, 63.960],
  ["M6", 360.180, 53.160],
  ["M6", 360.180, 42.360],
  ["M6", 360.180, 31.560],
  ["M6", 360.180, 20.760],
  ["M6", 360.180, 9.960],
]
sources.VSS = [
  ["M7", 354.460, 1.080],
  ["M7", 354.460, 179.550],
  ["M7", 346.360, 1.080],
  ["M7", 346.360, 179.550],
  ["M7", 338.260, 1.080],
  ["M7", 338.260, 179.550],
  ["M7", 330.160, 1.080],
  ["M7", 330.160, 179.550],
  ["M7", 322.060, 1.080],
  ["M7", 322.060, 179.550],
  ["M7", 313.960, 1.080],
  ["M7", 313.960, 179.550],
  ["M7", 305.860, 1.080],
  ["M7", 305.860, 179.550],
  ["M7", 297.760, 1.080],
  ["M7", 297.760, 179.550],
  ["M7", 289.660, 1.080],
  ["M7", 289.660, 179.550],
  ["M7", 281.560, 1.080],
  ["M7", 281.560, 179.550],
  ["M7", 273.460, 1.080],
  ["M7", 273.460, 179.550],
  ["M7", 265.360, 1.080],
  ["M7", 265.360, 179.550],
  ["M7", 257.260, 1.080],
  ["M7", 257.260, 179.550],
  ["M7", 249.160, 1.080],
  ["M7", 249.160, 179.550],
  ["M7", 241.060, 1.080],
  ["M7", 241.060, 179.550],
  ["M7", 232.960, 1.080],
  ["M7", 232.960, 179.550],
  ["M7", 224.860, 1.080],
  ["M7", 224.860, 179.550],
  ["M7", 216.760, 1.080],
  ["M7", 216.760, 179.550],
  ["M7", 208.660, 1.080],
  ["M7", 208.660, 179.550],
  ["M7", 200.560, 1.080],
  ["M7", 200.560, 179.550],
  ["M7", 192.460, 1.080],
  ["M7", 192.460, 179.550],
  ["M7", 184.360, 1.080],
  ["M7", 184.360, 179.550],
  ["M7", 176.260, 1.080],
  ["M7", 176.260, 179.550],
  ["M7", 168.160, 1.080],
  ["M7", 168.160, 179.550],
  ["M7", 160.060, 1.080],
  ["M7", 160.060, 179.550],
  ["M7", 151.960, 1.080],
  ["M7", 151.960, 179.550],
  ["M7", 143.860, 1.080],
  ["M7", 143.860, 179.550],
  ["M7", 135.760, 1.080],
  ["M7", 135.760, 179.550],
  ["M7", 127.660, 1.080],
  ["M7", 127.660, 179.550],
  ["M7", 119.560, 1.080],
  ["M7", 119.560, 179.550],
  ["M7", 111.460, 1.080],
  ["M7", 111.460, 179.550],
  ["M7", 103.360, 1.080],
  ["M7", 103.360, 179.550],
  ["M7", 95.260, 1.080],
  ["M7", 95.260, 179.550],
  ["M7", 87.160, 1.080],
  ["M7", 87.160, 179.550],
  ["M7", 79.060, 1.080],
  ["M7", 79.060, 179.550],
  ["M7", 70.960, 1.080],
  ["M7", 70.960, 179.550],
  ["M7", 62.860, 1.080],
  ["M7", 62.860, 179.550],
  ["M7", 54.760, 1.080],
  ["M7", 54.760, 179.550],
  ["M7", 46.660, 1.080],
  ["M7", 46.660, 179.550],
  ["M7", 38.560, 1.080],
  ["M7", 38.560, 179.550],
  ["M7", 30.460, 1.080],
  ["M7", 30.460, 179.550],
  ["M7", 22.360, 1.080],
  ["M7", 22.360, 179.550],
  ["M7", 14.260, 1.080],
  ["M7", 14.260, 179.550],
  ["M7", 6.160, 1.080],
  ["M7", 6.160, 179.550],
  ["M6", 360.180, 177.360],
  ["M6", 1.080, 177.360],
  ["M6", 360.180, 166.560],
  ["M6", 1.080, 166.560],
  ["M6", 360.180, 155.760],
  ["M6", 1.080, 155.760],
  ["M6", 360.180, 144.960],
  ["M6", 1.080, 144.960],
  ["M6", 360.180, 134.160],
  ["M6", 1.080, 134.160],
  ["M6", 360.180, 123.360],
  ["M6", 1.080, 123.360],
  ["M6", 360.180, 112.560],
  ["M6", 1.080, 112.560],
  ["M6", 360.180, 101.760],
  ["M6", 1.080, 101.760],
  ["M6", 360.180, 90.960],
  ["M6", 360.180, 80.160],
  ["M6", 360.180, 69.360],
  ["M6", 360.180, 58.560],
  ["M6", 360.180, 47.760],
  ["M6", 360.180, 36.960],
  ["M6", 360.180, 26.160],
  ["M6", 360.180, 15.360],
  ["M6", 360.180, 4.560],
]
