# ============================================================================
# eco.tcl    Receiver strip timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage route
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
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc [file join $report_dir eco.drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $filler_cells
global_connect

check_legal_placement [file join $report_dir eco.placement.rpt]
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir eco.macros.rpt]
check_supplies [file join $report_dir eco.supplies.rpt]
save_stage eco
write_verilog -remove_cells [list $tap_master] [file join $build_dir eco.v]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir eco.spef]
read_spef [file join $build_dir eco.spef]
report_stage eco
