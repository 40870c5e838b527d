# Power grid of vieques_iommu
#
# M1 and M2 carry the rails, M5 and M6 the straps and M7 the top straps.
# The chip has no layer above M7, so it joins the supplies only at the
# block's edges: the straps run on to the die's edges, and their ends are
# the block's supply pins (supply_pins.tcl). Signals share M5 to M7, so the
# grid takes a fifth of the M5 tracks, a twelfth of those of M6 and a sixth
# of those of M7 (doc/floorplan.rst works the figures out).

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# VDD and VSS straps of a layer alternate at half their pitch.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 2.7 -spacing 1.23 -offset 0.6
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.4
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch 8.1 -spacing 3.506 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the kit's rules want 45 nm, so the
# cut pitch is set.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The macros' supply pins are M4 bars across their whole width. M5 straps
# cross them at 4.32 um and join the M6 straps that pass over the macro.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -pitch 4.32 -spacing 2.04 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
