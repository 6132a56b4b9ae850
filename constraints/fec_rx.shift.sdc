# ============================================================================
# fec_rx.shift.sdc    Receiver strip constraints, scan shift
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester drives every clock pin from one 100 MHz clock, so the six
# clocks are timed against each other
create_clock -name lane0_clk -period 10000 [get_ports lane0_clk]
create_clock -name lane1_clk -period 10000 [get_ports lane1_clk]
create_clock -name lane2_clk -period 10000 [get_ports lane2_clk]
create_clock -name lane3_clk -period 10000 [get_ports lane3_clk]
create_clock -name core_clk  -period 10000 [get_ports core_clk]
create_clock -name ring_clk  -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The half-cycle paths at the SRAM ports lose up to 5% of the tester period
# to duty-cycle error: 500 ps on top of the uncertainty
set_clock_uncertainty -setup 530 -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -setup 530 -fall_from core_clk -rise_to core_clk
set_clock_uncertainty -hold  510 -rise_from core_clk -fall_to core_clk
set_clock_uncertainty -hold  510 -fall_from core_clk -rise_to core_clk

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

# Shift: every scan flop takes its scan input, and the tester holds the
# resets and opens the clock gates
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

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

# Functional ports keep their functional budgets, which are not shares of
# the period, so that their hold is checked on the same trees. The SerDes
# window counts from each lane's mean clock arrival here, as the other
# ports do, because the pin window binds in functional mode alone.
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 380 [get_ports lane${lane}_rx_data*]
  set_input_delay {*}$lane_clock -min 60  [get_ports lane${lane}_rx_data*]
}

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

# Shift selects the scan input at every flop, so a functional crossing keeps
# its bound of one core period and loses its hold check only at the D pins
# of the capturing clock's flops and latches. The partitions' and SRAMs'
# pins keep their hold checks, and no crossing ends on them. Chain hops from core to ring end on scan
# inputs, so they stay timed for setup and hold. Each hop leaves a lockup
# latch opened by the launching clock's falling edge, or a falling-edge
# flop, which gives it half a shift cycle of hold margin, and this keeps
# that claim checked.
proc functional_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if {[regexp {/D$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ring to core: functional crossings
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: functional data pins only, scan input selected
set_false_path -hold -from [get_clocks ring_clk] -to [functional_data_pins core_clk]

# core to ring: functional crossings and chain hops
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: functional data pins only, scan input selected
set_false_path -hold -from [get_clocks core_clk] -to [functional_data_pins ring_clk]

# ============================================================================
# Asynchronous and static inputs
# ============================================================================

# The resets are asserted asynchronously into reset synchronizers, and in
# test mode also pass their bypass. They keep their functional bound.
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
# Scan ports, tester
# ============================================================================

# Chains 12k to 12k + 11 run through lane partition k from its lane flops to
# its ring flops. Chains 48 to 63 run through the top's core flops to its
# ring flops. The tester drives and samples within a quarter of its period
# of the clock edge.
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_chains {}
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
    lappend lane_chains "scan_in\[$bit\]"
  }
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$lane_clock -max 2500 [get_ports $lane_chains]
  set_input_delay {*}$lane_clock -min 0    [get_ports $lane_chains]
}

set top_chains {}
for {set bit 48} {$bit < 64} {incr bit} {
  lappend top_chains "scan_in\[$bit\]"
}
set_input_delay  {*}$core_clock -max 2500 [get_ports $top_chains]
set_input_delay  {*}$core_clock -min 0    [get_ports $top_chains]
set_output_delay {*}$ring_clock -max 2500 [get_ports scan_out*]
set_output_delay {*}$ring_clock -min 0    [get_ports scan_out*]
