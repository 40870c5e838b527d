# Constraints of one mode with every figure in place, for the hand-off

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Both corners at once
# The port budgets count from a register chosen against the mean clock
# arrival, and with both corners loaded it is the one nearest the mean at
# either corner.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(SDC_FILE)

write_sdc -no_timestamp -digits 4 $::env(OUT)
