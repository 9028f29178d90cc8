.. -----------------------------------------------------------------------------
.. F34_F35_conf_shift.rst
.. CONF_SHIFT hold, its test and the new layouts
.. -----------------------------------------------------------------------------

==========================================================
Run record: T3, F34, E16, F35 and E17, the CONF_SHIFT hold
==========================================================

1 Cause
=======

The demodulator shifted each bit's magnitude by the core's live CONF_SHIFT
(``rtl/orr_demod.sv``, bits and confidences) in every cycle. A value that the
core loaded between ``demod_start`` (``C + 3,083``) and the end of
demodulation (``S``) therefore gave the bits decided after the load the new
shift and those before it the old one. The specification (section 4.8) has
the demodulator read CONF_SHIFT at ``demod_start``. The mend is a 5-bit
register, ``window_conf_shift``, loaded at ``demod_start`` and read by the
shift. The detector reads its enable and THRESHOLD at every sample, as the
specification says, and no other stage reads a configuration value.

2 Test, run T3
==============

``tests/conf_shift/conf_shift_tb.patch`` adds the test ``demod_shift`` to a
copy of the testbench (``make conf-shift-bench``). Six windows each hold a
DF17 pair, reply B at six times reply A and 58 samples later, with
CONF_SHIFT 10 at completion. One load lands in each window. The test asserts
that the load lies between ``demod_start`` and ``S`` (the last window's
after ``S``, as a control), and that no load lands between completion and
``demod_start``, since the model takes CONF_SHIFT at completion. The
testbench's checker compares every word and counter with the model.

=========  ==========================================  =============================  =================
Window     Load (value, edge with four lanes)          Edge with two lanes            Purpose
=========  ==========================================  =============================  =================
0          17 at ``C + 3,088``                         ``C + 3,100``                  early
1          17 at ``C + 3,263``                         ``C + 3,435``                  reported case
2          17 at ``C + 3,364``                         ``C + 3,637``                  mixed shifts
3          16 at ``C + 3,520``                         ``C + 3,942``                  late
4          17 at ``C + 3,258``, reply B bit 8 wrong    ``C + 3,432``                  correction
5          17 at ``C + 3,621``                         ``C + 4,099``                  after ``S``
=========  ==========================================  =============================  =================

``S`` is ``C + 3,582`` with four lanes and ``C + 4,062`` with two. The runs
with the simulator of the team's own targets, seed 1:

===================  ============================  ====================================================
Run                  RTL                           Result
===================  ============================  ====================================================
``base``             base, four lanes              BENCH PASS, 228,836 cycles
``lanes2``           base, two lanes               BENCH PASS, 231,750 cycles
``flight``           flight (late change)          BENCH PASS, 228,836 cycles
``base_unheld``      base without the hold         BENCH FAIL, 13 errors
``lanes2_unheld``    the same, two lanes           BENCH FAIL, 13 errors
``flight_unheld``    flight without the hold       BENCH FAIL, 13 errors
===================  ============================  ====================================================

The first error of the unheld runs is the same in all three:

.. code-block:: text

   word at edge 21713: expected message 88b157cc3bd3ae93fc3f81215669 index 0
   count 214 reply 0 pattern 00000 confidence 2 amplitude 40, got ... confidence 0

Every window with a load before ``S`` gave wrong words, and in window 4 a
valid reply B left no word and was counted FAILED. The control window passed
on both RTLs. ``make conf-shift-bench-broken`` succeeds only where every
unheld run ends in that kind of failure.

3 Layouts
=========

The RTL change adds five flip-flops, so both outlines were laid out again
from synthesis with the unchanged flow, and each flight revision was made
again on its new base. Flow figures at 7.69 ns on the flow's nominal
extraction:

=====  =================  =========  =========  ==============  ==========  ==========
Run    Layout             Setup ns   Hold ns    GR edges over   Router      Antenna
                          slow       fast       capacity        violations  violations
=====  =================  =========  =========  ==============  ==========  ==========
F34    product base       +0.278     +0.074     1               0           0
E16    product flight     +0.281     +0.067     0 (touched)     0           0
F35    compact base       +0.256     +0.083     6               0           0
E17    compact flight     +0.280     +0.081     0 (touched)     0           0
=====  =================  =========  =========  ==============  ==========  ==========

Each flight revision used 145 spares of the change set and added, removed,
moved and resized no cell. The product passed over 6 spares whose outputs
the base's wires shut in and touched 328 nets, the compact outline 4 and
331. The compact base's crosstalk stage resized 61 drivers (104 nets
routed again). The product passed through it unchanged.

4 Checks in the working tree
============================

Before the release run, on F34 to E17:

- ``make rtl-equiv``: all three groups proved equal from reset. The
  demodulator's release 1.0 copy takes the same hold
  (``equivalence/conf_shift_hold.patch``).
- ``signoff run signoff/orr.toml --only lock,design,bench,coverage,mutants``:
  all five pass. Mutants 18 and 21 survive, as before.
- ``--only slack,electrical`` on ``orr_130`` (setup +0.267 ns, hold +0.068 ns)
  and with ``frozen`` on ``orr_compact_eco_130`` (+0.294 ns, +0.076 ns): pass.
- ``make si-timing`` on both outlines, sign-off's extractions: pass. At 130 MHz
  the bound reads +0.196 ns (product base), +0.193 ns (product flight) and
  +0.186 ns (compact, both revisions). Hold at the fast corner reads +0.066 ns
  and +0.068 ns.
- ``make si-timing SI_SOURCE=flow`` (the flow's extraction, listed misses):
  product -0.705 ns at 130 MHz (322 endpoints, base; 365 flight), hold
  -0.092 ns fast (19) and -0.189 ns slow (3); compact -0.845 ns (173 base,
  177 flight), hold -0.124 ns fast (35) and -0.229 ns slow (12). The 115 MHz
  setup passes (+0.305 ns and +0.165 ns). Release 1.5's layouts read -0.643,
  -0.063 and +0.019 ns (product) there. These layouts lose slow-corner hold on
  this extraction as well.

5 Not run
=========

The test ran in the simulator of the team's own targets only, not in the
one of sign-off's bench, whose locked testbench has no such test. The model
takes CONF_SHIFT at completion and not at ``demod_start``, so a load between
``C`` and ``C + 3,083`` is not modelled, and the test keeps its loads out of
that span. A load lands to within about one ring clock of its aim, so the
earliest lands 5 cycles after ``demod_start`` (17 with two lanes): a hold
that loaded a few cycles late would pass. No other run of the testbench
uses two lanes.
