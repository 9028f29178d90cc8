# ------------------------------------------------------------------------------
# orr_compact_base.toml
# Views of the compact base revision
# ------------------------------------------------------------------------------

design = "design.json"

# The netlist is the product's: both outlines build from one synthesis
[files]
synth = "build/flow/synth/orr.v"
def   = "build/compact/flow/final/orr.def"
gds   = "build/compact/flow/final/orr.gds"
