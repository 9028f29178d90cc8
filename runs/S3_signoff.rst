.. -----------------------------------------------------------------------------
.. S3_signoff.rst
.. Whole sign-off of the changed base, run S3
.. -----------------------------------------------------------------------------

==============================================
Run record: S3, sign-off of the changed base
==============================================

1 Changes since S2
==================

Run S2 signed off the RTL frozen at commit ``22496f6``. The base was then
changed for findings 15 to 19 of the review document, and taken through the
whole flow again on the same outline and floorplan (flow run F21, RTL of commit
``18be9de``).

* RTL. The detector tests each of six quiet chips against the pulse level
  (specification, section 4.2). The update adders of the clustering engine sit
  in a module of their own whose difference nets are kept through synthesis
  and layout (run K1). Four one-bit registers per element became packed
  vectors, so that the rtl check pairs them with the netlist's flip-flops, and
  the ``[[retimed]]`` entry of the window store is gone. ``make rtl-equiv``
  proves the window store and the clustering engine equal to their frozen text.
* Clock trees. Each SRAM takes its clock from its leaf buffer's input, and
  hold repair carries 0.15 ns of uncertainty at the SRAM clock pins (runs F19
  and F20). This took the worst hold slack off the SRAM inputs.
* Testbench. Payloads are drawn with no pattern refused, and new tests cover
  reply data, the configuration's landing edge and all three buffers.

2 Run
=====

Run S3 was ``signoff run signoff/orr.toml --record`` on F21. It took 23 minutes
at the command's own thread count, DRC's extra rules the longest, and ended in
SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and
record not applicable (record wrote 61 figures into ``runs/signoff.csv``).

============================  ===========  ===========
Figure                        S2           S3
============================  ===========  ===========
setup slack, slow (ns)        +1.180       +1.169
hold slack, fast (ns)         +0.032       +0.117
hold slack, slow (ns)         +0.256       +0.351
shift setup slack, slow (ns)  +18.64       +18.65
port skew (ns)                0.077        0.067
static drop                   1.04%        1.02%
power (mW)                    20.08        20.09
cells after synthesis         23,189       23,782
placed cells                  29,626       30,455
cell area (um2)               511,969      518,200
DRC markers, LVS              0, pass      0, pass
============================  ===========  ===========

The worst hold path now ends at a downlink output register instead of an SRAM
address pin. The rtl check proved 15,616 of 15,726 compare points; the other
110, products of the demodulator lanes, rest on 20,000 random cycles, as in S2.
The mutant check caught 28 of 30 mutants and 19 of 20 in control logic. The
control survivor (95, the late configuration load) was killed afterwards by the
test ``clear_timing``. The other two (5 and 18) change an output only if samples
arrive closer than the interface document allows, as the testbench's own check
of the input spacing on every run confirms; no formal proof of that was run.

The project's own checks passed on the same views: ``make scan-sim`` on the
final netlist (nine chains shifted at 40 ns), ``make xcheck`` (no unknown
control output from reset on, over 3,483 ``ring_clk`` cycles and the ``clk``
run) and ``make check-floorplan`` on the final DEF (utilization 52.2% of the
floorplan core). The summary line of S3
follows.

::

  SIGNOFF PASS orr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
