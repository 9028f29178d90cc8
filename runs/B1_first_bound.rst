.. -----------------------------------------------------------------------------
.. B1_first_bound.rst
.. Release 1.4 layouts timed at the crosstalk bound
.. -----------------------------------------------------------------------------

=====================================================
Run record: B1, release 1.4 at the crosstalk bound
=====================================================

1 Runs
======

Run B1 times the four layouts of release 1.4 (product base and flight
revision, compact base F32 and flight revision E14) at the crosstalk bound,
with ``make si-timing`` and ``make OUTLINE=compact si-timing``
(``flow/si_timing.tcl``, ``scripts/si_report.py``). Each layout is timed in
the function mode at both grades and in the shift mode, each at the slow and
the fast corner, in one timing session per corner and mode. A session holds
two scenes on the corner's libraries: the nominal one counts every coupling
once, as a capacitance to ground, as sign-off does; the bound counts every
coupling twice on late paths and not at all on early paths, clocks included,
with clock reconvergence pessimism removed and the SDC's derates and
uncertainty. Both 115 MHz and 130 MHz figures come from the same layouts.

The release figures are timed on sign-off's own corner extractions, made by
its parasitics check (``signoff run ... --only parasitics``) on each final
DEF. The same layouts were also timed on the flow's nominal extraction
(``build/flow/final/orr.spef``) with its capacitance scaled by 1.12 or 0.88
and its resistance left as extracted (``SI_SOURCE=flow``). The release
figures were made on a clone of tag ``v1.4`` (commit ``0892da1``) with the
bound's scripts of commit ``6cc35a0`` added, which built the four layouts
from empty; the same runs in the working tree, whose final DEF files equal
release 1.4's (SHA-256 compared), gave the same figures. The summaries are
``B1_si_timing_product.txt`` and ``B1_si_timing_compact.txt``.

2 Result on sign-off's extraction
=================================

The table gives the worst slack of each check, nominal and at the bound, in
ns. The function mode's hold is the same at both grades, and the shift mode's
hold equals the function mode's on every layout.

=================  =================  =================  =================  =================
Check              Product base       Product flight     Compact base       Compact flight
=================  =================  =================  =================  =================
115 MHz setup      +1.392 / +1.083    +1.392 / +1.083    +1.354 / +0.750    +1.353 / +0.750
130 MHz setup      +0.382 / +0.073    +0.382 / +0.073    +0.344 / -0.260    +0.344 / -0.260
Hold, fast         +0.067 / +0.065    +0.067 / +0.065    +0.081 / +0.080    +0.084 / +0.079
Hold, slow         +0.283 / +0.277    +0.283 / +0.264    +0.299 / +0.286    +0.299 / +0.285
Shift setup, slow  +18.797 / +18.634  +18.793 / +18.627  +18.649 / +18.584  +18.649 / +18.584
=================  =================  =================  =================  =================

On sign-off's extraction every check of the product's two revisions is at or
above 0 at the bound. The compact outline misses the 130 MHz grade's setup at
the slow corner on one endpoint in each revision,
``u_candidate_list.entry_out[128]`` (-0.260 ns, nominal +0.411 ns). Its next
endpoints are ``entry_out[145]`` (+0.085 ns) and ``entry_out[71]``
(+0.106 ns).

3 Result on the flow's extraction
=================================

The flow's extraction, capacitance scaled alone, reproduces the plan's
figures (which scaled resistance too) within 6 ps, and shows far larger
costs:

================  =================  =================  =================  =================
Check             Product base       Product flight     Compact base       Compact flight
================  =================  =================  =================  =================
115 MHz setup     +1.382 / +0.367    +1.382 / +0.367    +1.357 / +0.496    +1.356 / +0.442
130 MHz setup     +0.372 / -0.643    +0.372 / -0.643    +0.346 / -0.514    +0.346 / -0.568
(endpoints < 0)   201                235                101                142
Hold, fast        +0.068 / -0.063    +0.068 / -0.063    +0.087 / -0.037    +0.086 / -0.037
Hold, slow        +0.283 / +0.019    +0.278 / +0.019    +0.298 / -0.000    +0.298 / -0.000
================  =================  =================  =================  =================

The difference lies in the extractions. Both use the kit's extraction rules
and give nearly the same total capacitance (product base, typical: 224.2 pF
in sign-off's file, 231.7 pF in the flow's), but sign-off's keeps 47.7 pF of
it as couplings (506,242 coupling entries) and the flow's 98.2 pF (759,700
entries), so the flow's bound moves about twice as much capacitance. The
bound on the flow's extraction is therefore the more pessimistic of the two.
The targets are judged on sign-off's extraction; the flow's figures are a
listed weakness of the bound (README, open items).
Run B6 (``B6_extractions.rst``) later traced the split to the rules: they
couple a wire only to its neighbour on the adjacent track, and sign-off's
extractor grounds the rest, where the flow's extractor couples neighbours one
and two free tracks away too.

4 Cause of the compact miss
===========================

``make OUTLINE=compact si-victims`` (``flow/si_victims.tcl``) lists the
worst paths at the bound with their nets, and each net's couplings by net
pair. The failing path starts at ``u_candidate_list.u_entry_high`` (read data
bit 0) and reaches the candidate register through one buffer:

.. code-block:: text

    Cap     Slew    Delay     Time   Description (bound, slow corner)
    0.005   0.068   5.439    6.868 ^ u_candidate_list.u_entry_high.u_macro/A_DOUT[0]
    0.300   1.880   1.406    8.274 ^ rebuffer1701/X (sg13g2_buf_1)
    0.004   0.322   0.541    8.815 v _27299_/Y (sg13g2_a22oi_1)

    Net net1701: 177.93 fF, coupled 118.85
      net1875 27.16   net1602 23.81   _07031_ 18.67   _00380_ 16.09 ...

A drive-1 buffer carries the bit across the candidate group, since bits
159:128 do not face their memory in the compact outline (release 1.4's listed
pin-facing weakness). Two thirds of its wire's capacitance is coupling, so
the bound adds 0.67 ns to the path. The next two endpoints have the same
shape (``rebuffer10567``, ``rebuffer1645``). The fix is driver sizing on
such stages (record ``B2_compact_repair.rst``).

5 Differences and what was not run
==================================

The bound's sessions time the flow's own database on sign-off's extraction in
the layout tool's timer, and sign-off times its own database in its own
session, so their nominal figures differ slightly: the product base's setup
at 130 MHz reads +0.382 ns nominal against sign-off's +0.393 ns (S14), and
the compact base after run B2 +0.343 ns against +0.328 ns (S22); hold at the
fast corner +0.067 ns against +0.067 ns and +0.081 ns against +0.087 ns. The
cause was not traced. Timing windows were not used: every coupling is counted
at the full factor.
