.. -----------------------------------------------------------------------------
.. F36_F37_flow_bound.rst
.. The layouts repaired against the crosstalk bound on the flow's extraction
.. -----------------------------------------------------------------------------

===========================================================================
Run record: B9, F36, E18, F37 and E19, the bound on the flow's extraction
===========================================================================

1 Cause
=======

Release 1.5 listed misses of the crosstalk bound on the flow's own
extraction, which is also the hand-off SPEF's (runs B1 and B2): 130 MHz
setup -0.643 ns on both product revisions, -0.263 ns on the compact base and
-0.587 ns on its flight revision, fast-corner hold -0.063 ns (product) and
-0.037 ns (compact); it met slow-corner hold (+0.019 and +0.001 ns) and
115 MHz setup. Release 1.6 laid both outlines out again from synthesis for
the CONF_SHIFT hold (runs F34 and F35) with the flow unchanged. Its new
placement and routing lost margin against the couplings that the flow's
extraction holds, and nothing repaired it: the crosstalk stage sized drivers
on the compact outline alone and repaired no hold, and the trial repair of
release 1.5's layouts (run B8) was not redone. Every listed miss got deeper
and slow-corner hold failed on all four revisions (section 2). The release
run checked the bound on sign-off's extraction only, so it passed.

2 The floor check, run B9
=========================

``flow/si_flow_floors.tsv`` holds release 1.5's listed figures as floors;
every check not listed there has a floor of 0. ``scripts/si_report.py``
fails a check below its floor, and ``make si-timing SI_SOURCE=flow`` passes
it the table and the outline. ``make signoff-outline`` runs it after the
bound on sign-off's extractions, and CI runs it on the product with
``make si-timing-broken-floors``, which the summary must refuse.

On release 1.6's layouts, in the working tree, the check refused both
outlines, 14 of 24 checks below their floor on each
(``B9_si_floors_product.txt``, ``B9_si_floors_compact.txt``):

==========================  ======================  ======================
Check                       Product F34 / E16       Compact F35 / E17
==========================  ======================  ======================
Setup at 130 MHz, slow      -0.705 / -0.705 ns      -0.845 / -0.845 ns
Hold, fast corner           -0.092 / -0.094 ns      -0.124 / -0.124 ns
Hold, slow corner           -0.189 / -0.197 ns      -0.229 / -0.229 ns
Setup at 115 MHz, slow      +0.305 ns               +0.165 ns
==========================  ======================  ======================

3 Trials
========

All trials ran in the working tree or in scratch copies of its build, from
the routed databases of F34 and F35, each to the flight revision and the
bound on the flow's extraction. None was kept but the last.

- B8's patch applied as it stood (sizing aim 0.05 ns on both outlines,
  simple gates, buffers after gates slower than 0.6 ns, drive 2 on the
  elapsed registers, a second sizing pass, hold cells at the fast corner
  with an aim of 0.03 ns). The product passed every floor (-0.223 and
  -0.345 ns at 130 MHz, hold met). The compact base kept hold misses on
  ``u_candidate_list.u_entry_low.u_macro/A_DIN[28]`` (-0.045 ns fast,
  -0.032 ns slow), which had taken one delay cell and needed a second, and
  read -0.261 ns at 130 MHz.
- A stage at the slow corner (``flow/si_hold_slow.tcl``) and a second one at
  the fast corner (``flow/si_hold2.tcl``), each in a session of its own,
  since the layout tool's timer stops on a third scene in one session:
  hold at or above 0 on all four revisions. A second sizing pass that took
  stages from 0.12 ns instead of 0.25 ns made the compact base worse
  (-0.271 ns) and cut the product's nominal 130 MHz setup from +0.268 to
  +0.176 ns, and was taken back.
- These layouts failed two of the project's checks. The product's cells
  came to 540,738 um2, 53.02% of the core, over the floorplan check's upper
  bound of 53% (540,070 um2). On the compact base, sign-off's electrical
  group found a slew of 0.663 ns (limit 0.595 ns) at
  ``u_entry_low.u_macro/A_DIN[43]``, whose hold cell (aim 0.03 ns, the pin
  at +0.022 ns) legalization had put 443 um from the pin.
- Hold aim 0 (19 cells on the product instead of 59): 540,158 um2. Sizing
  aim 0 as well: 540,138 um2, with the product base at -0.133 ns. The
  second sizing pass without its buffers and an ``sg13g2_buf_1`` for a hold
  deficit of 0.02 ns or less: 539,994 um2; without the second pass:
  539,900 um2, product base -0.227 ns. The compact outline's second pass
  resized 15 cells and moved its worst setup by less than 1 ps. At hold aim
  0 the product's flight revision read -0.000 to -0.005 ns of fast hold,
  since the flight's new routes move the repaired endpoints; the aim became
  0.01 ns.

4 The layouts, runs F36 to E19
==============================

The flow now runs, after detailed routing, ``flow/si_repair.tcl`` (sizing
at the slow corner, aim 0, both outlines, with B8's cell list, buffers and
elapsed registers) and ``flow/si_hold.tcl``, ``flow/si_hold_slow.tcl`` and
``flow/si_hold2.tcl`` (aim 0.01 ns, ``sg13g2_buf_1`` up to 0.02 ns of
deficit, ``sg13g2_dlygate4sd1_1`` beyond), then ``flow/finish.tcl``. Each
flight revision was made again on its new base. Flow figures at 7.69 ns on
the flow's nominal extraction:

=====  =================  =========  =========  ==============  ==========  ==========
Run    Layout             Setup ns   Hold ns    GR edges over   Router      Antenna
                          slow       fast       capacity        violations  violations
=====  =================  =========  =========  ==============  ==========  ==========
F36    product base       +0.278     +0.089     1               0           0
E18    product flight     +0.311     +0.083     0 (touched)     0           0
F37    compact base       +0.256     +0.083     6               0           0
E19    compact flight     +0.280     +0.082     0 (touched)     0           0
=====  =================  =========  =========  ==============  ==========  ==========

The product's stages resized 112 drivers and the 12 elapsed registers and
added 1 buffer and 28 hold cells (16 ``buf_1``, 12 delay cells): 539,987
um2 of cells (+903), 53.0%, 83 um2 under the bound. The compact outline's
resized 121 drivers and the 12 registers and added 1 buffer and 45 hold
cells (21 ``buf_1``, 24 delay cells): 536,658 um2 (+809), 65.0%. The
farthest hold cell stands 28.6 um from its pin on the product and 167.0 um
on the compact base, on the scan input ``SCD`` of
``u_candidate_list.entry_out[12]``. Each flight revision used 145 spares and
added, removed, moved and resized no cell; 6 (product) and 4 (compact)
shut-in spares were passed over and 328 and 331 nets touched.

At the bound on the flow's extraction (``F36_si_timing_flow_product.txt``,
``F37_si_timing_flow_compact.txt``), against the floors:

==========================  =========  =========  =========  =========  =======================
Check                       F36        E18        F37        E19        Floor (product/compact)
==========================  =========  =========  =========  =========  =======================
Setup at 130 MHz, slow      -0.227     -0.376     -0.258     -0.258     -0.643 / -0.263, -0.587
Failing endpoints           136        171        168        170
Hold, fast corner           +0.010     +0.010     +0.010     +0.010     -0.063 / -0.037
Hold, slow corner           +0.101     +0.098     +0.048     +0.047     0
Setup at 115 MHz, slow      +0.783     +0.634     +0.752     +0.752     0
==========================  =========  =========  =========  =========  =======================

Both outlines pass the floor check (24 checks each, 2 of them listed
misses). Hold is met at both corners on all four revisions in every mode.
The compact base stands 5 ps above its floor.

5 Checks in the working tree
============================

Before the release run, on F36 to E19:

- ``make check-floorplan`` on both final DEFs: pass (53.0%, 65.0%).
- ``signoff run`` with ``--only slack,electrical`` on ``orr_130`` (setup
  +0.267 ns, hold +0.080 ns) and ``orr_compact_130`` (+0.295 ns,
  +0.082 ns): pass.
- ``make si-timing-broken-floors``: refused (1 of 24 checks below its
  floor).

6 What limits it
================

- The 130 MHz setup misses are on two path classes. The product's worst
  (``u_cluster.centroid_i[1][0]``, nominal +0.486 ns, -0.227 ns at the
  bound) is the centroid update, 26 stages of logic; the bound costs it
  0.713 ns spread over the stages, several of them ``xor2_1``, ``a22oi_1``
  and ``o21ai_1`` at 0.28 to 0.43 ns, which have no larger size in the kit
  or the stage's list. The product base fails on 47 centroid registers,
  88 ``downlink_data`` registers and ``event_sent``; the flight revision on
  83 centroid registers, 87 ``downlink_data`` and ``event_sent``, its worst
  ``u_cluster.centroid_i[2][13]`` (-0.376 ns) behind a step select.
- The compact outline's misses are mostly the ``downlink_ready`` paths:
  160 ``u_downlink.downlink_data`` registers, ``downlink_valid``,
  ``second_valid`` and ``event_sent``, with 3 ``u_corrector.candidate_bit``
  and 2 ``u_candidate_list.entry_out`` registers within 0.04 ns (and one
  centroid bit of each kind on the flight revision). Of the 0.491 ns that the bound costs
  ``downlink_data[119]`` (nominal +0.238 ns), the input delay's reference
  clock pin arrives 0.195 ns later (1.781 to 1.976 ns) and the capturing
  register's clock 0.209 ns earlier (9.255 to 9.046 ns); the port's own
  path adds 0.082 ns. Both clock paths share the tree's first three levels,
  whose wires already carry the tree's non-default rule, but a path from a
  port timed against a reference pin gets no reconvergence credit, so the
  shared wires count late on one side and early on the other. The port's
  trunk stays as routed (floorplan document, section 11.9).
- The compact base's 5 ps above its floor and the product's 83 um2 under its
  utilization bound leave little room for a later change to these layouts.

7 Trial W1, the clock tree's upper levels spaced wider
======================================================

After the release run had started, a trial in a scratch copy of the
working tree's build gave the 39 clock nets that carry the tree's
non-default rule (its upper levels) a rule of six times each layer's
spacing on Metal2 to Metal5, about three free tracks each side, before
global routing, and ran the flow from there with the stages of section 4.
At the bound on the flow's extraction, 130 MHz:

==================  =====================  =====================
Revision            F36 to E19             Trial W1
==================  =====================  =====================
Product base        -0.227 ns (136)        -0.267 ns (93)
Product flight      -0.376 ns (171)        -0.330 ns (112)
Compact base        -0.258 ns (168)        -0.117 ns (148)
Compact flight      -0.258 ns (170)        -0.117 ns (149)
==================  =====================  =====================

Hold stayed met. The compact outline gained 0.141 ns on its ``downlink_ready``
paths, as section 6 expects, but its global routing left 18 edges over
capacity (6 before). The product lost nominal setup at 130 MHz on the flow's
extraction, +0.268 to +0.184 ns, and its base's worst got worse. The trial
was not signed off and is not in the flow.

8 Not run
=========

Shielding of the clock tree's upper levels, the wider rule on the compact
outline alone, and sizing of the ``downlink_ready`` trunk were not tried.
The placed fallback of the late change was not run on either base. No
layout of the trials was signed off.
