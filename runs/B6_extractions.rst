.. -----------------------------------------------------------------------------
.. B6_extractions.rst
.. Why the flow's extraction holds about twice sign-off's coupling, and what it costs at the bound
.. -----------------------------------------------------------------------------

=================================================================
Run record: B6, the coupling of the two extractions compared
=================================================================

1 Runs
======

Run B6 asks why the flow's extraction and sign-off's give the bases nearly the
same total capacitance but split it so differently between ground and
coupling (run B1, section 3). It is an analysis, not a check. It reads, for
each base, the final DEF, the flow's nominal SPEF (``build/flow/final`` and
``build/compact/flow/final``) and sign-off's typical-corner SPEF of the same
layout (made by ``make si-timing`` through sign-off's parasitics check), and
the extraction rules file that sign-off names in its extraction script. The
layouts are those of release 1.5 (the product's equal release 1.4's; the
compact base is run B2's), in the working tree at commit ``811bb02``.

The run was ``make si-extraction-compare`` and
``make OUTLINE=compact si-extraction-compare``
(``scripts/coupling_compare.py``, about 40 s each, one thread). The reports
are ``B6_coupling_product.txt`` and ``B6_coupling_compact.txt``.
``make si-extraction-compare-broken`` gives the script the flow's SPEF with
its couplings removed, and it fails (``no coupling capacitance``).

2 Method
========

Each SPEF lists a coupling in the sections of both its nets, with the same
value; the script checked that both files do so, and counts each pair once.
For the parallel runs, the script collects every straight routed wire of the
DEF by layer and track, and for each net pair the overlap of their wires on
tracks one, two and three routing pitches apart. A pair counts in a row of
section 3 of the reports only when all its parallel overlap lies on one layer
at one separation and adds up to 20 um or more. Its coupling in each
extraction, summed over the whole pair and so including its crossings and
short runs, is divided by that overlap. The rules file is read table by
table: a row carries a coupling term when its second column is not zero.

3 Results
=========

Totals, in pF, coupling counted once for each pair:

==========  ==============  ==============  ================  ================
Base        Flow, ground    Flow, coupling  Sign-off, ground  Sign-off, coupl.
==========  ==============  ==============  ================  ================
Product     133.51          49.10           176.50            23.87
Compact     134.51          61.65           185.53            32.62
==========  ==============  ==============  ================  ================

Coupling per um of parallel run, medians of the product base (the compact
base reads within 0.005 fF/um of these, and the same zeros):

=========  ===========  ===============  ===============  ===============
Layer      Pitch (um)   Adjacent tracks  One free track   Two free tracks
                        flow / sign-off  flow / sign-off  flow / sign-off
=========  ===========  ===============  ===============  ===============
Metal2     0.48         0.093 / 0.077    0.035 / 0        0.001 / 0
Metal3     0.42         0.115 / 0.112    0.049 / 0        0.016 / 0
Metal4     0.48         0.097 / 0.078    0.042 / 0        0.016 / 0
Metal5     0.42         0.116 / 0.112    0.052 / 0        0.029 / 0
=========  ===========  ===============  ===============  ===============

The rules explain the zeros. In every same-layer table of Metal2 to Metal5
the coupling term is set only in the row of the smallest spacing (0.21 um);
every wider row has a coupling of 0 and a larger capacitance to ground
instead. Metal1's tables have no coupling term at all, and only Metal6 and
Metal7 (TopMetal1 and TopMetal2) carry coupling at wider spacings. Sign-off's
extractor therefore couples a wire only to a neighbour on the adjacent track
(at the 0.48 um pitch, interpolated between the rows of 0.21 and 0.42 um), and
grounds the capacitance to every neighbour further away. The flow's extractor
couples neighbours one and two free tracks away too. On adjacent tracks the
two extractions agree within 4% on the horizontal layers; on the vertical
ones the flow's reads 20% to 24% higher.

In the product base, 45,876 net pairs that both files couple carry 0.1 fF or
less in sign-off's extraction: 0.63 pF in all, against 20.11 pF in the
flow's. They are most of the difference. One example is the pair
``u_corrector.entry_data[35]`` and ``[39]``, which run side by side on
Metal5 for 671 um with two free tracks between them: 22.6 fF of coupling in
the flow's extraction, 0 in sign-off's, and a total capacitance of 78.6 and
78.2 fF.

4 What it means
===============

- The crosstalk bound of the release (``make si-timing``, sign-off's
  extractions) counts only couplings between wires on adjacent tracks. It
  leaves out the couplings across one or two free tracks, which exist
  physically, though smaller. Its pass is the target as set, on those
  extractions, and not a proof that no path fails with all couplings.
- The flow's extraction is the one that keeps these couplings, and on it the
  bound misses at 130 MHz (run B1, section 3: product base -0.643 ns on 201
  endpoints, hold -0.063 ns at the fast corner; compact flight -0.587 ns).
  The hand-off SPEF is the flow's extraction, so a chip analysis at this
  bound on it finds those misses.
- Section 6 compares both with a two-dimensional field solution.
- Section 5 measures how much of run B1's flow-extraction misses these
  couplings cause.

5 The bound on variants of the flow's extraction
================================================

``make si-coupling-variants`` (``scripts/coupling_variant.py``, about 90 s on
two threads) times each base at the bound at 130 MHz, setup at the slow corner
and hold at the fast corner, on the flow's nominal extraction (capacitance
scaled by 1.12 and 0.88) and on two variants of it. Each variant keeps every
net's total capacitance and resistance and moves coupling to ground: *far*
grounds the couplings of the net pairs that sign-off's extraction holds at
0.1 fF or less, the pairs across free tracks of section 3 (20.28 pF of the
product's 49.10 pF); *signoff* cuts each pair's coupling to sign-off's value
for that pair (23.35 pF kept). The tables are ``B6_variants_product.txt`` and
``B6_variants_compact.txt``; slack in ns, nominal / bound, with the failing
endpoints at the bound.

==============================  =======================  =======================
Extraction and check            Product base             Compact base
==============================  =======================  =======================
Flow's, setup                   +0.372 / -0.643 (201)    +0.307 / -0.263 (36)
Flow's, hold                    +0.068 / -0.063 (7)      +0.087 / -0.037 (7)
Far grounded, setup             +0.372 / -0.104 (5)      +0.307 / +0.188
Far grounded, hold              +0.068 / +0.060          +0.087 / +0.085
Sign-off's pair values, setup   +0.372 / +0.059          +0.307 / +0.205
Sign-off's pair values, hold    +0.068 / +0.066          +0.087 / +0.086
==============================  =======================  =======================

On the product base, the couplings across free tracks cost 0.54 of the
0.70 ns between the flow's bound and the variant with sign-off's values, and
all of the hold miss. The other 0.16 ns comes from pairs that both
extractions couple, the flow's values being larger (the vertical layers'
adjacent tracks, section 3). With sign-off's values the flow's timer reads
+0.059 ns setup and +0.066 ns hold, near sign-off's own bound on its
extraction (+0.073 and +0.065 ns, run B1), so the coupling split accounts
for nearly all of the difference between the two records. With the far
couplings grounded, five endpoints of ``u_corrector.candidate_bit`` still
fail, by up to 0.104 ns. The compact base passes both variants.

6 A two-dimensional field solution
==================================

No field solver is installed here, so ``scripts/field_solve_2d.py`` solves
Laplace's equation on a cross-section of two parallel minimum-width Metal3
wires (finite differences on a 10 nm grid, conjugate gradients), with the
stack of the kit's interconnect technology file (Metal3 0.49 um thick, 1.03 um
of oxide to Metal2 and to Metal4, relative permittivity 4.1, taken as one
uniform dielectric). It was run as
``python3 scripts/field_solve_2d.py $PDK_ROOT/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf OUT 5``
(about 3 minutes on 5 processes); the table is ``B6_field_solver.txt``. Three
surroundings bracket a real one: ground planes at Metal2 and Metal4 (dense
crossing wires on both sides), a plane at Metal2 alone, and the substrate
alone. Given an interconnect file without ``ox3``, the script fails
(``no layer ox3``).

======================  ===============  ===============  ===============
Coupling, fF/um         Adjacent tracks  One free track   Two free tracks
                        (0.22 um)        (0.64 um)        (1.06 um)
======================  ===============  ===============  ===============
Planes at Metal2, 4     0.116            0.042            0.022
Plane at Metal2 only    0.124            0.052            0.034
Substrate only          0.135            0.065            0.047
Flow's extraction       0.115            0.049            0.016
Sign-off's extraction   0.112            0                0
======================  ===============  ===============  ===============

The last two rows are the Metal3 medians of section 3. On adjacent tracks the
solution between planes (0.116 fF/um) equals the rules' own Metal3 row over
Metal2 and under Metal4 at 0.21 um (0.114 fF/um) within 2%, which checks the
solver. Across one free track the solution gives 0.042 to 0.065 fF/um and
across two 0.022 to 0.047 fF/um: the couplings that sign-off's extraction
grounds are physical, and the flow's extraction is near the solution there.
The two-dimensional solution leaves out the ends of the wires and the wires
on other tracks, which shield part of the field; the planes case bounds the
second. The bound's release figures, on sign-off's extraction, are therefore
optimistic for wires with free tracks between them, and the figures on the
flow's extraction (run B1, section 3) are the nearer ones.

