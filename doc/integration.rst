.. -----------------------------------------------------------------------------
.. integration.rst
.. Notes for the chip top that instantiates orr
.. -----------------------------------------------------------------------------

===========================================
ORR overlapping-reply resolver: integration
===========================================

1 Design
========

``orr`` is a hard block of the payload ASIC, placed four times, once for each
receive beam. Each copy is the same GDS, LEF and netlist. It is signed off flat
at its own level with the port budgets of the specification, so the chip top
treats it as a macro with the timing views listed below. The block is
delivered in two outlines, the product's and a compact derivative at 65%
utilization (section 11), and a chip top takes all four copies from one of
them. Sections 2 to 10 describe the product outline.

2 Views
=======

2.1 Files
---------

``make handoff`` writes the base revision's views into ``build/flow/handoff/``
from its final database, and ``make eco-handoff`` writes the late change's views
into ``build/eco/handoff/`` from its own. Both folders hold the files below.

============================  ====================================================
File                          Content
============================  ====================================================
``orr.gds``                   layout, cells and SRAMs merged
``orr.lef``                   abstract: outline, pins, obstructions on Metal1 to
                              TopMetal1, supply pins on TopMetal1
``orr_slow.lib``              timing view at 1.08 V, 125 C
``orr_typ.lib``               timing view at 1.20 V, 25 C
``orr_fast.lib``              timing view at 1.32 V, -40 C
``orr.v``                     final netlist with scan, without fillers
``orr_<corner>.spef``         parasitics of each corner (section 2.2)
``orr_<mode>_<corner>.sdc``   constraints of each mode at each corner,
                              standalone (section 2.3): ``func`` at 115 MHz,
                              ``func_130`` at 130 MHz, ``shift``
``orr_clock_arrival.csv``     clock arrivals that the constraints hold
``orr_pins.csv``              pin order: pin, direction, edge, position along the
                              edge, layer (section 3)
============================  ====================================================

Each Liberty view is written in a session of its own from constraints without
the driving-cell lines, so that the fast view carries the fast clock-to-output
delays. The views model function mode. They are written from the product's
constraints and serve both speed grades: written from the 130 MHz constraints,
all three came out byte for byte the same. Scan shift at the chip top is timed
flat, with the netlist, a SPEF and the ``shift`` constraints.

2.2 Parasitics
--------------

Each corner's SPEF comes from one extraction of the routed layout with the
nominal rules of the kit's flow (``IHP_rcx_patterns.rules``), with the via
resistance of the technology LEF (20 ohm a cut on Via1 to Via4). Capacitance,
coupling included, is then scaled for each corner and resistance stays
nominal, as listed below.

======  ===========  ==========
Corner  Capacitance  Resistance
======  ===========  ==========
slow    x 1.12       nominal
typ     x 1.00       nominal
fast    x 0.88       nominal
======  ===========  ==========

This is the rule by which sign-off times its slow and fast corners, so the
views carry the parasitics under which the block was signed off. The kit also
holds minimum and maximum decks for the extractor. They come from its open
extraction set, which the kit's own flow configuration leaves switched off, and
they move resistance and capacitance by about 15% each from their own nominal,
so views made from them would model corners that sign-off never timed.

2.3 Constraints
---------------

The block's constraints set every port budget against the clock's mean arrival
at the block's registers, which a helper of the sign-off installation finds on
the routed layout. The hand-off constraints source nothing. They are the
block's constraints as read at one corner, written out with each port delay as
a number: an input delay is the budget plus the clock arrival at the register
nearest the mean, and an output delay is the budget less that arrival. A
``-max`` delay takes the late arrival and a ``-min`` delay the early one, as
sign-off's timer applies them. The arrivals of the base in function mode are
listed below (``make handoff`` on the database of run F36, in the working
tree at commit ``e5e0567``). Those of the late change (run E18, ``make
eco-handoff``) differ by 2 ps at most, and those of ``shift`` mode and of the
130 MHz grade are the same.

======  ============  ===========  ==========
Corner  Clock         Early (ns)   Late (ns)
======  ============  ===========  ==========
slow    ``clk``       1.631        1.803
slow    ``ring_clk``  0.937        1.036
typ     ``clk``       1.070        1.182
typ     ``ring_clk``  0.597        0.660
fast    ``clk``       0.743        0.821
fast    ``ring_clk``  0.404        0.447
======  ============  ===========  ==========

The written constraints keep the block's exceptions but not the comments that
give their reasons, which are these.

=============================================  ================================================
Exception                                      Reason
=============================================  ================================================
``set_max_delay`` one ``clk`` period with      the only crossings are synchronizers and data
clock latency ignored, and no hold check,      held still under a four-phase handshake, so one
between ``clk`` and ``ring_clk``               core period bounds them
``set_max_delay`` one period of its own        each reset reaches only the first stage of its
clock with clock latency ignored, and no       two-flip-flop synchronizer, at any time
hold check, from ``rst_n`` and ``ring_rst_n``
=============================================  ================================================

2.4 Timing with the views
-------------------------

The chip top drives each input through the equivalent of ``sg13g2_buf_4``,
loads each output with at most 20 fF, and applies the specification's 5%
derates to the views' delay arcs as to its own cells. The acceptance run does
the same (section 7). The reset pins take a bound that the Liberty views cannot
express, because each view folds the clock latency into the reset pin's setup
arc. Their margin is the flat figure of section 7.4.

3 Pins
======

Every signal pin is on Metal3 at the die edge. The sample, ring, clock, reset
and scan pins are on the west edge and the downlink pins on the east edge, in
the order of ``orr_pins.csv`` and of the floorplan document, section 4. The
chip top adds no flip-flop on the downlink route to the formatter, which is
why that port has 5.65 ns of external delay.

Of the 225 signal pins, 63 are on the west edge and 162 on the east edge, at a
pitch of 5.04 um within each group. The pin order lists the west edge first,
then the east edge, each from north to south, with the position of each pin's
centre in um from the die's south-west corner. ``VDD`` and ``VSS`` are not in
it (section 5). The acceptance run holds the LEF, the three Liberty views, the
netlist, the pin order and the GDS labels to the same names, directions,
layers and edges, and the LEF to the edges of the interface document,
section 2.

4 Clocks and resets
===================

``clk`` (115 MHz, or 130 MHz at the faster grade) and ``ring_clk`` (20 MHz)
are asynchronous to each other. The same layout of each revision is signed
off at both grades of ``clk``. The grades differ only in its period: the
constraints are one text (``constraints/orr_func_common.sdc``) with the period
set by ``orr_func.sdc`` (8.70 ns) or ``orr_func_130.sdc`` (7.69 ns), and the
port budgets, uncertainty, derates and the ring clock stay as they are. A chip
top that runs ``clk`` at 130 MHz takes the ``func_130`` constraints of section
2.1 and the same views. Its power figure is an upper bound, because the
workload paces eight samples in 115 cycles at any period, which is 9.05 Msps
at 7.69 ns against the beamformer's 8 Msps.
Port budgets count from the mean arrival of each clock at the block's
registers, so the chip top balances its own flip-flops on the same interface to
that arrival. Sign-off measured a mean latency of 1.700 ns and a skew of
0.276 ns at the slow corner on the product base (S41, measured by sign-off's
clocks check on run F36 in the working tree at commit ``e5e0567``). Section 2.3
gives the early and late arrival of the register nearest the mean at each
corner, which the hand-off constraints use. Release 1.1 clocks 1,543
flip-flops more through clock gates than release 1.0 (floorplan document,
section 6), and its arrivals lie within 50 ps of release 1.0's.

The SRAMs take their clock one buffer earlier than the flip-flops, which the
arrivals above do not include. Each clock enters at one buffer beside its pin
on the west edge, so the chip top's clock driver sees one input.

Both resets are asynchronous at the pins, active low, and each enters through a
two-flip-flop synchronizer that asserts and releases the reset on a clock edge.
Each must be held low for at least 200 ns with both clocks running, so that
both domains see it (interface document, section 8). ``scan_en`` and
``test_mode`` are held at 0 in function mode.

5 Power
=======

The supplies ``VDD`` and ``VSS`` leave the block as TopMetal1 stripes of 2.2 um
at a pitch of 75.6 um for each net. The chip top joins them from TopMetal2
straps that cross the stripes, and the block draws nothing on TopMetal2.

The 3% limit on static drop is shared between the block and the chip top,
because their drops add, and the block takes at most 1.5% of it. Sign-off holds
the block to that 1.5% on each supply net. It feeds
each stripe where the chip's straps are assumed to cross it: one TopMetal2
strap of each supply at y = 230, 680 and 1,130 um over the block, 450 um apart,
which gives three feed points on each of the 27 stripes of a supply. The
block's drop at those points is given in the README. A chip top with fewer or
narrower straps over the block must check its share again.

6 Revisions
===========

Two revisions are delivered: the base, for the engineering model, and a later
functional change, for flight. The change sets the centroid step of the
clustering engine to 1/4 for the first 32 samples of each window's first pass
(specification, section 4.4, as changed by ``eco/centroid_step.patch``).
From release 1.2 it is made in metal and via masks only: ``make eco`` wires
the change onto spare cells that the base already holds (floorplan document,
section 7). The 96 step selects, the 6-bit count with its logic and the
select's 14 buffers are 145 spares of the change set, and no cell is added,
moved, resized or removed. The change's nets are routed on Metal1 to Metal4
with every other net kept as the base has it. The table lists what differs at
the block's boundary.

==============================  =======================  =======================
Item                            Base                     Late change
==============================  =======================  =======================
outline, pins, pin order        as listed in section 3   the same
cells and their places          as placed                the same
clock trees                     as built                 the same
scan chains                     section 8                the same
function                        step 1/16 throughout     step 1/4 for the first
                                                         32 samples of a first
                                                         pass
port timing                     section 7.3              within 4 ps of the
                                                         base
==============================  =======================  =======================

6.1 Masks
---------

``make mask-diff`` compares the two revisions' GDS layer by layer on the
flattened top cell and writes the list to ``build/eco/handoff/orr_masks.txt``.
It fails if any layer other than the metals and vias differs. On the product
base of run F36 and its flight revision E18 it compared 35 layers and found
these seven masks changed, and on the compact pair of runs F37 and E19 (``make
OUTLINE=compact mask-diff``) the same seven, both in the working tree at
commit ``e5e0567``:

==========  ==========  ================
Layer       GDS         Changed
==========  ==========  ================
Metal1      8/0         yes
Via1        19/0        yes
Metal2      10/0        yes
Via2        29/0        yes
Metal3      30/0        yes
Via3        49/0        yes
Metal4      50/0        yes
Via4        66/0        no
Metal5      67/0        no
TopVia1     125/0       no
TopMetal1   126/0       no
==========  ==========  ================

Every layer below Metal1 (wells, active, poly, implants and contacts) is the
same in both revisions. Wafers for either revision can therefore be processed
on the base's masks up to and including the contacts and held before Metal1,
and the approval of the change decides which Metal1 to Metal4 and Via1 to
Via3 masks finish them. From Via4 upwards the two revisions share their
masks. ``make mask-diff-broken`` runs the comparison on a copy of the flight
GDS with a 2 um square on Activ, and fails as it should::

    FAIL  Activ.drawing (1/0) differs and is no metal or via layer

``make check-revisions`` compares the two revisions' abstracts and pin orders:
the outline of 2,073.60 x 1,357.02 um, all 227 pins with their direction, use
and shapes, the six obstructed layers and the pin order. It passed on F36 and
E18 and on the compact pair F37 and E19 (in the working tree at commit
``e5e0567``), on the base of run F23 and the flight revision of run E7, and
between the base views of releases 1.1 (F22) and 1.2, so release 1.2's views
replace release 1.1's without a change at the chip top. The base of release 1.2 draws 12.11 mW on
the workload, 0.36 mW more than release 1.1, of which the spares draw 0.18 mW
and the clock tree buffers of the spare flip-flops most of the rest.
``make check-revisions-broken`` runs it on a copy
of the late change's abstract with ``downlink_valid`` moved 10.08 um north, and
fails as it should::

    FAIL  pin downlink_valid shapes: {Metal3 2072.88 768.5 2073.6 768.7} against {Metal3 2072.88 778.58 2073.6 778.78}

7 Acceptance run
================

7.1 Top
-------

The acceptance run is a chip top reduced to what touches the block. Its
netlist (``scripts/acceptance/acceptance_top.v``) holds four copies of ``orr``,
one for each beam, and gives every pin of each copy a port of its own. The
clock ports stand for leaves of the chip's clock tree, and the ring is not
chained between the copies. Its floorplan script places the copies from the
LEF in two columns and two rows, all in orientation R0, with channels of
100.80 um and 102.06 um on a die of 4,348.80 x 2,921.94 um.

Its constraints (``scripts/acceptance/acceptance_top.sdc``) run ``clk`` at
the period of the grade under test (8.70 or 7.69 ns) and time each copy's
ports against a virtual clock for the chip's own registers, with the budgets
listed below counted from the block's clock arrival at the corner timed
(section 2.3).

==================================  ==========  ========  =======
Ports                               Clock       Max (ns)  Min (ns)
==================================  ==========  ========  =======
``sample_valid``, ``sample_*``      clk         3.90      0.0
``ring_in_*``, ``ring_out_*``       ring_clk    20.0      0.0
``downlink_ready``, ``downlink_*``  clk         5.65      0.0
``scan_in``, ``scan_out`` 0 to 7    clk         2.0       0.0
``scan_in``, ``scan_out`` 8         ring_clk    2.0       0.0
``rst_n``, ``ring_rst_n``           own clock   0.0       none
==================================  ==========  ========  =======

The first three rows are the specification's budgets, the scan rows the
block's own function-mode budgets. Drivers, loads, uncertainty and derates are
as in section 2.4 and the specification.

7.2 Steps
---------

``make acceptance`` runs the steps below for each revision at each grade, four
runs in all, and then the revision check of section 6. A run at 130 MHz takes
the views' ``func_130`` constraints and sign-off's slack at that grade. Every step runs even after a failed one, and a
step that stops without a verdict fails.

===========  ==============================================================
Step         Passes when
===========  ==============================================================
GDS labels   every pin label of the GDS lies on a pin shape of its layer
Pins         names, directions, layers, edges and positions agree in the
             LEF, the Liberty view of each corner, the netlist, the pin
             order and the GDS, and the edges are the interface document's
Floorplan    four copies lie inside the die and overlap nothing
Model        at each corner, every port slack of the Liberty view at the top
             is within 25 ps of the flat sign-off's and not negative
Flat         at each corner and in each mode, the netlist with the corner's
             SPEF and the mode's constraints gives every port slack within
             25 ps of the flat sign-off's
===========  ==============================================================

The flat sign-off figures are the port slacks of sign-off's own slack check,
run on the same database into a folder of its own for each configuration
(``build/signoff_slack``, ``build/signoff_eco_slack``,
``build/signoff_130_slack``, ``build/signoff_eco_130_slack``). The tolerance of 25 ps is half the hold
uncertainty, so a port that meets its budget on the views keeps most of that
margin flat. It covers what differs between the two analyses: the views carry
the router's extraction and delay calculation and the model's interpolation
between table points, the flat sign-off its own extraction and timer.

7.3 Results
-----------

Both revisions of release 1.7 pass at both grades: ``make acceptance`` on the
base of run F36 and the flight revision of run E18, in the working tree at
commit ``e5e0567``, against sign-off's slack check on the same databases at
each grade. The table is printed by ``scripts/acceptance_table.py`` from the
run's slack files. The
port timing of the base is compared below, by port group: the worst setup
slack at the slow corner at each grade and the worst hold slack at the fast
corner, flat and on the Liberty view at the top, and the range of the largest
difference (view less flat) of each check over the three corners.

==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============
Group           Pins  Setup flat   Setup view   Setup flat   Setup view   Hold flat  Hold view  Difference
                      115 MHz      115 MHz      130 MHz      130 MHz      fast (ns)  fast (ns)  (ps)
==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============
Samples         21    3.280        3.276        2.270        2.266        0.162      0.162      -6.8 to +3.3
Ring in         9     28.749       28.745       28.749       28.745       0.112      0.112      -7.0 to +4.0
Ring out        9     29.044       29.035       29.044       29.035       0.145      0.147      -9.3 to +7.8
Downlink ready  1     1.277        1.271        0.267        0.261        0.199      0.196      -6.8 to -0.9
Downlink out    161   1.929        1.927        0.919        0.917        0.168      0.173      -13.8 to +11.6
Scan in         9     5.180        5.174        4.170        4.164        0.089      0.090      -10.4 to +6.9
Scan out        9     5.431        5.430        4.421        4.420        0.110      0.112      -8.9 to +6.1
==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============

Setup slack is in ns at the slow corner. The flight revision's figures lie
within 1 ps of these at both grades, and its differences range from -14.6
to +12.3 ps. Every port keeps the same slack at both grades except those
timed on ``clk`` through a register, which lose the 1.01 ns between the
periods; the ring ports are timed on ``ring_clk``, which does not change.
``downlink_ready`` carries the block's worst port setup slack at both grades.

7.4 Not compared
----------------

The pins below are timed but left out of the model comparison, for the reasons
given. ``scan_en`` and ``test_mode`` are held constant in function mode and are
untimed in both analyses.

==========================  ==================================================
Pins                        Reason
==========================  ==================================================
``clk``, ``ring_clk``       clock pins, with no budget
``rst_n``, ``ring_rst_n``   the block bounds them by one period with clock
                            latency ignored, which the view folds into its
                            arcs, so the top times them as plain inputs and
                            reads 1.18 ns and 0.66 ns more slack than flat at
                            the slow corner (7.565 against 6.388 ns, 49.204
                            against 48.543 ns for the base of release 1.1). The flat step
                            compares them within 18.2 ps.
==========================  ==================================================

7.5 A bad view
--------------

``make acceptance-broken`` copies the base's views, renames ``downlink_ready``
in the three Liberty views, the netlist and the GDS, and runs the acceptance
on the copy. It fails in every step that reads those views, as these lines of
its output show; the GDS and floorplan steps, which read no renamed pin of
their own, pass.

::

    FAIL  downlink_ready missing from orr_slow.lib
    FAIL  downlink_ready missing from the netlist
    FAIL  downlink_ready has no label in the GDS
    FAIL  downlink_rdy in the netlist is no signal pin of the LEF
    FAIL  pins: 10 faults
    FAIL  downlink_ready setup: flat 1.277353, model timed on 0 copies
    FAIL  timing slow: 2 faults over 436 port checks
    FAIL  downlink_ready setup timed in the flat sign-off, not here
    FAIL  flat func slow: 2 faults over 438 port checks
    ACCEPTANCE FAIL renamed_pin at 115 MHz: build/acceptance/renamed_pin

The floorplan step also holds the abstract to the outline frozen with the
RTL, on which the chip's floorplan is planned. ``make acceptance-broken-outline``
widens the base's abstract by 10.08 um and fails there::

    FAIL  outline 2083.68 x 1357.02 um, planned 2073.60 x 1357.02 um
    FAIL  floorplan: 1 faults

8 Scan
======

The block holds nine scan chains, stitched by location after the first global
placement. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.
Each chain shifts from ``scan_in[n]`` to ``scan_out[n]`` while ``scan_en`` is 1,
which also holds the clock gates open, and ``test_mode`` at 1 bypasses the
reset synchronizers. Both clocks shift at 40 ns or slower. The chain lengths of the base
are listed below (``stitch_scan.rpt`` of run F36). The 45 spare
flip-flops are in the clk chains, each of which holds 0 in function mode.
The compact base has 37 spare flip-flops, and each of its clk chains is one
shorter.

===============  ============  ======================
Chain            Clock         Flip-flops
===============  ============  ======================
0, 1, 3, 4, 6    ``clk``       510 each
2, 5, 7          ``clk``       511 each
8                ``ring_clk``  410
===============  ============  ======================

The late change reconnects no scan pin: the six spare flip-flops that hold
its count keep their places in their chains, so both revisions have the
same chains. ``make scan-sim`` shifts a random pattern through every chain of the final
netlist and compares what leaves, and ``make eco-scan-sim`` does the same for
the late change. A chain never ends on the first stage of a synchronizer.

9 Metal fill
============

The block carries no fill on any layer. Its sign-off DRC (run S3) ran the
kit's main and extra rule decks and left the density rules out, as the note of
that check says ("density was not checked"), so no density rule was met or
waived at the block's level. The chip's fill must bring the area of each copy
to the kit's density rules together with the rest of the die, and must keep
out of the SRAMs as described below.

9.1 Layers
----------

The block uses its layers as listed below. The abstract has obstructions on
Metal1 to TopMetal1 and none on TopMetal2.

=========  ===================================================================
Layer      Content
=========  ===================================================================
Metal1     cell wiring, followpin rails of 0.44 um
Metal2     signal routing (vertical)
Metal3     signal routing (horizontal), signal pins at the west and east edges
Metal4     signal routing (vertical), SRAM supply bars
Metal5     signal routing (horizontal), supply stripes of 3.0 um at a 30 um
           pitch across each SRAM
TopMetal1  supply stripes of 2.2 um, each net at a 75.6 um pitch (section 5)
TopMetal2  nothing
=========  ===================================================================

Over the SRAM footprints, Metal1 to Metal4 also hold the macros' own layout.

9.2 Density
-----------

The drawn density of each layer is listed below. It was measured by
``scripts/metal_density.py`` on the GDS of layout run F36, the product base
of release 1.7 (``make metal-density`` at commit ``e5e0567``, in the working
tree). ``make metal-density`` runs the script on the flow's GDS
and writes its table and the GDS's checksum into ``build/density``. A layer
counts its drawn and filler shapes less its slits, as the kit's density deck
forms it, over the outline of 2,073.60 x 1,357.02 um, of which the 13 SRAM
footprints take 32.5%. The window column gives the least and greatest density
of 15 windows of 800 x 800 um at a 400 um step from the block's south-west
corner. The chip's windows fall elsewhere, so these show the spread and not a
verdict.

=========  =====  ===========  ===========  ===============
Layer      Block  Over SRAMs   Elsewhere    Windows
           (%)    (%)          (%)          (%)
=========  =====  ===========  ===========  ===============
Activ      31.72  36.09        29.62        30.54 to 34.02
GatPoly    24.13  19.89        26.17        21.27 to 25.92
Metal1     25.44  38.82        19.01        22.83 to 30.13
Metal2     15.42  37.10        4.99         10.42 to 20.55
Metal3     17.10  40.69        5.76         11.16 to 22.77
Metal4     18.77  47.54        4.94         11.71 to 25.00
Metal5     8.45   17.55        4.07         6.19 to 10.83
TopMetal1  5.68   5.82         5.61         5.69 to 6.06
TopMetal2  0.00   0.00         0.00         0.00
=========  =====  ===========  ===========  ===============

The kit's density deck (its DRC runner with ``--density_only``) was run once,
outside ``make``, on the GDS of run F34 of release 1.6, whose figures differ
from these by 0.02 points or less, and printed the script's global figures of
that GDS. On the block alone it marks AFil.g, M1.j to M5.j, TM1.c and TM2.c,
M1Fil.h in 6 of the 15 windows, M4Fil.h in 14, and M2Fil.h, M3Fil.h and
M5Fil.h in all 15, and no maximum rule. The script's windows on the GDS of
run F36 (its window function run once outside ``make``) hold Metal1 below
25% in 6 and Metal4 in 14 (its densest window at 25.004%). The script finds
no metal plate that holds a square of 35 x 35 um on any layer, so the block
needs no slits (Slt.i).

9.3 Rules
---------

The density rules of the kit's rule deck that apply over the block are listed
below with their values.

=====================  ==========================  ======================
Layer                  Global density              Any 800 x 800 um window
=====================  ==========================  ======================
Activ                  AFil.g >= 35%,              AFil.g2 >= 25%,
                       AFil.g1 <= 55%              AFil.g3 <= 65%
GatPoly                GFil.g >= 15%
Metal1 to Metal5       M1.j to M5.j >= 35%,        M1Fil.h to M5Fil.h >= 25%,
                       M1.k to M5.k <= 60%         M1Fil.k to M5Fil.k <= 75%
TopMetal1              TM1.c >= 25%, TM1.d <= 70%
TopMetal2              TM2.c >= 25%, TM2.d <= 70%
=====================  ==========================  ======================

Every layer of the block is below its global minimum except GatPoly, and
Metal2, Metal3 and Metal5 are below the window minimum in every window,
Metal4 in 14 of the 15. Metal1 to
Metal5 therefore need fill over each copy to meet the window rules. Activ,
TopMetal1 and TopMetal2 meet their window rules or have none, but the chip's
fill must make up the block's share of their global minimum.

9.4 SRAM keep-outs
------------------

The 13 SRAMs are the kit's macros, which sign-off checked only at their edges.
Their abstracts obstruct Metal1, Metal2 and Metal3 over the whole footprint
and Metal4 over about 91% of it, with obstructions and the supply bars. Fill
on Metal1 to Metal4 must stay out of the footprints, as the abstracts declare.
The macros need none there, since their own layout holds 37 to 48% on those
layers. Note that the macros carry no fill-exclusion layer, and their SRAM
marker layer covers only part of each macro (0.56 of their 0.91 mm2), so the
keep-outs must be taken from the macro outlines of the floorplan document,
section 2. Metal5 and the top metals over the SRAMs are open to fill.

With fill kept out of the footprints, the rest of each copy must carry the
whole deficit of Metal1 to Metal4. The table gives, from the densities of
section 9.2, the density outside the SRAMs at which the copy's area reaches
35%, and the fill that this adds there, both as a share of the area outside
the SRAMs.

======  ===================  =================
Layer   Outside SRAMs (%)    Fill (%)
======  ===================  =================
Metal1  33.2                 14.2
Metal2  34.0                 29.0
Metal3  32.3                 26.5
Metal4  29.0                 24.0
======  ===================  =================

To reach their global minimum over the copy, Metal5 needs fill on 26.6% of
the outline and TopMetal1 on 19.3%, and both may lie over the SRAMs.
TopMetal1 fill must keep 3 um (TM1Fil.c) from the block's stripes, which
leave gaps of 35.6 um between each other.

9.5 TopMetal2
-------------

TopMetal2 belongs to the chip. The block draws nothing on it, so the density
of TopMetal2 over each copy is that of the chip's straps (section 5) and fill
alone, and must meet TM2.c and TM2.d like any other part of the die.

9.6 Not checked
---------------

No fill was drawn over the block, and neither DRC nor timing was run with
fill. The block's views and its extraction assume none. Fill adds coupling
capacitance to the signal wires on Metal1 to Metal5, and its effect on the
block's timing has not been measured. The product base's worst slack without fill
is +0.267 ns for setup at 130 MHz, +1.277 ns at 115 MHz, and +0.080 ns for
hold (S41 and S42, measured by sign-off's slack check on run F36 in the
working tree at commit ``e5e0567``).

10 Known limits
===============

* A reply B fires the detector only where the specification's rule gives it:
  for every format and phase at 5 times reply A's amplitude or more, and in a
  share that falls with the ratio below that (specification, section 4.2). A
  strong reply B inside reply A's preamble costs reply A.
* The Liberty views model function mode only, and their delay arcs carry no
  OCV derate, so the chip top applies its own 5% (section 2.4).
* The slow and fast parasitics are the nominal extraction with capacitance
  scaled by 1.12 and 0.88, as sign-off times them (section 2.2).
* The reset pins are bounded by one period of their clock with latency ignored,
  which the views cannot express; section 7.4 gives the flat margin.
* The drop figure assumes the chip's straps of section 5.
* At 130 MHz the power figure is an upper bound, because the workload carries
  9.05 Msps at that period (section 4).
* The block carries no fill, and the chip's fill must meet the kit's density
  rules over it and keep out of the SRAMs on Metal1 to Metal4 (section 9).
* The views time couplings as grounded capacitance. The block meets setup
  and hold at a crosstalk bound on sign-off's extraction, whose rules couple
  only wires on adjacent tracks. On the flow's extraction, which also couples
  wires one and two free tracks apart, it meets hold but not setup at
  130 MHz. The chip's own crosstalk analysis starts from the hand-off SPEF,
  which is the flow's (section 12).

11 Compact outline
==================

11.1 Outline and views
----------------------

The compact derivative is the same block in an outline of 1,874.88 x
1,224.72 um (2,296,203 um2) at 65.0% utilization, against the product's
2,073.60 x 1,357.02 um at 53.0% (``make check-floorplan`` on the final DEF of
runs F37 and F36). It departs by design from the requirements'
outline, about 3:2 at 52%, which the product outline meets, and it is
delivered beside the product for a chip that needs the area: each copy is
517,714 um2 smaller, 2,070,855 um2 over the four copies. Netlist, pins by name
and edge, memories, both revisions, both speed grades and the port budgets are
the product's (floorplan document, section 11).

``make OUTLINE=compact handoff`` writes the compact base's views into
``build/compact/flow/handoff/`` and ``make OUTLINE=compact eco-handoff`` the
compact flight revision's into ``build/compact/eco/handoff/``, with the files
of section 2.1 under the same names. The compact views are not interchangeable
with the product's: the LEF outline, the pin positions, the supply stripes and
the SPEF differ, and a chip top takes all four copies from one outline.

11.2 Pins
---------

The pins keep the product's names, directions, layer, groups, order and
pitch, with their positions on the compact edges. The west column runs from
y = 806.4 to 433.4 um and the east column from 1,043.3 to 191.5 um, each
centred on the core's mid-height at y = 612.36 um, in die coordinates. The
pin order file gives each pin's position as in section 3.

11.3 Power
----------

The supplies leave the block as 24 VDD and 25 VSS TopMetal1 stripes of 2.2 um
at 75.6 um for each net, VDD from x = 66.78 um and VSS from x = 28.98 um, as
over the product. Sign-off feeds each stripe where the chip's straps are
assumed to cross it: one TopMetal2 strap of each supply at y = 162, 612 and
1,062 um over the block, 450 um apart as over the product, which gives three
feed points on each stripe. A chip top with fewer or narrower straps over the
compact block must check its share of the drop again (section 5).

11.4 Metal fill
---------------

The compact block carries no fill either, and its sign-off DRC leaves the
density rules out as the product's does (section 9). ``make OUTLINE=compact
metal-density`` measured the drawn density below on the GDS of run F37 (at
commit ``e5e0567``, in the working tree), over
the compact outline, of which the SRAM footprints take 39.8%. The windows are
12 of 800 x 800 um at a 400 um step.

=========  =====  ===========  ===========  ===============
Layer      Block  Over SRAMs   Elsewhere    Windows
           (%)    (%)          (%)          (%)
=========  =====  ===========  ===========  ===============
Activ      32.68  36.09        30.42        32.45 to 34.26
GatPoly    21.90  19.89        23.22        21.03 to 22.35
Metal1     28.59  38.82        21.83        28.69 to 30.59
Metal2     18.87  37.10        6.82         16.60 to 21.82
Metal3     21.07  40.69        8.11         18.23 to 25.01
Metal4     22.84  47.54        6.52         19.87 to 27.08
Metal5     10.61  17.88        5.81         8.90 to 13.31
TopMetal1  5.65   5.82         5.53         5.69 to 5.82
TopMetal2  0.00   0.00         0.00         0.00
=========  =====  ===========  ===========  ===============

The denser cells raise every metal layer over the product's figures. Every
layer but GatPoly still stays below its global minimum of section 9.3.
Metal1 meets the window minimum of 25% in every window, Metal4 in 6 of the 12,
Metal3 in one (at 25.01%), and Metal2 and Metal5 in none (the script's
windows of run F37, from its window function run once outside ``make``). The chip's fill duty over a compact
copy is therefore that of section 9: Metal1 to Metal5 for the global rules
and Metal2 to Metal5 for the window rules, the global share of Activ,
TopMetal1 and TopMetal2, and the SRAM keep-outs of section 9.4. No metal
plate holds a square of 35 x 35 um, so the block needs no slits.

11.5 Acceptance
---------------

``make OUTLINE=compact acceptance`` runs the steps of section 7 on the compact
views: four copies placed from the compact LEF in two columns and two rows,
all R0, with the product's channels of 100.80 and 102.06 um, on a die of
3,951.36 x 2,657.34 um (against the product's 4,348.80 x 2,921.94 um), and
the revision check on the compact pair. Both compact revisions pass at both
grades, against sign-off's slack check on the same databases, on runs F37
and E19 in the working tree at commit ``e5e0567``. The port timing of the
compact base of run F37 is compared below in the form of section 7.3.

==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============
Group           Pins  Setup flat   Setup view   Setup flat   Setup view   Hold flat  Hold view  Difference
                      115 MHz      115 MHz      130 MHz      130 MHz      fast (ns)  fast (ns)  (ps)
==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============
Samples         21    3.345        3.349        2.335        2.338        0.124      0.123      -10.5 to +7.5
Ring in         9     28.963       28.965       28.963       28.965       0.113      0.112      -4.2 to +3.0
Ring out        9     29.116       29.106       29.116       29.106       0.127      0.129      -9.5 to +7.6
Downlink ready  1     1.304        1.298        0.294        0.288        0.200      0.198      -6.9 to -1.3
Downlink out    161   1.767        1.773        0.757        0.763        0.175      0.177      -19.9 to +17.9
Scan in         9     5.244        5.245        4.234        4.235        0.114      0.113      -7.0 to +2.9
Scan out        9     5.363        5.354        4.353        4.343        0.182      0.184      -18.2 to +14.7
==============  ====  ===========  ===========  ===========  ===========  =========  =========  ==============

The compact flight revision's figures lie within 1 ps of these at both
grades, and its differences range from -19.9 to +18.0 ps, inside the 25 ps
tolerance. ``downlink_ready`` carries the worst port setup slack of the
compact block at both grades, as of the product.

12 Crosstalk and current density
================================

12.1 Crosstalk bound
--------------------

There is no crosstalk timer in the block's flow, so every revision is timed at
a bound (``make si-timing``). Each coupling capacitance of the corner's
extraction is counted twice on late paths and not at all on early paths, on
clock and data nets alike, which bounds an aggressor that switches against the
victim, or with it, at the same moment. Clock reconvergence pessimism is
removed, and the SDC's derates and uncertainty apply. Both corners are timed,
in the function mode at 115 and 130 MHz and in the shift mode. The release
figures come from sign-off's own corner extractions, which keep their
couplings.

On sign-off's extractions every revision of both outlines meets setup and
hold at the bound at both corners, in every mode and at both grades; on the
flow's extraction it meets hold but not setup at 130 MHz (below). The port
groups of the two bases read as below (nominal / bound, in ns, at the slow
corner for setup and the fast corner for hold); the flight revisions' port
figures differ from their base's by 2 ps or less. The lowest figures at the
bound are +0.144 ns of setup at 130 MHz (product flight revision; product
base +0.243 ns, compact +0.186 ns), +0.078 ns of hold at the fast corner and
+0.279 ns at the slow corner.

====================  ==========  ===============  ===============  ===============
Group                 Outline     Setup 115 MHz    Setup 130 MHz    Hold, fast
====================  ==========  ===============  ===============  ===============
Samples (inputs)      product     +3.300 / +3.289  +2.291 / +2.279  +0.123 / +0.118
Samples (inputs)      compact     +3.303 / +3.290  +2.293 / +2.280  +0.125 / +0.123
``downlink_ready``    product     +1.298 / +1.253  +0.288 / +0.243  +0.160 / +0.158
``downlink_ready``    compact     +1.262 / +1.196  +0.252 / +0.186  +0.200 / +0.187
Downlink outputs      product     +1.780 / +1.675  +0.770 / +0.665  +0.153 / +0.151
Downlink outputs      compact     +1.753 / +1.550  +0.743 / +0.540  +0.118 / +0.111
====================  ==========  ===============  ===============  ===============

The figures are those of ``make si-timing`` and ``make OUTLINE=compact
si-timing`` on runs F36 to E19, in the working tree at commit ``e5e0567``.
The bound covers the couplings that sign-off's extraction keeps, and that
extraction keeps only some of them. Its rules (the kit's extraction rules for
the open extractor) give a coupling term on Metal2 to Metal5 only at the
smallest spacing of each table, and none on Metal1: a neighbour one or two
free tracks away is counted as capacitance to ground.
Run B6 (``make si-extraction-compare``) measured this on both bases of
release 1.5, routed by the same stages as those of release 1.7, which then
add the crosstalk repair of the floorplan document, section 11.9. Wires on
adjacent tracks couple at 0.078 fF/um (vertical layers, 0.48 um pitch) and
0.112 fF/um (horizontal layers, 0.42 um pitch) in sign-off's extraction, and
at 0.093 to 0.116 fF/um in the flow's. With one free track between,
sign-off's reads 0 and the flow's 0.034 to 0.052 fF/um. The flow's
extraction therefore holds about twice the coupling (product base 49.1 pF
against 23.9 pF, counted once per pair) for nearly the same total
capacitance.

A two-dimensional field solution of two Metal3 wires on the kit's stack
(run B6, section 6) gives 0.042 to 0.065 fF/um across one free track and
0.022 to 0.047 fF/um across two, as the flow's extraction does, and equals
the rules' adjacent-track coupling within 2%. The couplings that sign-off's
rules leave out are therefore physical. The bound's release figures are
optimistic for wires with free tracks between them, and the figures on the
flow's extraction are the nearer ones (``make si-timing SI_SOURCE=flow`` on
runs F36 to E19 in the working tree at commit ``e5e0567``,
``runs/F36_si_timing_flow_product.txt`` and
``runs/F37_si_timing_flow_compact.txt``):

* Setup at 130 MHz misses at the bound on every revision: product -0.227 ns
  on the base (136 endpoints, the centroid registers of the clustering
  engine and the downlink's data registers behind ``downlink_ready``) and
  -0.376 ns on the flight revision (171), compact -0.258 ns on the base
  (168, the downlink's data registers) and on the flight revision (170).
* Hold is met at the fast corner at both grades and in the shift mode, at
  +0.010 ns on every revision.
* Hold is met at the slow corner: product +0.101 ns (base) and +0.098 ns
  (flight), the least on the window store's SRAM inputs, and compact
  +0.048 and +0.047 ns, the least on paths from the sample inputs.
* Setup at 115 MHz passes: product +0.783 ns (base) and +0.634 ns (flight),
  compact +0.752 ns.

On release 1.5's product base, with the couplings across free tracks
grounded, the flow's extraction gave -0.104 ns (5 endpoints of the
corrector's candidate bits) and +0.060 ns of hold, and with each pair's
coupling cut to sign-off's value +0.059 and +0.066 ns (run B6, section 5):
those couplings cause most of the difference. A chip analysis at this bound
that starts from the hand-off SPEF, or from any extraction that couples
wires beyond the adjacent track, should expect the figures of the list
above. On that layout, counting once the couplings whose aggressor cannot
switch while the victim does recovered 0.15 to 0.21 ns on the 20 worst setup
paths and closed none of them (run B5), because most aggressors are
launched on the same clock edge as their victims.

12.2 What the views carry
-------------------------

The Liberty views of section 2.1 and the chip top's acceptance run of
section 7 time every coupling as a capacitance to ground, as sign-off does,
so neither carries the bound. The hand-off SPEF keeps its couplings for the
chip's own crosstalk analysis: each corner's file holds them by net pair
(``make handoff-couplings`` fails on a file without any; on runs F36 and F37,
in the working tree at commit ``e5e0567``, the product base's files hold
802,600 coupling entries beside 201,010 grounded capacitances, the compact
base's 871,406 beside 202,257).
These files come from the flow's extractor, which also couples wires one and
two free tracks apart and so holds about twice sign-off's coupling
(section 12.1, run B6). A crosstalk analysis on them at the bound of this
section finds the misses of section 12.1's flow-extraction figures.

12.3 Grid current density
-------------------------

``make em-check`` holds the DC current of every ``VDD`` and ``VSS`` wire
segment and via of the final DEF to the technology LEF's average limits:
1 mA per um of width on Metal1, 2 mA per um on Metal5, 15 mA per um on
TopMetal1, 0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on TopVia1. The
currents come from a power and drop run of each revision at the fast corner
(1.32 V) on the 130 MHz workload, in a sign-off configuration of its own
(``signoff/orr_em.toml`` and its three companions), which draws about 27% more
than the typical corner. The kit's process specification gives these limits
for 11 years at 105 C and no rule for 125 C, so they apply unchanged.

No wire or via of the four revisions exceeds its limit (``make em-check`` and
``make OUTLINE=compact em-check`` on runs F36 to E19, in the working tree at
commit ``e5e0567``). The worst use of each layer is listed below, for the
base of each outline; each flight revision reads the same to 0.01 points.

===========  =============================  ===================
Layer        Product (power 17.51 mW)       Compact (17.52 mW)
===========  =============================  ===================
Metal1       70.3% (0.309 mA, ``VSS``)      9.6%
Via1 to 4    14.6% (5 cuts)                 2.2%
Metal5       0.6%                           0.5%
TopVia1      10.4% (2 cuts)                 1.6%
TopMetal1    0.9%                           1.2%
===========  =============================  ===================

The product's worst Metal1 segment lies on the ``VSS`` rail at y = 608.58 um,
about 52 um inside the east core edge. The rails of the cells east of the memory
``entry_high`` start 2.08 um short of the last full ``VSS`` stripe, so their
ground current reaches the grid through the short ``VSS`` pin stripe at
x = 2,026.28 um, one via stack and that one rail. The chip's strap at
y = 680 um, where it crosses that short stripe, takes this current off the
rail. The kit's documents give no AC, RMS or peak current limit for signal or
clock wires, so the clock nets are not checked for current density.
