.. -----------------------------------------------------------------------------
.. strip_gap.rst
.. Gap between the SRAMs of a strip, by DRC trial
.. -----------------------------------------------------------------------------

===================================
Run record: gap between strip SRAMs
===================================

1 Question
==========

The strips of the outline at RTL freeze are 2,034.40 um of macros, so the 30 um
channels of the plan no longer fit. Run F4 had abutted the macros. The gap that
the rules need was read from the SRAM views and then tried with the kit's DRC.

2 Views
=======

The LEF of each SRAM covers the whole macro with obstructions on Metal1 to
Metal3, so the router never reaches a side edge, and every signal pin lies on
the pin edge. The GDS of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` draws shapes this
close to its side edges:

==========  ==============  ==========================
Layer       Distance (um)   Rule that faces it (um)
==========  ==============  ==========================
Metal1      0.060           M1.b, space 0.18
Metal2      0.105           M2.b, space 0.21
Metal3      0.000           M3.b, space 0.21
NWell       0.000           NW.b1, space 1.8 (other net)
Activ       0.310           Act.b, space 0.21
Metal4      4.260           none
==========  ==============  ==========================

3 Trials
========

Two 512x32 macros and a 256x64 macro were set in a row in a scratch GDS and
checked with the kit's ``run_drc.py`` (main rules, no density). A row with 40 um
gaps gave the macros' own markers, 1,536 of ``metal1_pin_Offgrid``, and every
trial gave those. The rows gave the markers below.

======  ===================================================
Gap     Markers beyond the macros' own
======  ===================================================
0       403 of M1.b, between the facing Metal1 edges
0.96    none
1.92    none
======  ===================================================

The settings take 1.92 um, the first whole number of sites past the 1.8 um
NWell space for NWells on different nets. The 1.92 um row was then checked
with the main and the extra rules together (``--density_thr=8``, 5 minutes),
and gave only the macros' own ``metal1_pin_Offgrid`` markers.
