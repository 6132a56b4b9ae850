# ============================================================================
# fec_rx.tcl    Router settings of its own for the strip
# ============================================================================

# laypnr's repair also buffers nets into and over hardened blocks and long
# nets against crosstalk, which no sign-off limit asks for. At the strip
# that took 6,626 buffers in 5,065 nets on global routes, where 9 nets broke
# a slew limit (RSZ-9972, RSZ-0037). The cures are turned off, so that
# repair_design mends only slew, capacitance and fanout limits.
set_signoff_parts -noise_cures 0
