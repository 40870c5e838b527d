# Before global routing of vieques_iommu

source [file join [file dirname [info script]] hold_sram.tcl]

# Hold repair of this stage
# The stage bars the cells of DONT_USE_CELLS again after this hook, so the
# delay cells come off that list for this stage alone. A delay cell adds as
# much hold as three or four of the smallest buffers.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) {*xp*_ASAP7*}]
lappend ::env(DONT_USE_CELLS) A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  HAxp*_ASAP7*
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]

# The repair pads only the ends that miss hold. Padding the ends that meet it
# narrowly took about 2,900 cells for 23 ends here (run record r7).
rename repair_timing_helper stage_repair_timing_helper
proc repair_timing_helper {args} {
  stage_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
}
