.. -----------------------------------------------------------------------------
.. F30_F33_compact.rst
.. First figures and arrangement of the compact outline
.. -----------------------------------------------------------------------------

=======================================================
Run record: release 1.4, the compact outline F30 to F33
=======================================================

1 Runs
======

Each run is ``make OUTLINE=compact gds eco`` at 6 layout threads on the RTL
and netlist of release 1.3, with the flow of the commit that introduced it.
The product outline was rebuilt from the same tree and is unchanged (record
``P5_product_unchanged.rst``). Runs F30 to F32 are named C1 to C3 in the
messages of the commits that made them, and F33 was a trial tree that was not
committed. Slack by class is from ``flow/grade_timing.tcl`` on the router's
extraction scaled to each corner, at 7.69 ns; regions, overflow and crossing
paths are from ``make OUTLINE=compact region-report`` at global routing.

2 First figures (F30)
=====================

F30 is the plan's arrangement (north and south strips of three banks and one
confidence memory, the label spine at x = 450 um, the corrector's room of
300 um, the candidate group with entry_high on entry_low and entry_mid) on an
outline sized for release 1.3's 536,705 um2 of final cells. It routed with no
router violation and ended with 535,482 um2 of cells, 64.9%.

The first global route left 13 gcell edges over capacity, and so did the
route after repair. Nine lay above the candidate group at entry_high's
north-west corner (worst two tracks at x = 1,361, y = 799 um), where the
confidence memories' nets (``u_demod.memory_pins``) and the corrector's
message and entry nets turn round the group; two at the corrector's room by
the group's south-west corner, one in the east passage and one at the group's
north-east corner. The west region held
41.2% of its free area, the band above the label spine 60.2%.

===================  ============  =====================================================
Class                Setup (ns)    Worst path
===================  ============  =====================================================
update               +0.216        centroid loop
``downlink_ready``   +0.287        port to the downlink's data registers, east passage
SRAM outputs         +0.385        512x32 bank to the window store's bank register
downlink outputs     +0.589
sample inputs        +2.369
clock gates          +4.887
SRAM inputs          +3.760
hold, fast corner    +0.050        every endpoint
===================  ============  =====================================================

Every class met the grade. The fixed outline then took F30's own cell area.

3 Outline fixed (F31) and its sign-off at 130 MHz
=================================================

From 535,482 um2 the core is 3,864 sites by 318 rows, 1,854.72 x 1,202.04 um,
and the die 1,874.88 x 1,224.72 um (2,296,203 um2). F31 has 532,797 um2 of
cells, 64.8%, 7 edges over capacity after the first route and 8 after repair,
and no router violation. The east passage, then 82.9 um wide, held 5 of the
edges (worst three tracks at x = 1,800, y = 410 um, beside entry_mid's east
end) and the worst path at global routing, ``downlink_ready`` to
``u_downlink.downlink_data[107]`` at +0.327 ns.

Its flight revision E13 passed over 15 shut-in spares in two rounds and
routed 315 nets on Metal2 to Metal4 with every other net held. Both were
signed off at 130 MHz with ``--record``: S11 (``orr_compact_130``) and S12
(``orr_compact_eco_130``), SIGNOFF PASS, 29 and 30 checks.

=====================  ==========  ==========
Figure                 S11         S12
=====================  ==========  ==========
Setup at 7.69 ns       +0.322 ns   +0.321 ns
Hold, fast corner      +0.077 ns   +0.077 ns
Power (9.05 Msps)      13.45 mW    13.47 mW
Drop, VDD              0.10%       0.10%
Cells added, moved     none        0, 0
=====================  ==========  ==========

The power figures are upper bounds, because the workload carries 9.05 Msps at
7.69 ns. The rows of S11 and S12 in ``runs/signoff.csv`` were replaced by the
release run's, which signed off F32.

4 East passage widened (F32)
============================

The passage carried the block's worst path and most of the overflow, while
the corrector's room had 51.7% density, so 30 um of the room went to the
passage: 270 um and 112.7 um. Only ``corrector_width`` in
``flow/outline_compact.tcl`` changed.

==================================  ==========  ==========
Figure at global routing            F31         F32
==================================  ==========  ==========
Edges over capacity after repair    8           3
Edges in the east passage           5           1
Setup, slow corner                  +0.327 ns   +0.469 ns
Worst path in the east passage      +0.327 ns   +0.480 ns
Corrector's room density            51.7%       52.3%
West region density                 41.1%       39.4%
Router violations after routing     0           0
==================================  ==========  ==========

After routing F32 has 533,804 um2 of cells (64.9%), and its slack by class at
7.69 ns is update +0.417, ``downlink_ready`` +0.352, SRAM outputs +0.439,
downlink outputs +0.654 and sample inputs +2.372 ns, hold +0.087 ns. F32 is
the compact base of release 1.4, signed off in the release run R6.

5 Group in the pins' order (F33), not taken
===========================================

The downlink pins keep the product's order, bits 63:0 north, the handshake
and bits 159:128 at mid-height and bits 127:64 south, while the plan's group
has entry_high on top. F33 stacked the group in the pins' order: entry_low
(MX) at the top, entry_high (R0) back to back with it at the east end, and
entry_mid (R0) across a 40 um channel that entry_high's pins face.

====================================  ==========  ==========
Figure                                F32         F33
====================================  ==========  ==========
Edges over capacity after repair      3           0
Setup at global routing               +0.469 ns   +0.336 ns
Router violations                     0           5
``downlink_ready`` at 7.69 ns         +0.352 ns   +0.294 ns
SRAM outputs at 7.69 ns               +0.439 ns   +0.352 ns
Worst step select to its bit          57.1 um     22.8 um
====================================  ==========  ==========

The five violations are Metal4 shorts along y = 691.75 um, x = 1,340 to
1,377 um, the edge where entry_low and entry_high meet. The two macros have
other widths and their Metal4 supply bars other offsets, so the bars of one
net meet the other's at the common edge; back to back, only macros of one
width (the labels, entry_low and entry_mid) line up. A gap between them would
mend that, but F33 was also slower on both binding classes, and it was not
taken.

6 Step selects
==============

After the second placement the selects stand from their adder bits, by the
nearest-free pairing that the late change uses: F30 a median 6.0 um and worst
63.5 um, F31 and F32 a median 7.4 um, 90% within 14.9 um and worst 57.1 um.
Two pairs of F32 exceed the plan's 30 um, both with the sign net as base
operand (``g_candidate[2].u_step_q.difference[14]`` 57.1 um and
``g_candidate[1].u_step_i.difference[14]`` 45.0 um). The sign net's seven
loads lie within 4 um of each other, and the pairing gives these bits, which
come last in each adder, the selects that the other bits left. The pairing is
the product's and was not changed, so that the product's flight revision stays
as released. In F31 the flight revision's update path lost 6 ps to the
selects (0.336 against 0.342 ns in the flow's timing).

7 Not run
=========

The placed fallback of the late change was not run on the compact base. F33's
layout was routed and timed but not signed off, and its hold cells, spares and
scan chains were not compared.
