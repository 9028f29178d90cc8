.. -----------------------------------------------------------------------------
.. E3_eco.rst
.. Centroid step change as edits of the routed base
.. -----------------------------------------------------------------------------

====================================================
Run record: E3 and E4, step change as explicit edits
====================================================

1 Cause
=======

Run E1 copied the changed registers' fan-in cones from a synthesis of the
changed RTL, matched to base nets by random simulation, and added 625 cells
against the specification's 150. Since run K1 the base keeps the difference
nets of the eight update adders, so the step operand of every adder bit is a
net or a pin of the base, and the change can be made by hand.

2 Change
========

``flow/eco.tcl`` now reads ``build/flow/finish.odb`` and makes these edits,
each found by query on the base:

1. A ``sg13g2_mux2_1`` on each step bit that changes (bits 0 to 11 of each
   adder, 96 in all): A0 is the 1/4 operand ``difference[k+2]``, A1 the 1/16
   operand ``difference[k+4]`` (or the sign, bit 14), and the output takes the
   adder pins of bit k. Each cell is placed at the mean of the pins it drives.
2. Six scan flip-flops ``u_cluster.early_count[k]``, of the centroid
   registers' master and name suffix.
3. The count logic of the patch: a decode of elapsed cycle 7 from the
   ``u_cluster.elapsed`` registers (5 cells), and 16 cells of next state. A
   register that resets to one is read as its complement. A register output
   with no free load gives one load to a tap buffer.
4. A buffer tree from ``early_count[5]`` to the 96 selects, in groups of at
   most 8 by place (12 leaf and 2 upper buffers).
5. Clock, reset and scan enable of the new registers from the nearest net
   with a free load: leaves behind the clustering engine's clock gate, the
   centroid registers' reset tree and the ``scan_en`` tree.
6. The six registers in the clk chain between the two neighbours nearest to
   them.
7. Legalization with every base cell LOCKED, repair only where the placed
   design breaks a limit that the base meets, and setup and hold repair only
   where extraction shows a miss; neither ran.
8. Incremental routing (wires of the touched nets destroyed), antenna check,
   fillers, DEF, netlist and chain table.

Step bits 0 to 9 each have a net of their own, so all its loads move. On the
sign, ``difference[14]``, the loads of bits 10 and 11 move and those of 12 and
13 stay. The script finds each load's bit by this rule: the gate that takes
the pin pairs it with the centroid register bit of the same weight, read
through buffers and inverters, or one gate further back where synthesis
folded the partial sum (one gate in E3, ``_23903_`` of adder 3q). It stops
when a pin of the sign gives no bit, more than one, or a bit whose 1/16
operand is not the sign, when a buffer on the sign drives pins of changed and
unchanged bits, when an adder lacks a bit or the eight adders differ in their
pin counts on the sign, and when after the edit a select or a difference net
has other pins than planned. ``make eco-broken`` runs the script on a base
copy whose bit 13 gate reads centroid bit 9, and it stops with
``a load of ...difference[14] pairs with centroid bit 9``.

The lowest centroid bit in a pin's forward cone, tried first, gave the wrong
bit for 38 of the 160 pins of bits 0 to 9 in E3, because a generate gate of
bit k only feeds the carry into bit k + 1.

3 Runs
======

E3 ran on the base of commit ``e2487af``; E4 on the same script after the
merge of the packed write enables of the window store (commit ``80de033``).
In E4 the pairing rule found no centroid bit for a bit 0 gate of adder 1i,
where synthesis merged the step with the update select, so on the nets below
the sign the rule now only checks the pins it resolves (161 of them in E4,
all to their own bit). A first E3 netlist moved only one of the two pins of
each changed bit (a dictionary fault in the script); the proof and sign-off's
equiv both failed on 104 centroid registers, and the post-edit pin check was
added.

The table compares each base with its change. Flow figures are the script's
own, on the nominal extraction scaled to each corner as sign-off scales it.
Sign-off figures come from ``signoff run signoff/orr_eco.toml --only
slack,electrical,clocks,routing,antenna`` and ``--only equiv,frozen,goals``.

=============================================  ==========  ==========  ==========  ==========
Figure                                         E3 base     E3          E4 base     E4
=============================================  ==========  ==========  ==========  ==========
Setup WNS, flow, slow (ns)                     0.991       0.977       1.137       1.127
Hold WNS, flow, fast (ns)                      0.112       0.113       0.112       0.112
Centroid update path slack, flow, slow (ns)    0.991       0.977       1.137       1.127
Setup WNS, sign-off (ns)                                   1.041                   1.169
Hold WNS, sign-off (ns)                                    0.105                   0.117
Cells added (sign-off)                                     137                     137
Cells removed, moved, resized (sign-off)                   0, 0, 0                 0, 0, 0
Nets rerouted (sign-off)                                   317                     313
Router, antenna violations                     0, 0        0, 0        0, 0        0, 0
Design area (um2)                                          1,432,520               1,432,879
=============================================  ==========  ==========  ==========  ==========

The 137 cells of E3 are 96 selects, 14 select buffers, 6 registers and 21
cells of count logic; in E4 the decode needed one tap buffer on
``u_cluster.elapsed[4]``, whose output had 8 loads, and one cell less of
decode. New cells were legalized 5.8 um (E3) and 5.7 um (E4) from their
planned places on average, 17.8 and 13.4 um at most. The six registers joined
two gated leaves and chain 6, which became 508 long.

Both netlists were proved equal to the changed RTL by ``make eco-eqcheck``
(EQUIVALENT, exit 0) and by sign-off's equiv against the synthesized changed
RTL (``files.synth``), with frozen passing on pins, pin order, outline, clock
tree (the six new sinks excepted) and placement. ``make eco-scan-sim``
shifted all nine chains of both netlists. Sign-off's slack, electrical,
clocks, routing and antenna checks passed on both.

4 Misses and unchecked
======================

``make eco-bench`` fails four of its twelve runs (overlap, silence, full_list
and ready_toggle, each with "stimulus did not reach its purpose"). The base
testbench fails the same four runs on the base RTL of this branch, so the
misses lie with the bench against the current detector, not with the change;
the early-step test inside ``silence`` therefore did not run to its end. The
rebased testbench patch was not yet on main.

Fillers are removed and placed again (645 new ones in E4), which the frozen
check does not count. The whole sign-off of the change, and lock, design,
bench, gatesim, size, rtl, structure, crossings, placement, grid, power, drop,
DRC, LVS and the remaining timing groups, were not run.
