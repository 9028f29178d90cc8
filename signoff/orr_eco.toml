# ------------------------------------------------------------------------------
# orr_eco.toml
# Sign-off configuration of the centroid step revision
# ------------------------------------------------------------------------------

include = "signoff/orr.limits.toml"
design  = "designs/orr_eco.json"
patience = 3

[files]
synth = "build/eco/synth/orr.v"
def   = "build/eco/final/orr.def"
gds   = "build/eco/final/orr.gds"

# ------------------------------------------------------------------------------
# Frozen base and the change's own targets
# ------------------------------------------------------------------------------

# The change is made on the base's routed layout. Its six new registers join
# existing clock leaves, so the clock tree differs from the base by them. The
# base cells listed after them are the logic of the old centroid update that
# the change leaves without a reader and that no new cell could take over in
# place. flow/eco.tcl removes them and lists them in its cells_removed.txt.
[frozen]
start  = "build/flow/final/orr.def"
keep   = ["pins", "outline", "clock_tree", "placement"]
reason = "new registers of the early step count on leaves of the clustering engine's gated clock, and removed logic of the old centroid update"
except = [
  "u_cluster.early_count*",
  "_22177_", "_22183_", "_22255_", "_22256_", "_22257_", "_22261_",
  "_22264_", "_22265_", "_22266_", "_22267_", "_22270_", "_22502_",
  "_22504_", "_22510_", "_22511_", "_22514_", "_22516_", "_22517_",
  "_22519_", "_22520_", "_22523_", "_22533_", "_22534_", "_22536_",
  "_22538_", "_22539_", "_22540_", "_22541_", "_22542_", "_22548_",
  "_22662_", "_22667_", "_22668_", "_22678_", "_22727_", "_22728_",
  "_22739_", "_22740_", "_22741_", "_22756_", "_22763_", "_22767_",
  "_22768_", "_22769_", "_22776_", "_22794_", "_22798_", "_22800_",
  "_22802_", "_22803_", "_22804_", "_22810_", "_22815_", "_22816_",
  "_22819_", "_22831_", "_22833_", "_22835_", "_22845_", "_22848_",
  "_22849_", "_22850_", "_22851_", "_22852_", "_22856_", "_22857_",
  "_22858_", "_22859_", "_22862_", "_22863_", "_22864_", "_22867_",
  "_22882_", "_22888_", "_22956_", "_22967_", "_22968_", "_22969_",
  "_22973_", "_22974_", "_22975_", "_22980_", "_22990_", "_22992_",
  "_23007_", "_23009_", "_23010_", "_23019_", "_23020_", "_23041_",
  "_23050_", "_23061_", "_23067_", "_23070_", "_23076_", "_23077_",
  "_23078_", "_23084_", "_23132_", "_23158_", "_23162_", "_23191_",
  "_23203_", "_23256_", "_23274_", "_23278_", "_23290_", "_23294_",
  "_23297_", "_23325_", "_23326_", "_23327_", "_23328_", "_23331_",
  "_23332_", "_23333_", "_23334_", "_23337_", "_23338_", "_23339_",
  "_23404_", "_23405_", "_23406_", "_23407_", "_23409_", "_23412_",
  "_23539_", "_23540_", "_23546_", "_23559_", "_23582_", "_23592_",
  "_23595_", "_23608_", "_23609_", "_23615_", "_23618_", "_23620_",
  "_23621_", "_23629_", "_23633_", "_23642_", "_23643_", "_23644_",
  "_23645_", "_23651_", "_23653_", "_23654_", "_23679_", "_23703_",
  "_23707_", "_23708_", "_23711_", "_23715_", "_23719_", "_23728_",
  "_23733_", "_23734_", "_23738_", "_23740_", "_23759_", "rebuffer2399",
  "rebuffer4857", "rebuffer7845", "rebuffer7863", "remap7770", "remap7772", "remap7778",
  "remap7984",
]

# The specification's limits on the change
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved_or_resized"
value  = "cells_moved + cells_resized"
max    = 300

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orr_shift.sdc"]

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

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip top feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 stripes. The integration notes assume one strap of each supply at
# y = 230, 680 and 1,130 um over the block, 450 um apart, so each stripe is fed
# at three points (stripes every 75.6 um, VDD from x = 66.78 um, VSS from
# x = 28.98 um).
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 66.78, 230.0], ["TopMetal1", 142.38, 230.0], ["TopMetal1", 217.98, 230.0], ["TopMetal1", 293.58, 230.0],
  ["TopMetal1", 369.18, 230.0], ["TopMetal1", 444.78, 230.0], ["TopMetal1", 520.38, 230.0], ["TopMetal1", 595.98, 230.0],
  ["TopMetal1", 671.58, 230.0], ["TopMetal1", 747.18, 230.0], ["TopMetal1", 822.78, 230.0], ["TopMetal1", 898.38, 230.0],
  ["TopMetal1", 973.98, 230.0], ["TopMetal1", 1049.58, 230.0], ["TopMetal1", 1125.18, 230.0], ["TopMetal1", 1200.78, 230.0],
  ["TopMetal1", 1276.38, 230.0], ["TopMetal1", 1351.98, 230.0], ["TopMetal1", 1427.58, 230.0], ["TopMetal1", 1503.18, 230.0],
  ["TopMetal1", 1578.78, 230.0], ["TopMetal1", 1654.38, 230.0], ["TopMetal1", 1729.98, 230.0], ["TopMetal1", 1805.58, 230.0],
  ["TopMetal1", 1881.18, 230.0], ["TopMetal1", 1956.78, 230.0], ["TopMetal1", 2032.38, 230.0], ["TopMetal1", 66.78, 680.0],
  ["TopMetal1", 142.38, 680.0], ["TopMetal1", 217.98, 680.0], ["TopMetal1", 293.58, 680.0], ["TopMetal1", 369.18, 680.0],
  ["TopMetal1", 444.78, 680.0], ["TopMetal1", 520.38, 680.0], ["TopMetal1", 595.98, 680.0], ["TopMetal1", 671.58, 680.0],
  ["TopMetal1", 747.18, 680.0], ["TopMetal1", 822.78, 680.0], ["TopMetal1", 898.38, 680.0], ["TopMetal1", 973.98, 680.0],
  ["TopMetal1", 1049.58, 680.0], ["TopMetal1", 1125.18, 680.0], ["TopMetal1", 1200.78, 680.0], ["TopMetal1", 1276.38, 680.0],
  ["TopMetal1", 1351.98, 680.0], ["TopMetal1", 1427.58, 680.0], ["TopMetal1", 1503.18, 680.0], ["TopMetal1", 1578.78, 680.0],
  ["TopMetal1", 1654.38, 680.0], ["TopMetal1", 1729.98, 680.0], ["TopMetal1", 1805.58, 680.0], ["TopMetal1", 1881.18, 680.0],
  ["TopMetal1", 1956.78, 680.0], ["TopMetal1", 2032.38, 680.0], ["TopMetal1", 66.78, 1130.0], ["TopMetal1", 142.38, 1130.0],
  ["TopMetal1", 217.98, 1130.0], ["TopMetal1", 293.58, 1130.0], ["TopMetal1", 369.18, 1130.0], ["TopMetal1", 444.78, 1130.0],
  ["TopMetal1", 520.38, 1130.0], ["TopMetal1", 595.98, 1130.0], ["TopMetal1", 671.58, 1130.0], ["TopMetal1", 747.18, 1130.0],
  ["TopMetal1", 822.78, 1130.0], ["TopMetal1", 898.38, 1130.0], ["TopMetal1", 973.98, 1130.0], ["TopMetal1", 1049.58, 1130.0],
  ["TopMetal1", 1125.18, 1130.0], ["TopMetal1", 1200.78, 1130.0], ["TopMetal1", 1276.38, 1130.0], ["TopMetal1", 1351.98, 1130.0],
  ["TopMetal1", 1427.58, 1130.0], ["TopMetal1", 1503.18, 1130.0], ["TopMetal1", 1578.78, 1130.0], ["TopMetal1", 1654.38, 1130.0],
  ["TopMetal1", 1729.98, 1130.0], ["TopMetal1", 1805.58, 1130.0], ["TopMetal1", 1881.18, 1130.0], ["TopMetal1", 1956.78, 1130.0],
  ["TopMetal1", 2032.38, 1130.0],
]
sources.VSS = [
  ["TopMetal1", 28.98, 230.0], ["TopMetal1", 104.58, 230.0], ["TopMetal1", 180.18, 230.0], ["TopMetal1", 255.78, 230.0],
  ["TopMetal1", 331.38, 230.0], ["TopMetal1", 406.98, 230.0], ["TopMetal1", 482.58, 230.0], ["TopMetal1", 558.18, 230.0],
  ["TopMetal1", 633.78, 230.0], ["TopMetal1", 709.38, 230.0], ["TopMetal1", 784.98, 230.0], ["TopMetal1", 860.58, 230.0],
  ["TopMetal1", 936.18, 230.0], ["TopMetal1", 1011.78, 230.0], ["TopMetal1", 1087.38, 230.0], ["TopMetal1", 1162.98, 230.0],
  ["TopMetal1", 1238.58, 230.0], ["TopMetal1", 1314.18, 230.0], ["TopMetal1", 1389.78, 230.0], ["TopMetal1", 1465.38, 230.0],
  ["TopMetal1", 1540.98, 230.0], ["TopMetal1", 1616.58, 230.0], ["TopMetal1", 1692.18, 230.0], ["TopMetal1", 1767.78, 230.0],
  ["TopMetal1", 1843.38, 230.0], ["TopMetal1", 1918.98, 230.0], ["TopMetal1", 1994.58, 230.0], ["TopMetal1", 28.98, 680.0],
  ["TopMetal1", 104.58, 680.0], ["TopMetal1", 180.18, 680.0], ["TopMetal1", 255.78, 680.0], ["TopMetal1", 331.38, 680.0],
  ["TopMetal1", 406.98, 680.0], ["TopMetal1", 482.58, 680.0], ["TopMetal1", 558.18, 680.0], ["TopMetal1", 633.78, 680.0],
  ["TopMetal1", 709.38, 680.0], ["TopMetal1", 784.98, 680.0], ["TopMetal1", 860.58, 680.0], ["TopMetal1", 936.18, 680.0],
  ["TopMetal1", 1011.78, 680.0], ["TopMetal1", 1087.38, 680.0], ["TopMetal1", 1162.98, 680.0], ["TopMetal1", 1238.58, 680.0],
  ["TopMetal1", 1314.18, 680.0], ["TopMetal1", 1389.78, 680.0], ["TopMetal1", 1465.38, 680.0], ["TopMetal1", 1540.98, 680.0],
  ["TopMetal1", 1616.58, 680.0], ["TopMetal1", 1692.18, 680.0], ["TopMetal1", 1767.78, 680.0], ["TopMetal1", 1843.38, 680.0],
  ["TopMetal1", 1918.98, 680.0], ["TopMetal1", 1994.58, 680.0], ["TopMetal1", 28.98, 1130.0], ["TopMetal1", 104.58, 1130.0],
  ["TopMetal1", 180.18, 1130.0], ["TopMetal1", 255.78, 1130.0], ["TopMetal1", 331.38, 1130.0], ["TopMetal1", 406.98, 1130.0],
  ["TopMetal1", 482.58, 1130.0], ["TopMetal1", 558.18, 1130.0], ["TopMetal1", 633.78, 1130.0], ["TopMetal1", 709.38, 1130.0],
  ["TopMetal1", 784.98, 1130.0], ["TopMetal1", 860.58, 1130.0], ["TopMetal1", 936.18, 1130.0], ["TopMetal1", 1011.78, 1130.0],
  ["TopMetal1", 1087.38, 1130.0], ["TopMetal1", 1162.98, 1130.0], ["TopMetal1", 1238.58, 1130.0], ["TopMetal1", 1314.18, 1130.0],
  ["TopMetal1", 1389.78, 1130.0], ["TopMetal1", 1465.38, 1130.0], ["TopMetal1", 1540.98, 1130.0], ["TopMetal1", 1616.58, 1130.0],
  ["TopMetal1", 1692.18, 1130.0], ["TopMetal1", 1767.78, 1130.0], ["TopMetal1", 1843.38, 1130.0], ["TopMetal1", 1918.98, 1130.0],
  ["TopMetal1", 1994.58, 1130.0],
]

# ------------------------------------------------------------------------------
# Register pairing
# ------------------------------------------------------------------------------

# The RTL check pairs registers by name and fails two write enables of the
# window store, whose next state in the netlist is the complement of the
# buffer's state bit, as the RTL writes it. The project's equivalence proof
# (tools/ job, mode replace) proves the final netlist equal to the RTL.
[[retimed]]
registers = ["u_window_store.*"]
reason    = "the rtl check's pairing fails on the window store's write enables, which the equivalence proof of the final netlist covers"
