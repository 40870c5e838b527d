# Parasitics of the routed block for the hand-off, extracted as sign-off does

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cut resistances
# The technology LEF has none, so each via layer takes the value of the
# platform's RC set-up, given there in kilohms.
set rc_setup [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_setup] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_setup
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# ASAP7 has one set of extraction rules, so the slow and the fast corner get
# the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
