# ============================================================================
# final.tcl    Lane partition ECO on extracted wires, final outputs
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage route $repair_corners
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef [file join $build_dir route.spef]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Fillers leave the rows while cells move, and unchanged cells stay locked
# so that only new and resized ones are legalized
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup
repair_hold $eco_hold_ps -hold_missed_only
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc [file join $report_dir final.drc.rpt] \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer

check_legal_placement [file join $report_dir final.placement.rpt]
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
