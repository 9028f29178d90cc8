.. -----------------------------------------------------------------------------
.. E1_eco.rst
.. Centroid step change on the routed base, run E1
.. -----------------------------------------------------------------------------

=============================================
Run record: E1, centroid step change
=============================================

1 Change
========

The change sets the centroid step to 1/4 for the first 32 samples of each
window's first pass and to 1/16 after them. ``eco/centroid_step.patch`` adds a
6-bit count to ``orr_cluster``, cleared with the start centroids of every
window, and a step select in front of the eight update adders.
``eco/centroid_step_tb.patch`` gives the reference model the same step,
counts the windows whose signature the early step changes, and adds the test
``early_step``. That test places three times a reply's amplitude at samples 31
and 32 of six windows, so that the both-cluster alone takes them and its final
centroid, which the signature holds, tells which step each sample took.

``make eco`` applies the patch to a copy of the RTL, synthesizes the copy with
the flow's synthesis script and runs ``flow/eco.tcl`` on
``build/flow/finish.odb``, which it only reads. The six new flip-flops joined
three leaves of the clustering engine's gated clock (one, four and one sinks,
none above eight) and scan chain 5 between ``u_cluster.sample[12]`` and
``u_cluster.sample[13]``, which made that chain 508 long.

2 Runs
======

The synthesized netlist of the changed RTL differs from the base in the next
state of the 112 centroid registers and in the six new ones. Their fan-in
cones needed 1,168 cells of that netlist that no base net already carried,
because synthesis builds ``c + ((16 x - c) >>> 4)`` as one sum with one carry
network, so the base has no adder input on which a step select could sit. The
change frees 929 base cells of the old update logic.

The runs below were made in turn. The first three ran in a scratch folder.

===  ====================================================  ===============================================
Run  Method                                                Result
===  ====================================================  ===============================================
a    base nets taken for new ones by equal random words    equivalence job NOT-EQUIVALENT
b    base nets taken only with the same gate structure     2,520 cone cells, setup -5.26 ns
c    words with shared and small values, freed cells        equivalent, sign-off setup -0.221 ns
     reused in place, repair on nominal wires
d    as c, then repair on extracted wires scaled to the    equivalent, sign-off setup +0.104 ns
     sign-off RC corners (committed)
===  ====================================================  ===============================================

Run a matched nets whose random words agreed although the functions did not.
A random simulation of both netlists with 16,384 patterns found twelve such
pairs, each differing in two to sixteen patterns only. The equivalence job
reported:

::

  Found difference for PO: u_cluster.u_label0.u_macro.A_DIN[14] (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

Run b matched only where the gates were alike, and the base's timing repair
had rebuilt much of the distance logic. It needed 2,520 cells, rebuilt the
whole centroid loop and missed setup by 5.26 ns. Run c gave each register or
port word, in a third of the patterns, one of four values that all words
share, and in another third a small value or its complement, so that equal
words and small counter states occur. The same simulation then found no
differing pair, and the equivalence job passed. The update path met on nominal
wires with 0.172 ns, but sign-off measured -0.221 ns. Its first stage, a
centroid register that now drives the new adders, saw 88.5 fF and 0.72 ns at
the slow corner's RC.
Run d repairs again after routing, in two rounds, on the extraction scaled by
1.12 and 0.88 as the hand-off views are.

Freed base cells of the same function within 80 um took 760 of the new cells
in place. With the words of run a, a reach of 20, 40, 80 and 150 um gave 764,
581, 407 and 323 new logic cells and an update path slack of 0.134, 0.403,
0.199 and 0.056 ns on nominal wires. The layout tool's own netlist update,
tried once on a scratch copy, brought in 448 gates of the new netlist, added
734 cells, 269 of them inverters, and replaced 5,456 base cells, the scan
flip-flops among them, so it was not used.

3 Figures
=========

The table compares the base and the change. Sign-off figures come from
``signoff run signoff/orr_eco.toml -j 8 --only frozen,equiv,slack`` (and
``--only bench,frozen,goals``), the base's from its own sign-off.

==========================================  ==============  ==============
Figure                                      Base            Change (E1 d)
==========================================  ==============  ==============
Update path slack, sign-off, slow (ns)      1.197           0.104
Setup WNS, sign-off, slow (ns)              1.180           0.104
Hold WNS, sign-off, fast (ns)               0.032           0.032
Update path slack, flow, corner RC (ns)     1.117           0.027
Cells added (sign-off)                                      625
Cells removed, moved, resized (sign-off)                    169, 0, 0
New logic in freed base cells                               760
New logic cells added                                       398
Repair cells added                                          227
Nets rerouted (sign-off)                                    2,936
Global route overflow (gcell edges)         0               16
Router violations, antenna violations       0, 0            0, 0
==========================================  ==============  ==============

Equivalence, frozen and slack passed, and the bench passed its 13 tests in
both simulators. ``make eco-bench-broken`` runs the changed bench on the base
RTL, and ``early_step`` failed there with 13 errors, as it must. Copies of the
RTL with 31 or 33 early samples, or with a count cleared only by reset, failed
``early_step`` with 7, 7 and 13 errors, while ``workload`` missed the first of
these, since only 8 of its 37 signatures depend on the early step at all.
``make eco-scan-sim`` shifted all nine chains of the final netlist.

The first whole sign-off of the change failed its design check on 13 runs,
one more than sign-off allows. The early-step test was then moved into the
``silence`` run, after the silence test, counting its signatures from its own
start, and the bench passed its 12 runs (``make eco-bench``); the same run on
the base RTL failed with 15 errors (``make eco-bench-broken``). The whole
sign-off of the change is run E2.

4 Misses and unchecked
======================

The goal ``cells_added`` failed with 625 against the specification's 150. The
base leaves no adder input to select on, so every update adder is built anew.
Even with every freed cell reused, 239 new logic cells would remain, and the
repair on the slow corner's wires adds more. The goal of at most 300 moved or
resized cells passed with none.

The update path keeps 0.104 ns of setup slack at sign-off, against 1.197 ns in
the base. Fillers are placed again, 861 removed and 534 added, which the
frozen check does not count. The 169 removed base cells are listed under
``[frozen] except``. ``flow/eco.tcl`` writes their names to
``build/eco/reports/cells_removed.txt``, and 10 of the 408 new logic cells
that it made were buffers that the repair took out again.

Lock, design, coverage, mutants, gate-level simulation, size, rtl, structure,
crossings, placement, routing, antennas, grid, power, drop, DRC, LVS and the
remaining timing groups of ``signoff/orr_eco.toml`` were not run.
