# ============================================================================
# setup.tcl    Receiver top settings by stage
# ============================================================================

set design fec_rx
source [file join [file dirname [info script]] .. lib setup.tcl]

set lane_master fec_lane
set lane_dir    [file join $build_root $lane_master]
set block_lefs  [list $sram_lef [file join $lane_dir $lane_master.lef]]
set block_libs  [dict create]
foreach corner {slow typical fast} {
  dict set block_libs $corner [list $sram_lib [file join $lane_dir $lane_master.$corner.lib]]
}

# The lanes' node numbers are tied at the top. The timer warns that a model
# cannot show gates switching together behind tied pins, which does not
# apply to static pins, and the warning would stop the constraint reader.
suppress_message STA 3793

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set pin_layer_ns       M5
set pin_layer_ew       M4
set tap_distance       25
set lane_instances     {u_lane0 u_lane1 u_lane2 u_lane3}

# SRAMs stand in one row at the foot of the band, one a slice, with their
# pins towards the decoder: mirrored (MY) west of it, upright (R0) east of it
set sram_slice_pattern {slice\D*(\d+)}
set sram_count         13
set decoder_width      32.4
set sram_halo          1.08
set sram_orientations  {R0 MY}
set output_rows        8
set mac_port_buffer    HB4xp67_ASAP7_75t_L
set macro_orientations [dict create $sram_master $sram_orientations $lane_master R0]

# Pin sides, first match wins. Lane chains 0 to 47 enter under their lanes,
# the top's own chains at the ends of the band.
set pin_sides {
  {^lane\d_}                                        south
  {^scan_(in|out)\[([0-9]|[1-3][0-9]|4[0-7])\]$}    south
  {^scan_(in|out)\[(4[89]|5[0-5])\]$}               west
  {^scan_(in|out)\[(5[6-9]|6[0-3])\]$}              east
  {^(mac_|core_clk$|core_rst_n$)}                   north
  {^ring_(clk|rst_n|in_)}                           west
  {^(port_id\[|scan_enable$|test_mode$)}            west
  {^ring_out_}                                      east
}
set ordered_buses      {mac_spec_data mac_chk_data lane0_rx_data lane1_rx_data lane2_rx_data lane3_rx_data}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.3
set sram_strap_pitch   2.16
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.4
set m6_strap_offset    0.513
# The offset puts an M7 pair over both end SRAMs. At 2.0 um the east one
# had none, its current ran along M6 to the next pair, and its static drop
# reached 2.9% against the top's 2%. A pitch of 5.4 um cured that too, but
# took enough M7 tracks to cost 68 ps of setup and the clock slew limit.
set m7_strap_width     0.544
set m7_strap_spacing   0.16
set m7_strap_pitch     10.8
set m7_strap_offset    5.4

# The kit's spacing rule for V6 wants 45 nm between cuts, wider than the
# default via array leaves
set m6_m7_cut_pitch    {0.08 0.08}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set min_routing_layer  M1
set max_routing_layer  M7
set min_signal_layer   M2
set min_clock_layer    M4
set place_density      0.60
set routing_adjustment 0.25
set max_chain_length   400
set chain_count        16
set lane_chain_count   12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_max_skew_ps    60
set sram_inverter      INVx3_ASAP7_75t_L
set sram_read_buffer   BUFx8_ASAP7_75t_L
# Hold aims. The final stage routes every signal net again after its
# repair (see final.tcl), which moves hold from the extraction that it
# repaired against: release 1.0 aimed at 6 ps and signed off at +3.2 ps, a
# loss of 2.8 ps, and one hop had lost 4.9 ps to such a reroute. The
# repair before that reroute therefore aims at 10 ps for a margin of 5 ps
# at sign-off. With the scan hops ordered on the tree, an aim of 10 ps at
# the tree took 280 hold cells, so the tree and the global routes aim high
# too.
set hold_margin_ps     10
set route_hold_ps      6
set eco_hold_ps        10
