# ============================================================================
# abstract_shift.tcl    Receiver strip timing view of scan shift
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

# The lanes stand in by their own shift views of this corner
dict set block_libs $corner [list $sram_lib [file join $lane_dir $lane_master.shift.$corner.lib]]
open_stage final $corner
set ::clock_tree_built 1

# As for the func views, the slow library's port driver must not enter the
# arcs, so those lines are left out of the constraints read here
set source [open $sdc_shift]
set lines [split [read $source] \n]
close $source
set view_sdc [file join $build_dir abstract_shift.$corner.sdc]
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target

read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_wire_values
read_spef [file join $build_dir final.spef]

write_timing_model -library_name ${design}_shift_$corner [file join $build_dir $design.shift.$corner.lib]
