.. -----------------------------------------------------------------------------
.. F05_F06_clock_root.rst
.. Clock tree depth and root place, runs F5 to F7
.. -----------------------------------------------------------------------------

=======================================
Run record: clock tree depth and root
=======================================

1 Failures
==========

Run F5 built the trees with ``-max_skew 0.15`` and a buffer distance of 200 um.
The clock ``clk`` came out 23 levels deep:

::

  [INFO CTS-0102]  Path depth 22 - 23
  [INFO CTS-0901]  Latency 3263.7 - 3381.7 ps, skew 118.0 ps
  Error: cts.tcl, 52 cts: clk drives clkbuf_0_clk 194 um from its pin

The buffer distance cut every trunk into 200 um pieces, and the balance then
padded every branch to the longest one. Without the distance (run F6) the depth
was 8 to 9 and the latency 1.50 to 1.65 ns with 148 ps of skew, but the tree
builder put the root among the sinks, 638 um from the pin, and the check in
``flow/cts.tcl`` stopped the run again.

2 Fix
=====

The buffer distance was dropped. After the tree is built, the root of each
clock is moved to the core edge at its pin's height and legalized, so that the
chip top's driver sees one short wire and one input. The check then holds the
root within 40 um of its pin.

==========================  =============  =============  =============
Figure                      F5             F6             F7
==========================  =============  =============  =============
Tree depth of ``clk``       22 to 23       8 to 9         8 to 9
Latency (ns)                3.26 to 3.38   1.50 to 1.65   1.50 to 1.65
Tree skew (ns)              0.118          0.148          0.148
Root from pin (um)          194            638            under 40
==========================  =============  =============  =============

At sign-off (run F14) the clock reached the registers 1.44 ns after the pin on
average at the slow corner, with 0.180 ns of skew and 55 ps of clock slew at
the typical corner.
