.. -----------------------------------------------------------------------------
.. B4_release_compare.rst
.. Release 1.5 layouts against release 1.4's sign-offs
.. -----------------------------------------------------------------------------

=========================================================
Run record: B4, release 1.5 against sign-offs S13 to S20
=========================================================

1 Runs
======

The product outline keeps release 1.4's layouts: after the new stage its
final DEF, netlists and SPEF of both revisions equal release 1.4's (compared
with ``cmp``) and its GDS files equal them on all 35 layers
(``scripts/mask_diff.py``), so sign-offs S13 to S16 stand for it. A clean
clone of tag ``v1.3`` built with ``make gds eco`` gave the same product base
DEF, netlist and SPEF and the same flight revision DEF, byte for byte, and a
clean clone of tag ``v1.4`` built both outlines for run B1, so both earlier
releases still build from their commits. The compact
outline's base is run B2 and its flight revision E15, made by the flow of
commit ``39a7d63`` (later commits change no layout or sign-off file) and
signed off in the working tree with ``--record`` as S21 to S24. The
clean-clone release run of release 1.5 was made later (run R7,
``R7_release.rst``) and gave the same figures. Slack by path class,
nominal and at the bound, is in ``B1_si_timing_product.txt`` (the product)
and ``B2_si_timing_compact.txt`` (the compact outline).

2 Compact outline
=================

The table compares the compact sign-offs of release 1.4 (S17 to S20, on F32
and E14) with those of release 1.5, base / flight revision.

=====================================  ======================  ======================
Figure                                 Release 1.4 (S17-S20)   Release 1.5 (S21-S24)
=====================================  ======================  ======================
Setup, 115 MHz (ns)                    +1.339 / +1.336         +1.338 / +1.336
Setup, 130 MHz (ns)                    +0.329 / +0.326         +0.328 / +0.326
Hold, fast corner (ns)                 +0.087 / +0.087         +0.087 / +0.087
Hold, slow corner (ns)                 +0.299 / +0.299         +0.298 / +0.298
Bound, setup 115 MHz (ns)              +0.750 / +0.750         +1.285 / +1.053
Bound, setup 130 MHz (ns)              -0.260 / -0.260         +0.275 / +0.043
Bound, hold fast / slow (ns)           +0.080 / +0.286         +0.080 / +0.282
Power, 115 MHz (mW)                    11.91 / 11.93           11.91 / 11.93
Power, 130 MHz (mW)                    13.44 / 13.46           13.44 / 13.46
Static drop, 115 / 130 MHz             0.08% / 0.09%           0.08% / 0.09%
Grid current, worst use (B3)           not checked             11.1% (Metal1)
Placed cells                           31,228                  31,228
Cell area (um2)                        533,804                 534,225
Utilization (floorplan core)           64.9%                   64.9%
Wire length (um)                       1,786,190 / 1,799,890   1,786,374 / 1,800,079
``clk`` latency / skew, sign-off (ns)  not recorded            1.547 / 0.216, flight
                                                               1.548 / 0.213
Flight masks that differ               Metal2 to 4, Via1 to 3  Metal2 to 4, Via1 to 3
=====================================  ======================  ======================

The nominal figures moved by 1 ps at most; the bound's setup at 130 MHz rose
by 0.535 ns on the base and 0.303 ns on the flight revision. The chip top's
acceptance passed again for both compact revisions at both grades (A6, views
within 20.0 ps of flat), and the revision check passed.

3 Product outline
=================

=====================================  =============================================
Figure                                 Release 1.5 (layouts of 1.4, S13 to S16)
=====================================  =============================================
Setup, 115 / 130 MHz (ns)              +1.403 / +0.393, both revisions
Hold, fast / slow corner (ns)          +0.067 / +0.283
Bound, setup 115 / 130 MHz (ns)        +1.083 / +0.073, both revisions (B1)
Bound, hold fast / slow (ns)           +0.065 / +0.277, flight +0.065 / +0.264
Power, 115 / 130 MHz (mW)              12.19 / 13.75, flight 12.21 / 13.77
Static drop, 115 / 130 MHz             0.57% / 0.65%
Grid current, worst use (B3)           52.5% (Metal1 ``VSS``, east core edge)
Placed cells, cell area (um2)          31,441, 536,705
Utilization (floorplan core)           52.9%
=====================================  =============================================

4 Not run
=========

The release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
the release commit, was not made, so the product's four sign-offs were not
repeated on release 1.5's tree and no tag ``v1.5`` is set.
