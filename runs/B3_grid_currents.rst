.. -----------------------------------------------------------------------------
.. B3_grid_currents.rst
.. Current density of the supply grid, four revisions
.. -----------------------------------------------------------------------------

===================================================
Run record: B3, current density of the supply grid
===================================================

1 Runs
======

``make em-check`` and ``make OUTLINE=compact em-check`` ran a power and drop
analysis of each revision in its own sign-off configuration
(``signoff/orr_em.toml``, ``orr_eco_em.toml``, ``orr_compact_em.toml``,
``orr_compact_eco_em.toml``; ``--only power,ir``): the 130 MHz workload at the
fast corner (1.32 V, -40 C libraries and the fast extraction), with the
outline's feed points. ``scripts/em_check.py`` then mapped every segment of
sign-off's ``VDD`` and ``VSS`` current files onto the final DEF's special
wiring and held it to the technology LEF's ``DCCURRENTDENSITY AVERAGE``:
mA per um of drawn width on the metals, mA per cut on the vias, cuts counted
from each via's array. The product's layouts are release 1.4's; the compact
ones are run B2's (final DEF SHA-256 ``d35508cb`` base, ``9f02e328`` flight).

The kit's process specification (SG13G2, section 2.15 and its note) gives the
same limits for under 0.01% failures over 11 years at 105 C and no rule for
125 C, so no temperature factor was applied. It gives no AC, RMS or peak
limit for signal wires, and neither do the LEFs, Liberty files or the
memories' documents, so the clock nets were not checked.

2 Currents
==========

The fast corner draws about 27% more than the typical corner on the same
workload, which the table compares with the typical sign-off figures.

==================  ==================  ===================  ==============
Revision            Fast corner (mW)    Typical (mW)         Drop, fast (%)
==================  ==================  ===================  ==============
Product base        17.418              13.750 (S14)         0.654
Product flight      17.439              13.769 (S16)         0.654
Compact base        17.034              13.437               0.089
Compact flight      17.059              13.458               0.089
==================  ==================  ===================  ==============

3 Result
========

No segment or via of any revision is over its limit. The worst use of each
layer on the two bases is below; each flight revision reads within 0.01
points of its base.

===========  ================  =============================  ======================================
Layer        Limit             Product base                   Compact base
===========  ================  =============================  ======================================
Metal1       1 mA/um           52.52% (0.231 mA, 0.44 um)     11.11% (0.049 mA)
Via1 to 4    0.4 mA/cut        10.97% (0.219 mA, 5 cuts)      1.80%
Metal5       2 mA/um           0.64%                          0.52%
TopVia1      1.4 mA/cut        7.84% (2 cuts)                 1.28%
TopMetal1    15 mA/um          0.82%                          0.98%
===========  ================  =============================  ======================================

The product's worst segment is the ``VSS`` Metal1 rail at y = 608.58 um
between x = 1,994.58 and 1,998.63 um, 68 um inside the east core edge. The
rails of the cells east of ``entry_high`` begin at x = 1,997.76 um, 2.08 um
east of the last full ``VSS`` stripe, so that stripe has no via stack onto
them. Their ground current gathers in the short ``VSS`` pin stripe at
x = 2,026.28 um, goes down its via stack and along that one rail, which is
also where the product's drop is worst. The compact outline's worst within
100 um of its east edge is 7.26% on Metal1 and 1.60% on the vias.

4 Refused cases and what was not judged
=======================================

``make em-check-broken`` scales the product base's ``VSS`` currents tenfold:
57 segments go over (Metal1 to 525%, Via1 to Via4 to 109.7%) and the check
fails. A missing DEF or current file and an unparsed current line also fail.
The pin metal of cells (34,369 segments on the compact base, largest
0.039 mA) and of the memories (4,883, largest 0.024 mA) is reported and not
judged. On the product 24 via segments, and on the compact outline 13, whose
nodes the drop analysis had merged off their via, were mapped to the nearest
via within 10 um. The narrower-wire rule of the process specification (for
Metal1 below 0.36 um) applies to no grid wire.
