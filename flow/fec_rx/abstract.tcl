# ============================================================================
# abstract.tcl    Receiver strip abstract and timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
open_stage final $corner
set ::clock_tree_built 1

# The view's arcs must not carry the slow library's port driver, so those
# lines are left out of the constraints read here
set source [open $sdc_func]
set lines [split [read $source] \n]
close $source
set view_sdc [file join $build_dir abstract.$corner.sdc]
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target

read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_wire_values
read_spef [file join $build_dir final.spef]

# The lanes stand in by their own views of this corner, so paths from the
# strip's ports through a lane end at the lane's registers
write_timing_model -library_name ${design}_$corner [file join $build_dir $design.$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
