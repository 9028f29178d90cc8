# ------------------------------------------------------------------------------
# outline_product.tcl
# Product outline: core size and macro arrangement
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Utilization is standard cells plus macros over the core. The cell area is
# the final routed figure that the outline is sized for: 504,000 um2 at global
# routing and about 8,000 um2 of hold cells and antenna diodes after it
# (floorplan document, section 1).
set cell_area_um2 512000.0
set utilization   0.52
set aspect        1.54

# Die width to height that the floorplan check accepts
set aspect_range {1.45 1.55}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Gaps between macros, the west region kept free of macros, the keep-out
# around each macro and the depth of the soft blockages in the spine's mouths
# (floorplan document, section 3). The SRAMs draw Metal3 and NWell up to their
# side edges, so two macros of a strip stand 1.92 um (4 sites) apart, past the
# 1.8 um NWell space. The spine then starts at x = 600 um, which leaves
# candidate 2 about 77 um on each side.
set strip_channel 1.92
set spine_channel 50.0
set west_width    550.0
set macro_halo    10.0
set mouth_depth   30.0

# Macro rows, as {instance pattern} lists in placement order from west to east
set north_strip {*buffer0_bank0* *buffer1_bank0* *buffer2_bank0* *entry_low*}
set south_strip {*buffer0_bank1* *buffer1_bank1* *buffer2_bank1* *entry_mid*}
set spine_upper {*label0* *confidence_a*}
set spine_lower {*label1* *confidence_b*}
set east_macro  *entry_high*

# Orientation of each row: pins face the logic that uses them
set north_orient R0
set south_orient MX
set upper_orient MX
set lower_orient R0
set east_orient  MX

# Rows with their orientation and the side that their pins face
set macro_plan [list \
  $north_strip $north_orient south \
  $south_strip $south_orient north \
  $spine_upper $upper_orient north \
  $spine_lower $lower_orient south \
  [list $east_macro] $east_orient north]
