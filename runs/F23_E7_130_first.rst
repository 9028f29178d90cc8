.. -----------------------------------------------------------------------------
.. F23_E7_130_first.rst
.. Release 1.2 layouts timed at the 130 MHz grade
.. -----------------------------------------------------------------------------

==============================================================
Run record: release 1.2 layouts at 7.69 ns, the first figures
==============================================================

1 Runs
======

The layouts of release 1.2 (flow run F23, base, and E7, flight revision,
both rebuilt from the commit of tag ``v1.2``) were timed with ``clk`` at
7.69 ns before any change for the grade. Two timers were used. Sign-off's
own timing ran as ``signoff run signoff/orr_130.toml --only slack`` and
``signoff run signoff/orr_eco_130.toml --only slack`` (runs P1 and P2), with
the configurations and constraints of this release copied beside the
release 1.2 views. ``flow/grade_timing.tcl`` then split the endpoints into
path classes on the router's nominal extraction scaled to each corner, as
sign-off scales its own (runs P3 and P4). Nothing else was run on them.

2 Sign-off's timing
===================

Both layouts miss setup at the slow corner and meet every other timing item
(hold, recovery, removal and output paths at all three corners). The slow
corner's items from ``report.json`` are:

.. code-block:: text

   P1 base   setup/func/slow_1p08V_125C  -0.18791 ns, downlink_ready to
             u_downlink.downlink_data[77]/D; 232 of 9510 endpoints miss, by 23.95 ns in all
   P1 base   hold/func/fast_1p32V_m40C    0.099912 ns
   P2 flight setup/func/slow_1p08V_125C  -0.20021 ns, u_cluster.sample[10]/Q to
             u_cluster.centroid_q[2][4]/D; 242 of 9516 endpoints miss, by 25.27 ns in all
   P2 flight hold/func/fast_1p32V_m40C    0.099005 ns

3 Classes
=========

The table gives the worst slack (WNS), total negative slack (TNS) and
failing endpoints of each class at the slow corner, from ``flow/grade_timing.tcl``.
A path may belong to two classes. The step select class is the flight
revision's update paths through the spare multiplexers.

.. table::

   ===================================  ==============================  ==============================
   Class                                F23 base: WNS / TNS / failing    E7 flight: WNS / TNS / failing
   ===================================  ==============================  ==============================
   Centroid update (112 endpoints)      -0.243 / -10.50 / 96             -0.261 / -11.99 / 100
   Update through step selects          n/a                              +0.224 / 0 / 0
   downlink_ready to load enables       -0.235 / -27.05 / 161            -0.235 / -27.05 / 161
   Clock gate enables (22)              +5.256 / 0 / 0                   +5.256 / 0 / 0
   SRAM inputs (557)                    +4.308 / 0 / 0                   +4.308 / 0 / 0
   SRAM outputs to registers (392)      +0.399 / 0 / 0                   +0.399 / 0 / 0
   Sample inputs (22)                   +2.216 / 0 / 0                   +2.217 / 0 / 0
   Downlink outputs (161)               +0.835 / 0 / 0                   +0.835 / 0 / 0
   All endpoints                        -0.243 / -37.55 / 257            -0.261 / -39.04 / 261
   ===================================  ==============================  ==============================

Only two classes miss. The clock gate enables, the SRAM pins, the sample
inputs and the downlink outputs keep more than the 1.01 ns that the grade
takes from each ``clk`` path, so they were not expected misses after all.
The flight revision's update paths through the spare step selects keep
+0.224 ns; its worst update path runs through the unchanged adder bits, and
it is 0.018 ns worse than the base's. Hold at the fast corner is +0.10 ns in
both, as at 8.70 ns.

The worst ``downlink_ready`` path in F23 starts with the 0.35 ns hold delay
cell at the port, ahead of the input buffer and all 160 load enables
(``grade_timing/downlink_ready.setup.rpt``, slow corner):

.. code-block:: text

   1  0.00  0.03  0.00  7.28 v downlink_ready (in)
   1  0.01  0.07  0.35  7.63 v hold8803/X (sg13g2_dlygate4sd2_1)
   5  0.03  0.04  0.14  7.77 v input5176/X (sg13g2_buf_8)
   ...
            0.09  0.00  8.73 v u_downlink.downlink_data[77]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)

4 Not run
=========

Power, drop and the other sign-off groups were not run on these layouts at
the grade. The ring ports were not classed, since they are timed on
``ring_clk``, whose period does not change.
