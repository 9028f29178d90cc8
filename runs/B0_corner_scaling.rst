.. -----------------------------------------------------------------------------
.. B0_corner_scaling.rst
.. Flow's corner scaling on capacitance alone
.. -----------------------------------------------------------------------------

==========================================================
Run record: B0, the flow's corner scaling on capacitance
==========================================================

1 Change
========

Sign-off extracts each layout once and scales it to a corner through the
SPEF's capacitance unit (1.12 at the slow corner, 0.88 at the fast one),
leaving the resistance unit at 1. The flow's own scaling
(``scale_spef`` in ``flow/eco_timing.tcl``, read by the late change's timing
and by ``make grade-timing``) scaled the resistance values too. It now scales
the total and the capacitance values of each net and leaves the resistance
as extracted. The hand-off SPEF already scaled capacitance alone
(``flow/handoff.tcl``).

2 Result
========

``make grade-timing`` was run on the product's base and flight revision
after the change and compared with the record of release 1.3
(``F29_grade_timing.txt``, resistance and capacitance scaled). The flight
revision's layout is unchanged by the change (final DEF, netlist and SPEF
equal, compared with ``cmp``). The table gives the worst slack in ns.

==============================  ===========  ===========  ==========
Check (product)                 R and C      C alone      Sign-off
==============================  ===========  ===========  ==========
Base, 130 MHz setup, slow       +0.365       +0.369       +0.393
Base, 115 MHz setup, slow       +1.375       +1.379       +1.403
Base, update class, 130 MHz     +0.442       +0.441
Flight, step selects, 130 MHz   +0.727       +0.722
Base, hold, fast                +0.066       +0.068       +0.067
==============================  ===========  ===========  ==========

Setup moved 4 ps and fast-corner hold 2 ps toward sign-off's figures (runs
S14 and S13). The remaining 24 ps of setup lie between the two extractions
themselves (record ``B1_first_bound.rst``, section 3).
