# Die, core and rows of vieques_iommu

# Outline
# The die is twice as wide as it is tall, with the long edge south, and a core
# margin of 8 rows leaves room for the pins. DIE_AREA and CORE_AREA in the
# layout settings hold the outline set at RTL freeze; the floorplan is made
# again here so that the rows start on the site grid of the core.
lassign $::env(DIE_AREA) die_left die_bottom die_width die_height
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
if {abs($die_width - 2 * $die_height) > 0.01} {
  error "the die is not 2:1: $die_width x $die_height"
}

initialize_floorplan \
  -die_area [list $die_left $die_bottom $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)

# Tracks
source $::env(MAKE_TRACKS)
