.. -----------------------------------------------------------------------------
.. B8_flow_bound_trial.rst
.. A trial repair of both outlines against the bound on the flow's extraction
.. -----------------------------------------------------------------------------

=====================================================================
Run record: B8, both outlines repaired against the flow's extraction
=====================================================================

1 Runs
======

Run B8 follows run B7: it repairs both outlines against the crosstalk bound
on the flow's extraction, the one that couples wires across free tracks as a
field solution does (run B6, section 6). It is a trial for a later release and
changes nothing in this one. It ran in a scratch clone of commit ``2814f0b``,
whose build folders started as copies of the release 1.5 builds of both
outlines, so that ``make finish``, ``make eco`` and the flight revision's
views ran only the repaired stages and what follows them. No layout of the
trial was signed off. The change is kept in this folder as a patch against
``2814f0b`` (``B8_trial.diff``, Makefile and ``flow/``), not applied. Each
result was timed with ``flow/si_timing.tcl`` on the final database and the
flow's extraction with its capacitance scaled, 130 MHz function mode, setup
at the slow corner and hold at the fast corner, one session each.

2 The change
============

- Driver sizing (``flow/si_repair.tcl``) runs on both outlines, with a slack
  aim of 0.05 ns in place of 0, and sizes simple gates too where the kit has
  a drive-2 twin (``nand2``, ``nor2`` to ``nor4``, ``and2`` to ``and4``,
  ``or2`` to ``or4``, ``a21o``, ``a21oi``, ``mux2`` and their inverted-input
  forms), beside the drive-1 and drive-2 buffers and inverters of release 1.5.
- After its rounds, a logic gate without a larger size that still takes more
  than 0.6 ns on a failing path gets one ``sg13g2_buf_8`` beside it, which
  takes the wire (2 on the product, 0 on the compact outline). Run B7's blind
  buffering of every slow gate was not repeated.
- A second sizing pass (``flow/si_repair2.tcl``) runs the same script on the
  first pass's routed layout, whose new routes the first pass could not see.
- The 12 registers of the window's elapsed count, whose outputs the late
  change extends to its count decode in metal alone, get drive 2
  (``sg13g2_sdfrbpq_2``) in the base, where a flight revision cannot resize
  them.
- A hold stage (``flow/si_hold.tcl``), alone at the fast corner, puts an
  ``sg13g2_dlygate4sd1_1`` before each endpoint pin below 0.03 ns at the bound
  (couplings x0 on early paths, x2 on late ones), beside the pin, and routes
  only the new cells' nets. Ports are left to the chip's budget, and spares
  and fixed cells are left alone. It makes one round, since the layout tool's
  timer stopped with an internal error on a third scene in one session.

3 Results
=========

Slack in ns at the bound on the flow's extraction, 130 MHz, with the failing
endpoints; release 1.5 (runs B1 and B2) against the trial:

==========================  =====================  =====================
Revision and check          Release 1.5            Trial B8
==========================  =====================  =====================
Product base, setup         -0.643 (201)           +0.021
Product base, hold fast     -0.063 (7)             +0.018
Product base, hold slow     +0.019                 +0.085
Product flight, setup       -0.643 (235)           -0.080 (3)
Product flight, hold fast   -0.063 (7)             +0.018
Compact base, setup         -0.263 (36)            -0.078 (25)
Compact base, hold fast     -0.037 (7)             +0.005
Compact base, hold slow     +0.001                 +0.063
Compact flight, setup       -0.587 (84)            -0.361 (36)
Compact flight, hold fast   -0.037 (7)             +0.004
==========================  =====================  =====================

Before the elapsed registers got drive 2, the flights read -0.481 ns
(18 endpoints, product) and -0.501 ns (52, compact), the bases the same as
above within 1 ps. Nominal setup at 130 MHz: product base +0.369 ns (release
+0.372), compact base +0.348 ns (release +0.307). Nominal fast hold is
unchanged (+0.068 and +0.087 ns). The product resized 168 cells (12 of them
the elapsed registers) and added 2 buffers and 32 delay cells (+1,359 um2 of
cell area, utilization 52.9%); the compact outline resized 161 cells and
added 35 delay cells (+892 um2, 64.9%). Both pass ``make check-floorplan`` on
the trial's final DEF. Every routing step reported 0 violations and 0 antenna
violations.

4 What limits it
================

- Hold is closed on all four revisions at the bound, both corners.
- The product base meets setup. The compact base keeps 25 endpoints of
  ``u_downlink.downlink_data`` at up to -0.078 ns, all on paths from the
  ``downlink_ready`` input through its trunk, whose cells the sizing stage
  keeps as routed, as it keeps the clock tree and the spares.
- Both flight revisions still miss on centroid paths that the late change
  reroutes. Before the elapsed registers were sized, the trial's product
  flight failed on paths from ``u_cluster.elapsed[8]``, a drive-1 register whose output the change
  extends to its count decode (0.224 pF and a 1.15 ns slew at the bound); the
  elapsed registers' drive 2 closed those. Tapping each elapsed bit through a
  spare buffer instead (``B8_trial_taps.diff``, against
  ``flow/eco_spares.tcl``) stopped the change's own check, since the taps left
  the change set 24 ``sg13g2_buf_4`` for 22 mapped, below the specification's
  1.5 times. The compact flight's worst path (-0.361 ns) runs through a step
  select spare (``spare_change_mux2_1_36``) behind a drive-1 ``nor2b`` that
  drives a difference net the change taps (0.063 pF, 0.77 ns): the drivers of
  the nets that the step selects read need the same treatment in the base,
  judged on the base and its flight revision together.
- Nothing of the trial was signed off: a release of it needs all eight
  sign-offs again and a clean-clone release run.
