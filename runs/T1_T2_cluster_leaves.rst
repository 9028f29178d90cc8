.. -----------------------------------------------------------------------------
.. T1_T2_cluster_leaves.rst
.. Check of free sinks on the clustering engine's leaves
.. -----------------------------------------------------------------------------

==============================================
Run record: free sinks on the gated leaves
==============================================

1 Check
=======

``flow/cts.tcl`` finds the clock nets below the clock gate of ``u_cluster`` that
drive registers, and counts the sinks that each may still take below the
fanout limit of 8. Where the sum is below ``eco_free_sinks`` (6), the fullest
leaf whose parent net has room is split: a copy of its driver on the same
input net takes half of its sinks, so no level is added. The stage stops where
no leaf can be split.

2 Runs
======

In run F16 the tree left 97 leaves behind the gate, with 420 registers and 356
free sinks, so nothing was split. Two scratch runs of the clock tree stage on
the same placement set the figure higher, to see the split and the failure.

=====  ================  ======  ===========  ==============================
Run    Free sinks asked  Splits  Free after   Result
=====  ================  ======  ===========  ==============================
F16    6                 0       356          passed
T1     400               6       404          passed
T2     100,000           many    not reached  stopped, no leaf to split
=====  ================  ======  ===========  ==============================

T2 ended with ``Error: cts.tcl, 173 cts: no leaf behind
u_cluster.u_clock_gate.u_cell can be split``.
