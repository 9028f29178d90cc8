.. -----------------------------------------------------------------------------
.. floorplan.rst
.. Sizes and margins of the orr floorplan and grid
.. -----------------------------------------------------------------------------

==========================================
ORR overlapping-reply resolver: floorplan
==========================================

1 Outline
=========

The outline was fixed at RTL freeze from the measured cell area. Utilization
is the area of standard cells and macros over the core area, as sign-off's
placement check counts it, and the target is 52% of the final routed block
with a width to height of about 3:2. The core is sized in
``flow/settings.tcl`` from one cell area, ``cell_area_um2``.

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

Synthesis gave 22,995 cells, and run F3 reached 504,178 um2 of cells at global
routing. The RTL as finished gives 23,202 cells. After global routing the
block still gains hold cells on the SRAM inputs, repaired at both corners on
global routes, and antenna diodes, so the outline allows 8,000 um2 for the end
of the flow and is sized for 512,000 um2 of final cells. The core area is then
(512,000 + 912,123) / 0.52 = 2,738,698 um2.

The width follows from the strips. A strip holds three 512x32 macros and a
256x64 macro, 2,034.40 um, and three gaps of 1.92 um (section 3), so it is
2,040.16 um long. At 3:2 the core would be 2,026.8 um wide, and at 1.52 it
would be 2,040.3 um, 0.1 um wider than the strip. An aspect of 1.54 gives
2,053.7 x 1,333.5 um, which rounds to 4,278 sites of 0.48 um and 353 rows of
3.78 um. The die adds 10.08 um (21 sites) at the west and east and 11.34 um
(3 rows) at the south and north for the pins, so that the Metal1 to Metal5
tracks, at 0.48 um across and 0.42 um along the rows, start on the die's
corner. The result is given below.

===========================  ===========================
Figure                       Value
===========================  ===========================
Core                         2,053.44 x 1,334.34 um
Core aspect                  1.539
Core area                    2,739,987 um2
Die                          2,073.60 x 1,357.02 um
Die aspect                   1.528
Final cells (run F17)        29,626 cells, 511,969 um2
Final utilization (run F17)  51.97%
===========================  ===========================

The final figure counts every cell but the fillers, antenna diodes included.
The hold repair added 926 cells after the clock trees and on global routes.

2 Macros
========

Every macro has its signal pins on one long edge, at y = 0 in orientation R0,
on Metal2, and its supplies VDD!, VDDARRAY! and VSS! as full-height Metal4 bars.
R0 therefore faces the pins south and MX faces them north. Each macro faces the
logic that uses it. ``flow/floorplan.tcl`` places them by instance name, and
their places in run F17 are given below in core coordinates, which are the
die's less 10.08 um in x and 11.34 um in y.

=====================  ==========================================  ======  =====================  ===================
Row                    Macros, west to east                        Orient  x (um)                 Lower edge y (um)
=====================  ==========================================  ======  =====================  ===================
North strip            bank 0 of buffers 0, 1 and 2, entry_low     R0      0.42 to 2,040.58       1,143.00 (flush)
South strip            bank 1 of buffers 0, 1 and 2, entry_mid     MX      0.42 to 2,040.58       0 (flush)
Spine, upper row       label0, confidence_a                        MX      600.42 to 1,483.94     669.06
Spine, lower row       label1, confidence_b                        R0      600.42 to 1,483.94     550.28
East                   entry_high                                  MX      1,560.90 to 1,977.54   609.67
=====================  ==========================================  ======  =====================  ===================

The strips leave 951.66 um of height between them and 12.86 um to the east
core edge. The spine's rows meet at y = 669.06 um, the row boundary nearest the
core's mid-height, and entry_high is centred on it, midway between the spine's
east end and the east core edge.

The cells fall into three regions, whose share of the final cells (run F17,
placed before fill) is given below.

======  ============================  ============  ============  ========
Region  Extent (x, um)                Area (mm2)    Cells (mm2)   Density
======  ============================  ============  ============  ========
West    0 to 600                      0.571         0.205         36%
Bands   600 to 1,484, spine excepted  0.631         0.185         29%
East    1,484 to 2,053, entry_high    0.492         0.110         22%
        excepted
======  ============================  ============  ============  ========

The plan had the west region hold three quarters of 0.70 mm2 of cells and kept
it at 0.65 mm2 or more. The cells are smaller than planned and the
demodulator lanes settle in the bands, so the spine was moved west to give
the east region room (section 3).

3 Channels and keep-outs
========================

The gaps are set from what the rules and the router need, in this order.

- Strips. The SRAMs' LEF views block Metal1 to Metal3 over the whole macro and
  have no pins on their sides, so the router needs no gap between them. Their
  GDS draws Metal3 and NWell up to the side edges and Metal1 0.06 um inside
  them, so abutted macros break M1.b and join their edge shapes. A DRC trial
  of the kit's main rules on rows of macros found 403 M1.b markers when they
  abutted and none at gaps of 0.96 and 1.92 um. The strips use 1.92 um, the
  first whole number of sites past the 1.8 um space between NWells on
  different nets. The gaps end at the core edge with no pins on either side,
  so they are hard placement blockages.
- Spine. Its channel, between the labels and the confidence SRAMs, is 50 um
  wide, a hard placement blockage, and open for routing. It carries the wires
  between the bands above and below the spine, which the demodulator lanes
  make, 104 columns on Metal2 and on Metal4 at 0.48 um. At 30 and 40 um global
  routing overflowed in it.
- East region. The spine starts at x = 600 um, 50 um east of a west region
  kept 550 um wide, so entry_high has 77 um on its west side and 76 um on its
  east side. With the spine at x = 690 um these gaps were 42 um, and global
  routing left 176 edges over capacity beside entry_high.
- Halo. Rows stop 10 um short of every macro (``cut_rows``). The halo leaves the
  router room to reach each macro's pin row, 186 to 346 pins along one edge,
  and the grid room for its via arrays. No cell stands within it, which
  ``scripts/check_floorplan.tcl`` checks once the cells are in rows.
- Mouths. The placer had filled the ends of the spine and its channel with
  cells, where the wires between the bands turn. Soft blockages, 30 um past
  the halo, cover the channel's north and south mouths and the spine's west
  end, and a soft blockage covers the gap between the spine's east end and
  entry_high over the spine's height. The placer starts with them empty, and
  the repairs may place cells there later.

The runs that set the spine are listed below, each judged at global routing.

=====  =======================================================  ===============
Run    Arrangement                                              Edges over
                                                                capacity
=====  =======================================================  ===============
F7     spine at x = 690 um, channel 30 um                       176
F8     spine at x = 600 um                                      12
F9     soft blockages at the channel's mouths and east of       2
       the spine
F10    soft blockage at the spine's west end as well            1
F11    channel 40 um                                            1
F13    channel 50 um                                            0
=====  =======================================================  ===============

4 Pins
======

All pins are on Metal3 at the die edge. The west edge carries the groups below,
north to south, at 5.04 um (12 tracks) with 25.2 um between groups, 63 pins
around the spine's middle row boundary, from y = 874.4 to 501.5 um in die
coordinates.

======================  ===================================================
Group                   Ports
======================  ===================================================
Ring                    ring_clk, ring_rst_n, ring_in_*, ring_out_*
Scan                    scan_en, test_mode, scan_in[8:0], scan_out[8:0]
Clock and reset         clk, rst_n
Samples                 sample_valid, sample_i[9:0], sample_q[9:0]
======================  ===================================================

The east edge carries the 162 downlink pins at 5.04 um, from y = 1,111.3 to
259.6 um. Each part of the data bus faces the SRAM that holds it: bits 63:0
(entry_low) at the north end, then downlink_valid, downlink_ready and bits
159:128 (entry_high) at mid-height, and bits 127:64 (entry_mid) at the south
end, each part in bit order from north to south. Every switching port meets a
buffer of its own, placed by ``buffer_ports`` before the first repair.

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
workload's. It is an estimate with default activity on the outline of the
plan, not the sign-off figure, and it was not computed again on the outline
of section 1.

6 Clock trees
=============

``flow/cts.tcl`` builds one tree for ``clk`` and one for ``ring_clk`` from the
settings below, which follow from the floorplan.

=========================  ================  ===================================================
Setting                    Value             Reason
=========================  ================  ===================================================
Leaf fanout                8                 the Liberty fanout limit, which binds clocks too
Leaf span                  60 um             at 2,600 flip-flops per mm2 eight take a 55 um square
Skew bound                 0.15 ns           keeps port registers near the mean arrival
Root                       at the clock pin  the chip top's driver sees one short wire and one input
Root and tree cells        sg13g2_buf_2 to   strong enough for the 2 mm trunks to the east SRAMs
                           sg13g2_buf_16
=========================  ================  ===================================================

The tree builder puts each root among the sinks, so the script moves it to the
core edge at its pin's height and fails if it stands more than 40 um from the
pin. A buffer distance of 200 um was tried and dropped, because it made the
tree 23 levels deep with 3.3 ns of latency (run F5). The SRAM clock pins are
sinks of the same tree as the flip-flops.

The leaves behind the clustering engine's clock gate keep room for the six
flip-flops of the late change. The script finds these leaf nets by a query
down from the gate's GCLK pin and fails unless they keep at least 6 free sinks
below the fanout limit in all. Where the tree fills them, it splits the
fullest leaf with a copy of its driver on the same input net, so that no level
is added. In run F17 the 420 registers behind the gate hang on 97 leaves with
356 free sinks, and nothing was split.

Release 1.1 adds 16 clock gates, each an ``orr_clock_gate`` instance in the
RTL beside its bank (specification, section 8.2). The tree builder gives each
gate's output a subtree of its own, and the placer puts each gate among its
flip-flops, so the gate's clock pin sees the clock 0.5 to 0.9 ns before its
flip-flops. A gate's enable is a flip-flop on the free clock, and the timer
checks it at the gate's latch against that early clock, for setup at the slow
corner and hold at the fast corner, among the endpoints of sign-off's slack
check (run S5). At the tree stage of F22 the chip history's enable had 6.30 ns
of setup slack and the downlink's 6.97 ns, since each enable comes straight
from its flip-flop.

The trees are given below, from the table that the tree stage writes
(``flow/clock_tree_table.tcl``, ``build/flow/cts/clock_tree.rpt``) at the slow
corner on placed wires. Release 1.0 is run F21, release 1.1 is run F22.

==========  =======  =====  ======  ===========  ==============  ==========
Clock       Release  Sinks  Gates   Tree cells   Latency (ns)    Skew (ns)
==========  =======  =====  ======  ===========  ==============  ==========
clk         1.0      4,030  5       1,204        1.530 to 1.854  0.324
clk         1.1      4,046  21      1,069        1.513 to 1.795  0.282
ring_clk    1.0      410    1       103          1.038 to 1.060  0.022
ring_clk    1.1      410    1       113          0.999 to 1.022  0.023
==========  =======  =====  ======  ===========  ==============  ==========

The sinks include the SRAM clock pins, which hang one buffer higher than the
flip-flops and give the lowest latencies. On the free branch of ``clk`` the
sinks fell from 2,336 to 809, and the tree cells on it from 781 to 293. The
leaves behind the clustering engine's gate keep 468 free sinks in F21 and
316 in F22, and the late change needs 6.

7 Spare cells
=============

From release 1.2 the base carries spare cells, so that the late change can be
made in the metal and via masks alone. ``flow/spares.tcl`` places them after
the first global placement, finds every place by query, ties each input low
through ``sg13g2_tielo`` cells of at most 8 loads and leaves each output open.
From release 1.3 it fixes each spare and tie cell on the free site nearest its
place, and ``flow/replace.tcl`` then places the whole design again from the
first placement's positions, so that the update loop is planned around the
change set instead of being spread by legalization. The combinational spares and the tie cells are marked
dont_touch when placed. The spare flip-flops stay unmarked until the clock
tree has taken them, because the tree builder stops on a dont_touch sink, and
``flow/cts.tcl`` marks them after the tree is built. A spare is named
``spare_change_*`` or ``spare_island<n>_*``, which later stages and the late
change find it by.

The change set sits among the eight update adders of the clustering engine.
Its size comes from the late change mapped onto the spare types alone
(two-input gates, inverters, MUX2, buf_4 and the centroid registers' scan
flip-flop with asynchronous reset), which ``flow/eco_spares.tcl`` writes
beside the flight revision (``reports/mapped_change.txt``). The change set
holds at least 1.5 times that netlist of each type, and the script fails if it
does not. The load decode takes its polarity from the elapsed count's
registers, here 6 zero bits and 6 one bits, which gives 3 NOR2, 3 AND2 and an
AND tree. The figures below are those of run F23 and the flight revision E7.

====================  ======  ==========  =====  ==========  ============================  ============
Cell                  Mapped  Change set  Ratio  Area (um2)  Place                         Clock
====================  ======  ==========  =====  ==========  ============================  ============
sg13g2_mux2_1         96      144         1.50   2,612.7     at each adder bit's loads     none
sg13g2_and2_1         18      27          1.50   244.9       middle of the adders          none
sg13g2_or2_1          1       2           2.00   18.1        middle of the adders          none
sg13g2_nand2_1        1       3           3.00   21.8        middle of the adders          none
sg13g2_nor2_1         3       6           2.00   43.5        middle of the adders          none
sg13g2_xor2_1         4       6           1.50   87.1        middle of the adders          none
sg13g2_xnor2_1        1       2           2.00   29.0        middle of the adders          none
sg13g2_inv_1          1       3           3.00   16.3        middle of the adders          none
sg13g2_buf_4          14      24          1.71   348.4       three beside each adder       none
sg13g2_sdfrbpq_1      6       10          1.67   635.0       middle of the adders          gated, engine
sg13g2_dlygate4sd3_1  0       4                   65.3        middle of the adders          none
====================  ======  ==========  =====  ==========  ============================  ============

Each adder gets 18 multiplexers, one at the mean place of the loads of each of
its 12 changed step bits and one more a row above every second bit, so that a
step select never has to reach to the next adder. While the design is placed
again, each bit's nearest select reads the bit's two difference nets, as the
flight revision will, at a net weight of 8, and the tie-offs are restored
afterwards. The adder cells then stay beside their fixed selects: in run F29
the 96 bits lie a median 5.8 um from their selects, 90% within 12.5 um and
all within 29.7 um (``build/flow/replace.rpt``). Without that pull the median
was 21.4 um and the worst 83.6 um (run F25). The buffers serve the
select's tree of 12 and 2 buffers. The delay cells are there for hold on the
count and are counted apart from the buffers. The change set's flip-flops are
sinks of the clustering engine's gated clock and take the centroid
registers' reset, so a change that uses them touches only their data inputs.

The islands stand on a square grid of 205 um over the core, at every grid
point with a row beneath it and no macro, keep-out or blockage within 30 um.
That gives 35 islands, each the same mix of two NAND2, two NOR2, two
inverters, one MUX2, one XOR2, one buf_2 and one scan flip-flop with reset on
the free clock and the core reset, for a change that is not yet known.

=========================  =====  ==========
Group                      Cells  Area (um2)
=========================  =====  ==========
Change set                 231    4,122.1
Islands (35)               350    5,080.5
Tie cells                  145    1,052.4
Total                      726    10,255.0
=========================  =====  ==========

The spares and their tie cells take 10,255 um2, 1.9% of the standard cells,
and raise the utilization of section 1 from 52.4% (run F22) to 52.8% (run F23)
on the same outline. Implemented at 130 MHz, run F29 has 52.9%. The spare flip-flops are stitched into the chains like
any other (section 8).

The router would otherwise cross an open spare output, so every net that the
late change rewires is kept on Metal2 to Metal4 in the base: the adders' kept
difference nets, the copies of the elapsed count, the tie nets and the spare
flip-flops' outputs (315 nets in F23). The change's own routes then stay on
Metal2 to Metal4, and Via4 and the layers above it are the base's. They reach
the cells' Metal1 pins through Via1 cuts (1,198 on the 335 routed nets of run
E12), each with its Metal1 enclosure. Those enclosures, and the Via1 cuts of
the tie-offs that the change removes, are why the Metal1 mask differs between
the revisions, although no Metal1 wire is drawn.

The picture shows the change set in the flight layout of run E18. Spares that
the change uses are red, spares left free orange, the adder cells that the
step selects drive blue and all other cells grey. It is written by
``scripts/spare_picture.py`` (``make doc/images/orr_change_set.png``).

.. image:: images/orr_change_set.png
   :width: 100%

8 Scan
======

``flow/scan.tcl`` swaps each flip-flop for its scan twin in the database after
the floorplan, with each scan input on its own output until stitching.
``flow/stitch_scan.tcl`` then orders the chains after global placement. The
4,427 flip-flops split into 4,017 on clk and 410 on ring_clk. The clk
flip-flops are cut into 8 horizontal bands of equal count, 502 or 503 each,
and each chain runs east along the upper half of its band and back west along
the lower half, so that both ends lie near the scan ports. The ring flip-flops
form chain 8 in the same way. A chain never ends on a flip-flop whose data comes
from the other clock or from a reset port. In run F23 the 45 spare flip-flops
join the clk bands, which then hold 509 or 510 flip-flops each. Timing-driven global placement
buffers scan_en (785 buffers and inverters in run F17), and any net of that
tree with more than 8 loads would be split by location.

9 Routing and finishing
=======================

Signals are routed on Metal2 to Metal5. Metal1 holds the rails and the cells'
pins, and TopMetal1 only the grid. Global routing holds back 65% of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5 for pin access and detailed
routing. Antenna diodes (``sg13g2_antennanp``) are placed on global routes with
a 10% margin on the ratios, and the router mends what is left with jumpers.
Fillers are ``sg13g2_fill_*`` alone, because decap cells break rule M1.b.

``flow/stream_gds.py`` merges the final DEF with the standard cells' and the
SRAMs' GDS in KLayout. The platform's layer map puts pin shapes on datatype 2
beside the drawing on datatype 0, so no pin shape is copied to another
datatype.

Run F17 gave the figures below. Slack is at the slow corner (1.08 V, 125 C) for
setup and at the fast corner (1.32 V, -40 C) for hold, with 5% OCV derates and
the specification's uncertainties.

=================================  ================  ================
Figure                             Flow              Sign-off timing
=================================  ================  ================
Global-route edges over capacity   0
Router violations                  0
Antenna violations                 0
Setup WNS, func                    1.179 ns          1.180 ns
Hold WNS, func                     0.052 ns          0.032 ns
Setup WNS, shift                   18.645 ns         18.636 ns
Hold WNS, shift                    0.052 ns          0.032 ns
=================================  ================  ================

The flow's figures come from an extraction at nominal RC. Sign-off extracts
its own parasitics, with the slow corner at maximum and the fast corner at
minimum RC, and only its timing checks were run (slack, electrical, clocks,
sdc, constrained and exceptions). Placement, routing, antennas, grid, drop,
DRC and LVS were not run by sign-off on this block.

10 Timing budgets at both grades
================================

The table gives the binding ``clk`` paths of the plan at the slow corner at
both grades. Each budget is the period, less the port delay where there is
one and the 0.26 ns setup uncertainty, times 0.95 for the 5% derate, so each
``clk`` path loses 1.01 x 0.95 = 0.96 ns at 130 MHz. The SRAM row is the loop's
budget less the 512x32 macro's slow-corner access of up to 6.52 ns and a
register's setup time. The ring ports are timed on ``ring_clk`` at 50 ns at
both grades. Slack is run F29's at 7.69 ns (``runs/F29_grade_timing.txt``).

=====================================  ==========  ==========  ==============
Path                                   8.70 ns     7.69 ns     F29 at 7.69 ns
=====================================  ==========  ==========  ==============
Centroid loop, register to register    8.02 ns     7.06 ns     +0.442 ns
SRAM read to first register            1.3 ns      0.34 ns     +0.403 ns
``downlink_ready`` to registers        2.65 ns     1.69 ns     +0.365 ns
Register to ``downlink_*`` outputs     2.65 ns     1.69 ns     +0.824 ns
``sample_*`` to registers              4.31 ns     3.35 ns     +2.295 ns
Ring ports, on ``ring_clk``            28.25 ns    28.25 ns    not classed
=====================================  ==========  ==========  ==============

11 Compact outline
==================

11.1 Outline
------------

The compact derivative is the same block in a smaller outline: the same
netlist, pins by name and edge, memories, spare cells, revisions and speed
grades, at 65% utilization by the measure of section 1 with a width to height
of about 3:2. It departs by design from the requirements' outline, about 3:2
at 52%, which the product outline of section 1 meets and keeps. Its die area
goal is at most 2,330,000 um2, and the floorplan check holds it to 65% within
one point and to a width to height of 1.4 to 1.6 (``make OUTLINE=compact
check-floorplan``). Its settings are ``flow/outline_compact.tcl`` and its
macro rows ``flow/floorplan_compact.tcl``.

The width follows from the strips. A strip of three 512x32 banks and one
256x48 confidence memory is 3 x 416.64 + 596.48 um and three gaps of 1.92 um,
so 1,852.16 um, and an aspect of 1.545 makes the core just wider. The first
run (F30) was sized for release 1.3's 536,705 um2 of final cells and ended
with 535,482 um2. The outline was then fixed from that figure:
(535,482 + 912,123) / 0.65 = 2,227,085 um2, which rounds to 3,864 sites and
318 rows. The die adds the product's margins for the pins.

=================================  ===================================
Figure                             Value
=================================  ===================================
Core                               1,854.72 x 1,202.04 um
Core area                          2,229,448 um2
Die                                1,874.88 x 1,224.72 um
Die aspect                         1.531
Die area                           2,296,203 um2 (goal 2,330,000 um2)
Final cells (run F32)               533,804 um2
Final utilization (run F32)         64.9%
Product die (section 1)            2,813,917 um2
Saved per copy                     517,714 um2 (18.4%)
Saved over the chip's four copies  2,070,855 um2
=================================  ===================================

11.2 Macros
-----------

The macros keep the rules of section 2: pins face the logic that uses them,
the data flow runs west to east, and every macro is R0 or MX, so that its
Metal4 supply bars cross the Metal5 stripes. Their places in run F32 are given
below in core coordinates.

============  ====================================  ======  ======================  ==================
Row           Macros, west to east                  Orient  x (um)                  Lower edge y (um)
============  ====================================  ======  ======================  ==================
North strip   bank 0 of buffers 0, 1 and 2          R0      0.42 to 1,254.18        1,010.70 (flush)
North strip   confidence_a                          R0      1,256.10 to 1,852.58    1,083.26 (flush)
South strip   bank 1 of buffers 0, 1 and 2          MX      0.42 to 1,254.18        0 (flush)
South strip   confidence_b                          MX      1,256.10 to 1,852.58    0 (flush)
Label spine   label0                                MX      450.18 to 686.98        601.02
Label spine   label1                                R0      450.18 to 686.98        482.24
Group, top    entry_high                            MX      1,325.70 to 1,742.34    680.41
Group         entry_low                             MX      957.54 to 1,742.02      521.63
Group         entry_mid                             R0      957.54 to 1,742.02      402.85
============  ====================================  ======  ======================  ==================

The strips leave 819.36 um between the banks and 964.48 um between the
confidence memories. The two label memories meet back to back at y =
601.02 um, the row boundary nearest the core's mid-height, beside the
clustering engine. The candidate group is centred on the same line:
entry_low and entry_mid meet back to back, and entry_high stands on them at
the group's east end, 40 um above entry_low, whose pins face that channel. The
corrector's room between the spine and the group is 270.56 um, and the east
passage between the group and the east core edge is 112.70 um, against at
least 77 um in the plan. The picture shows the routed compact base of
release 1.7, run F37.

.. image:: images/orr_compact_layout.png
   :alt: Routed compact base, run F37

11.3 Regions and channels
-------------------------

``make OUTLINE=compact region-report`` finds the regions from the placed
macros and gives their cells, overflow and crossing paths at global routing.
The table is run F32's. Free area is the rows less hard blockages, and a cell
counts in the region that holds its centre.

==============  ==========  ==========  ========  ===========  ===================
Region          Free (um2)  Cells       Density   Edges over   Worst path through
                            (um2)                 capacity     (ns, 7.69 ns)
==============  ==========  ==========  ========  ===========  ===================
West            354,702     139,640     39.4%     0            +0.466
Above spine     62,657      37,097      59.2%     0            +0.488
Below spine     62,657      34,138      54.5%     0            +0.509
Corrector       209,352     109,434     52.3%     1            +0.480
Above group     236,702     103,726     43.8%     0            +0.479
Below group     179,692     67,403      37.5%     1            +0.488
Pin channel     6,300       5,443       86.4%     0            +0.846
East passage    101,210     36,912      36.5%     1            +0.480
==============  ==========  ==========  ========  ===========  ===================

The west region stays under 60%, as planned. The edge counts are those of
the first global route, before repair; the route after repair and antenna
cells left 3 edges over capacity by one track each, and detailed routing
ended with no violation. The pin channel is the fullest region: it holds the
registers at entry_low's outputs, and its worst path keeps +0.846 ns.

The arrangement was judged at global routing in the runs below. F31 has the
plan's corrector room of 300 um, which left an east passage of 82.9 um. That
passage then held 5 of the 7 edges over capacity, and the block's worst path
at global routing ran through it (``downlink_ready`` to the downlink's data
registers, +0.327 ns). F32 takes 30 um from the corrector's room, whose
density rose from 51.7% to 52.3%, and gives the passage 112.7 um.

=====  ===========================================  ===========  ===========  ===========  ==========
Run    Arrangement                                  Edges over   Setup at     Router       Worst
                                                    capacity     global       violations   select
                                                    (after       route, ns                 (um)
                                                    repair)
=====  ===========================================  ===========  ===========  ===========  ==========
F30    plan's arrangement, outline for 536,705 um2  13           +0.227       0            63.5
F31    outline fixed from F30                       8            +0.327       0            57.1
F32    corrector room 270 um, east passage 113 um   3            +0.469       0            57.1
F33    as F32, group stacked in the pin groups'     0            +0.336       5            22.8
       order (entry_low, entry_high, entry_mid)
=====  ===========================================  ===========  ===========  ===========  ==========

F33 was not taken. Its stack put entry_low and entry_high back to back, and
their Metal4 supply bars, which lie at other offsets in macros of other
widths, met at the common edge: the router's 5 violations are Metal4 shorts
along it. Its slack at 7.69 ns after routing was also lower than F32's on
``downlink_ready`` (+0.294 against +0.352 ns) and on the SRAM outputs
(+0.352 against +0.439 ns).

11.4 Pins
---------

Pins keep the product's names, edges, layer, groups, order and pitch (section
4), centred on the core's mid-height. The west column runs from y = 806.4 to
433.4 um and the east column from 1,043.3 to 191.5 um in die coordinates. The
east column is 851.8 um long and the candidate group 396.3 um high, so the
bus parts cannot all face their memories. Bits 127:64 (south) face entry_mid,
bits 159:128 with the handshake (mid-height) face entry_low, and bits 63:0
(north) face entry_high and the band above it. The data reach the pins through
the candidate list's output registers at the macros and the downlink's
registers beside the pins, and the downlink outputs keep +0.654 ns at 7.69 ns
(F32). A stack in the pins' order was tried in F33 (section 11.3).

11.5 Power grid
---------------

The grid keeps the structure and pitches of section 5: 24 VDD and 25 VSS
TopMetal1 stripes at 75.6 um, VDD from x = 66.78 um and VSS from x =
28.98 um, and Metal5 stripes at 30 um across every SRAM. The sign-off's
drop is computed with the chip's TopMetal2 straps assumed at y = 162, 612 and
1,062 um over the compact die, 450 um apart as over the product, so that each
stripe is fed at three points (integration notes, section 11).

11.6 Spare cells
----------------

The change set is release 1.3's (section 7), fixed on its sites among the
update adders after the first global placement, and the design is placed
again around it. The islands keep their mix and their 205 um grid over the
compact core, which gives 27 islands against the product's 35. Run F32's
spares are listed below.

===========================  ======  ==========
Spares                       Cells   Area (um2)
===========================  ======  ==========
Change set                   231     4,122
Islands (27)                 270     3,919
Tie cells                    128     929
Total                        629     8,970
===========================  ======  ==========

The 37 spare flip-flops are the change set's 10 on the clustering engine's
gated leaves and one in each island on the free clock, all on the core's scan
chains.

The step selects stand a median 7.4 um from their adder bits, 90% within
14.9 um, and two beyond 30 um: 45.0 and 57.1 um. Both are sign-bit pairs,
bits whose base operand is the sign net of an adder. That net's seven loads
lie within 4 um of each other, and the nearest free select, which the late
change takes, is the one left after the other bits of the adder have taken
theirs. The late change's mapping is the product's and was not changed, so
that the product's flight revision stays as released. The compact flight
revision's update path through the selects is timed in its sign-off
(section 11.8).

11.7 Clock trees
----------------

The tree stage's table for run F32 gives the figures below, at the slow corner
on placed wires.

==========  =====  ==========  ==============  =========
Clock       Sinks  Tree cells  Latency (ns)    Skew (ns)
==========  =====  ==========  ==============  =========
clk         4,083  1,148       1.395 to 1.661  0.266
ring_clk    410    108         1.023 to 1.048  0.025
==========  =====  ==========  ==============  =========

``clk`` has 8 sinks fewer than the product's 4,091, the island flip-flops of
the 8 islands that the smaller core does not take.

11.8 Timing budgets at both grades
----------------------------------

The budgets are those of section 10, and the compact flow times ``clk`` at
7.69 ns in every stage, as the product's does. Slack is run F32's by path class
(``flow/grade_timing.tcl`` on the final database, nominal extraction scaled
to each corner), beside the product's F29.

=====================================  ==========  ==========  =========  =========  ==============
Path                                   Budget      Budget      F32 at     F32 at     F29 at
                                       8.70 ns     7.69 ns     8.70 ns    7.69 ns    7.69 ns
=====================================  ==========  ==========  =========  =========  ==============
Centroid loop, register to register    8.02 ns     7.06 ns     +1.427     +0.417     +0.442
SRAM read to first register            1.3 ns      0.34 ns     +1.449     +0.439     +0.403
``downlink_ready`` to registers        2.65 ns     1.69 ns     +1.362     +0.352     +0.365
Register to ``downlink_*`` outputs     2.65 ns     1.69 ns     +1.664     +0.654     +0.824
``sample_*`` to registers              4.31 ns     3.35 ns     +3.382     +2.372     +2.295
Hold, every endpoint, fast corner      0 ns        0 ns        +0.087     +0.087     +0.066
=====================================  ==========  ==========  =========  =========  ==============

The ``downlink_ready`` fanout spans the east pin column, 851.8 um in both
outlines, and gains nothing from the smaller die. The SRAM read path depends
on the tree's latency at the macro clock pins against the window store's
registers and is measured here, not carried over: +0.439 ns against F29's
+0.403 ns.

11.9 Crosstalk repair
---------------------

Four stages between detailed routing and finish repair both outlines
against the crosstalk bound (integration notes, section 12) on the flow's
own extraction, which is also the hand-off SPEF's and couples wires across
free tracks. Each times one corner in a session of its own, with the
extraction's capacitance scaled to the corner and couplings counted twice on
late paths and not at all on early ones.

- ``flow/si_repair.tcl``, slow corner, 130 MHz: on every path below 0 it
  resizes, in place, each buffer, inverter or simple gate with a larger size
  whose stage takes more than 0.25 ns, in up to three rounds; a logic gate
  without a larger size that still takes more than 0.6 ns gets one
  ``sg13g2_buf_8`` beside it. The twelve registers of the window's elapsed
  count, whose outputs the late change extends in metal alone, get drive 2
  here, since the flight revision cannot resize them (section 7). Clock
  tree, spares and the ``downlink_ready`` trunk stay as routed.
- ``flow/si_hold.tcl`` at the fast corner, ``flow/si_hold_slow.tcl`` at the
  slow corner and ``flow/si_hold2.tcl`` at the fast corner again: each
  endpoint below 0.01 ns gets one ``sg13g2_dlygate4sd1_1`` before its pin,
  or an ``sg13g2_buf_1`` where the deficit is 0.02 ns or less, placed beside
  the pin. Ports are left to the chip's budget.

Only the changed cells move, and only their nets are routed again. On the
product base (run F36) the stages resized 112 drivers and 12 registers and
added 1 buffer and 28 hold cells, +903 um2 of cells against a layout without
them, which leaves the outline at 53.0% with 83 um2 below its upper bound of
53%; that is why the sizing leaves passing paths alone and small deficits
take the smaller buffer. On the compact base (run F37) they resized 121
drivers and 12 registers and added 1 buffer and 45 hold cells, +809 um2,
65.0%. Every stage reported 0 router and 0 antenna violations.

12 Runs
=======

All runs used ``make`` in this repository with 4 demodulator lanes, at 8
layout threads for the product outline and 6 for the compact outline. Runs F1
to F4 used the RTL before its freeze, and runs F5 on the RTL as finished
(23,202 cells after synthesis). Each run and its figures stand in
``runs/runs.csv``, and runs that decided something have a record beside it.

=====  ====================================================================
Run    What changed
=====  ====================================================================
F1     ``make global_route``, TopMetal1 pitch 100.8 um
F2     as F1 in a scratch build folder, pitch 50.4 um
F3     as F1, pitch 75.6 um, on the outline of the plan
F4     a compact trial outline with abutted strips
F5     outline of section 1, tree with a 200 um buffer distance
F6     tree without the buffer distance
F7     roots moved to their pins
F8     spine moved west to x = 600 um
F9     soft blockages in the spine's mouths
F10    soft blockage at the spine's west end
F11    spine channel 40 um
F12    Metal2 capacity cut in the spine channel, taken back
F13    spine channel 50 um, routed to GDS
F14    port buffers and a hold margin of 0.15 ns
F15    a hold margin of 0.20 ns, taken back
F16    the settings of F14 again
F17    the settings of this repository, with F14's figures
F23    release 1.2: spares after global placement, 115 MHz
F24    release 1.3: every stage at 7.69 ns, spares as in F23
F25    spares fixed on sites, the design placed again with a pull of 8
F26    setup aimed 0.15 ns past zero
F27    hold repair off ``downlink_ready``'s trunk
F28    sign nets over the fanout limit split at the floorplan
F29    hold aimed 0.10 ns past zero, 0.30 ns at the SRAM clock pins
F30    release 1.4: compact outline, the plan's arrangement, 6 threads
F31    compact outline fixed from F30's final cells
F32    compact corrector room 270 um, east passage 113 um
F33    compact group stacked in the pin groups' order, not taken
B2     release 1.5: compact drivers resized against the crosstalk bound
F34    release 1.6: the product laid out again after the CONF_SHIFT hold
       (five flip-flops), settings unchanged
F35    release 1.6: the compact outline likewise, 61 drivers resized
F36    release 1.7: the product with the crosstalk stages of section 11.9
F37    release 1.7: the compact outline likewise
=====  ====================================================================
