# ----------------------------------------------------------------------------
# fec_lane.toml    Lane partition sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/fec_lane.limits.toml", "signoff/fec_lane.crossings.toml"]
design  = "designs/fec_lane.json"

[files]
synth = "build/fec_lane/synth.v"
def   = "build/fec_lane/final.def"
gds   = "build/fec_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's timing in the partition constraints
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4

[[timing.port]]
name     = ["rx_data*"]
input_ns = [0.050, 0.400]
against  = "pin"

[[timing.port]]
name     = ["core_read"]
input_ns = [0.020, 0.620]

[[timing.port]]
name     = ["core_srst", "ring_srst"]
input_ns = [0.020, 0.400]

[[timing.port]]
name      = ["core_data_ok", "core_data_first", "core_data_marker", "core_fill*", "core_head_*", "core_lane_up", "core_overflow"]
output_ns = [-0.010, 0.710]

[[timing.port]]
name      = ["core_data*", "core_syndrome*"]
output_ns = [-0.010, 0.500]

[[timing.port]]
name     = ["ring_in_*"]
input_ns = [0.0, 2.7]

[[timing.port]]
name      = ["ring_out_*"]
output_ns = [0.0, 2.7]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between chain segments of different clocks or edges"

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------

# Two extractions of one layout have differed by up to 1.6 ps, and a chip
# analysis extracts the block again, so hold is kept 5 ps past zero at
# every corner and in both modes
[[goal]]
figure = "hold_slack_ns"
min    = 0.005
