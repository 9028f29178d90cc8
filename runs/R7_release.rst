.. -----------------------------------------------------------------------------
.. R7_release.rst
.. Release run R7 of release 1.5 from a clean clone
.. -----------------------------------------------------------------------------

================================================
Run record: R7, release 1.5 from a clean clone
================================================

1 Run
=====

R7 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``811bb02``, with an empty ``build/`` on the local cache disk, so that every
result came from committed files. Later commits change no layout script,
constraint, sign-off configuration or check that ``make signoff`` runs: they
add records, documents and analysis targets outside it
(``make si-extraction-compare``, ``make si-coupling-variants``).
``make signoff`` synthesized once, made the late change's RTL, and then built
and signed off both outlines side by side (``make signoff-product`` at 8
layout threads, ``make signoff-compact`` at 6): for each, the base to GDS and
its views, its sign-off at 115 and 130 MHz, scan shift, the reset simulation
and the floorplan check on the final views, the flight revision on the base's
routed database, its two sign-offs, its proof, scan shift and mask
comparison, the chip top's acceptance of both revisions at both grades with
the revision check, and then the checks that release 1.5 adds: the crosstalk
bound of both revisions on sign-off's extractions (``make si-timing``), the
hand-off SPEF's couplings (``make handoff-couplings``) and the grid's current
density (``make em-check``).

The run took 286 minutes (17,188 s) and every step passed. That is 16
minutes over the 4.5 hours that release 1.5 allows for it. During the run
the same machine also carried the trial layouts of runs B6 to B8 and one CI
run (at a lower priority), so the figure is an upper bound of the run's own
time; the run alone was not timed again.

The run recorded its figures into the clone's ``runs/signoff.csv``. The file
came out equal to this repository's byte for byte: every one of the 492
recorded figures of the eight configurations (61, 61, 62 and 62 for each
outline) equals those of S13 to S16 (product) and S21 to S24 (compact). The
sign-offs of this run are named S25 to S32 below.

2 Sign-offs
===========

Setup is at the slow corner at the grade's period, hold at the fast and slow
corners, power on the ``workload`` run at the grade's period (at 130 MHz an
upper bound, since the workload then carries 9.05 Msps).

====  ========================  ==============  =======  =========  =======  =======  ========  =======
Run   Configuration             Verdict         Checks   Setup ns   Hold ns  Hold ns  Power     Drop
                                                                    fast     slow     mW
====  ========================  ==============  =======  =========  =======  =======  ========  =======
S25   ``orr``                   SIGNOFF PASS    29       +1.403     +0.067   +0.283   12.19     0.57%
S26   ``orr_130``               SIGNOFF PASS    29       +0.393     +0.067   +0.283   13.75     0.65%
S27   ``orr_eco``               SIGNOFF PASS    30       +1.403     +0.067   +0.283   12.21     0.57%
S28   ``orr_eco_130``           SIGNOFF PASS    30       +0.393     +0.067   +0.283   13.77     0.65%
S29   ``orr_compact``           SIGNOFF PASS    29       +1.338     +0.087   +0.298   11.91     0.08%
S30   ``orr_compact_130``       SIGNOFF PASS    29       +0.328     +0.087   +0.298   13.44     0.09%
S31   ``orr_compact_eco``       SIGNOFF PASS    30       +1.336     +0.087   +0.298   11.93     0.08%
S32   ``orr_compact_eco_130``   SIGNOFF PASS    30       +0.326     +0.087   +0.298   13.46     0.09%
====  ========================  ==============  =======  =========  =======  =======  ========  =======

Placed cells: 31,441 (product), 31,228 (compact).

3 Crosstalk bound and current density
=====================================

``make si-timing`` passed on both outlines (24 checks each at or above 0 at
the bound). Its summaries equal those committed from runs B1 (product) and B2
(compact) line for line, apart from their header lines
(``B1_si_timing_product.txt``, ``B2_si_timing_compact.txt``): on sign-off's
extractions the lowest figures are product 130 MHz setup +0.073 ns, fast hold
+0.065 ns and slow hold +0.264 ns, and compact flight 130 MHz setup
+0.043 ns. ``make handoff-couplings`` found couplings in every hand-off SPEF:
790,338 (product base) and 798,128 (product flight), 871,054 and 879,010
(compact), in each corner's file. ``make em-check`` passed on all four
revisions with no segment over its limit; its reports of the product base
and both compact revisions equal those of run B3 byte for byte (worst use
52.5% on the product's Metal1 ``VSS`` rail at the east edge, 11.1% on the
compact outline), and the product flight's reads the same as its working-tree report (52.5%, 17.44 mW).

4 The rest of the run
=====================

Both bases passed scan shift through all nine chains at 40 ns, the reset
simulation (control outputs known from reset on) and the floorplan check.
Both flight revisions passed their proof (EQUIVALENT), scan shift and mask
comparison, all differing layers being metal and via masks: 7 of 35 on the
product (Metal1 to Metal4, Via1 to Via3) and 6 of 35 on the compact outline
(Metal2 to Metal4, Via1 to Via3). The chip top's acceptance passed
for both revisions of both outlines at both grades, with every port check of
the views within 0.025 ns of the flat sign-off, and the revision check passed
on both pairs (outline, 227 pins, 6 obstructed layers and the pin order
agree).

5 Not run
=========

The placed fallback of the late change was not run on either base. The
bound on the flow's extraction (the figures of runs B1 and B2, section 3),
the extraction comparison (run B6) and the trial repairs (runs B7 and B8) are
not part of ``make signoff`` and were not repeated in this run.
