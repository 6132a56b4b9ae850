# ============================================================================
# make_bad_floorplan.tcl    Damaged copy of a placed level for the check
# ============================================================================

set design $::env(CHECK_LEVEL)
source [file join [file dirname [info script]] .. flow $design setup.tcl]

read_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

# At the strip: a buffer moved into the first channel, another under lane 0,
# the first channel's blockage removed and one ring pin moved off its twin
if {$design eq "fec_rx"} {
  set lane [[$block findInst [lindex $lane_instances 0]] getBBox]
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $moved < 2} {
      if {$moved == 0} {
        $inst setLocation [expr {[$lane xMin] - 2000}] [expr {[$lane yMin] + 5400}]
      } else {
        $inst setLocation [expr {[$lane xMin] + 10800}] [expr {[$lane yMin] + 5400}]
      }
      incr moved
    }
  }
  odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

  # ring_out_valid one track off its ring_in twin
  set y [microns [[[$block findBTerm ring_out_valid] getBBox] yMin]]
  place_pin -pin_name ring_out_valid -layer $pin_layer_ew -location [list [microns [$die xMax]] [expr {$y + 0.288}]] -force_to_die_boundary
} else {
  # SerDes bit 0 on the north edge
  set port "rx_data\[0\]"
  set x [microns [[[$block findBTerm $port] getBBox] xMin]]
  place_pin -pin_name $port -layer $pin_layer_ns -location [list $x [microns [$die yMax]]] -force_to_die_boundary

  # A ring output on M6, above the partition's routing layers
  set port ring_out_valid
  set y [microns [[[$block findBTerm $port] getBBox] yMin]]
  place_pin -pin_name $port -layer M6 -location [list [microns [$die xMax]] $y] -force_to_die_boundary

  # The upper third of the rows removed, so the cells crowd what is left
  set cut [expr {[$die yMin] + 2 * [$die dy] / 3}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] > $cut} {
      odb::dbRow_destroy $row
    }
  }

  # The outline stretched north by half, off the strip's aspect
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 2}]]

  # One flop dropped from its chain
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
      break
    }
  }
}

write_def $::env(BAD_DEF)
