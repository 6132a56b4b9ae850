# ============================================================================
# fec_decoder.sdc    Decoder alone, for its gate-level simulation
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period 941 [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Ports
# ============================================================================

# Inside the strip every port of the decoder meets a register, so the ports
# are given a nominal 100 ps on each side
set_input_delay  100 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 100 -clock core_clk [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
