# Layout picture of a placed or routed DEF, for the README and run records.
# Run as: openroad -no_init -exit scripts/layout_picture.tcl
# with PLATFORM_DIR, DEF and IMAGE in the environment.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_*.lef $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and the top straps, with signal wires hidden
save_image -resolution 0.5 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
