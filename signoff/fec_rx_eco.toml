# ----------------------------------------------------------------------------
# fec_rx_eco.toml    Release 1.1 strip ECO sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/fec_rx.limits.toml", "signoff/fec_rx.crossings.toml", "signoff/fec_rx_eco.frozen.toml"]
design  = "designs/fec_rx_eco.json"
patience = 4

[files]
synth = "build/fec_rx_eco/synth.v"
def   = "build/fec_rx_eco/final.def"
gds   = "build/fec_rx_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fec_rx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_rx.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port drivers and loads, and the shift-mode copies of the locked budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4

[[timing.port]]
name     = ["lane*_rx_data*"]
modes    = ["shift"]
input_ns = [0.060, 0.380]

[[timing.port]]
name      = ["mac_*"]
modes     = ["shift"]
output_ns = [-0.040, 0.425]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 2.5]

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
# Hardened lane partition, placed four times
# ----------------------------------------------------------------------------

[[macro]]
name = "fec_lane"
lef  = "build/fec_lane/fec_lane.lef"
gds  = "build/fec_lane/final.gds"
lib  = { slow = "build/fec_lane/fec_lane.slow.lib", typical = "build/fec_lane/fec_lane.typical.lib", fast = "build/fec_lane/fec_lane.fast.lib" }

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------

# Two extractions of one layout have differed by up to 1.6 ps, and a chip
# analysis extracts the block again, so hold is kept 5 ps past zero at
# every corner and in both modes
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The bounds are taken from the patch report of the strip that the ECO is
# applied to, before its layout runs. The logic patch adds 758 cells and
# removes 231, and 11 clock leaf buffers serve the 128 new flops. Timing
# repair of the new paths, and hold repair where the new wires and clock
# leaves move 1.0 paths, is allowed up to 530 cells more, as in release 1.1.
# No 1.0 cell may move or change size. Nets routed again have no target:
# the router moves sound wires of neighbouring nets to make way, in each of
# the ECO's two routing passes, so their count follows the router's choices
# rather than the patch.
[[goal]]
figure = "cells_added"
max    = 1299

[[goal]]
figure = "cells_removed"
max    = 231

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
