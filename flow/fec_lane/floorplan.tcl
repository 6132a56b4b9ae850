# ============================================================================
# floorplan.tcl    Lane partition outline, scan flops, taps and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views slow
read_verilog $netlist
link_design $design
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the scan netlist at the target utilization. Its shape makes
# four lanes, their channels and the top's strip and band a 5:1 die:
#   n (w + 2 mx) + E = r (h + 2 my + F)  with  w h = A
# so that r h^2 + k h - n A = 0 with k = r (2 my + F) - 2 n mx - E. The
# height is rounded up to whole rows and the width then taken from the
# aspect, which moves the utilization by less than a point.
lassign [scan_cell_area] cell_area flop_count
set core_target  [expr {$cell_area / $target_utilization}]
set fixed_width  [expr {2 * $strip_core_margin + 2 * $strip_end_channel + ($lane_count - 1) * $strip_channel}]
set fixed_height [expr {2 * $strip_core_margin + $strip_south_height + 2 * $strip_lane_gap + $strip_band_height}]
set k [expr {$strip_aspect * (2 * $core_margin_y + $fixed_height) - 2 * $lane_count * $core_margin_x - $fixed_width}]
set core_height  [expr {(-$k + sqrt($k * $k + 4 * $strip_aspect * $lane_count * $core_target)) / (2 * $strip_aspect)}]
set core_height  [snap_up $core_height $row_height]
set core_width   [expr {($strip_aspect * ($core_height + 2 * $core_margin_y + $fixed_height) - $fixed_width)
                        / $lane_count - 2 * $core_margin_x}]
set core_width   [snap_near $core_width $site_width]
set die_width    [expr {$core_width + 2 * $core_margin_x}]
set die_height   [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set file [open [file join $report_dir floorplan.rpt] w]
foreach {key value} [list \
    scan_flops            $flop_count \
    scan_cell_area_um2    [format %.1f $cell_area] \
    target_utilization    $target_utilization \
    core_target_um2       [format %.1f $core_target] \
    core_um               [format "%.3f x %.3f" $core_width $core_height] \
    die_um                [format "%.3f x %.3f" $die_width $die_height] \
    utilization           [format %.4f [expr {$cell_area / ($core_width * $core_height)}]]] {
  puts $file [format "%-22s %s" $key $value]
  puts [format "%-22s %s" $key $value]
}
close $file

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $scan_swap

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# SerDes bits go south in stream order, with the lane clock and reset at
# the centre where the lane tree starts. Scan chains enter west and leave
# east.
set half [expr {[llength [bus_bits rx_data]] / 2}]
set south [concat \
  [bus_bits scan_in] \
  [lrange [bus_bits rx_data] 0 [expr {$half - 1}]] \
  lane_rst_n lane_clk \
  [lrange [bus_bits rx_data] $half end] \
  [bus_bits scan_out]]
spread_pins $south south $pin_layer_ns 0 $die_width

# Core pins go north in the order of the top's slices. Lane k symbol m lands
# in beat bits 40m + 10k upward, 64 bits a slice. Pins to the decoder and
# the static inputs sit where the decoder is, west of its slice.
set decoder_bit [expr {$decoder_slice * $slice_bits - 0.5}]
set keyed {}
foreach port [bus_bits core_data] {
  set bit [bit_index $port]
  lappend keyed [list $port [expr {40 * ($bit / 10) + $bit % 10}]]
}
foreach port [port_names core_*] {
  if {![regexp {^core_data\[} $port]} {
    lappend keyed [list $port $decoder_bit]
  }
}
foreach port [concat [port_names node_id*] scan_enable test_mode] {
  lappend keyed [list $port $decoder_bit]
}
set north {}
foreach pair [lsort -real -index 1 $keyed] {
  lappend north [lindex $pair 0]
}
spread_pins $north north $pin_layer_ns 0 $die_width

# The ring enters west with its clock and reset, and leaves east
spread_pins [concat ring_clk ring_srst ring_in_valid [bus_bits ring_in_data]] west $pin_layer_ew 0 $die_height
spread_pins [concat ring_out_valid [bus_bits ring_out_data]] east $pin_layer_ew 0 $die_height

check_pins [file join $report_dir floorplan.pins.rpt]

save_stage floorplan
