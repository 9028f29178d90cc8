.. -----------------------------------------------------------------------------
.. S7_S10_grade.rst
.. Release 1.3 sign-off at 115 and 130 MHz
.. -----------------------------------------------------------------------------

==========================================================
Run record: release 1.3, sign-offs S7 to S10 at two grades
==========================================================

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` at commit ``ac62883`` built the base
(flow run F29) and the flight revision (E12) and ran the four whole
sign-offs: ``orr`` (S7) and ``orr_130`` (S8) on the base, ``orr_eco`` (S9)
and ``orr_eco_130`` (S10) on the flight revision, each with ``--record``,
then the own checks and the chip top's acceptance at both grades (A4). It
took 133 minutes. Every sign-off gave SIGNOFF PASS, 29 checks on the
base and 30 on the flight revision.

The verdicts and the worst timing items, from each run's ``report.json``:

.. code-block:: text

   SIGNOFF PASS orr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orr_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS orr_eco_130: 30 passed; not applicable: rebuilt, levels, faults, record
   orr_130      setup/func/slow_1p08V_125C  0.39328 ns, u_window_store.u_buffer2_bank1.u_macro/A_DOUT[9]
                                            to u_window_store.bank_data[2][29]/D
   orr_130      hold/func/fast_1p32V_m40C   0.066761 ns, spare_island21_sdfrbpq_1_0/Q to u_capture.chips[1][2]/SCD
   orr_eco_130  setup/func/slow_1p08V_125C  0.39342 ns, the same path
   orr_eco_130  hold/func/fast_1p32V_m40C   0.066758 ns, the same path


2 Against release 1.2
=====================

The table compares the sign-off figures with S6 and E7 of release 1.2 (at
115 MHz) and with P1 and P2 (release 1.2's layouts timed at 130 MHz by
sign-off's slack check alone).

.. table::

   ======================  =======  =======  =======  =======  =======  =======  =======  =======
   Figure                  S6       E7       P1       P2       S7       S8       S9       S10
   ======================  =======  =======  =======  =======  =======  =======  =======  =======
   Period (ns)             8.70     8.70     7.69     7.69     8.70     7.69     8.70     7.69
   Setup, slow (ns)        +0.822   +0.810   -0.188   -0.200   +1.403   +0.393   +1.403   +0.393
   Hold, fast (ns)         +0.100   +0.099   +0.100   +0.099   +0.067   +0.067   +0.067   +0.067
   Hold, slow (ns)         +0.381   +0.375   +0.381   +0.375   +0.283   +0.283   +0.283   +0.283
   Shift setup (ns)        +18.65   +18.65   +18.65   +18.65   +18.80   +18.80   +18.80   +18.80
   Port skew (ns)          0.100    0.101    n/r      n/r      0.151    0.151    0.152    0.152
   Power (mW)              12.11    12.13    n/r      n/r      12.19    13.75    12.21    13.77
   Drop (%)                0.52     0.52     n/r      n/r      0.57     0.65     0.57     0.65
   Placed cells            31,209   31,209   31,209   31,209   31,441   31,441   31,441   31,441
   ======================  =======  =======  =======  =======  =======  =======  =======  =======

n/r: not run.

The worst setup path at 7.69 ns is now an SRAM read into the window store
(``u_buffer2_bank1.u_macro/A_DOUT[9]`` to ``bank_data[2][29]``), whose
macro access of up to 6.5 ns is a fixed part of the path. Hold at the fast
corner fell from +0.100 to +0.067 ns with the lower hold aim of run F29, on
a scan path from a spare flip-flop of an island.

3 Slack by class
================

``flow/grade_timing.tcl`` on F29 and E12 (``runs/F29_grade_timing.txt``)
gives the worst setup slack of each class at the slow corner. No class has a
failing endpoint at either grade.

.. table::

   ===============================  ========  ========  ========  ========
   Class                            Base 115  Base 130  Flt 115   Flt 130
   ===============================  ========  ========  ========  ========
   Centroid update                  +1.452    +0.442    +1.438    +0.428
   Update through step selects      n/a       n/a       +1.737    +0.727
   downlink_ready to load enables   +1.375    +0.365    +1.375    +0.365
   Clock gate enables               +6.033    +5.023    +6.033    +5.023
   SRAM inputs                      +4.575    +3.565    +4.575    +3.565
   SRAM outputs to registers        +1.413    +0.403    +1.413    +0.403
   Sample inputs                    +3.305    +2.295    +3.305    +2.295
   Downlink outputs                 +1.834    +0.824    +1.834    +0.824
   ===============================  ========  ========  ========  ========

4 Power by class
================

``scripts/power_split.py`` on S7's and S8's ``power/instances.tsv`` gives the
split below. The figure at 130 MHz is an upper bound, since the workload then
carries 9.05 Msps.

.. table::

   =========================  ======  ========  ========
   Class                      Cells   S7 (mW)   S8 (mW)
   =========================  ======  ========  ========
   Flip-flops                 4,443   4.70      5.29
   Clock tree buffers         1,267   3.18      3.58
   SRAMs                      13      3.16      3.57
   Other logic                22,485  0.84      0.94
   Spares and their ties      726     0.18      0.21
   Delay cells (dlygate)      795     0.10      0.11
   Clock gates                22      0.05      0.05
   Total                              12.19     13.75
   =========================  ======  ========  ========

The delay cell class takes every ``sg13g2_dlygate`` cell outside the spares,
whatever step placed it. Of its 795 cells, 710 were inserted by hold repair
and 85 are port and repair buffers that later repairs resized to delay cells.
The other 363 cells of hold repair are buffers and fall under other logic, and
the four delay cells of the change set fall under the spares. These counts
were taken on the product's final DEF rebuilt in release 1.4, which equals
F29's byte for byte.

5 Clock tree, cells and masks
=============================

The tree stage's table (``build/flow/cts/clock_tree.rpt``, slow corner on
placed wires) compares as below.

.. table::

   ==========  =======  =====  ==========  ==============  =========
   Clock       Run      Sinks  Tree cells  Latency (ns)    Skew (ns)
   ==========  =======  =====  ==========  ==============  =========
   clk         F23      4,091  1,163       1.525 to 1.821  0.296
   clk         F29      4,091  1,142       1.427 to 1.770  0.343
   ring_clk    F23      410    96          0.985 to 0.996  0.012
   ring_clk    F29      410    125         1.029 to 1.043  0.014
   ==========  =======  =====  ==========  ==============  =========

The base has 31,441 placed cells against F23's 31,209, and 536,705 um2 of
standard cells against 534,321 um2; the utilization by the plan's measure is
52.9% against 52.8%. The cells of hold repair number 1,073 (14,098 um2,
710 delay cells and 363 buffers) against 1,121 (14,107 um2). The spares are release 1.2's in count, type, clock and chain
(581 spares, 145 tie cells, 10,255 um2, 45 flip-flops in the chains).

``make mask-diff`` compared 35 layers of the flattened base and flight GDS and
found 7 that differ, all masks of metal and via: Metal1 to Metal4 and Via1 to
Via3, as in release 1.2. The frozen check of S9 and S10 passed on every item
(base layers, clock tree, ports, pins, pin order, outline, Via4, Metal5,
TopVia1 and TopMetal1, 0 changes each), with 0 cells added, removed, moved or
resized. ``make eco-eqcheck`` proved the flight netlist equal to the changed
RTL (EQUIVALENT), and ``make scan-sim`` and ``make eco-scan-sim`` shifted all
nine chains at 40 ns. ``make xcheck`` and ``make check-floorplan`` passed on
the base.

6 Not run
=========

Power, drop and the other sign-off groups were not run on release 1.2's
layouts at 130 MHz, only its slack check. The placed fallback
(``make eco-placed``) was not run.
