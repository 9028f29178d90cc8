.. -----------------------------------------------------------------------------
.. floorplan.rst
.. Sizes and margins of the orr floorplan and grid
.. -----------------------------------------------------------------------------

==========================================
ORR overlapping-reply resolver: floorplan
==========================================

1 Outline
=========

The core is sized in ``flow/settings.tcl`` from one cell area, so that the
outline is fixed at RTL freeze by changing one figure. Utilization is the area
of standard cells and macros over the core area, and the target is 52% with a
width to height of 3:2.

The 13 macros take 912,123 um2, from the sizes in their LEF files:

===============================  =====  ==================  ============
Macro                            Count  Size (um)           Area (um2)
===============================  =====  ==================  ============
RM_IHPSG13_1P_512x32_c2_bm_bist  6      416.64 x 191.34     478,319
RM_IHPSG13_1P_256x16_c2_bm_bist  2      236.80 x 118.78     56,254
RM_IHPSG13_1P_256x48_c2_bm_bist  2      596.48 x 118.78     141,700
RM_IHPSG13_1P_256x64_c2_bm_bist  2      784.48 x 118.78     186,361
RM_IHPSG13_1P_256x32_c2_bm_bist  1      416.64 x 118.78     49,489
===============================  =====  ==================  ============

With the planned 700,000 um2 of placed cells the core area is
(700,000 + 912,123) / 0.52 = 3,100,237 um2. A 3:2 rectangle of that area is
2,156.5 x 1,437.6 um, which rounds to 4,493 sites of 0.48 um and 380 rows of
3.78 um, a core of 2,156.64 x 1,436.40 um. The die adds 10.08 um (21 sites) at
the west and east and 11.34 um (3 rows) at the south and north for the pins, so
that the die is 2,176.80 x 1,459.08 um and the Metal1 to Metal5 tracks, at
0.48 um across and 0.42 um along the rows, start on the die's corner.

2 Macros
========

Every macro has its signal pins on one long edge, at y = 0 in orientation R0,
on Metal2, and its supplies VDD!, VDDARRAY! and VSS! as full-height Metal4 bars.
R0 therefore faces the pins south and MX faces them north. Each macro faces the
logic that uses it. The placement that ``flow/floorplan.tcl`` made in run F3
(section 7) is given below in core coordinates, which are the die's less
10.08 um in x and 11.34 um in y.

=====================  ==========================================  ======  ===================
Row                    Macros, west to east                        Orient  Lower edge y (um)
=====================  ==========================================  ======  ===================
North strip            bank 0 of buffers 0, 1 and 2, entry_low     R0      1,245.06 (flush)
South strip            bank 1 of buffers 0, 1 and 2, entry_mid     MX      0 (flush)
Spine, upper row       label0, confidence_a                        MX      718.20
Spine, lower row       label1, confidence_b                        R0      599.42
East                   entry_high                                  MX      658.81
=====================  ==========================================  ======  ===================

The strips run from x = 0.42 to 2,125.54 um, which leaves 31.1 um to the east
core edge. They leave 1,053.7 um of height between them. The spine starts at
x = 720.42 um, 30 um east of the 690 um west region, and ends at 1,583.78 um.
Its rows meet at the core's mid-height, y = 718.20 um. entry_high is centred
between the spine's end and the east edge, from x = 1,662.66 um, which leaves
about 78 um on each side for the corrector, the candidate list control and the
downlink queue.

The west region is then 690 x 1,053.7 um = 0.727 mm2. It holds the ports of the
west edge, capture, the ring node, the clustering engine and the demodulator.

3 Channels and keep-outs
========================

Macros of a strip stand 30 um apart, and so do label and confidence SRAMs of
the spine. A strip's channels end at the core edge with no pins on either side,
so they are hard placement blockages. The spine's channel is a hard placement
blockage too, and stays open for routing. It gives the wires between the bands
above and below the spine 62 columns on Metal2 and 62 on Metal4 at 0.48 um.
Metal5 crosses the macros in the horizontal direction only.

Rows stop 10 um short of every macro (``cut_rows``). The halo leaves the router
room to reach each macro's pin row, 186 to 346 pins along one edge, and the grid
room for its via arrays. No cell stands within it, which
``scripts/check_floorplan.tcl`` checks once the cells are in rows.

4 Pins
======

All pins are on Metal3 at the die edge. The west edge carries the groups below,
north to south, at 5.04 um (12 tracks) with 25.2 um between groups, 63 pins
centred on the core's mid-height, from y = 923.6 to 550.6 um in die coordinates.

======================  ===================================================
Group                   Ports
======================  ===================================================
Ring                    ring_clk, ring_rst_n, ring_in_*, ring_out_*
Scan                    scan_en, test_mode, scan_in[8:0], scan_out[8:0]
Clock and reset         clk, rst_n
Samples                 sample_valid, sample_i[9:0], sample_q[9:0]
======================  ===================================================

The east edge carries the 162 downlink pins at 5.04 um, from y = 1,160.5 to
308.7 um. Each part of the data bus faces the SRAM that holds it: bits 63:0
(entry_low) at the north end, then downlink_valid, downlink_ready and bits
159:128 (entry_high) at mid-height, and bits 127:64 (entry_mid) at the south
end, each part in bit order from north to south.

5 Power grid
============

The grid has Metal1 rails of 0.44 um on every row, TopMetal1 stripes of 2.2 um
at a pitch of 75.6 um for each net (VDD and VSS 37.8 um apart), and Metal5
stripes of 3.0 um at 30 um across every SRAM. The rails rise to TopMetal1 in via
stacks. The Metal5 stripes cross each SRAM's Metal4 bars and reach TopMetal1
through their own vias. The TopMetal1 stripes are the block's supply pins, which
the chip joins from TopMetal2, and nothing of the block is drawn on TopMetal2.

Metal5 stripes over the cells were tried and dropped. Running alongside the
rails, a stripe of one net lies over rails of the other, so their via stacks to
TopMetal1 cannot pass, and pdngen failed with PDN-0179.

The drop in a rail fed at both ends grows with the square of the stripe pitch,
so the pitch was set from three runs at 100.8, 50.4 and 75.6 um. The drop was
computed by ``analyze_power_grid`` at the typical corner with sources on the
TopMetal1 stripes and an input activity of 0.1, which gave 72 to 74 mW. The
results are listed below.

==========  =====  ==============  ==============  ===============================
Pitch (um)  Run    VDD drop (mV)   VSS drop (mV)   Global-route edges over capacity
==========  =====  ==============  ==============  ===============================
100.8       F1     26.2 (2.2%)     13.6 (1.1%)     14
50.4        F2     7.1 (0.6%)      7.8 (0.7%)      28
75.6        F3     11.0 (0.9%)     10.7 (0.9%)     17
==========  =====  ==============  ==============  ===============================

At 75.6 um the estimate stays under the 1.5% that the block may take of the 3%
limit, with room for the difference between the assumed activity and the
workload's. It is an estimate with default activity, not the sign-off figure.

6 Scan
======

``flow/scan.tcl`` swaps each flip-flop for its scan twin in the database after
the floorplan, with each scan input on its own output until stitching.
``flow/stitch_scan.tcl`` then orders the chains after global placement. The
4,427 flip-flops of run F3 split into 4,017 on clk and 410 on ring_clk. The clk
flip-flops are cut into 8 horizontal bands of equal count, 502 or 503 each,
and each chain runs east along the upper half of its band and back west along
the lower half, so that both ends lie near the scan ports. The ring flip-flops
form chain 8 in the same way. A chain never ends on a flip-flop whose data comes
from the other clock or from a reset port. Timing-driven global placement
buffers scan_en (839 buffers and inverters in run F3), and any net of that tree
with more than 8 loads would be split by location.

7 Runs
======

All runs below used ``make`` in this repository on the RTL of ``rtl/files.f``
with 4 demodulator lanes, at 8 threads.

=====  ====================================================================
Run    What changed
=====  ====================================================================
F1     ``make global_route`` in ``build/flow``, TopMetal1 pitch 100.8 um
F2     as F1 in a scratch build folder, pitch 50.4 um
F3     as F1, pitch 75.6 um, the settings of this repository
F4     as F3 in ``build/flow/trial_outline``, compact outline (section 8)
=====  ====================================================================

Run F3 gave the figures below. Slack is at the slow corner (1.08 V, 125 C) with
5% OCV derates and 0.26 ns of setup uncertainty, in function mode unless named.

=======================  ===========  ============  ===========  =================
Stage                    Cells        Cell area     Utilization  Worst setup slack
=======================  ===========  ============  ===========  =================
Synthesis                22,995       387,932 um2   42.0%        not laid out
Scan swap                22,995       452,332 um2   44.0%        not timed
Detailed placement       27,567       483,619 um2   45.1%        +1.250 ns
Clock trees              28,773       502,090 um2   45.7%        +1.227 ns
Global route             28,990       504,178 um2   45.7%        +1.218 ns
=======================  ===========  ============  ===========  =================

At detailed placement the shift mode had +19.06 ns of setup slack. After the
clock trees hold was met at both corners, with +0.10 ns at the fast corner, as
the repair aims 0.1 ns past it for the SRAM inputs. The worst setup paths are
SRAM reads into the registers at the macro pins, 6.77 ns of access with derate.

8 Outline at RTL freeze
=======================

The measured cells are smaller than planned. At global route they take
504,178 um2, and the core of section 1 is then 45.7% used, not 52%. At 52% and
3:2 with about 510,000 um2 of final cells, the core would be
(510,000 + 912,123) / 0.52 = 2,734,852 um2, or 2,025 x 1,350 um. The strips,
2,124.4 um long with their 30 um channels, do not fit in that width.

Two settings fit 52%. Without channels in the strips, which are blocked to
cells anyway, a strip is 2,034.4 um long, and a core 1.52 times as wide as it
is high is 2,039.04 x 1,341.90 um. Run F4 laid this out with ``cell_area_um2`` 510,000,
``aspect`` 1.52, ``strip_channel`` 0 and ``west_width`` 650: utilization at
detailed placement was 51.0%, worst setup slack +1.271 ns there and +1.349 ns at
global route, and 145 global-route edges were over their adjusted capacity
(17 in run F3), all with free tracks left. Keeping the channels needs a core at
least 2,136 um wide, an aspect of about 1.66. The committed settings keep the
planned 700,000 um2 until the outline is frozen.
