# ============================================================================
# cts.tcl    Receiver strip clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place
read_constraints $sdc_func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A lane clock port feeds one partition pin, where the tree builder adds
# nothing, so it gets a port buffer in the south strip
set block [ord::get_db_block]
foreach instance $lane_instances {
  set net [[[$block findInst $instance] findITerm lane_clk] getNet]
  if {[llength [$net getBTerms]] == 1} {
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name ${instance}_clock
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew_ps

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again behind the tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_legal_placement [file join $report_dir cts.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir cts.macros.rpt]
check_supplies [file join $report_dir cts.supplies.rpt]
estimate_parasitics -placement
report_stage cts
report_clock_skew > [file join $report_dir cts.skew.rpt]

save_stage cts
