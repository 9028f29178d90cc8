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

save_image -resolution 1.0 $::env(PICTURE_PNG)
