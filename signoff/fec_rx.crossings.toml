# ----------------------------------------------------------------------------
# fec_rx.crossings.toml    Receiver strip clock-domain crossings
# ----------------------------------------------------------------------------

# ============================================================================
# Resets
# ============================================================================

# core and ring resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset.u_sync.stage1_n", "u_core_reset.u_sync.stage2_n",
          "u_ring_reset.u_sync.stage1_n", "u_ring_reset.u_sync.stage2_n"]
modes  = ["func"]
reason = "each reset input asserts its two-stage reset synchronizer at once and is released through it"

# distribution registers
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset.srst", "u_ring_reset.srst"]
modes  = ["func"]
reason = "not a crossing in func: the distribution register's set is the synchronizer's output through the test-mode bypass mux, mapped with a redundant term that also takes the raw reset and is masked by that output while test_mode is low"

# resets, test modes
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "with test_mode high the synchronizers pass each reset input straight through, as the specification requires; the tester holds them steady while shifting"

# ============================================================================
# Lane partitions
# ============================================================================

# lane resets
[[crossing]]
scheme = "other"
from   = ["lane*_rst_n"]
to     = ["u_lane*.lane_rst_n"]
reason = "each lane reset goes straight to its partition, which synchronizes it in its lane and core domains; checked in fec_lane's own sign-off"

# core reset into the lane domain
[[crossing]]
scheme = "other"
from   = ["u_core_reset.srst"]
to     = ["u_lane*.core_srst"]
reason = "core_srst is timed in the core domain at the partition pin, and each partition synchronizes it into its lane domain; checked in fec_lane's own sign-off"

# ============================================================================
# Top ring node
# ============================================================================

# bypass control to the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.control_bypass"]
reason = "the bypass bit, a single bit through a two-stage synchronizer"

# snapshot handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core_snapshot.request_toggle", "u_ring_node.u_core_snapshot.acknowledge_toggle",
          "u_ring_node.u_core_snapshot.far_down"]
reason = "request and acknowledge toggles and the core side's down flag of the read handshake, each through a two-stage synchronizer"

# address held for a core read
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_station.held_message"]
to     = ["u_ring_node.u_core_snapshot.far_capture"]
reason = "the held address selects the counter, and the capture is enabled only after the request toggle has crossed"

# value read back
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_core_snapshot.far_capture"]
to     = ["u_ring_node.u_station.held_message"]
reason = "the captured value is taken into the response only once the acknowledge toggle has crossed back"

# port number
[[crossing]]
scheme = "static"
from   = ["port_id"]
reason = "port_id is tied at chip level and never changes"
