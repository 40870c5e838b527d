include = ["signoff/vieques_iommu.limits.toml", "signoff/vieques_iommu.common.toml"]
name = "vieques_iommu-stale_status"
design = "eco/stale_status/design.json"

[vars]
base_results = "build/flow/results/asap7/vieques_iommu/base"
eco_results = "build/flow/results/asap7/vieques_iommu/stale_status"

# The patched RTL's netlist and the layout after the functional ECO
[files]
synth = "build/eco/stale_status/synth/vieques_iommu.v"
def = "$eco_results/6_final.def"
gds = "$eco_results/6_final.gds"

# Release 1.1's routed layout, of which only the ECO's cells may change. The
# except list is written by scripts/eco_except.py from the ECO's sweep report
# (make eco-except), and names the count flops that join the clock tree and
# every cell that the ECO removes.
[frozen]
start = "$base_results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ahb_slave.status_stale_q*", "_060376_", "_066148_", "_066149_", "_066150_", "_066153_",
  "_066158_", "_066177_", "_066181_", "_066182_", "_066183_", "_066184_",
  "_066186_", "_066187_", "_066188_", "_066190_", "_066191_", "_066192_",
  "_066194_", "_066195_", "_066196_", "_066197_", "_066198_", "_066206_",
  "_066207_", "_066209_", "_066210_", "_066211_", "_066232_", "_066233_",
  "_066236_", "_066237_", "_066243_", "_066244_", "_066245_", "_066246_",
  "_066247_", "_066248_", "_066249_", "_066252_", "_066253_", "_066259_",
  "_066260_", "_066263_", "_066264_", "_066265_", "_066266_", "_066267_",
  "_066268_", "_066271_", "_066273_", "_066277_", "_066279_", "_066280_",
  "_066283_", "_066286_", "_066287_", "_066290_", "_066293_", "_066294_",
  "_066295_", "_066296_", "_066299_", "_066300_", "_066303_", "_066306_",
  "_066307_", "_066308_", "_066309_", "_066310_", "_066313_", "_066319_",
  "_066320_", "_066321_", "_066322_", "_066325_", "_066330_", "_066331_",
  "_066332_", "_066333_", "_066334_", "_066337_", "_066338_", "_066343_",
  "_066344_", "_066345_", "_066346_", "_066347_", "_066350_", "_066355_",
  "_066356_", "_066359_", "_066364_", "_066365_", "_066366_", "_066367_",
  "_066370_", "_066375_", "_066376_", "_066379_", "_066384_", "_066385_",
  "_066386_", "_066389_", "_066394_", "_066395_", "_066396_", "_066399_",
  "_066404_", "_066405_", "_066406_", "_066407_", "_066412_", "_066413_",
  "_066414_", "_066419_", "_066421_", "_066422_", "_066427_", "_066428_",
  "_066433_", "_066435_", "_066436_", "_067867_", "_067868_", "_067869_",
  "_067870_", "_067871_", "_067872_", "_067873_", "_067874_", "_067875_",
  "_067876_", "_067877_", "_067878_", "_067879_", "_067880_", "_067881_",
  "_067882_", "_067883_", "_067884_", "_067885_", "_067886_", "_067887_",
  "_067888_", "_067889_", "_067890_", "_067891_", "_067892_", "_067893_",
  "_067894_", "_067895_", "_067896_", "_067897_", "_067898_", "_067899_",
  "_067900_", "_067901_", "_093883_", "_093884_", "_093885_", "_096158_",
  "load_slew8788", "load_slew8789", "load_slew8963", "load_slew8964", "load_slew8965", "load_slew8972",
  "load_slew8976", "load_slew8978", "rebuffer2806", "rebuffer2808", "rebuffer2810", "rebuffer4298",
  "rebuffer4299", "rebuffer4584", "rebuffer4585", "rebuffer4799", "rebuffer4802", "rebuffer7002",
  "rebuffer7003", "rebuffer7004", "rebuffer7558", "rebuffer7559", "rebuffer7560", "rebuffer7670",
  "rebuffer7671", "rebuffer7672", "rebuffer7673", "rebuffer7674", "rebuffer7675", "rebuffer7676",
  "rebuffer7677", "rebuffer7678", "rebuffer7679", "rebuffer7680", "rebuffer7681", "rebuffer7682",
  "rebuffer7683", "rebuffer7684", "rebuffer7685", "rebuffer7686", "rebuffer7711", "rebuffer7712",
  "rebuffer7713", "rebuffer7765", "rebuffer8057", "rebuffer8058", "rebuffer8089", "rebuffer8090",
  "rebuffer8091", "rebuffer8092", "rebuffer8093", "rebuffer8094", "rebuffer8095", "rebuffer8096",
  "rebuffer8151", "rebuffer8152", "rebuffer8153", "rebuffer8155", "rebuffer8270", "rebuffer8328",
  "rebuffer8330", "rebuffer8743", "rebuffer8744", "rebuffer9032", "rebuffer9033", "rebuffer9039",
  "rebuffer9066", "rebuffer9067", "rebuffer9068", "rebuffer9069", "rebuffer9486", "rebuffer9487",
  "rebuffer9488",
]
reason = "the functional ECO stale_status adds the stale count flops and the cones of the slave registers that it changes, and removes the cones that these replace"

# The ECO's own size, set from the patch before the layout ran: 186 cells in
# the changed cones (three of them the count flops), and up to one repair
# buffer for each of the 11 slew misses that the first trial found; the 234
# cells of the old cones that the new ones replace; the 378 nets whose pins
# change, and the neighbours that the detailed router takes up and lays
# again, which came to 231 for 338 changed nets in the first trial.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 197

[[goal]]
figure = "cells_removed"
max = 234

[[goal]]
figure = "nets_rerouted"
max = 640
