.. -----------------------------------------------------------------------------
.. R9_release.rst
.. Release run R9 of release 1.7 from a clean clone
.. -----------------------------------------------------------------------------

================================================
Run record: R9, release 1.7 from a clean clone
================================================

1 Run
=====

R9 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``e5e0567``, with an empty ``build/`` on the local cache disk, so that every
result came from committed files. Later commits change no RTL, layout
script, constraint, sign-off configuration or check that ``make signoff``
runs: they add the run records, the README's figures, the integration
notes' tables and the tools notes. ``make signoff`` synthesized once, made
the late change's RTL, and then built and signed off both outlines side by
side (``make signoff-product`` at 8 layout threads, ``make signoff-compact``
at 6): for each, the base to GDS and its views, its sign-off at 115 and
130 MHz, scan shift, the reset simulation and the floorplan check on the
final views, the flight revision on the base's routed database, its two
sign-offs, its proof, scan shift and mask comparison, the chip top's
acceptance of both revisions at both grades with the revision check, both
revisions at the crosstalk bound on sign-off's extractions (``make
si-timing``) and, new in this release, on the flow's extraction against
the floors of release 1.5's listed misses (``make si-timing
SI_SOURCE=flow``), the hand-off SPEF's couplings (``make
handoff-couplings``) and the grid's current density (``make em-check``).

The run took 273 minutes (16,402 s), 3 minutes more than the 4.5 hours
planned for it, and every step passed. During the run the same machine also
carried one CI run at a lower priority (47 minutes), the working tree's runs
for the integration notes' figures and the layout trial W1.

The run recorded its figures into the clone's ``runs/signoff.csv``, which
this repository now holds (the file is written by the sign-off command).
Of its 492 figures, the 452 of the bench, the die and the core, the
synthesized cells, the exceptions and the period equal release 1.6's; the
40 that follow the layout changed, 5 for each configuration: cell area,
wire length, setup and hold slack and power. The sign-offs of this run are named S41 to S48 below.

2 Sign-offs
===========

Setup is at the slow corner at the grade's period, hold at the fast and slow
corners, power on the ``workload`` run at the grade's period (at 130 MHz an
upper bound, since the workload then carries 9.05 Msps), and the static drop
of each rail at the typical corner against the limit of 1.5%.

====  ========================  ==============  =======  =========  =======  =======  ========  ===============
Run   Configuration             Verdict         Checks   Setup ns   Hold ns  Hold ns  Power     Drop VDD / VSS
                                                                    fast     slow     mW        (limit 1.5%)
====  ========================  ==============  =======  =========  =======  =======  ========  ===============
S41   ``orr``                   SIGNOFF PASS    29       +1.277     +0.080   +0.316   12.26     0.091% / 0.679%
S42   ``orr_130``               SIGNOFF PASS    29       +0.267     +0.080   +0.316   13.82     0.103% / 0.768%
S43   ``orr_eco``               SIGNOFF PASS    30       +1.277     +0.080   +0.316   12.27     0.091% / 0.679%
S44   ``orr_eco_130``           SIGNOFF PASS    30       +0.267     +0.080   +0.316   13.84     0.103% / 0.768%
S45   ``orr_compact``           SIGNOFF PASS    29       +1.305     +0.082   +0.292   12.26     0.090% / 0.047%
S46   ``orr_compact_130``       SIGNOFF PASS    29       +0.295     +0.082   +0.292   13.83     0.102% / 0.054%
S47   ``orr_compact_eco``       SIGNOFF PASS    30       +1.304     +0.082   +0.292   12.27     0.090% / 0.047%
S48   ``orr_compact_eco_130``   SIGNOFF PASS    30       +0.294     +0.082   +0.292   13.84     0.102% / 0.054%
====  ========================  ==============  =======  =========  =======  =======  ========  ===============

Placed cells: 31,541 (product), 31,361 (compact); cell area 539,987 and
536,658 um2. Sign-off's mutant check caught 28 of 30 (mutants 18 and 21
survive, as before), branch coverage was 99.513% on the base RTL (409 of
411) and 99.520% on the flight RTL (415 of 417), not ``rtl/orr_demod.sv``
line 592, else, and ``rtl/orr_reset_sync.sv`` line 23 in either, and the rtl
check rested 107 to 109 of about 15,800 compare points, all products of the
demodulator lanes, on 20,000 random cycles.

3 Crosstalk bound and current density
=====================================

``make si-timing`` passed on both outlines (24 checks each at or above 0 at
the bound; ``R9_si_timing_product.txt``, ``R9_si_timing_compact.txt``). On
sign-off's extractions the lowest figures are setup at 130 MHz +0.243 ns
(product base), +0.144 ns (product flight) and +0.186 ns (compact, both
revisions), hold at the fast corner +0.079 ns (product) and +0.078 ns
(compact), hold at the slow corner +0.303 ns and +0.279 ns, and scan shift
+18.51 ns and +18.94 ns. The bound's nominal sessions read the product's
130 MHz setup as +0.288 ns against sign-off's +0.267 ns (S42), and the
compact outline's as +0.252 ns against +0.295 ns (S46), 21 and 43 ps apart.

``make si-timing SI_SOURCE=flow`` passed on both outlines against the
floors of ``flow/si_flow_floors.tsv`` (24 checks each, 2 of them listed
misses; ``R9_si_timing_flow_product.txt``,
``R9_si_timing_flow_compact.txt``): 130 MHz setup -0.227 ns (product base,
136 endpoints), -0.376 ns (product flight, 171), -0.258 ns (compact, 168 and
170); hold at the fast corner +0.010 ns on all four revisions and at the
slow corner +0.098 ns or more (product) and +0.047 ns or more (compact).
These equal the working tree's figures of runs F36 to E19.

``make handoff-couplings`` found couplings in every hand-off SPEF: 802,600 and 809,694
(product base and flight), 871,406 and 877,966 (compact), in the slow and
typical files (the compact fast files 10 fewer).

``make em-check`` passed on all four revisions with no segment over its
limit. Worst use: product Metal1 ``VSS`` rail at y = 608.58 um near the east
core edge 70.3% (0.309 mA, both revisions), its via stack 14.6% and
TopVia1 10.4%; compact Metal1 ``VDD`` 9.6%, vias 2.2%, TopVia1 1.6%.

4 The rest of the run
=====================

Both bases passed scan shift through all nine chains at 40 ns, the reset
simulation (control outputs known from reset on) and the floorplan check
(product 53.0%, compact 65.0%). Both flight revisions passed their proof
(EQUIVALENT), scan shift and mask comparison: on both outlines 7 of 35
layers differ, all of them metal and via masks (Metal1 to Metal4, Via1 to
Via3). The chip top's acceptance passed for both revisions of both outlines
at both grades, and the revision check passed on both pairs.

The final DEF of each of the four revisions equals, byte for byte, the one
that the working tree built from the same commit.

5 Not run
=========

The placed fallback of the late change was not run on either base. The
extraction comparison (run B6), the trial repairs (runs B7, B8 and W1) and
the coupling variants are not part of ``make signoff`` and were not repeated
in this run. The CONF_SHIFT test (``make conf-shift-bench``) is run by CI and
not by ``make signoff``.
