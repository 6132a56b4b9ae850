# ============================================================================
# place.tcl    Receiver strip placement, scan chains and stage checks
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

source $scan_stitch
check_constraints [file join $report_dir place.check_setup.rpt]

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# The MAC needs 40 ps of hold at its flops, so each MAC output is driven
# through a delay cell rather than a plain buffer, kept from repair
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $mac_port_buffer]
foreach port [port_names mac_*] {
  set buffer [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[[$buffer getInst] getMaster] getName]]} {
    error "MAC port $port has no port buffer"
  }
  [$buffer getInst] swapMaster $delay_master
  set_dont_touch [get_cells [[$buffer getInst] getName]]
}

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
check_macros [expr {$sram_count + $lane_count}] $macro_orientations \
  [file join $report_dir place.macros.rpt]
check_supplies [file join $report_dir place.supplies.rpt]
estimate_parasitics -placement
report_stage place

save_stage place
write_verilog -remove_cells [list $tap_master] [file join $build_dir place.v]
