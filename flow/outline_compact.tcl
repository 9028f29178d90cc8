# ------------------------------------------------------------------------------
# outline_compact.tcl
# Compact outline: core size and macro arrangement
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The compact derivative departs from the requirements' 52% by design: 65%
# utilization over the floorplan core, about 3:2, die at most 2,330,000 um2
# (floorplan document, section 11). The cell area is the final routed figure
# of the derivative's first routed run (F30), after which the outline is fixed.
# The aspect makes the core just wider than a strip of three 512x32 banks and
# one 256x48 memory (1,852.16 um).
set cell_area_um2 535482.0
set utilization   0.65
set aspect        1.545

set aspect_range {1.4 1.6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Strip gaps as in the product outline; the west region, the corrector's room
# between the label spine and the candidate group, the pin channel inside the
# group and the least east passage beside it (floorplan document, section 11).
# The east passage held 5 of the 7 gcell edges over capacity and the worst
# path at global routing with a 300 um corrector's room (run F31), so the room
# gives it 30 um: 113 um of passage.
set strip_channel   1.92
set west_width      450.0
set corrector_width 270.0
set entry_channel   40.0
set east_passage    77.0
set macro_halo      10.0

# Strips from west to east, the label spine and the candidate group
set north_strip {*buffer0_bank0* *buffer1_bank0* *buffer2_bank0* *confidence_a*}
set south_strip {*buffer0_bank1* *buffer1_bank1* *buffer2_bank1* *confidence_b*}
set label_upper *label0*
set label_lower *label1*
set entry_upper *entry_high*
set entry_stack {*entry_low* *entry_mid*}

# Orientations: R0 puts the pins on the south edge, MX on the north edge.
# Every macro stays R0 or MX, so that its Metal4 supply bars cross the Metal5
# stripes of the grid.
set north_orient       R0
set south_orient       MX
set label_upper_orient MX
set label_lower_orient R0
set entry_upper_orient MX
set entry_low_orient   MX
set entry_mid_orient   R0

# Rows with their orientation and the side that their pins face
set macro_plan [list \
  $north_strip $north_orient south \
  $south_strip $south_orient north \
  [list $label_upper] $label_upper_orient north \
  [list $label_lower] $label_lower_orient south \
  [list $entry_upper] $entry_upper_orient north \
  [lindex $entry_stack 0] $entry_low_orient north \
  [lindex $entry_stack 1] $entry_mid_orient south]
