.. -----------------------------------------------------------------------------
.. K1_kept_step_nets.rst
.. Kept step operand of the centroid update adders
.. -----------------------------------------------------------------------------

==============================================
Run record: K0 and K1, kept step operand nets
==============================================

1 Cause
=======

Synthesis built each centroid update ``c + ((16 x - c) >>> 4)`` as one sum with
one carry network, so the base had no net on which the late change's step
select could sit, and the change of run E1 rebuilt all eight update adders
with 625 added cells.

2 Change
========

Each of the eight update adders is now an instance of ``orr_centroid_step``
(``u_cluster.g_candidate[k].u_step_i`` and ``u_step_q``, k = 0 to 3). The
difference ``16 x - c`` (bits 14 to 2) and the step operand
``(16 x - c) >>> 4`` are signals of their own, both under ``dont_touch``, so
synthesis builds a subtractor and an adder with the step between them. The
floorplan script sets the same nets ``dont_touch`` in the layout database,
because in a first K1 run the repair at detailed placement rebuilt the driver
of ``u_cluster.g_candidate[2].u_step_i.difference[14]`` and its name was lost.

Synthesis keeps one name per net. The step bits are wires of the difference,
so the netlist names them after it (warning OUT-027 of synthesis, eight
lines), as the table shows.

=========================  ===============================================
Step operand bit           Net in the netlist and in the final DEF
=========================  ===============================================
``step[k]``, k = 0 to 9    ``u_cluster.g_candidate[n].u_step_p.difference[k+4]``
``step[13:10]``            ``u_cluster.g_candidate[n].u_step_p.difference[14]``
bits for a 1/4 step        ``...difference[3]`` and ``...difference[2]``
=========================  ===============================================

Here n is 0 to 3 and p is i or q, which gives 104 nets. They are found by the
query ``get_nets u_cluster.g_candidate*.u_step_*.difference*``, which matched
all 104 in the final database of K1, and all 104 stand in the final DEF with
the loads that synthesis gave them. Bits 4 to 13 drive only adder inputs. Bit
14 drives the adder inputs of step bits 10 to 13, seven pins, which the kept
step keeps apart. Without ``dont_touch`` on the step, a trial synthesis folded
them into three.

The function is unchanged. At the time of these runs a Yosys proof with
registers paired by name showed the clustering engine equal to its RTL at
freeze (commit ``22496f6``): 1,336 equivalences proved, none open, and 112
open on a copy with a 1/8 step. That proof was later replaced by
``make rtl-equiv``, which proves the engine and the window store equal to
their text at freeze with registers free, after the label enables became
packed vectors, whose names a pairing by name no longer matches.

3 Runs
======

K0 is the flow on the RTL before the change (commit ``f5ccb97``), K1 the flow
on the change (commit ``8019d85``). Both ran from synthesis to the final views
in their own build folders with the flow's own settings. Placed figures come
from the detailed placement database at the slow corner with placed wires and
ideal clocks, routed figures from the final database with the nominal
extraction and propagated clocks. The loop cone is every cell in the fan-in
of the 112 centroid registers back to registers and ports.

=================================================  ==========  ==========
Figure                                             K0          K1
=================================================  ==========  ==========
Cells after synthesis                              23,429      23,319
Loop cone cells after synthesis                    2,515       2,442
Setup WNS, placed (ns)                             1.299       1.188
Centroid register slack, placed (ns)               1.40        1.35
Slack through the kept nets, placed (ns)                       1.70
Loop cone cells, placed                            2,681       2,593
Loop cone area, placed (um2)                       25,198      24,807
Placed cells                                       28,003      27,959
Setup WNS, routed, slow (ns)                       1.202       1.073
Centroid register slack, routed, slow (ns)         1.27        1.13
Slack through the kept nets, routed, slow (ns)                 1.69
Hold WNS, routed, fast (ns)                        0.043       0.058
Loop cone cells, routed                            2,633       2,578
Cell area, routed (um2)                            516,685     516,320
Kept difference nets in the final DEF              0           104
Router and antenna violations                      0, 0        0, 0
=================================================  ==========  ==========

The worst setup path of both runs at both stages is ``downlink_ready`` to
``u_downlink.downlink_data``, outside the clustering engine. The worst
centroid path of K1 runs from ``u_cluster.centroid_i[1][4]`` through the
distances and the four-way minimum, not through the kept nets. Paths through
the kept nets keep 1.69 ns at the routed slow corner, 0.56 ns more than the
loop's worst, which leaves room for a step select. The loop cone did not grow:
the split carry networks cost about what the timing repair saved elsewhere in
the cone, and the 0.05 ns (placed) and 0.14 ns (routed) lower centroid slack
is within the spread that placement gives between runs.

4 Open and unchecked
====================

Step bits 10 and 11, which a 1/4 step drives apart from the sign, share the
net ``difference[14]`` with bits 12 and 13 in the base. Their adder pins are
separate, but a change script has to tell them apart by their cone towards the
centroid register bits, not by a net name. A net of their own would need a
cell between the sign and the adder, which the base does not have.

The layout's ``dont_touch`` on the 104 nets stays in the routed database, so a
change script must lift it on the nets that it reconnects.

``flow/eco.tcl`` was not run on K1; it matches nets of the changed netlist to
the base by simulation and was written for the base of run E1. The sign-off
command was run on K1 for the design and bench groups only (``--only
design,bench``), not on its layout.
