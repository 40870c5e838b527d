# Die, core and rows of vieques_iommu

# Outline
# The die is twice as wide as it is tall, with the long edge south. The width
# is set at RTL freeze from the placed area after scan, clock tree and repair
# (doc/floorplan.rst derives it). A core margin of 8 rows leaves room for the
# pins and keeps the core on the site grid.
set die_width 360.0
set die_height [expr {$die_width / 2}]
set core_margin 2.16

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(PLACE_SITE)

# Tracks
source $::env(MAKE_TRACKS)
