# ============================================================================
# cts.tcl    Receiver strip clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage place $repair_corners
read_constraints $sdc_func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lane clock ports
# ----------------------------------------------------------------------------

# A lane clock port feeds one partition pin, where the tree builder adds
# nothing, so it gets a port buffer in the south strip
foreach instance $lane_instances {
  set net [[[$block findInst $instance] findITerm lane_clk] getNet]
  if {[llength [$net getBTerms]] == 1} {
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name ${instance}_clock
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the slice registers. Their pins are taken off the core clock
# here and hung on the register tree once it is built. The write clock
# inverter that synthesis shared between all 13 macros goes with them.
set srams {}
set write_inverters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend srams $inst
  set write_net [[$inst findITerm wclk] getNet]
  set driver [[$write_net getFirstOutput] getInst]
  if {![string match INV* [[$driver getMaster] getName]]} {
    error "[$inst getName]/wclk is driven by [[$driver getMaster] getName], not an inverter"
  }
  if {[lsearch -exact $write_inverters $driver] < 0} {
    lappend write_inverters $driver
  }
  [$inst findITerm rclk] disconnect
  [$inst findITerm wclk] disconnect
}
foreach inverter $write_inverters {
  set output [[$inverter findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1} {
    error "write clock inverter [$inverter getName] drives more than the SRAMs"
  }
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $output
}
puts "SRAM clock pins taken off the tree: [llength $srams] macros, [llength $write_inverters] shared inverters removed"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The lanes' timing models give their internal core and ring latencies,
# which the tree builder takes as insertion delay at the partition pins
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew_ps

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM takes its read clock from a buffer and its write clock from an
# inverter, both of its own beside its pins, on the leaf net of the nearest
# rising-edge slice register. The read clock pin alone loads 25 fF, which
# took a leaf to 78 ps of slew at TT when it hung on the leaf directly.
set inverter_master [[ord::get_db] findMaster $sram_inverter]
set buffer_master   [[ord::get_db] findMaster $sram_read_buffer]
foreach sram $srams {
  set pin_box [[$sram findITerm rclk] getBBox]
  set best {}
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[lindex [clock_source $clock_net] 0] ne "core_clk"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_net
    }
  }
  if {$best eq ""} {
    error "no core clock leaf near [$sram getName]"
  }
  set name [string map {. _} [$sram getName]]
  set outside [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set offset [expr {$outside * round(2 * $sram_halo * [$block getDbUnitsPerMicron])}]

  set buffer [odb::dbInst_create $block $buffer_master ${name}_read_buffer]
  set read_net [odb::dbNet_create $block ${name}_read_clock]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $read_net
  [$sram findITerm rclk] connect $read_net
  set pin_box [[$sram findITerm rclk] getBBox]
  $buffer setLocation [expr {[$pin_box xCenter] + $offset}] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED

  set inverter [odb::dbInst_create $block $inverter_master ${name}_write_inverter]
  set write_net [odb::dbNet_create $block ${name}_write_clock]
  [$inverter findITerm A] connect $best
  [$inverter findITerm Y] connect $write_net
  [$sram findITerm wclk] connect $write_net
  set pin_box [[$sram findITerm wclk] getBBox]
  $inverter setLocation [expr {[$pin_box xCenter] + $offset}] [$pin_box yCenter]
  $inverter setPlacementStatus PLACED
}
detailed_placement
global_connect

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
check_macros [expr {$sram_count + $lane_count}] $macro_orientations [file join $report_dir cts.macros.rpt]
check_supplies [file join $report_dir cts.supplies.rpt]
estimate_parasitics -placement
report_stage cts
report_scan_hold cts
report_clock_skew > [file join $report_dir cts.skew.rpt]
report_clock_latencies [file join $report_dir cts.latency.rpt]

save_stage cts
