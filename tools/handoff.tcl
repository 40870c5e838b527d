# Timing model of the routed block in one mode at one corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Inputs of a gate that carry one signal are timed one at a time, as OpenSTA
# and sign-off time them. Taken as switching together, they made flt_ready's
# hold arc 11 ps longer at the slow corner than sign-off's timing of the
# block.
set_joint_inputs 0

# Clock ports
# The model takes each clock at its port with no source latency. Every setup,
# hold and clock-to-output arc counts from the clock port and so holds the
# insertion delay of the tree, which min_clock_tree_path and
# max_clock_tree_path give as well. The top must not add it again.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW) $::env(MODEL)
