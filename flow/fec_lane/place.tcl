# ============================================================================
# place.tcl    Lane partition placement, scan chains and stage checks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
read_constraints $sdc_func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains are stitched by location, so their order follows this placement
source $scan_stitch
check_constraints [file join $report_dir place.check_setup.rpt]

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_legal_placement [file join $report_dir place.placement.rpt]
check_macros 0 {} [file join $report_dir place.macros.rpt]
check_supplies [file join $report_dir place.supplies.rpt]
estimate_parasitics -placement
report_stage place

save_stage place
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]
