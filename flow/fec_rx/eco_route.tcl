# ============================================================================
# eco_route.tcl    ECO repair on global routes and detailed routing
# ============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

open_stage edit $repair_corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_routing_layer $routing_adjustment

set base_cells [base_cell_names]
set before [net_snapshot]

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file [file join $report_dir route.congestion.rpt]
estimate_parasitics -global_routing
report_stage route_global

# Hold is repaired in the final stage, on extracted wires, and is out of
# this session's view. On global-route estimates the 1.0 paths showed 79
# hold misses that their extracted wires do not have, and setup repair,
# which ends with a hold pass, took 243 buffers for them.
set_false_path -hold -from [all_clocks]
set_false_path -hold -from [all_inputs]
set held [hold_base_cells $base_cells]
repair_design
repair_timing -setup
detailed_placement
release_cells $held

# ----------------------------------------------------------------------------
# Fill and detailed routing
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
set unrouted [unroute_changed_nets $before]
puts "eco_route: $unrouted more routed nets lost their wires"
global_route -congestion_report_file [file join $report_dir route.congestion.rpt]
check_antennas -report_file [file join $report_dir route.antenna_global.rpt]

# Wires of unchanged nets stay, and only nets without wires are routed
detailed_route -output_drc [file join $report_dir route.drc.rpt] \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer

check_legal_placement [file join $report_dir route.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir route.macros.rpt]
check_supplies [file join $report_dir route.supplies.rpt]
save_stage route
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir route.v]
check_routed [file join $report_dir route.drc.rpt] [file join $report_dir route.antenna.rpt]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir route.spef]
read_spef [file join $build_dir route.spef]
report_stage route
report_scan_hold route
