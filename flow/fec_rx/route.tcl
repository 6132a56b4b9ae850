# ============================================================================
# route.tcl    Receiver strip global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage cts
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $report_dir route.congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -congestion_report_file [file join $report_dir route.congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc [file join $report_dir route.drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $filler_cells
global_connect

check_legal_placement [file join $report_dir route.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir route.macros.rpt]
check_supplies [file join $report_dir route.supplies.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage route
write_verilog -remove_cells [list $tap_master] [file join $build_dir route.v]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir route.spef]
read_spef [file join $build_dir route.spef]
report_stage route
