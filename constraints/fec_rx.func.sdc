# ============================================================================
# fec_rx.func.sdc    Receiver strip constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name lane0_clk -period 941  [get_ports lane0_clk]
create_clock -name lane1_clk -period 941  [get_ports lane1_clk]
create_clock -name lane2_clk -period 941  [get_ports lane2_clk]
create_clock -name lane3_clk -period 941  [get_ports lane3_clk]
create_clock -name core_clk  -period 941  [get_ports core_clk]
create_clock -name ring_clk  -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The SRAM write port takes the inverted core clock and the read address
# leaves falling-edge registers, so these half-cycle paths also lose up to
# 5% of the period to duty-cycle error: 47 ps on top of the uncertainty.
# No other core path changes edge.
set_clock_uncertainty -setup 77 -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -setup 77 -fall_from core_clk -rise_to core_clk
set_clock_uncertainty -hold  57 -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -hold  57 -fall_from core_clk -rise_to core_clk

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Mode
# ============================================================================

# Functional operation: scan shift off, resets and clock gates under
# functional control
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port drivers and loads
# ============================================================================

# A MAC flop, the next port's ring buffer or a tester pin and a few um of
# wire come to about 2 fF, taken as 4
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# SerDes inputs, lane clocks
# ============================================================================

# The specification's window, against each lane's clock at its pin
set_input_delay -clock lane0_clk -max 380 [get_ports lane0_rx_data*]
set_input_delay -clock lane0_clk -min 60  [get_ports lane0_rx_data*]
set_input_delay -clock lane1_clk -max 380 [get_ports lane1_rx_data*]
set_input_delay -clock lane1_clk -min 60  [get_ports lane1_rx_data*]
set_input_delay -clock lane2_clk -max 380 [get_ports lane2_rx_data*]
set_input_delay -clock lane2_clk -min 60  [get_ports lane2_rx_data*]
set_input_delay -clock lane3_clk -max 380 [get_ports lane3_rx_data*]
set_input_delay -clock lane3_clk -min 60  [get_ports lane3_rx_data*]

# ============================================================================
# MAC outputs, core clock
# ============================================================================

# The specification's budget, from the mean arrival of core_clk at the
# output registers. The MAC's flops need 40 ps of hold.
set core_clock [at_mean_arrival core_clk]

set_output_delay {*}$core_clock -max 425 [get_ports mac_*]
set_output_delay {*}$core_clock -min -40 [get_ports mac_*]

# ============================================================================
# Register ring, ring clock
# ============================================================================

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 2500 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# ============================================================================
# Clock crossings
# ============================================================================

# Core and ring clocks are asynchronous. Every path between them in the top
# ends in a two-stage synchronizer, a reset synchronizer, or a register
# whose data is qualified by a synchronized handshake. Each keeps a bound of
# 941 ps, one core period, so that qualified data settles before its
# qualifier has passed two stages. The lane clocks reach only the lane
# partitions, whose own crossings are closed inside them.

# ring to core: configuration synchronizers and read requests
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: counters held under a handshake, and its acknowledge
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ============================================================================
# Asynchronous and static inputs
# ============================================================================

# The resets are asserted asynchronously into reset synchronizers, those of
# the lanes inside the partitions. The bound lets every synchronizer of a
# reset see it within one period.
set_max_delay 941 -ignore_clock_latency -from [get_ports {lane*_rst_n core_rst_n ring_rst_n}]
# resets: no hold relation to any clock
set_false_path -hold -from [get_ports {lane*_rst_n core_rst_n ring_rst_n}]

# port_id is tied and never changes, so it only needs to settle within one
# period after power-up
set_max_delay 941 -ignore_clock_latency -from [get_ports port_id*]
# port_id: static, no hold relation to any clock
set_false_path -hold -from [get_ports port_id*]

# The partitions' node number and reset pins are reached only from these
# static and reset ports. A nominal arrival on the clock that samples them
# makes those pins clocked endpoints, and the bounds above still set their
# required times.
set_input_delay 0 -clock ring_clk [get_ports port_id*]
set_input_delay 0 -clock lane0_clk [get_ports lane0_rst_n]
set_input_delay 0 -clock lane1_clk [get_ports lane1_rst_n]
set_input_delay 0 -clock lane2_clk [get_ports lane2_rst_n]
set_input_delay 0 -clock lane3_clk [get_ports lane3_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# Chains 12k to 12k + 11 run through lane partition k from its lane flops to
# its ring flops. Chains 48 to 63 run through the top's core flops to its
# ring flops. The chains are idle in functional mode (scan_enable low), so
# their ports are timed on those clocks with a nominal 100 ps outside,
# which keeps the chain ends constrained.
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_chains {}
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
    lappend lane_chains "scan_in\[$bit\]"
  }
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 100 [get_ports $lane_chains]
  set_input_delay {*}$lane_clock -min 0   [get_ports $lane_chains]
}

set top_chains {}
for {set bit 48} {$bit < 64} {incr bit} {
  lappend top_chains "scan_in\[$bit\]"
}
set_input_delay  {*}$core_clock -max 100 [get_ports $top_chains]
set_input_delay  {*}$core_clock -min 0   [get_ports $top_chains]
set_output_delay {*}$ring_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$ring_clock -min 0   [get_ports scan_out*]
