# ------------------------------------------------------------------------------
# orr_base.toml
# Views of the base revision
# ------------------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/flow/synth/orr.v"
def   = "build/flow/final/orr.def"
gds   = "build/flow/final/orr.gds"
