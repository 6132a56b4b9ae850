# ============================================================================
# fec_lane.func.sdc    Lane partition constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name lane_clk -period 941  [get_ports lane_clk]
create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# Each output sees the top's first repeater or register and a few um of
# wire, about 2 fF, taken as 4
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# SerDes input, lane clock
# ============================================================================

# The top passes rx_data and lane_clk through port buffers of the same kind,
# so the pins see the specification's 60 to 380 ps window. It is widened by
# 10 ps early and 20 ps late for mismatch between the two buffers.
set_input_delay -clock lane_clk -max 400 [get_ports rx_data*]
set_input_delay -clock lane_clk -min 50  [get_ports rx_data*]

# ============================================================================
# Top interface, core clock
# ============================================================================

# Budgets count from the mean arrival of core_clk at the partition's
# registers, to which the top balances its own sinks within 50 ps.
#
# The lane status outputs feed the top's deskew, which decides core_read for
# all four lanes in the same cycle, with no register in between. That loop
# of 911 ps is split into 200 ps from the partition's registers through its
# port buffers, 420 ps of top wire and deskew logic (about 180 ps of logic
# and 120 ps of wire each way), and 291 ps from core_read to the partition's
# registers and read clock gate. The status outputs get 710 ps outside, and
# core_read arrives at 620 ps.
#
# core_data and core_syndrome go to top registers up to about 400 um away,
# or through the syndrome sum at the band centre: about 250 ps of repeated
# wire, 100 ps of sum logic, 25 ps of setup and 50 ps of tree offset. They
# get 500 ps, and the partition keeps 411.
#
# core_srst leaves the top's reset distribution register, and the four
# partition pins take their own branch of its buffer tree: clock-to-output
# and up to 200 um of repeated wire, about 200 ps. The budget of 400 ps
# leaves the rest for the tree offset, and the partition 511 ps to decode
# the clear of its read side.
#
# Early, every input comes at least 20 ps after the mean edge (a register's
# clock-to-output at the fast corner and one gate or repeater, less the tree
# offset), and every output holds 10 ps past it and the hold uncertainty.
set core_clock  [at_mean_arrival core_clk]
set core_status [get_ports {core_data_ok core_data_first core_data_marker core_fill* core_head_* core_lane_up core_overflow}]
set core_words  [get_ports {core_data[*] core_syndrome*}]

set_input_delay  {*}$core_clock -max 620 [get_ports core_read]
set_input_delay  {*}$core_clock -max 400 [get_ports core_srst]
set_input_delay  {*}$core_clock -min 20  [get_ports {core_read core_srst}]
set_output_delay {*}$core_clock -max 710 $core_status
set_output_delay {*}$core_clock -max 500 $core_words
set_output_delay {*}$core_clock -min -10 [concat $core_status $core_words]

# ============================================================================
# Register ring, ring clock
# ============================================================================

# Lane 0 takes ring_in straight from the strip's west port, whose budget is
# 2500 ps, and lane 3 drives the east port under the same budget. About
# 100 ps of top wire and port buffer and 50 ps of tree offset come on top,
# so both sides get 2700 ps. Early, the west port may change at the edge, so
# nothing is credited. ring_srst leaves a top register and buffer tree like
# core_srst.
set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 2700 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -max 400  [get_ports ring_srst]
set_input_delay  {*}$ring_clock -min 20   [get_ports ring_srst]
set_output_delay {*}$ring_clock -max 2700 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# ============================================================================
# Clock crossings
# ============================================================================

# The three clocks are asynchronous. Every path between two of them ends in
# a two-stage synchronizer, a reset synchronizer, or a register whose data
# is qualified by a synchronized pointer or handshake. Each keeps a bound of
# 941 ps, one period of the faster clock of the pair: bits of a Johnson
# pointer then reach their synchronizer within one source period of each
# other, and qualified data settles before its qualifier has passed two
# stages. Hold between unrelated clocks has no meaning.

# lane to core: write pointer, lock state, overflow toggle, buffer entries
set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# lane to core: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# core to lane: read pointer and core reset synchronizers
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# core to lane: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# ring to lane: configuration handshake and its held copy, read requests
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane_clk]
# ring to lane: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane_clk]

# lane to ring: status words held under a handshake, and the acknowledges
set_max_delay 941 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks ring_clk]
# lane to ring: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks ring_clk]

# ring to core: read requests
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring to core: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: status words held under a handshake, and its acknowledge
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core to ring: hold is not timed between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ============================================================================
# Asynchronous and static inputs
# ============================================================================

# lane_rst_n is asserted asynchronously into the reset synchronizers of the
# lane and core sides. The bound lets both see it within one period.
set_max_delay 941 -ignore_clock_latency -from [get_ports lane_rst_n]
# lane_rst_n: no hold relation to any clock
set_false_path -hold -from [get_ports lane_rst_n]

# node_id is tied at the top and never changes, so it only needs to settle
# within one period after power-up
set_max_delay 941 -ignore_clock_latency -from [get_ports node_id*]
# node_id: static, no hold relation to any clock
set_false_path -hold -from [get_ports node_id*]

# ============================================================================
# Scan ports
# ============================================================================

# Every chain starts among the lane flops and ends among the ring flops.
# The chains are idle in functional mode (scan_enable low), so their ports
# are timed on those clocks with a nominal 100 ps outside, which keeps the
# chain ends constrained.
set lane_clock [at_mean_arrival lane_clk]

set_input_delay  {*}$lane_clock -max 100 [get_ports scan_in*]
set_input_delay  {*}$lane_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$ring_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$ring_clock -min 0   [get_ports scan_out*]
