# ------------------------------------------------------------------------------
# picture.tcl
# Picture of a stage's layout from its DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fillers, rails and the top straps would hide the cells and their wires
save_image -resolution 3.0 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  $::env(PICTURE_PNG)
