.. -----------------------------------------------------------------------------
.. R6_release.rst
.. Release run R6 of release 1.4 from a clean clone
.. -----------------------------------------------------------------------------

================================================
Run record: R6, release 1.4 from a clean clone
================================================

1 Run
=====

R6 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``bfea907``, with an empty ``build/``, so that every result came from
committed files. ``make signoff`` synthesized once, made the late change's
RTL, and then built and signed off both outlines side by side
(``make signoff-product`` at 8 layout threads, ``make signoff-compact`` at 6):
for each, the base to GDS and its views, its sign-off at 115 and 130 MHz, scan
shift, the reset simulation and the floorplan check on the final views, the
flight revision on the base's routed database, its two sign-offs, its proof,
scan shift and mask comparison, and the chip top's acceptance of both
revisions at both grades with the revision check. The run took 247 minutes
(14,819 s) and every step passed: the compact outline's half ended after 214
minutes, and the product's after 247, its mask comparison (Metal1 to Metal4
and Via1 to Via3 differ) and acceptance taking the last 38.

The run recorded its figures into the clone's ``runs/signoff.csv``, whose
rows replaced this repository's; the sign-offs are named S13 to S20 below.
Because ``--record`` writes the figures, sign-off's own record check did not
compare them; the product's rows were compared with release 1.3's (S7 to
S10) instead, and every one of
their 246 recorded figures (61, 61, 62 and 62) equals S7's to S10's.

2 Sign-offs
===========

The figures of the eight sign-offs follow. Setup is at the slow corner at the
grade's period, hold at the fast and slow corners, power on the ``workload``
run at the grade's period (at 130 MHz an upper bound, since the workload then
carries 9.05 Msps).

====  ========================  ==============  =======  =========  =======  =======  ========  =======
Run   Configuration             Verdict         Checks   Setup ns   Hold ns  Hold ns  Power     Drop
                                                                    fast     slow     mW
====  ========================  ==============  =======  =========  =======  =======  ========  =======
S13   ``orr``                   SIGNOFF PASS    29       +1.403     +0.067   +0.283   12.19     0.57%
S14   ``orr_130``               SIGNOFF PASS    29       +0.393     +0.067   +0.283   13.75     0.65%
S15   ``orr_eco``               SIGNOFF PASS    30       +1.403     +0.067   +0.283   12.21     0.57%
S16   ``orr_eco_130``           SIGNOFF PASS    30       +0.393     +0.067   +0.283   13.77     0.65%
S17   ``orr_compact``           SIGNOFF PASS    29       +1.339     +0.087   +0.299   11.91     0.08%
S18   ``orr_compact_130``       SIGNOFF PASS    29       +0.329     +0.087   +0.299   13.44     0.09%
S19   ``orr_compact_eco``       SIGNOFF PASS    30       +1.336     +0.087   +0.299   11.93     0.08%
S20   ``orr_compact_eco_130``   SIGNOFF PASS    30       +0.326     +0.087   +0.299   13.46     0.09%
====  ========================  ==============  =======  =========  =======  =======  ========  =======

3 Compact against product
=========================

The compact base F32 against the product's F29, from the flow's class timing
(``runs/F32_grade_timing.txt`` and ``runs/F29_grade_timing.txt``), the tree
stage's table and the sign-offs above.

=====================================  ================  ================
Figure                                 Product F29       Compact F32
=====================================  ================  ================
Update path, 115 / 130 MHz (ns)        +1.452 / +0.442   +1.427 / +0.417
``downlink_ready``, 115 / 130 (ns)     +1.375 / +0.365   +1.362 / +0.352
SRAM outputs, 115 / 130 (ns)           +1.413 / +0.403   +1.449 / +0.439
Downlink outputs, 115 / 130 (ns)       +1.834 / +0.824   +1.664 / +0.654
Sample inputs, 115 / 130 (ns)          +3.305 / +2.295   +3.382 / +2.372
Hold, fast corner, sign-off (ns)       +0.067            +0.087
Power, 115 / 130 MHz (mW)              12.19 / 13.75     11.91 / 13.44
Static drop, 115 / 130 MHz             0.57% / 0.65%     0.08% / 0.09%
``clk`` tree: sinks, cells, skew       4,091, 1,142,     4,083, 1,148,
                                       0.343 ns          0.266 ns
Placed cells                           31,441            31,228
Cell area (um2)                        536,705           533,804
Utilization (floorplan core)           52.9%             64.9%
Die area (um2)                         2,813,917         2,296,203
Flight masks that differ               Metal1 to 4,      Metal2 to 4,
                                       Via1 to 3         Via1 to 3
=====================================  ================  ================

The compact outline binds on ``downlink_ready`` at both grades, whose fanout
spans the east pin column in both outlines, where the product binds on an
SRAM output to the window store. The drop differs by where each outline's
last stripes stand: the product's worst, on VSS at the east core edge
(x = 2,062.5 um, an output buffer of the downlink), lies 68 um east of its
last VSS stripe, while the compact outline's last VSS stripe stands 21 um
from its east core edge, and its worst drop, on VDD at a clock buffer at
x = 1,858.6 um, lies 53 um east of its last VDD stripe.

4 Acceptance
============

The compact outline's acceptance (run A5) passed for both revisions at both
grades: four copies on a die of 3,951.36 x 2,657.34 um, 225 signal pins
agreeing across the LEF, the Liberty views, the netlist, the pin order and
the GDS, and every port check on the views within 25 ps of the flat sign-off
(largest difference -20.1 ps, on the flight revision's downlink outputs at
the slow corner). The revision check found outline, 227 pins, 6 obstructed
layers and the pin order of the two compact revisions alike. The compact
flight revision's proof (EQUIVALENT), scan shift through all nine chains and
mask comparison (Metal2 to Metal4 and Via1 to Via3 differ, all metal and via
masks) passed, and so did the compact base's scan shift, reset simulation and
floorplan check. The compact pair leaves Metal1 as its base has it, where the
product's pair differs on Metal1 too; the cause was not examined.

The product's flight revision passed its proof (EQUIVALENT) and scan shift,
and its base the scan shift, reset simulation and floorplan check. Its acceptance passed for both revisions at both grades, with the figures of
release 1.3's run A4, and so did the revision check.

5 Not run
=========

The placed fallback of the late change was not run on either base. The flow's
class timing (``make OUTLINE=compact grade-timing``) is not part of ``make
signoff``; it was run on the same layouts in the working tree after a fix to
its step select class (``runs/F32_grade_timing.txt``): the compact flight
revision's update path keeps +0.393 ns at 7.69 ns against the base's
+0.417 ns, and the path through the step selects +0.644 ns.
