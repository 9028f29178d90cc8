# ------------------------------------------------------------------------------
# orr_block.toml
# Sign-off settings common to revisions and grades
patience = 3

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's, as the SDC of each mode sets them
# ------------------------------------------------------------------------------

# Scan ports in function mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the function mode's budgets on the data ports
[[timing.port]]
name     = "sample_*"
modes    = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "downlink_*"
modes     = ["shift"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]

# Scan ports in shift mode, a quarter of the 40 ns shift period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset ports enter through two-flop reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_request", "u_ring_node.config_acknowledge",
          "u_ring_node.image_request", "u_ring_node.image_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and counter images, each through orr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_ready", "u_ring_node.ring_ready"]
reason = "each domain's out-of-reset state, a flip-flop set one edge after its reset ends, seen by the other domain through orr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_enable", "u_ring_node.held_threshold",
          "u_ring_node.held_conf_shift", "u_ring_node.held_clear"]
reason = "configuration image held while request and acknowledge are low, loaded in the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_counters", "u_ring_node.held_resolve_max",
          "u_ring_node.held_signature_seen", "u_ring_node.held_signature_index",
          "u_ring_node.held_centroid_i", "u_ring_node.held_centroid_q",
          "u_ring_node.held_crc"]
reason = "counter and signature image held while request and acknowledge are low, loaded in the ring domain on the synchronised request"
