# ============================================================================
# eco_final.tcl    ECO repair on extracted wires, final outputs
# ============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

open_stage route $repair_corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef [file join $build_dir route.spef]

set base_cells [base_cell_names]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

remove_fillers
set before [net_snapshot]
set held [hold_base_cells $base_cells]
repair_design
repair_timing -setup
repair_hold $eco_hold_ps -hold_missed_only
detailed_placement
release_cells $held
filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

set unrouted [unroute_changed_nets $before]
puts "eco_final: $unrouted routed nets lost their wires"
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file [file join $report_dir final.congestion.rpt]

detailed_route -output_drc [file join $report_dir final.drc.rpt] \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer

check_legal_placement [file join $report_dir final.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir final.macros.rpt]
check_supplies [file join $report_dir final.supplies.rpt]
save_stage final
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir final.v]
check_routed [file join $report_dir final.drc.rpt] [file join $report_dir final.antenna.rpt]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
report_stage final
report_scan_hold final
