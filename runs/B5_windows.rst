.. -----------------------------------------------------------------------------
.. B5_windows.rst
.. Product base at the crosstalk bound, refined by timing windows
.. -----------------------------------------------------------------------------

=============================================================
Run record: B5, the bound refined by switching windows
=============================================================

1 Runs
======

Run B5 asks how much of the crosstalk bound survives on the product base when
a coupling whose aggressor cannot switch while the victim does is counted once.
It is an analysis of the bound, not a sign-off figure. It times the product
base in ``build/flow`` (the working tree at commit ``ccb3bcd``, a layout that
run B2's stage left unchanged) on the flow's nominal extraction with its
capacitance scaled to the corner, at 130 MHz in the function mode, where the
bound misses (run B1, section 3). Two cases are read: setup at the slow corner
on the 20 worst of the 201 failing endpoints, and hold at the fast corner on
all 7 failing endpoints. Each endpoint is taken with its one worst path at
the bound.

The run was made with ``make -f Makefile -f flow/si_windows.mk si-windows``
(``flow/si_windows.tcl``, ``scripts/si_windows.py``), since the Makefile
does not include the fragment yet. It takes about 30 s. Each case runs a
timing session that judges the couplings, a rewrite of the corner file, and a
second session that times the same endpoints on the rewritten file. The
layout tool's timer ended in an internal error when a session held a third
scene, so each session keeps two. The table is ``B5_windows_product.txt``.

2 Method
========

Each net driven on a failing path is a victim. Its window runs from its
earliest to its latest arrival on that path, taken both at the bound and
nominal, at its driver and at the path's next pin, and is widened on each side
by the larger transition at those two pins (each pin's largest, rise or fall,
nominal or bound). In the windowed timing every coupling has either its
nominal factor or the bound's, so on the same path the arrival stays between
its nominal and its bound value, and the window needs no second pass.

Each aggressor net's window runs from its earliest arrival in the bound's
early analysis to its latest arrival in the bound's late analysis, over rise
and fall, over every clock edge of ``clk`` and over all its pins, and is
widened on each side by the largest transition at the pin that gave it.
These arrivals also bound the aggressor's arrivals in the windowed timing.
A window lies in one cycle of ``clk`` (7.69 ns) and is compared with the
victim's in that cycle and shifted by up to two periods either way.

A coupling is counted once, as a capacitance to ground as in the nominal
timing, only where the two windows cannot overlap in any of those cycles, on
every failing path through the victim. It keeps the bound's factor (2 on
late paths, 0 on early paths) in every other case, which the table below
names.

=================  ============================================================
Decision           Case
=================  ============================================================
``once``           The windows are apart in every cycle
``overlap``        The windows overlap
``clock``          The aggressor is a clock net (its driver carries a clock)
``clock_victim``   The victim is a clock net (none on these paths)
``other_clock``    The aggressor has an arrival from ``ring_clk``
``no_arrival``     The aggressor has no arrival (constant or unclocked)
``port``           The aggressor is driven by an input port
``full_period``    One of the windows spans a full period (none found)
=================  ============================================================

Clock nets are never refined. As aggressors they switch on both edges of
every cycle, and as victims they carry the launch and capture clocks, where
counting a coupling once would move the capture clock earlier and make
setup optimistic. Couplings to nodes that the file does not assign to a net
would also keep the factor, and there were none.

The session writes the pairs counted once as (victim, aggressor) with their
coupling in fF. The rewrite turns exactly those couplings into grounded
capacitance at the victim's node in the victim's section, and leaves the
aggressor's side a coupling, so that paths through the aggressor keep the
bound. On these endpoints this is the same as grounding both sides, because
no aggressor counted once lies on any of the 27 paths. The rewrite fails on
an unread line, a net that the file lacks, a pair without a coupling in the
file or a sum that differs from the listed one by more than 0.1%. The second
session reads the rewritten file at factor 1 and fails unless every endpoint
gets its nominal slack again within 1.5 ps (all matched to 0.1 ps).

3 Setup at the slow corner
==========================

The windowed bound recovers 0.15 to 0.21 ns on each of the 20 endpoints, about
a tenth of what the bound costs there. None of them reaches 0. The table gives
the first ten by their registers (endpoint at the D pin; ns, and couplings
in fF summed over each path's victim nets). The full list is in the table
file.

===========================================  ========  ========  ========  =======  =======  =======
Endpoint                                     Nominal   Bound     Windowed  Victims  Once     Kept
===========================================  ========  ========  ========  =======  =======  =======
``u_corrector.candidate_bit[1][1]``          +1.239    -0.643    -0.439    20       38.87    181.40
``u_corrector.candidate_bit[1][3]``          +1.245    -0.630    -0.426    20       39.25    181.10
``u_corrector.candidate_bit[1][0]``          +1.252    -0.620    -0.414    20       39.14    180.76
``u_corrector.candidate_bit[2][1]``          +1.326    -0.590    -0.424    18       32.95    189.45
``u_corrector.candidate_bit[0][3]``          +1.344    -0.544    -0.341    19       38.84    180.73
``u_corrector.candidate_bit[0][0]``          +1.353    -0.531    -0.322    19       39.24    180.41
``u_corrector.candidate_bit[1][2]``          +1.329    -0.530    -0.378    19       38.68    179.81
``u_corrector.candidate_bit[0][1]``          +1.357    -0.520    -0.313    19       39.09    180.07
``u_corrector.candidate_bit[0][2]``          +1.361    -0.518    -0.316    19       38.68    180.36
``u_corrector.candidate_syndrome[0][2]``     +1.325    -0.518    -0.326    19       39.15    183.77
===========================================  ========  ========  ========  =======  =======  =======

Over the 20 paths 742 fF of coupling counts once and 3,656 fF keeps the
factor, 3,618 fF of it because the windows overlap. The worst windowed slack
is -0.439 ns. Every path starts at a demodulator memory-pin register and
ends at the corrector's candidate registers, as in run B1. The largest
couplings sit on the first two nets, the memory-pin bit itself and the
``a22oi_1`` output behind it, and both overlap. The worst path's first stages
read as below (slow corner, slew and time in ns).

.. code-block:: text

    Cap     Slew    Delay   Time     nominal
    0.149   0.767   0.915   2.453 v  u_demod.memory_pins[0][22]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.078   1.050   1.177   3.630 ^  _28032_/Y (sg13g2_a22oi_1)
                            7.342    data arrival time
    Cap     Slew    Delay   Time     bound
    0.244   1.248   1.283   2.946 v  u_demod.memory_pins[0][22]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.138   1.818   1.966   4.912 ^  _28032_/Y (sg13g2_a22oi_1)
                            9.200    data arrival time
    Cap     Slew    Delay   Time     windowed bound
    0.241   1.234   1.272   2.934 v  u_demod.memory_pins[0][22]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.138   1.817   1.960   4.894 ^  _28032_/Y (sg13g2_a22oi_1)
                            8.996    data arrival time

The case below keeps the factor on the worst path. The victim is the
memory-pin bit ``u_demod.memory_pins[0][22]`` (92.6 fF of its 95.5 fF of
coupling kept) and the aggressor its neighbour ``u_demod.memory_pins[0][21]``,
whose register is clocked on the same edge. The two nets switch in the same
interval, so the Miller bound applies to them as written.

=====================  ==============================  ==================  ===========
Net                    Role                            Window (ns)         Coupling
=====================  ==============================  ==================  ===========
memory_pins[0][22]     victim, on the path             0.922 to 4.515      19.64 fF
memory_pins[0][21]     aggressor                       0.383 to 4.467      kept x2
_08939_                victim, on the path             4.330 to 6.523      7.37 fF
message[106]           aggressor (``u_corrector``)     0.568 to 4.174      counted once
=====================  ==============================  ==================  ===========

The second pair shows a coupling counted once. The corrector's message bit
has finished switching 0.16 ns before the victim's window opens, with both
windows widened by their transitions.

4 Hold at the fast corner
=========================

Hold gains 0 to 6 ps, and all 7 endpoints still miss. The failing endpoints
are five window-store SRAM data inputs and two address inputs.

=====================================================  ========  ========  ========  =======  =====  =====
Endpoint                                               Nominal   Bound     Windowed  Victims  Once   Kept
=====================================================  ========  ========  ========  =======  =====  =====
``u_window_store.u_buffer2_bank1.u_macro/A_DIN[5]``    +0.157    -0.063    -0.060    3        1.13   86.62
``u_window_store.u_buffer1_bank1.u_macro/A_DIN[5]``    +0.174    -0.039    -0.036    3        1.13   86.30
``u_window_store.u_buffer2_bank0.u_macro/A_DIN[15]``   +0.136    -0.035    -0.035    4        0.00   98.79
``u_window_store.u_buffer1_bank0.u_macro/A_DIN[14]``   +0.171    -0.030    -0.029    5        0.29   70.04
``u_window_store.u_buffer1_bank1.u_macro/A_ADDR[4]``   +0.193    -0.011    -0.006    4        2.37   68.41
``u_window_store.u_buffer2_bank1.u_macro/A_ADDR[8]``   +0.258    -0.008    -0.007    6        0.14   72.78
``u_window_store.u_buffer1_bank0.u_macro/A_DIN[15]``   +0.164    -0.002    -0.000    6        0.28   99.89
=====================================================  ========  ========  ========  =======  =====  =====

The last endpoint reads -0.0002 ns windowed. The write paths are three to six
stages long and all start on the same clock edge, so nearly every aggressor
(the sample bus and the bank data around it) switches in the same interval.
Only 5.3 fF of 588 fF counts once. On the worst endpoint about a quarter of
the bound's cost (0.056 of 0.220 ns) lies on the capture clock, where no
coupling is refined. The SRAM clock arrives 0.040 ns later, and the hold time
grows 0.017 ns with the clock's slew. The largest kept coupling on that path
is ``net2359`` (0.610 to 1.320 ns) to ``net9440`` (0.900 to 1.456 ns),
15.38 fF.

5 What this shows and what was not covered
==========================================

On the flow's extraction the bound still misses after the refinement. Setup
at 130 MHz reads -0.439 ns on the worst endpoint (was -0.643 ns at the
bound), and hold at the fast corner -0.060 ns (was -0.063 ns). Most of the
bound's cost on these paths comes from couplings between nets that are
launched on the same edge and switch together, so a window analysis cannot
remove it. On sign-off's extraction the bound already passes (run B1,
section 2).

Not covered:

- Sign-off's extraction, the flight revision, the compact outline, the
  115 MHz grade, the shift mode, slow-corner hold and fast-corner setup.
- Endpoints beyond the worst 20 of setup. The rewritten file is made for
  these endpoints only, since other paths through the same victims may
  arrive outside the windows judged here. The second session checks this on
  each endpoint's windowed worst path and found no such victim. For
  ``candidate_bit[1][2]`` that path is not the bound's path, and its other
  nets keep the full factor.
- Logical correlation (bits that cannot toggle in the same cycle) and the
  direction of switching are not used. Windows are widened by the full
  transition at the bound on both sides, which is the pessimistic choice.
  A narrower widening was not tried.
- Clock nets keep the factor as victims and aggressors.
