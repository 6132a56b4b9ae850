# ============================================================================
# floorplan.tcl    Receiver strip outline, macros, regions and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_views slow
read_verilog $netlist
link_design $design
read_constraints $sdc_func
run_hook

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is drawn around the placed lanes. Their row and channels set the
# width, the 5:1 aspect sets the height, and the band takes what is left
# above the lane row.
set lane        [[ord::get_db] findMaster $lane_master]
set lane_width  [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set die_width   [expr {2 * $strip_core_margin + 2 * $strip_end_channel
                       + $lane_count * $lane_width + ($lane_count - 1) * $strip_channel}]
set die_width   [snap_up $die_width $site_width]
set lane_y      [expr {$strip_core_margin + $strip_south_height + $strip_lane_gap}]
set band_y      [expr {$lane_y + $lane_height + $strip_lane_gap}]
set band_height [expr {round(($die_width / $strip_aspect - $strip_core_margin - $band_y) / $row_height) * $row_height}]
set die_height  [expr {$band_y + $band_height + $strip_core_margin}]

set sram        [[ord::get_db] findMaster $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
if {$band_height < $sram_height + 2 * $sram_halo + $output_rows * $row_height} {
  error "band of $band_height um cannot hold the SRAM row and the output rows"
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $strip_core_margin $strip_core_margin \
                   [expr {$die_width - $strip_core_margin}] [expr {$die_height - $strip_core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set core_box [$block getCoreArea]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $scan_swap

# ----------------------------------------------------------------------------
# Lane partitions
# ----------------------------------------------------------------------------

# Lane 0 westmost. Origins sit on the M4 and M5 track pitch, so that every
# partition pin lies on a track of the top.
set index 0
foreach name $lane_instances {
  set x [expr {$strip_core_margin + $strip_end_channel + $index * ($lane_width + $strip_channel)}]
  set x [snap_near $x 0.048]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Beat bits spread evenly over the band on each side of the decoder, so each
# slice owns the stretch of band under its output pins
set centre       [expr {$die_width / 2}]
set west_edge    $strip_core_margin
set west_end     [expr {$centre - $decoder_width / 2}]
set east_start   [expr {$centre + $decoder_width / 2}]
set east_edge    [expr {$die_width - $strip_core_margin}]
set decoder_bit  [expr {$decoder_slice * $slice_bits}]
set west_pitch   [expr {($west_end - $west_edge) / $decoder_bit}]
set east_pitch   [expr {($east_edge - $east_start) / ($beat_bits - $decoder_bit)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp $sram_slice_pattern [$inst getName] -> slice]} {
      error "no slice number in SRAM [$inst getName]"
    }
    lappend srams [list $slice [$inst getName]]
  }
}
if {[llength $srams] != $sram_count} {
  error "[llength $srams] SRAMs found, $sram_count planned"
}

# The pin edge faces the slice logic and the decoder beyond it, so each
# macro stands at the outer end of its stretch, with its pin column on an
# M5 track
set sram_y [snap_up [expr {$band_y + $sram_halo}] 0.048]
foreach pair [lsort -integer -index 0 $srams] {
  lassign $pair slice name
  set first [expr {$slice * $slice_bits}]
  set last  [expr {min($first + $slice_bits, $beat_bits)}]
  if {$slice < $decoder_slice} {
    set orient MY
    set pin_offset [expr {$sram_width - 0.012}]
    set x [expr {$west_edge + $first * $west_pitch + $sram_halo}]
  } else {
    set orient R0
    set pin_offset 0.012
    set x [expr {$east_start + ($last - $decoder_bit) * $east_pitch - $sram_halo - $sram_width}]
  }
  set x [expr {[snap_near [expr {$x + $pin_offset}] 0.048 0.012] - $pin_offset}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Output registers
# ----------------------------------------------------------------------------

# Registers that drive the MAC ports are kept in the rows above the SRAMs,
# under their pins
set rows_y [expr {$strip_core_margin
                   + [snap_up [expr {$sram_y + $sram_height + $sram_halo - $strip_core_margin}] $row_height]}]
set region [odb::dbRegion_create $block mac_outputs]
odb::dbBox_create $region \
  [expr {round($west_edge * $dbu)}] [expr {round($rows_y * $dbu)}] \
  [expr {round($east_edge * $dbu)}] [expr {round(($die_height - $strip_core_margin) * $dbu)}]
set group [odb::dbGroup_create $region mac_outputs]

set registers 0
foreach port [port_names mac_*] {
  set register [driving_register [[$block findBTerm $port] getNet]]
  if {$register eq "NULL"} {
    error "MAC port $port is not driven by a register"
  }
  $group addInst $register
  incr registers
}
puts "MAC output registers in region: $registers"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# MAC bits go north in order, speculative and checked bit i side by side,
# with the stream controls and the core clock and reset over the decoder
set west_bits {}
set east_bits {}
for {set bit 0} {$bit < $beat_bits} {incr bit} {
  set pair [list mac_spec_data\[$bit\] mac_chk_data\[$bit\]]
  if {$bit < $decoder_bit} {
    lappend west_bits {*}$pair
  } else {
    lappend east_bits {*}$pair
  }
}
set centre_pins {mac_spec_valid mac_spec_last core_clk core_rst_n
                 mac_chk_valid mac_chk_last mac_chk_corrected mac_chk_uncorrectable}
spread_pins $west_bits north $pin_layer_ns $west_edge $west_end
spread_pins $centre_pins north $pin_layer_ns $west_end $east_start
spread_pins $east_bits north $pin_layer_ns $east_start $east_edge

# Every port wired to a pin on a lane's south edge stands right under that
# pin
set south 0
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $lane_instances [$inst getName]] >= 0
        && [[$iterm getBBox] yMin] == [[$inst getBBox] yMin]} {
      set x [microns [[$iterm getBBox] xCenter]]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_ns \
        -location [list $x [microns [[$block getDieArea] yMin]]] -force_to_die_boundary
      incr south
      break
    }
  }
}
puts "ports under lane pins: $south"

# The ring enters at the west end of the band and leaves at the east end.
# Each ring_in bit stands at the same height as its ring_out bit, so that
# strips placed side by side meet pin to pin. The static inputs and the
# top's own scan chains share the rest of each end.
set top_scan_in  [lrange [bus_bits scan_in] [expr {$lane_count * $lane_chain_count}] end]
set top_scan_out [lrange [bus_bits scan_out] [expr {$lane_count * $lane_chain_count}] end]
set half [expr {[llength $top_scan_in] / 2}]
set ring_in  [concat ring_in_valid [bus_bits ring_in_data]]
set ring_out [concat ring_out_valid [bus_bits ring_out_data]]
set west [concat ring_clk ring_rst_n [bus_bits port_id] scan_enable test_mode \
  [lrange $top_scan_in 0 [expr {$half - 1}]] [lrange $top_scan_out 0 [expr {$half - 1}]]]
set east [concat [lrange $top_scan_in $half end] [lrange $top_scan_out $half end]]
set ring_top [expr {$band_y + $band_height * [llength $ring_in] / ([llength $ring_in] + [llength $west])}]
spread_pins $ring_in west $pin_layer_ew $band_y $ring_top
spread_pins $ring_out east $pin_layer_ew $band_y $ring_top
spread_pins $west west $pin_layer_ew $ring_top [expr {$band_y + $band_height}]
spread_pins $east east $pin_layer_ew $ring_top [expr {$band_y + $band_height}]

check_pins [file join $report_dir floorplan.pins.rpt]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stay over the whole core and are cut at each lane and SRAM. The
# vertical halo is the lane gap, so rows run on in the channels beside the
# lanes, where hard blockages keep cells out.
cut_rows -endcap_master $tap_master -halo_width_x $sram_halo -halo_width_y $strip_lane_gap

set channel_low  [expr {round(($strip_core_margin + $strip_south_height) * $dbu)}]
set channel_high [expr {round($band_y * $dbu)}]
set channel_west [$core_box xMin]
set channels 0
foreach name [concat $lane_instances [list {}]] {
  if {$name eq ""} {
    set channel_east [$core_box xMax]
  } else {
    set channel_east [[[$block findInst $name] getBBox] xMin]
  }
  odb::dbBlockage_create $block $channel_west $channel_low $channel_east $channel_high
  incr channels
  if {$name ne ""} {
    set channel_west [[[$block findInst $name] getBBox] xMax]
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $strip_lane_gap

# Taps and end caps that fell in a channel go again, since no cell there
# needs a well tie
set channel_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
    odb::dbInst_destroy $inst
    incr channel_taps
  }
}
puts "channel blockages $channels, taps taken out of channels $channel_taps"

set file [open [file join $report_dir floorplan.rpt] w]
foreach {key value} [list \
    lane_um         [format "%.3f x %.3f" $lane_width $lane_height] \
    die_um          [format "%.3f x %.3f" $die_width $die_height] \
    aspect          [format %.3f [expr {$die_width / $die_height}]] \
    band_um         [format %.3f $band_height] \
    west_pitch_um   [format %.4f $west_pitch] \
    east_pitch_um   [format %.4f $east_pitch] \
    mac_registers   $registers] {
  puts $file [format "%-16s %s" $key $value]
  puts [format "%-16s %s" $key $value]
}
close $file

save_stage floorplan
