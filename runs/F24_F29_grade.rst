.. -----------------------------------------------------------------------------
.. F24_F29_grade.rst
.. Closure of both revisions at 130 MHz
.. -----------------------------------------------------------------------------

=====================================================
Run record: release 1.3, the 130 MHz grade F24 to F29
=====================================================

1 Cause
=======

At 7.69 ns the layouts of release 1.2 miss setup on two path classes, the
centroid update path and ``downlink_ready`` to the downlink's load enables
(run record ``F23_E7_130_first.rst``; sign-off -0.188 ns on the base and
-0.200 ns on the flight revision). Every other class keeps more than the
1.01 ns that the grade takes. The update path had lost 0.43 ns in release 1.2
when legalization spread the loop's cells around the spares, and the
``downlink_ready`` path starts with a 0.35 ns hold delay cell at the port,
ahead of all its loads.

2 Fixes
=======

Each run below is ``make gds eco`` with the flow of the commit named, on the
RTL of release 1.2, at 8 threads. Slack by class is from
``flow/grade_timing.tcl`` on the router's extraction scaled to the corner;
where sign-off's own timing was run (``--only``), it is named.

- F24: synthesis and every layout stage time ``clk`` at 7.69 ns, nothing else
  changed. The update path rose to +0.259 ns and ``downlink_ready`` to
  +0.323 ns, and hold needed no cell at the port. The flight routing (E8)
  then stopped on a base cell's output that the held wires of other nets
  shut in (``No access point for _38668_/X``). ``flow/eco_route.tcl`` now
  names the held nets with wire within 1 um of such a pin, if none of their
  wire lies above Metal4, and the next round routes them again with the
  touched nets (E11 released 18).
- F25: the spares and their ties are fixed on legal sites after the first
  global placement, and ``flow/replace.tcl`` places the design again from
  those positions. Without a pull the adders drifted from their selects, a
  median 21.4 um and at worst 83.6 um. During the placement each step select
  now reads its bit's two difference nets, as the flight revision will, at a
  net weight of 8; a weight of 4 left the worst at 56.3 um and 16 at 51.4 um.
  The first try cleared the kept nets' dont_touch for the placement, and its
  timing repair buffered a sign net across changed and unchanged step bits,
  which the flight edits refused (E9); the kept nets now stay held. The update
  path read +0.133 ns on nominal wires and +0.049 ns on the scaled
  extraction, because repair stopped at zero on nominal RC.
- F26: repair aims setup 0.15 ns past zero. Update +0.192 ns,
  ``downlink_ready`` +0.230 ns. The flight edits passed over 21 shut-in spares
  in four rounds and failed in the last (E10), so up to eight rounds run.
- F27: hold repair keeps off ``downlink_ready``'s trunk (the port's net and
  its input buffer's output), so any hold delay lands on the branches of the
  registers clocked after the mean arrival. The figures equal F26's, since
  neither needed hold delay on this port. In F29 the port's fan-out cone,
  475 cells ahead of 163 register pins, holds one cell of hold repair,
  ``hold11211`` (``sg13g2_buf_1``), on the branch
  to the one register ``u_downlink.event_sent``, and none on the trunk; F23's
  cone held ``hold8803`` at the port, ahead of all 163 register pins.
- F28: sign-off's electrical check on F27 (``--only``) found one kept sign net
  with 9 loads (``g_candidate[1].u_step_q.difference[14]``), which repair
  may not split. ``flow/floorplan.tcl`` now puts the loads of the step bits
  that stay on the sign behind a held buffer. Sign-off ``--only
  electrical,slack`` at 7.69 ns: +0.370 ns setup, +0.111 ns hold. The
  utilization check then read 53.0% against at most 53%: the cells of hold
  repair had grown from 1,121 (14,107 um2, F23) to 1,442 (17,574 um2).
- F29: hold is aimed 0.10 ns past zero on flip-flop paths, and the SRAM clock
  pins carry 0.20 ns of hold uncertainty during repair, so the SRAM inputs
  keep their aim of release 1.2 (0.30 ns over zero). The final layout holds
  1,073 cells of hold repair (14,098 um2), counted by the names that repair
  gives them (``holdN``): 710 delay cells (11,434 um2) and 363 buffers
  (2,664 um2). Utilization 52.9%. Sign-off ``--only electrical,slack,clocks``
  on ``orr_130``: +0.393 ns setup (an SRAM output to the window store's bank
  register), +0.067 ns hold; ``--only frozen,electrical,slack`` on
  ``orr_eco_130`` (E12): frozen passes, +0.393 ns and +0.067 ns.

3 Before and after
==================

Worst setup slack by class at the slow corner, at 7.69 ns, from
``flow/grade_timing.tcl`` (``runs/F29_grade_timing.txt`` holds F29's and
E12's tables at both grades). No class has a failing endpoint in F29 or E12.

.. table::

   ===============================  =========  =========  =========  =========
   Class                            F23        E7         F29        E12
   ===============================  =========  =========  =========  =========
   Centroid update                  -0.243     -0.261     +0.442     +0.428
   Update through step selects      n/a        +0.224     n/a        +0.727
   downlink_ready to load enables   -0.235     -0.235     +0.365     +0.365
   Clock gate enables               +5.256     +5.256     +5.023     +5.023
   SRAM inputs                      +4.308     +4.308     +3.565     +3.565
   SRAM outputs to registers        +0.399     +0.399     +0.403     +0.403
   Sample inputs                    +2.216     +2.217     +2.295     +2.295
   Downlink outputs                 +0.835     +0.835     +0.824     +0.824
   Hold, all endpoints (fast)       +0.104     +0.102     +0.066     +0.066
   ===============================  =========  =========  =========  =========

The step selects sit a median 5.8 um from their adder bits, 90% within
12.5 um and all within 29.7 um (``build/flow/replace.rpt``), against 1.1 um
where they were placed after the first placement.

4 Not done
==========

The fanout of ``downlink_ready`` was not split by hand near its register
groups: with the trunk held off hold repair, only one branch took a hold cell
in F29, and the setup path keeps +0.365 ns, so the split was left to
synthesis and repair. The
released-net path of the flight routing ran once (E11) and not on F29.
