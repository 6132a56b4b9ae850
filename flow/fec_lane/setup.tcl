# ============================================================================
# setup.tcl    Lane partition settings by stage
# ============================================================================

set design fec_lane
source [file join [file dirname [info script]] .. lib setup.tcl]

set block_lefs {}
set block_libs [dict create slow {} typical {} fast {}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization 0.58
set utilization_margin 0.04
set core_margin_x      1.08
set core_margin_y      1.08
set pin_layer_ns       M5
set pin_layer_ew       M4
set tap_distance       25

# Pin sides, first match wins, and buses laid west to east in bit order
set pin_sides {
  {^(rx_data|scan_in|scan_out)\[}   south
  {^lane_(clk|rst_n)$}               south
  {^(core_|node_id\[)}              north
  {^(scan_enable|test_mode)$}        north
  {^ring_(clk|srst|in_)}             west
  {^ring_out_}                       east
}
set ordered_buses      {rx_data}
set macro_orientations {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set strap_offset       0.3

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set min_routing_layer  M1
set max_routing_layer  M5
set min_signal_layer   M2
set min_clock_layer    M4
set place_density      0.65
set routing_adjustment 0.25
set max_chain_length   400
set chain_count        12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_max_skew_ps    40
# Hold aims. Release 1.0 repaired to 2 ps on the extracted wires and signed
# off at +1.4 ps, a loss of 0.6 ps, and two extractions of the same layout
# differed by up to 1.6 ps, so the repair on extracted wires aims at 8 ps
# for a margin of 5 ps at sign-off. With the scan hops ordered on the tree,
# an aim of 9 ps at the tree took 782 hold cells where an aim of zero on the
# stitched order had taken 1,198, so the tree and the global routes aim high
# too and leave little for the extracted wires.
set hold_margin_ps     9
set route_hold_ps      5
set eco_hold_ps        8
