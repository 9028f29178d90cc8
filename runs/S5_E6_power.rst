.. -----------------------------------------------------------------------------
.. S5_E6_power.rst
.. Release 1.1 power recovery, runs F22 to E6
.. -----------------------------------------------------------------------------

==================================================
Run record: release 1.1, power recovery S4 to E6
==================================================

1 Cause
=======

Release 1.0 drew 20.09 mW on the workload run (S3), against the new goal of
15.0 mW. The sign-off's per-instance table showed 10.91 mW in flip-flops and
5.12 mW in clock tree buffers. Flip-flops of the ungated units drew 4.0 to
4.6 uW each from their clock pins, for data that changes once a sample (one
cycle in 14.4) or once a word. Those behind the three gated units drew 0.24 to
1.29 uW.

2 Fix
=====

Sixteen clock gates were added in the RTL, each on its bank's own load
condition with an enable register that resets to 1 (specification, section
8.2): four in the capture, seven in the window store, three in the
demodulator, one each in the candidate list and the downlink. The layout
scripts and settings are those of F21, with one change to the late change's
script: it no longer requires the eight update adders to have equal pin counts
on their sign bit, since synthesis of the gated base built them unalike; the
pairing rule still sets each pin's weight and the result is proved equal to
the changed RTL. A further gate on the demodulator's pipeline stages (run G1,
``runs/G1_pipeline_gate.diff``) passed the testbench, but its proof against
release 1.0 gave no answer within 19 minutes, so it was not taken.

3 Runs
======

Flow run F22 built the gated base (RTL of commit ``8afec6c``, layout scripts of
``a2bf7cb``) in under a minute on eight threads. Sign-off S4 (``--record``)
passed every check but the pending list, whose base power row no longer
failed; with the row removed, S5 gave SIGNOFF PASS with 29 checks passed and
the same figures. The late change was made again on F22 by ``make eco`` and
signed off as E6 (section 5).

The table compares release 1.0 (S3) with release 1.1 (S5).

==============================  ============  ============
Figure                          S3            S5
==============================  ============  ============
power on the workload           20.09 mW      11.75 mW
flip-flops                      10.91 mW      4.70 mW
clock tree buffers              5.12 mW       2.95 mW
SRAMs                           3.16 mW       3.16 mW
other logic and delay cells     0.89 mW       0.90 mW
clock gates                     0.01 mW       0.05 mW
setup slack, slow corner        +1.169 ns     +1.253 ns
hold slack, fast corner         +0.117 ns     +0.126 ns
hold slack, slow corner         +0.351 ns     +0.391 ns
shift setup, slow corner        +18.65 ns     +18.66 ns
port skew                       0.067 ns      0.087 ns
static drop                     1.02%         0.53%
cells, final without fill       30,455        30,548
cells after synthesis           23,782        23,498
flip-flops                      4,427         4,443
clock gates                     6             22
clock tree cells (tree stage)   1,204         1,069
clock skew (sign-off, slow)     0.180 ns      0.171 ns
==============================  ============  ============

The flip-flops of each unit, before and after, in mW.

=======================  ======  ======
Unit                     S3      S5
=======================  ======  ======
``u_demod``              3.04    1.28
``u_capture``            2.93    0.75
``u_window_store``       1.55    0.68
``u_downlink``           1.43    0.64
``u_candidate_list``     0.79    0.18
``u_cluster``            0.62    0.62
``u_ring_node``          0.40    0.40
``u_corrector``          0.13    0.13
=======================  ======  ======

The clock trees at the tree stage, by root and gate, are in
``runs/F21_F22_clock_tree.txt``. The excerpt of S5 follows::

    PASS  slack        36 of 36 items passed, 72 s
    PASS  power        4 of 4 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 572 s
            note: survivor 18 (all): rtl/orr_corrector.sv:366: 'cycle == ENTRY_CYCLE' inverted, ...
            note: survivor 21 (all): rtl/orr_window_store.sv:229: u_demod.demod_read_buffer[1] stuck at 0 ...
    PASS  ir           2 of 2 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS orr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4 Own checks
============

On the views of F22: ``make scan-sim`` (a random pattern through all nine
chains, through every new gate, which ``scan_en`` holds open), ``make xcheck``
(the four-state reset simulation) and ``make check-floorplan`` passed. ``make
rtl-equiv`` proved the three groups of changed units equal to release 1.0's
text from reset, and ``make rtl-equiv-broken`` failed as it should.

5 Late change, E6
=================

``make eco`` made the late change again on F22 with ``flow/eco.tcl``: 96 step
selects, a 6-bit count with its logic and 14 select buffers, 137 cells added
and none moved or resized, the six count registers on the clustering engine's
gated leaves and in chain 6. ``make eco-eqcheck`` proved it equal to the
changed RTL, ``make eco-scan-sim`` passed, and sign-off E6 (``--record``) gave
SIGNOFF PASS with 30 checks passed.

==============================  ============  ============
Figure                          E5            E6
==============================  ============  ============
power on the workload           20.12 mW      11.77 mW
cells added, moved or resized   137, 0        137, 0
setup slack, slow corner        +1.169 ns     +1.245 ns
hold slack, fast corner         +0.117 ns     +0.126 ns
port skew                       0.095 ns      0.086 ns
static drop                     1.02%         0.53%
cells, final without fill       30,592        30,685
==============================  ============  ============

Both views were rebuilt (``make handoff``, ``make eco-handoff``), and the
acceptance run A2 (``make acceptance``) passed for both revisions, with
``make check-revisions``: Liberty port slacks within 18.3 ps of flat, and the
netlist with its SPEF within 17.4 ps of sign-off, at all three corners.

6 Not done
==========

The demodulator's pipeline stages, its control registers and the downlink's
head stay on the free clock (specification, section 8.3). No metal fill was
drawn, and the density rules stay unchecked at the block's level.
