# ============================================================================
# final.tcl    Receiver strip ECO on extracted wires, final outputs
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
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup
repair_hold $eco_hold_ps -hold_missed_only
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Routing only the changed nets left dozens of MAC pins walled in on M5,
# even for 23 new hold cells. Every signal net is routed again from a fresh
# global route instead, as in the route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
