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
treats it as a macro with the timing views listed below.

2 Views
=======

``make handoff`` writes every view into ``build/handoff/`` from the final
database. The views are listed below.

=========================  =======================================================
File                       Content
=========================  =======================================================
``orr.gds``                layout, cells and SRAMs merged
``orr.lef``                abstract: outline, pins, obstructions on Metal1 to
                           Metal5, supply pins on TopMetal1
``orr_slow.lib``           timing view at 1.08 V, 125 C
``orr_typ.lib``            timing view at 1.20 V, 25 C
``orr_fast.lib``           timing view at 1.32 V, -40 C
``orr.v``                  final netlist with scan
``orr_slow.spef``, ...     parasitics of each corner
``orr_func.sdc``,          constraints by mode, as signed off
``orr_shift.sdc``
``orr_pins.csv``           pin order: pin, edge, position along the edge, layer
=========================  =======================================================

Each Liberty view is written in a session of its own from constraints without
the driving-cell lines, so that the fast view carries the fast clock-to-output
delays.

3 Pins
======

Every signal pin is on Metal3 at the die edge. The sample, ring, clock, reset
and scan pins are on the west edge and the downlink pins on the east edge, in
the order of ``orr_pins.csv`` and of the floorplan document, section 4. The
chip top adds no flip-flop on the downlink route to the formatter, which is
why that port has 5.65 ns of external delay.

4 Clocks and resets
===================

``clk`` (115 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other.
Port budgets count from the mean arrival of each clock at the block's
registers, so the chip top balances its own flip-flops on the same interface to
that arrival (the Liberty views give the insertion delay). Both resets are
asynchronous at the pins and are synchronised inside, each held low for at
least 200 ns with both clocks running. ``scan_en`` and ``test_mode`` are held at
0 in function mode.

5 Power
=======

The supplies ``VDD`` and ``VSS`` leave the block as TopMetal1 stripes of 2.2 um
at a pitch of 75.6 um for each net. The chip top joins them from TopMetal2
straps that cross the stripes, and the block draws nothing on TopMetal2.

The 3% limit on static drop is shared between the block and the chip top,
because their drops add, and the block takes at most 1.5% of it. Sign-off feeds
each stripe where the chip's straps are assumed to cross it: one TopMetal2
strap of each supply at y = 230, 680 and 1,130 um over the block, 450 um apart,
which gives three feed points on each of the 27 stripes of a supply. The
block's drop at those points is given in the README. A chip top with fewer or
narrower straps over the block must check its share again.

6 Revisions
===========

Two revisions are delivered: the base, for the engineering model, and a later
functional change, for flight. Both have the same outline, pins and clock tree,
so the chip top can take either without a change of its own floorplan.
