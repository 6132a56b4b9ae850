# ----------------------------------------------------------------------------
# fec_lane.crossings.toml    Lane partition clock-domain crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Resets
# ============================================================================

# lane reset, into the lane and core domains
[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_lane_reset_sync.stage1_n", "u_lane_reset_sync.stage2_n", "lane_rst",
          "u_eb_read.u_lane_reset_sync.stage1_n", "u_eb_read.u_lane_reset_sync.stage2_n"]
modes  = ["func"]
reason = "lane_rst_n asserts both two-stage reset synchronizers at once and is released through them; lane_rst, the lane domain's distribution register, takes it only through a redundant term of the test-mode bypass mux, which the synchronizer's output masks while test_mode is low"

# registers behind the lane reset synchronizers
[[crossing]]
scheme = "other"
from   = ["lane_rst_n"]
to     = ["u_eb_read.lane_reset_core",
          "u_ring_node.u_lane_snapshot.far_down", "u_ring_node.u_lane_snapshot.hold_count",
          "u_ring_node.u_core_snapshot.far_down", "u_ring_node.u_core_snapshot.hold_count"]
modes  = ["func"]
reason = "not a crossing in func: the core side's distribution register and the read handshakes' far-down flags and hold counts take a synchronizer's output, mapped with a redundant term of the test-mode bypass mux that also takes the raw reset and is masked by that output while test_mode is low"

# lane reset, test modes
[[crossing]]
scheme = "other"
from   = ["lane_rst_n"]
modes  = ["shift"]
reason = "with test_mode high the synchronizers pass lane_rst_n straight through, as the specification requires; the tester holds it steady while shifting"

# core reset, into the lane domain
[[crossing]]
scheme = "reset"
from   = ["core_srst"]
to     = ["u_eb_write.u_core_reset_sync.stage1"]
reason = "the core domain's synchronous reset reaches the write side through its own two-stage synchronizer, with no test-mode bypass"

# ============================================================================
# Elastic buffer
# ============================================================================

# pointers and overflow toggle
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb_write.write_pointer", "u_eb_read.read_pointer", "u_eb_write.overflow_toggle"]
reason = "Johnson write and read pointers, one bit changing per step, and the overflow toggle, each through a two-stage synchronizer"

# lock flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_aligner.locked"]
to     = ["u_eb_read.u_lane_up_sync.stage1"]
reason = "the aligner's lock flag, a flop of its own, reaches the core side through a two-stage synchronizer"

# buffer entries
[[crossing]]
scheme = "qualified"
from   = ["u_eb_write.g_entry*.storage"]
to     = ["u_eb_read.read_word", "u_eb_read.read_first", "u_eb_read.read_marker",
          "u_eb_read.core_head_first", "u_eb_read.core_head_marker"]
reason = "entries are read only when the synchronized write pointer shows them written: the read clock gate and the head tags take the not-empty term"

# ============================================================================
# Ring node
# ============================================================================

# control to the lane domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.control_request", "u_ring_node.control_acknowledge"]
reason = "request and acknowledge toggles of the CONTROL handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.control_held"]
to     = ["u_ring_node.lane_control"]
reason = "the held copy of CONTROL is taken whole at the one lane edge at which the synchronized request differs from its acknowledge, and only from the second lane edge out of reset; it changes only when the synchronized acknowledge equals the request, in a ring reset too"

# snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_lane_snapshot.request_toggle", "u_ring_node.u_lane_snapshot.acknowledge_toggle",
          "u_ring_node.u_lane_snapshot.far_down",
          "u_ring_node.u_core_snapshot.request_toggle", "u_ring_node.u_core_snapshot.acknowledge_toggle",
          "u_ring_node.u_core_snapshot.far_down"]
reason = "request and acknowledge toggles and the far side's down flag of each read handshake, each through a two-stage synchronizer"

# address held for a lane read
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_station.held_message"]
to     = ["u_ring_node.u_lane_snapshot.far_capture"]
reason = "the held address selects the lane value, and the capture is enabled only after the request toggle has crossed"

# values read back
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_lane_snapshot.far_capture", "u_ring_node.u_core_snapshot.far_capture"]
to     = ["u_ring_node.u_station.held_message"]
reason = "captured values are taken into the response only once the acknowledge toggle has crossed back"

# node number
[[crossing]]
scheme = "static"
from   = ["node_id"]
reason = "node_id is tied at the top to the port number and the lane's node number, and never changes"
