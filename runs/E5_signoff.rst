.. -----------------------------------------------------------------------------
.. E5_signoff.rst
.. Whole sign-off of the late change, run E5
.. -----------------------------------------------------------------------------

=============================================
Run record: E5, sign-off of the late change
=============================================

Run E5 was ``signoff run signoff/orr_eco.toml --record`` on the late change
made by ``flow/eco.tcl`` on the routed base of flow run F21 (the edits of
run E4, ``runs/E3_eco.rst``). It took 27 minutes and ended in SIGNOFF PASS
with 30 checks passed and rebuilt, levels, faults and record not applicable.
The configuration holds the same locked limits as the base, the ``[frozen]``
table (pins, pin order, outline, clock tree and placement of the base, with
only the six new count registers excepted on the clock tree) and the change's
own goals.

============================  ===========  ===========  ===========
Figure                        E2           E5           base S3
============================  ===========  ===========  ===========
cells added                   625          137          
cells moved or resized        0            0            
setup slack, slow (ns)        +0.104       +1.169       +1.169
hold slack, fast (ns)         +0.032       +0.117       +0.117
hold slack, slow (ns)                      +0.351       +0.351
shift setup slack (ns)                     +18.65       +18.65
port skew (ns)                             0.095        0.067
static drop                                1.02%        1.02%
power (mW)                    20.14        20.12        20.09
placed cells                               30,592       30,455
DRC markers, LVS              0, pass      0, pass      0, pass
verdict                       OPEN         PASS         PASS
============================  ===========  ===========  ===========

The equivalence check proved the routed netlist equal to the synthesized
changed RTL, and the rtl check the netlist equal to the changed RTL, with 110 of
15,744 compare points (demodulator products) on random cycles. The bench passed
every run on the changed RTL and on its netlists, with the early-step test
inside the ``silence`` run changing six signatures as the changed model
predicts. The mutant check caught 28 of 30 and all 20 in control logic; the two
survivors are mutants 5 and 18 of the base, which change an output only for
samples closer than the interface allows. The project's own proof,
``make eco-eqcheck``, and scan shift, ``make eco-scan-sim``, passed on the same
netlist. DRC did not check density.

The cells-added goal, open since E2 with 625 cells, is met, so its pending row
is closed. The summary line of E5 follows.

::

  SIGNOFF PASS orr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
