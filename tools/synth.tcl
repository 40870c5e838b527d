# Synthesis of vieques_iommu and its one-lane derivative with gatesyn, at the slow corner
# Run from the project root: gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR [RTL_DIR [TOP]]

lassign $argv platform out rtl top
if {$rtl eq ""} {
  set rtl rtl
}
if {$top eq ""} {
  set top vieques_iommu
}
file mkdir $out
set lib $platform/lib/NLDM
set_thread_count 6

# Libraries
# LVT comes first and sets the units (ps, fF). RVT is read only for the cells
# that the RTL instantiates (ICGx1) and for the ports' driving cell.
foreach vt {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib/$macro.lib
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach cells {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# Every register must map to DFFHQNx1, whose scan twin SDFHx1 replaces it
# after the floorplan. The RVT cells stay where the RTL puts them.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DFFASRHQNx1_*
  DHL* DLL* SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers
# Registers keep their names and polarity so that the register-level checks
# against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set modules [lsearch -all -inline -not -exact [lsort [glob $rtl/*.sv]] $rtl/vq_pkg.sv]
read_rtl -top $top $rtl/vq_pkg.sv $modules
read_sdc -read_dir /opt/signoff constraints/vieques_iommu_func.sdc

# Clock gates
# Every gate that the RTL instantiates stays, also one whose enable turns out
# constant, because the clock tree and the scan enable are planned around it.
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R} *]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
