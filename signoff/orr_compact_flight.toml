# ------------------------------------------------------------------------------
# orr_compact_flight.toml
# Views and frozen base of the compact flight revision
# ------------------------------------------------------------------------------

design = "designs/orr_eco.json"

[files]
synth = "build/compact/eco/synth/orr.v"
def   = "build/compact/eco/final/orr.def"
gds   = "build/compact/eco/final/orr.gds"

# ------------------------------------------------------------------------------
# Frozen base and the change's own targets
# ------------------------------------------------------------------------------

# The change is wired onto spare cells of the compact base's routed layout:
# no cell is added, moved, resized or removed, and the spare flip-flops that
# the count takes were already sinks of the clustering engine's gated clock
# and links of a scan chain. Its routes stay on Metal1 to Metal4 and every
# other net keeps its wires, so the layers above Metal4 are the base's.
[frozen]
start  = "build/compact/flow/final/orr.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the late change is made in metal and via masks up to Metal4 only"

# The specification's limits on the change
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved_or_resized"
value  = "cells_moved + cells_resized"
max    = 300

