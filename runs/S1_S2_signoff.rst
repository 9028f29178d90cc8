.. -----------------------------------------------------------------------------
.. S1_S2_signoff.rst
.. Whole sign-off of the base revision, runs S1 and S2
.. -----------------------------------------------------------------------------

===============================================
Run record: whole sign-off of the base revision
===============================================

1 First run
===========

Run S1 was ``signoff run signoff/orr.toml -j 12`` on the routed block of flow
run F17 (RTL at commit ``22496f6``). It ended in SIGNOFF FAIL with 27 checks
passed and three failed.

::

  FAIL  crossings    2 of 4 items passed, 57 s
          fail unlisted/func: 311 crossings with no [[crossing]] entry: u_ring_node.config_acknowledge (clk) to ...
          fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
  FAIL  rtl          4 of 6 items passed, 633 s
          fail registers: 2 of 4431 registers' next states differ from the RTL: u_window_store.bank_write[0], u_window_store.bank_write[2]
          fail macros: 8 of 2270 macro inputs differ from the RTL: u_window_store.u_buffer2_bank1.u_macro/A_REN, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for orr: run once with --record, and commit it

The drop was 0.07%, measured with every TopMetal1 pin shape as a source.

2 Diagnosis and fixes
=====================

* Crossings. The configuration had only the reset entries. The handshake
  signals and the reset-state flags cross through ``orr_sync`` and the two
  images cross as held data, so they were listed as synchroniser and qualified
  schemes. The shift-mode reset entry matched nothing, because sign-off does not
  search the shift mode, and was dropped.
* rtl. In the final netlist the D input of ``bank_write[0]`` is a buffer and three
  inverters from ``state[0][1]``, which is the complement of that bit, as the
  RTL writes it. The project's equivalence proof of the final netlist against
  the RTL passed (``make eqcheck`` on ``build/flow/final/orr.v``). As
  ``signoff help logic`` advises for registers that the proof covers, the window
  store's registers were listed under ``[[retimed]]``, so what they feed rests on
  the random cycles. A run of crossings and rtl alone then passed both.
* Drop. Sources on every pin shape assume a chip that feeds every point of every
  stripe. The sources were moved to three points on each stripe, where the
  chip's straps are assumed to cross (integration notes, section 5).
* record. Run S2 was made with ``--record``.

3 Second run
============

Run S2 was ``signoff run signoff/orr.toml -j 12 --record`` on the same layout.

============================  ===========  ===========
Figure                        S1           S2
============================  ===========  ===========
failed checks                 3            0
setup slack, slow (ns)        +1.180       +1.180
hold slack, fast (ns)         +0.032       +0.032
static drop                   0.07%        1.04%
power (mW)                    20.08        20.08
clock skew (ns)               0.180        0.180
DRC markers                   0            0
============================  ===========  ===========

DRC ran the main deck and, above 10,000 cells on a run without ``--release``,
the extra rules too. Density rules were not checked.

S2 ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable (record wrote the 15 figures of
``runs/signoff.csv``). The project's own checks then passed on the final views:
``make scan-sim`` (9 chains at 40 ns), ``make xcheck`` (no unknown control output
in 20,022 clk and 3,483 ring_clk cycles) and ``make check-floorplan`` on the final
DEF.

The summary lines of S2 follow.

::

  SIGNOFF PASS orr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_resolve_cycles=3082 bench_latency_cycles=4187 synth_cells=23189
    die_area_um2=2.8139e+06 core_area_um2=2.4761e+06 cell_area_um2=5.1197e+05
    power_mw=20.081 period_ns=8.7 setup_slack_ns=1.1803 hold_slack_ns=0.031851
