# LEF abstract of the routed block

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
