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
Product base, setup         -0.643 (201)           +0.022
Product base, hold fast     -0.063 (7)             +0.018
Product base, hold slow     +0.019                 +0.085
Product flight, setup       -0.643 (235)           -0.481 (18)
Product flight, hold fast   -0.063 (7)             +0.018
Compact base, setup         -0.263 (36)            -0.078 (25)
Compact base, hold fast     -0.037 (7)             +0.005
Compact base, hold slow     +0.001                 +0.055
Compact flight, setup       -0.587 (84)            -0.501 (52)
Compact flight, hold fast   -0.037 (7)             +0.004
==========================  =====================  =====================

Nominal setup at 130 MHz: product base +0.369 ns (release +0.372), compact
base +0.348 ns (release +0.307). Nominal fast hold is unchanged (+0.068 and
+0.087 ns). The product resized 156 drivers, added 2 buffers and 32 delay
cells (+1,337 um2 of cell area, utilization 52.9%); the compact outline
resized 149 drivers and added 34 delay cells (+856 um2, 64.9%). Both pass
``make check-floorplan`` on the trial's final DEF. Every routing step reported
0 violations and 0 antenna violations.

4 What limits it
================

- Hold is closed on all four revisions at the bound, both corners.
- The product base meets setup. The compact base keeps 25 endpoints of
  ``u_downlink.downlink_data`` at up to -0.078 ns, all on paths from the
  ``downlink_ready`` input through its trunk, whose cells the sizing stage
  keeps as routed so that the port's timing stays that of release 1.3.
- Both flight revisions miss on ``u_window_store.bank_address`` endpoints.
  The worst product path starts at ``u_cluster.elapsed[8]``, a drive-1
  register whose output the late change extends to its count decode: at the
  bound it drives 0.224 pF with a 1.15 ns slew. A metal-only revision cannot
  resize it. Tapping each elapsed bit through a spare buffer beside its
  register (``B8_trial_taps.diff``, against ``flow/eco_spares.tcl``) stopped
  the change's own check, since the taps left the change set 24
  ``sg13g2_buf_4`` for 22 mapped, below the specification's 1.5 times. The
  fix lies in the base: a larger drive on the registers that the change reads,
  or more buffers in the change set, judged on the base and its flight
  revision together.
- Nothing of the trial was signed off: a release of it needs all eight
  sign-offs again and a clean-clone release run.
