.. -----------------------------------------------------------------------------
.. R8_release.rst
.. Release run R8 of release 1.6 from a clean clone
.. -----------------------------------------------------------------------------

================================================
Run record: R8, release 1.6 from a clean clone
================================================

1 Run
=====

R8 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``e2a31d3``, with an empty ``build/`` on the local cache disk, so that every
result came from committed files. Later commits change no RTL, layout
script, constraint, sign-off configuration or check that ``make signoff``
runs: they add this record, the README's figures and the integration notes'
tables. ``make signoff`` synthesized once, made the late change's RTL, and
then built and signed off both outlines side by side (``make
signoff-product`` at 8 layout threads, ``make signoff-compact`` at 6): for
each, the base to GDS and its views, its sign-off at 115 and 130 MHz, scan
shift, the reset simulation and the floorplan check on the final views, the
flight revision on the base's routed database, its two sign-offs, its proof,
scan shift and mask comparison, the chip top's acceptance of both revisions
at both grades with the revision check, both revisions at the crosstalk
bound on sign-off's extractions (``make si-timing``), the hand-off SPEF's
couplings (``make handoff-couplings``) and the grid's current density
(``make em-check``). The sign-off limits hold the static drop of each rail to
1.5%.

The run took 258 minutes (15,490 s), inside the 4.5 hours allowed for it,
and every step passed. During the run the same machine also carried one CI
run at a lower priority (46 minutes), the layout of both outlines in the
working tree for the density and mask figures, and the kit's density deck.

The run recorded its figures into the clone's ``runs/signoff.csv``, which
this repository now holds (the file is written by the sign-off command).
Of its 492 figures, the 436 of the bench, the die and the core,
the exceptions and the period equal release 1.5's; the 56 that follow the
layout changed, 7 for each configuration: synthesized cells (23,598 against
23,583), timed endpoints, cell area, wire length, setup and hold slack and
power. The sign-offs of this run are named S33 to S40 below.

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
S33   ``orr``                   SIGNOFF PASS    29       +1.277     +0.068   +0.273   12.25     0.091% / 0.679%
S34   ``orr_130``               SIGNOFF PASS    29       +0.267     +0.068   +0.273   13.82     0.103% / 0.768%
S35   ``orr_eco``               SIGNOFF PASS    30       +1.277     +0.068   +0.273   12.27     0.091% / 0.679%
S36   ``orr_eco_130``           SIGNOFF PASS    30       +0.267     +0.068   +0.273   13.84     0.103% / 0.768%
S37   ``orr_compact``           SIGNOFF PASS    29       +1.305     +0.077   +0.292   12.25     0.090% / 0.047%
S38   ``orr_compact_130``       SIGNOFF PASS    29       +0.295     +0.077   +0.292   13.82     0.102% / 0.053%
S39   ``orr_compact_eco``       SIGNOFF PASS    30       +1.304     +0.076   +0.292   12.27     0.090% / 0.047%
S40   ``orr_compact_eco_130``   SIGNOFF PASS    30       +0.294     +0.076   +0.292   13.84     0.102% / 0.053%
====  ========================  ==============  =======  =========  =======  =======  ========  ===============

Placed cells: 31,512 (product), 31,315 (compact); cell area 539,084 and
535,849 um2. Sign-off's mutant check caught 28 of 30 (mutants 18 and 21
survive, as before), branch coverage was 99.513% (409 of 411; not
``rtl/orr_demod.sv`` line 592, else, and ``rtl/orr_reset_sync.sv`` line 23),
and the rtl check rested 107 to 109 of about 15,800 compare points, all
products of the demodulator lanes, on 20,000 random cycles.

3 Crosstalk bound and current density
=====================================

``make si-timing`` passed on both outlines (24 checks each at or above 0 at
the bound; ``R8_si_timing_product.txt``, ``R8_si_timing_compact.txt``). On
sign-off's extractions the lowest figures are setup at 130 MHz +0.196 ns
(product base), +0.193 ns (product flight) and +0.186 ns (compact, both
revisions), hold at the fast corner +0.066 ns (product) and +0.068 ns
(compact), hold at the slow corner +0.269 ns and +0.279 ns, and scan shift
+18.51 ns and +18.94 ns. These equal the working-tree figures of runs F34
and F35. The bound's nominal sessions read the product's 130 MHz setup as
+0.287 ns against sign-off's +0.267 ns (S34), and the compact outline's as
+0.252 ns against +0.295 ns (S38), 20 and 43 ps apart.

``make handoff-couplings`` found couplings in every hand-off SPEF: 802,826
(product base) and 810,026 (product flight), 869,100 and 875,900 (compact),
in the slow and typical files (the compact fast files 10 fewer).

``make em-check`` passed on all four revisions with no segment over its
limit. Worst use: product Metal1 ``VSS`` rail at y = 608.58 um near the east
core edge 70.3% (0.309 mA, both revisions), its via stack 14.6% and
TopVia1 10.4%; compact Metal1 9.6%, vias 2.2%, TopVia1 1.6%. The fast
corner's power on the 130 MHz workload was 17.51 and 17.53 mW (product),
17.52 and 17.54 mW (compact).

4 The rest of the run
=====================

Both bases passed scan shift through all nine chains at 40 ns (chains of
510 or 511 flip-flops on the product, 509 or 510 on the compact outline, and
410 on ``ring_clk``), the reset simulation (control outputs known from reset
on) and the floorplan check (product 53.0%, compact 64.9%). Both flight
revisions passed their proof (EQUIVALENT), scan shift and mask comparison:
on both outlines 7 of 35 layers differ, all of them metal and via masks
(Metal1 to Metal4, Via1 to Via3). The compact flight revision now also
changes Metal1, which release 1.5's did not. The chip top's acceptance
passed for both revisions of both outlines at both grades, with every port
check of the views within 0.025 ns of the flat sign-off (-14.1 to +11.8 ps
on the product, -19.9 to +17.9 ps on the compact outline), and the revision
check passed on both pairs.

The final DEF of each of the four revisions equals, byte for byte, the one
that the working tree built from the same commit beside the run.

5 Not run
=========

The placed fallback of the late change was not run on either base. The
bound on the flow's extraction (runs F34 and F35, ``F34_si_timing_flow_product.txt``,
``F35_si_timing_flow_compact.txt``), the extraction comparison (run B6) and
the trial repairs (runs B7 and B8) are not part of ``make signoff`` and were
not repeated in this run. The CONF_SHIFT test (``make conf-shift-bench``)
is run by CI and not by ``make signoff``.
