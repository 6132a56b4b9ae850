# ============================================================================
# route.tcl    Receiver strip global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage cts $repair_corners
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

# Routed wires are longer than the placement's estimate, and the scan enable
# tree across the band broke the SE pins' slew limit by 25 ps
repair_design
repair_timing -setup
repair_hold $route_hold_ps -hold_missed_only
detailed_placement
global_route -congestion_report_file [file join $report_dir route.congestion.rpt]

# ----------------------------------------------------------------------------
# Fill and antennas
# ----------------------------------------------------------------------------

# Fillers go in ahead of detailed routing, so the router sees their shapes
filler_placement $filler_cells
global_connect

# The kit has neither antenna rules nor a diode cell, so a check stands in
# for the repair, here and again on the routed wires
check_antennas -report_file [file join $report_dir route.antenna_global.rpt]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# M1 carries the rails and the cell pins alone. Signal wires on M1 left
# corner-spacing knots beside dense pins that the router could not open.
detailed_route -output_drc [file join $report_dir route.drc.rpt] \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer

check_legal_placement [file join $report_dir route.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir route.macros.rpt]
check_supplies [file join $report_dir route.supplies.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches, and ahead of the routing check, so that a failed route
# can be looked at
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
