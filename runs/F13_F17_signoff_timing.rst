.. -----------------------------------------------------------------------------
.. F13_F17_signoff_timing.rst
.. Sign-off timing on the routed block, runs F13 to F17
.. -----------------------------------------------------------------------------

=================================================
Run record: sign-off timing of the routed block
=================================================

1 Failure
=========

The routed block of run F13 was timed by sign-off with
``signoff run signoff/orr.toml --only slack,electrical,clocks,sdc,constrained,exceptions``.
Slack passed in both modes at the three corners, but electrical failed:

::

  FAIL  electrical   18 of 19 items passed, 39 s
          fail port_buffers: 12 ports meet logic with no buffer or pad between: downlink_ready, ring_out_data[2], ring_out_data[3], ring_out_data[4], ring_out_data[5] and 7 more

A query on the database named the others: ``ring_out_data[6]``,
``ring_out_data[7]``, ``ring_out_valid``, ``scan_in[7]``, ``scan_out[5]``,
``scan_out[6]`` and ``scan_out[8]``. The flow buffered no port of its own
accord, and the repairs had put buffers or delay cells on the rest.

Hold passed with 0.012 ns at the fast corner, on the write data of
``u_buffer0_bank0``. The repair had aimed 0.10 ns past zero on global routes, and
0.09 ns of that was gone at sign-off, with extracted wires at the minimum RC.

2 Fixes
=======

``flow/detailed_place.tcl`` runs ``buffer_ports`` before the first repair, which
put 41 input and 179 output buffers on the ports (run F14). The hold margin was
raised to 0.15 ns. Run F15 tried 0.20 ns and was taken back: it added
2,300 cells and 19,400 um2, and utilization rose to 52.7% against the
outline's 52%.

=========================  =============  =============  =============
Figure                     F13            F14            F15
=========================  =============  =============  =============
Hold margin (ns)           0.10           0.15           0.20
port_buffers               12 ports       pass           not run
Sign-off setup WNS (ns)    1.167          1.180          not run
Sign-off hold WNS (ns)     0.012          0.032          not run
Flow hold WNS, fast (ns)   0.034          0.052          0.125
Cell area (um2)            510,899        511,969        531,362
Utilization                51.9%          52.0%          52.7%
=========================  =============  =============  =============

Runs F16 and F17 repeated F14 with the committed settings and gave the same
slacks and cell area. Sign-off timing on the routed blocks of F14 and F17
passed all six checks, with setup slack 1.180 ns at the slow corner (an SRAM
read into its register) and hold slack 0.032 ns at the fast corner (an SRAM
address). The shift mode had 18.64 ns of setup slack and the same hold paths.

The port entries added to ``signoff/orr.toml`` for the early check first named
``against = "mean"`` themselves, and the early run failed lock: a file that is
not locked may not set it, because it moves the locked budgets. The entries
now leave it out, and the early run on the placed DEF passed lock, sdc,
constrained and exceptions. Its timing run gave the same slacks as before.

3 Unchecked
===========

Only the timing checks named above were run. Placement, routing, antennas,
grid, power, drop, DRC and LVS were left to the whole sign-off.
