# ============================================================================
# cts.tcl    Lane partition clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place $repair_corners
read_constraints $sdc_func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SerDes inputs are timed against the lane clock pin, so the lane tree
# is kept shallow and its skew bounded
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew_ps

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again behind the tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan order on the tree
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed. Their hops
# are ordered again here, by clock leaf and arrival, so that few of them
# capture on a later clock than they launch on (see reorder.tcl).
estimate_parasitics -placement
report_scan_hold tree
source $scan_reorder
estimate_parasitics -placement
report_scan_hold reordered

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin_ps -hold_missed_only
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_legal_placement [file join $report_dir cts.placement.rpt]
check_supplies [file join $report_dir cts.supplies.rpt]
estimate_parasitics -placement
report_stage cts
report_scan_hold cts
report_clock_skew > [file join $report_dir cts.skew.rpt]
report_clock_latencies [file join $report_dir cts.latency.rpt]

save_stage cts
