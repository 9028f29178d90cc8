.. -----------------------------------------------------------------------------
.. B7_product_flow_bound.rst
.. Two trial repairs of the product base against the bound on the flow's extraction
.. -----------------------------------------------------------------------------

=====================================================================
Run record: B7, trial repairs of the product on the flow's extraction
=====================================================================

1 Runs
======

Run B7 asks whether the product base could also meet the bound on the flow's
extraction, which couples wires across free tracks (run B6), at 130 MHz. It is
a trial for a later release and changes nothing in this one: both attempts
ran in a scratch clone of commit ``7f206b5`` whose build folder started as a
copy of the product's release 1.5 build, so that ``make finish`` ran only the
driver sizing stage and finish. Neither layout was signed off, and no file of
the repository holds either change. Each result was timed with
``flow/si_timing.tcl`` on the final database and the flow's extraction
(capacitance scaled by 1.12 and 0.88), 130 MHz function mode, setup at the
slow corner and hold at the fast corner.

2 Attempt 1: the compact outline's driver sizing on the product
===============================================================

The change: ``set repair_outlines {compact product}`` in
``flow/si_repair.tcl``, every other setting as released (slack aim 0, stage
delay above 0.25 ns, three rounds, drive 1 and 2 buffers and inverters to
drive 4).

The stage resized 101 drivers and routed 141 nets again, with 0 router and 0
antenna violations. Its own estimate went from -0.643 ns (201 endpoints) to
-0.140 ns (4 endpoints) after three rounds. On the routed layout:

=================  ===================  ===================
Check              Before (release)     After attempt 1
=================  ===================  ===================
Setup, nominal     +0.372               +0.369
Setup, bound       -0.643 (201)         -0.086 (17)
Hold, nominal      +0.068               +0.068
Hold, bound        -0.063 (7)           -0.063 (7)
=================  ===================  ===================

The 17 endpoints left are ``u_corrector.syndrome`` bits, nominal
+1.61 ns or more. Their worst path runs from ``u_corrector.cycle[2]``
through ``remap10126`` (``sg13g2_nand3_1``, 0.135 pF, 1.81 ns slew at the
bound) and ``_35144_`` (``sg13g2_o21ai_1``, 0.085 pF). The kit has no larger
``nand3`` or ``o21ai``, so sizing cannot reach them. Hold is unchanged: the
stage repairs setup only, and the 7 window-store SRAM inputs need hold cells
(review finding X1).

3 Attempt 2: a buffer after each weak gate on those paths
=========================================================

The change: in the same rounds, a stage whose driver is a logic gate (not a
buffer, inverter or flip-flop) with a delay above 0.25 ns got an
``sg13g2_buf_4`` after it at the driver's place (``insert_buffer -net``),
driving all its loads.

The stage inserted 100 buffers and resized 105 drivers, and routed 319 nets
again without violations. The result is worse: nominal setup fell to
-0.218 ns (20 endpoints) and the bound to -0.648 ns (111), the worst on the
cluster's centroid registers. A buffer after a gate whose loads lie on
both sides of it adds a stage without shortening the wire, and the stage's
own timing of the new nets, which have no extracted parasitics until
routing, read -0.516 ns and could not guide it. Attempt 2 was dropped.

4 What it shows
===============

Driver sizing alone takes the product's flow-extraction bound from -0.643 to
-0.086 ns at 130 MHz for 101 resized drivers. Closing it needs, beyond that,
buffering placed along the long wires of weak gates (toward the loads, timed
on estimated parasitics), or placement that shortens those wires, and hold
cells at the 7 SRAM inputs. Any such change re-spins the product's base and
flight revision and calls for its four sign-offs again, which did not fit
beside the release run R7.
