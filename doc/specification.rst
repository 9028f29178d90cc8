.. -----------------------------------------------------------------------------
.. specification.rst
.. Function, schedule and structure of orr
.. -----------------------------------------------------------------------------

=============================================
ORR overlapping-reply resolver: specification
=============================================

1 Design
========

``orr`` resolves overlapping 1090 MHz Mode S replies for one receive beam of a
space-based ADS-B receiver. The payload ASIC carries four instances. The block
is implemented flat in IHP SG13G2 at 115 MHz with 13 single-port SRAMs. Its
ports, register map and word formats are defined in the ORR interface document
(ORR overlapping-reply resolver: ports). This document defines what happens
between the ports, exactly enough for the reference model to predict every
downlink word, its cycle, ``resolve_max`` and every window signature.

Each window of 1,024 samples (128 us) passes through capture, clustering,
demodulation with correction, and the candidate list. Three window buffers pass
between the first three stages. Each buffer moves on as soon as its stage ends,
so capture never stops.

2 Clocks, resets and modes
==========================

The clocks and modes are listed below.

============  ==============================  ===========  ===========
Name          Kind                            ``func``     ``shift``
============  ==============================  ===========  ===========
``clk``       core clock                      8.70 ns      40 ns
``ring_clk``  ring clock, asynchronous        50 ns        40 ns
============  ==============================  ===========  ===========

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on both clocks in both
modes. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 and mode ``shift``
holds both at 1.

Each reset enters through ``orr_reset_sync``, two flip-flops without reset that
shift in the port level. Assertion and release are both synchronous, so every
flip-flop of a domain, the port flip-flops included, changes on a clock edge and
the reset port's assertion is timed like its release. In ``test_mode`` the
wrapper passes the port straight through. The resulting behaviour and the
minimum length of 200 ns are given in the interface document, section 8.

The only crossings are between the ring node and the core. Single bits cross
through ``orr_sync`` (two flip-flops). Configuration and counter images cross as
held data under a four-phase request and acknowledge handshake. The held data
changes only while request and acknowledge are both low, and its flip-flops have
no reset, so that a reset of the sending side can never change data that the
receiving side may be loading.

All flip-flops are scan flip-flops (``sg13g2_sdfrbp_*``). The core has 8 chains
and the ring domain 1. Clock gates are ``sg13g2_slgcp_1`` behind
``orr_clock_gate``, with ``scan_en`` as test enable. They gate the clustering
engine, the demodulator lanes, the corrector, the counters, and the ring node's
two copies of the counter image, which change only when an image moves.

3 Sizes
=======

The parameter ``LANES`` of ``orr`` sets the number of demodulator lanes. It is
even, with one lane for each reply and sample read a cycle. A window buffer is
two single-port banks, so the demodulator reads at most two samples a cycle,
and four lanes (both replies, two samples each) already use every read. Six
lanes would idle, so ``LANES`` is 2 or 4, and it is 4. The measured size, and
how it answers the requirement of about 31,000 cells, is given in section 7.

4 Function
==========

4.1 Numbers
-----------

A sample ``x = (xi, xq)`` has two 10-bit two's complement parts. Its magnitude is
``m = abs(xi) + abs(xq)``, 11 bits unsigned. ``>>>`` is an arithmetic shift to
the right, which rounds towards minus infinity. ``sat14`` clamps a value to the
14-bit two's complement range. All arithmetic below is exact in the widths that
it needs.

4.2 Preamble detection
----------------------

Let ``n`` be the sample count and ``cs(k) = m(k) + m(k+1) + m(k+2) + m(k+3)``
the chip sum of four samples. For a candidate start ``s``

* ``P(s) = cs(s) + cs(s+8) + cs(s+28) + cs(s+36)``, the four preamble pulses,
* ``G(s) = cs(s+4) + cs(s+12) + cs(s+20) + cs(s+32)``, four quiet chips.

The quiet chips of a start are the six chips at ``s+4``, ``s+12``, ``s+16``,
``s+20``, ``s+24`` and ``s+32``, which cover the preamble's gaps from 0.5 to
1.0 us, 1.5 to 3.5 us and 4.0 to 4.5 us. When sample ``n = s + 39`` has been
accepted, the detector fires for start ``s`` if all of the following hold.

* At least 40 samples have been accepted since the core reset.
* CONTROL bit 0 (enable) is 1.
* ``P(s) >= T``, with ``T`` from THRESHOLD.
* ``P(s) > 4 G(s)``.
* Each of the four pulse chips holds at least an eighth of ``P(s)``, that is
  ``8 cs(s+k) >= P(s)`` for ``k`` = 0, 8, 28 and 36. Without this rule a
  strong preamble also fires 28 samples early, on its own first two pulses.
* Each of the six quiet chips holds less than half the mean pulse chip, that
  is ``8 cs(s+q) < P(s)`` for ``q`` = 4, 12, 16, 20, 24 and 32.
* The detector has not fired for a start in ``s-7`` to ``s-1``.

The decision, and whatever it starts, takes effect before the next sample is
accepted.

The sum test ``P > 4 G`` keeps a clean preamble's fire on its first sample. The
test of each quiet chip keeps reply data from firing. In pulse-position data
each bit has one pulse in its two chips, and the chips at ``s+16`` to ``s+23``
(or ``s+12`` to ``s+19`` and ``s+20`` to ``s+27``, half a bit later) are the two
chips of one bit, so a lone reply's data never fires for any payload. A test of
the quiet 5 to 8 us after the pulses is therefore not needed.

The same test sets how much stronger a reply B must be to fire inside reply A,
whose pulses fall into B's quiet chips. The table gives the amplitude ratio of
B to A for which the detector is specified to fire for B.

=========================================  ==================================
Case                                       Detector
=========================================  ==================================
B at least 5 times A (14 dB), offset       fires for a start within one
8 to 64 samples                            sample of B's first sample, for
                                           every format, payload and phase
Any other ratio or offset                  fires for B or not, as the rule
                                           gives for the samples
=========================================  ==================================

The fire falls one sample early or late when A's chips tip the sum test, in
about 7% of pairs at ratios of 3 to 5. At a ratio of 4 the rule misses B at
offsets 60 and 64 for some values of reply A's format field, where its chips
lie among B's quiet chips, so 5 is specified. The testbench's ``overlap`` run
checks the ratio of 5 over formats 11, 17, 18, 20 and 21, every offset and
all 16 phases of each reply, and measures the share at smaller ratios: 16% at
a ratio of 1, 75% at 2 and 99% at 3.

A strong reply B whose pulses fall into reply A's own quiet chips (offsets
below 40) stops A from firing, so that B opens the window as its reply A and
reply A is lost.

4.3 Windows and buffers
-----------------------

Each of the three buffers is in one of four states: free, capturing, clustering
or demodulating. Free and capturing buffers store every accepted sample ``n`` at
address ``n mod 1024``, in bank ``n mod 2`` and row ``(n mod 1024) div 2``.
Each free buffer counts the samples that it has stored since it last became free
or since the core reset, up to 63. It is eligible for a window only when this
count is at least 40, which means that it holds every sample of the new
preamble.

When the detector fires for start ``s``, let ``L`` be the start of the most
recently opened window (none after a reset) and ``d = s - L``.

1. If that window has no reply B and ``8 <= d <= 64``, ``s`` is its reply B
   with offset ``d``.
2. Otherwise, if a window exists and ``d < 224``, the preamble is dropped and
   TOO_SOON counts it.
3. Otherwise, if a buffer is eligible, the lowest-numbered eligible buffer opens
   a window with reply A at ``s``. The window takes the next window index
   (0 after reset, then counting modulo 256) and WINDOWS counts it.
4. Otherwise the preamble is dropped and NO_BUFFER counts it.

The window holds samples ``s`` to ``s + 1023``. It completes at the edge ``C``
that accepts sample ``s + 1023``, and its buffer then waits for the clustering
engine. The spacing of 224 samples (3,136 cycles at the fastest sample rate)
keeps completions further apart than the clustering engine's 3,082 cycles, so a
completed window never waits. A buffer becomes free with a count of 0 at the edge
``S + 600`` that ends the window's second corrector slot (section 5), whether or
not the window has a reply B. Its count then starts with the sample accepted at
that edge, if any.

4.4 Clustering
--------------

The clustering engine holds four centroids ``c[0]`` to ``c[3]`` (none, reply A,
reply B, both), each with two 14-bit two's complement parts in units of 1/16.
They start as follows, with ``x(t)`` the stored sample with count ``t``.

* ``c[0] = (0, 0)``
* ``c[1] = 16 x(sA + 2)``
* ``c[2] = sat14(16 x(sB + 2) - c[1])`` if reply A has a preamble pulse at
  ``sB + 2`` (offsets 0-3, 8-11, 28-31 and 36-39 from ``sA``),
  ``16 x(sB + 2)`` if it has none, and ``(0, 0)`` for a window without reply B
* ``c[3] = sat14(c[1] + c[2])`` for a window with reply B, and
  ``sat14(2 c[1])`` for a window without, so that it does not split reply A's
  pulses with ``c[1]``

The engine then makes three passes over the window's samples ``sA`` to
``sA + 1023``, one sample a cycle, and the last sample of one pass is followed
directly by the first of the next. For each sample

* ``d[k] = abs(xi - (ci[k] >>> 4)) + abs(xq - (cq[k] >>> 4))``,
* the winner ``w`` is the ``k`` with the least ``d[k]``, the lowest ``k`` on a tie,
* ``ci[w] = ci[w] + (((16 xi) - ci[w]) >>> 4)``, and the same for ``cq[w]``.

Each decision uses the centroids as the previous sample left them. The step is
1/16 throughout in the base revision. The flight revision takes
``((16 xi) - ci[w]) >>> 2``, and the same for ``cq[w]``, for the first 32
samples of each window's first pass. In the third pass each sample's label is
written: the winner as cluster, and as margin 0, 1, 2 or 3 where the difference
between the second least and the least distance is below 4, below 16, below 64,
or larger.

When the third pass ends the window's signature is kept for the ring: its
index, the four final centroids and a CRC over its 1,024 labels in sample order
(polynomial 0x1021, start value 0xFFFF, each label fed as four bits from bit 3
down, no reflection, no final inversion).

The resolve time is exactly 3,082 cycles, from ``C`` to the edge that writes the
last label word. The engine reads the two start samples in the cycles after
``C + 3`` and then the 3,072 samples of the passes. RESOLVE_MAX keeps the
longest resolve time.

The label SRAMs alternate by window index, label 0 for even and label 1 for odd.

4.5 Demodulation
----------------

Each reply ``R`` starts at ``sR`` (``sB = sA + d``). Its reference ``r`` is the
integer part (``>>> 4``) of the final ``c[1]`` for reply A and of the final
``c[2]`` for reply B, and the other reply's reference ``o`` is that of ``c[2]``
and ``c[1]``. For each sample ``t`` of the window the other reply is present
when the label's cluster is 2 or 3 (for reply A) or 1 or 3 (for reply B). Then

* ``y = x(t) - o`` where the other reply is present, else ``y = x(t)``,
* ``p(t) = yi ri + yq rq``.

Bit ``k`` (0 to 111) of reply ``R`` has its first chip on samples
``sR + 64 + 8k`` to ``sR + 67 + 8k`` and its second chip on the next four. With
``S1`` and ``S2`` the sums of ``p`` over the two chips, the bit is 1 when
``S1 > S2``, and its confidence is ``min(63, abs(S1 - S2) >> K)``, with ``K`` from
CONF_SHIFT. A window without reply B demodulates reply A only.

Each reply is written as 17 words to its confidence SRAM (A or B): words 0 to 13
hold the confidences of bits ``8w`` to ``8w + 7`` and words 14 to 16 the decided
bits. Demodulation reads two samples a cycle with four lanes and one with two.

4.6 Correction
--------------

The syndrome of a 112-bit message ``b`` is computed with the Mode S generator
0xFFF409. A 24-bit register starts at 0; for bits 0 to 87, if its bit 23
differs from ``b[i]`` it becomes ``(reg << 1) xor 0xFFF409``, else ``reg << 1``,
both cut to 24 bits. The syndrome is the register xor bits 88 to 111 read as a
24-bit number with bit 88 most significant. The DF is bits 0 to 4 read with bit 0
most significant.

1. A zero syndrome accepts the reply as it stands if its DF is 16 or more (a
   long format, bit 0 set). CLEAN counts it. The DF rule drops the all-zero
   message that a preamble followed by silence demodulates to.
2. Otherwise the five bits of lowest confidence are taken, ordered by confidence
   and then by bit number (``j0`` to ``j4``). Pattern ``p`` from 1 to 31 flips
   bit ``jq`` for every bit ``q`` set in ``p``. A pattern is accepted when the
   flipped message has a zero syndrome and its DF is 17 or 18. Of the accepted
   patterns the one with the least sum of flipped confidences is kept, the
   lowest ``p`` on a tie. CORRECTED counts it.
3. A reply with no accepted pattern is dropped and FAILED counts it.

Every reply takes one corrector slot of exactly 300 cycles, reply A first.

4.7 Candidate list and downlink
-------------------------------

An accepted reply becomes a 160-bit entry (interface document, section 5) in
the candidate list. The list holds 256 entries besides the two of the output
queue, 258 together. An entry is held from the edge that writes it until the
edge at which it moves at the port. A write at an edge before which 258
entries are held is dropped and OVERFLOW counts it, even where a word moves at
that same edge. The list feeds
the two-entry output queue, whose head drives the downlink port, and SENT counts
every word that moves.

4.8 Timing of counters and configuration
----------------------------------------

A counter counts its event within 8 cycles of the edge that the schedule gives
for it, so a clear that lands within 8 cycles of an event may or may not take
that event with it. A configuration value is read by each stage when the stage
starts: the detector at every sample, the demodulator at ``demod_start``. A value
that the core loads at edge ``L`` (interface document, section 4.2) is used for
every sample accepted after ``L``. A sample accepted in the 14 cycles up to ``L``
may be decided with either value. The demodulator uses the CONF_SHIFT that it
reads at ``demod_start`` for the whole window, whatever the core loads during
demodulation.

5 Schedule
==========

Every stage after capture runs on a fixed schedule from the window's completion
edge ``C``, because the window spacing keeps each engine free when its work
arrives. The edges are listed below for ``LANES = 4``, with the values for
``LANES = 2`` in parentheses.

=======================================================================  =============================
Event                                                                    Edge
=======================================================================  =============================
window completes                                                         ``C``
last label written and signature kept                                    ``C + 3,082``
demodulator starts (``demod_start`` taken) and takes CONF_SHIFT          ``C + 3,083``
demodulation ends, corrector starts (``S``)                              ``C + 3,582`` (``C + 4,062``)
reply A counted (CLEAN, CORRECTED or FAILED), entry written if accepted  ``S + 300``
reply B counted, entry written if accepted                               ``S + 600``
buffer free (``buffer_release`` taken)                                   ``S + 600``
word moves with ready held at 1                                          entry edge + 5
=======================================================================  =============================

6 Units
=======

6.1 Hierarchy
-------------

Each unit is one module in its own file. The SRAMs, clock gates and
synchronisers stand behind wrappers.

=======================  ====================================================  =========================
Instance                 Function                                              Memories
=======================  ====================================================  =========================
``u_reset_sync_core``    core reset synchroniser (``orr_reset_sync``)
``u_reset_sync_ring``    ring reset synchroniser (``orr_reset_sync``)
``u_capture``            input registers, magnitude, correlator, window rules
``u_window_store``       buffer states, descriptors, six banks, read ports      ``u_buffer{0,1,2}_bank{0,1}``
``u_cluster``            centroid loop, passes, labels, signature               ``u_label0``, ``u_label1``
``u_demod``              ``LANES`` x ``orr_demod_lane``, bits, confidences      ``u_confidence_a``, ``_b``
``u_corrector``          syndrome, five lowest, 31 flip patterns
``u_candidate_list``     256 entries, pointers, overflow                        ``u_entry_low``, ``_mid``,
                                                                                ``u_entry_high``
``u_downlink``           two-entry output queue at the east edge
``u_ring_node``          ring protocol, registers, counters, handshakes
=======================  ====================================================  =========================

Each wrapper holds its macro as ``u_macro``. ``u_entry_low`` holds entry bits
63:0, ``u_entry_mid`` bits 127:64 and ``u_entry_high`` bits 159:128.

6.2 Boundaries
--------------

The signals between the units are named below. A read port returns its data
two edges after the edge that takes the request: the request is registered, the
macro is clocked, and its output is registered at the macro's pins.

========================================  ==========================================================
From, to                                  Signals
========================================  ==========================================================
capture to window store                   ``store_write`` with ``store_address[9:0]``,
                                          ``store_sample[19:0]``; ``open_window`` with
                                          ``open_buffer[1:0]`` and the descriptor; ``reply_b``
                                          with ``reply_b_offset[6:0]``; ``window_event_next``,
                                          a window or reply B at the next edge
window store to capture                   ``buffer_eligible[2:0]``
window store to cluster                   ``cluster_start`` with ``cluster_buffer[1:0]`` and the
                                          descriptor; read port ``cluster_read``,
                                          ``cluster_read_address[9:0]``, ``cluster_read_sample``
cluster to demod                          ``demod_start`` with ``demod_buffer[1:0]``, the descriptor,
                                          the references of A and B (10 bits a part)
demod to window store                     read port ``demod_read``, ``demod_read_row_even[8:0]``,
                                          ``demod_read_row_odd[8:0]``, ``demod_read_even[19:0]``,
                                          ``demod_read_odd[19:0]``; ``buffer_release`` with
                                          ``release_buffer[1:0]``
demod to cluster                          label read port ``label_read``, ``label_read_select``,
                                          ``label_read_address[7:0]``, ``label_read_data[15:0]``
corrector to candidate list               ``entry_write``, ``entry_data[159:0]``
candidate list to downlink                ``entry_valid``, ``entry_valid_next``, ``entry_take``,
                                          ``entry_out[159:0]``
units to ring node                        one-cycle event pulses for each counter,
                                          ``signature_valid`` with index, centroids and CRC,
                                          ``resolve_cycles[15:0]``
ring node to units                        ``enable``, ``threshold[15:0]``, ``conf_shift[4:0]``
========================================  ==========================================================

The window descriptor holds the start address (10 bits), the start sample count
(17 bits), the window index (8 bits), the reply B flag and its offset (7 bits).

7 Measured size and freeze
==========================

The first synthesis of the whole RTL with four lanes gave 22,995 cells
(flow run F3), against about 23,000 in the plan before timing repair. The
RTL was frozen at commit ``22496f6`` with the outline below. Later changes of
the RTL each have a reason from a review, a report or a failing test (the
review document, findings 15 to 19). The figures of the routed block follow,
from flow run F21 and its sign-off.

======================================  ==========================
Figure                                  Value
======================================  ==========================
cells after synthesis                   23,782
cells of the final layout, without      30,455
fill
of which flip-flops                     4,427
placed cell area                        518,200 um2
macro area                              912,123 um2
core (floorplan)                        2,053.44 x 1,334.34 um
die                                     2,073.60 x 1,357.02 um
utilization of the floorplan core       52.2%
======================================  ==========================

The table below gives the synthesized cells of each unit, from a synthesis that
keeps the units apart (``make unit-cells``). It optimises over their borders as
the flat build does, and gives 23,932 cells in all, 0.6% more than the flat
build, whose cells cannot be told apart by unit.

=======================  ===========  ============================================
Unit                     Cells        Main content
=======================  ===========  ============================================
``orr_demod``            8,109        four lanes, projections and chip sums
``orr_cluster``          3,668        distances, four-way minimum, update adders
``orr_corrector``        3,379        syndrome, five-bit search
``orr_capture``          2,980        magnitude, chip sums, detector
``orr_ring_node``        2,298        ring protocol, registers, images
``orr_downlink``         1,198        160-bit word register and handshake
``orr_window_store``     1,019        buffer states, addresses, SRAM ports
``orr_candidate_list``   985          queue pointers, SRAM ports
other                    296          reset synchronizers, top-level logic
=======================  ===========  ============================================

The layout then adds and removes cells as listed below (``make cell-count`` on
run F21, which sorts them by the names each stage gives its cells).

==========================================  ===========
Step                                        Cells
==========================================  ===========
after synthesis                             23,782
removed or renamed by the layout            -1,895
port buffers                                220
clock trees                                 1,307
hold repair, buffers and delay cells        1,119
setup, slew and capacitance repair          4,220
antenna diodes                              2
tie cells, one for each tied pin            1,700
final layout, without fill                  30,455
==========================================  ===========

The same netlist is also built in a second outline, the compact derivative,
for a chip that needs less area per copy. It departs by design from the
requirements' outline of about 3:2 at 52%, which the product outline above
meets. Its figures follow, from flow run F32 (floorplan document, section 11).

======================================  ==========================
Figure                                  Compact derivative
======================================  ==========================
core (floorplan)                        1,854.72 x 1,202.04 um
die                                     1,874.88 x 1,224.72 um
die area                                2,296,203 um2
utilization of the floorplan core       64.9%
placed cell area                        533,804 um2
======================================  ==========================

Function, netlist, pins by name and edge, memories, both revisions and both
speed grades are the product's, and every other target holds for it.

The requirement asks for about 31,000 standard cells. The final layout has
30,455, with four lanes. Each lane costs about 1,050 cells after synthesis,
so two lanes would give about 28,300. Four lanes come nearest the requirement
and use every read that the buffers give (section 3).

The locked sign-off limits plan 62,000 cells, twice the requirement's figure.
That number is a ceiling for sign-off's size check, which allows 1.5 times the
plan, and not the plan itself: synthesis settings alone move the count by up
to half (the mapping script, the register policy, the adder forms), and a size
check must not fail on such a setting. The requirement's 31,000 stays the
plan against which the table above is judged.

8 Power
=======

8.1 Where the power goes
------------------------

Power is the sign-off's figure on the testbench's ``workload`` run at the
typical corner, on the final netlist with its parasitics. Release 1.0 drew
20.09 mW (run S3). Most of it was clock power at flip-flops whose data
changes once a sample (one cycle in 14.4) or once a word, and whose clock
pins toggled in every cycle. The split below comes from the sign-off's
per-instance table (``scripts/power_split.py``), for release 1.0 (S3) and
release 1.1 (S4). Delay cells are classed by cell type, whatever step placed
them, so their count is not the hold repair row of section 7, which counts
every cell that hold repair inserted, buffers included.

=========================  ==========  ============  ============
Class                      Cells 1.1   1.0 (mW)      1.1 (mW)
=========================  ==========  ============  ============
flip-flops                 4,443       10.91         4.70
clock tree buffers         1,182       5.12          2.95
SRAMs                      13          3.16          3.16
other logic                22,411      0.79          0.83
delay cells (dlygate)      785         0.10          0.07
clock gates                22          0.01          0.05
total                                  20.09         11.75
=========================  ==========  ============  ============

The flip-flops split by unit as follows.

=======================  ===========  ============  ============  ============
Unit                     Flip-flops   1.0 (mW)      1.1 (mW)      1.1 (uW each)
=======================  ===========  ============  ============  ============
``u_demod``              1,024        3.04          1.28          1.25
``u_capture``            659          2.93          0.75          1.14
``u_window_store``       345          1.55          0.68          1.98
``u_downlink``           324          1.43          0.64          1.99
``u_cluster``            477          0.62          0.62          1.29
``u_ring_node``          878          0.40          0.40          0.46
``u_candidate_list``     199          0.79          0.18          0.88
``u_corrector``          533          0.13          0.13          0.24
=======================  ===========  ============  ============  ============

8.2 Gated banks
---------------

A flip-flop on the free clock draws 4.0 to 4.6 uW on the workload, and one
behind a closed gate about 0.24 uW. Each bank below is clocked through an
``orr_clock_gate`` instance, added in release 1.1. The bank keeps its own load
condition in the RTL, and the gate's enable is a register that loads the
condition's value for the next cycle and resets to 1. The gate is therefore
open in every cycle in which the bank loads, and from reset until the first
edge after it. Every flip-flop takes the same value in every cycle as in
release 1.0 (section 8.4). The expected saving was taken before the run as 4.0 uW a
flip-flop for the share of cycles in which the gate is closed. The duty is
the share of ``clk`` cycles in which the gate passes an edge on the workload
(sign-off activity of run S4).

======================================  ==============================  ==========================  ======  ======  ========
Gate                                    Bank                            Load condition              Flops   Duty    Expected
                                                                                                                    (mW)
======================================  ==============================  ==========================  ======  ======  ========
``u_capture.u_chip_clock_gate``         chip sums and recent            magnitude stage valid       514     6.96%   1.91
                                        magnitudes
``u_capture.u_sum_clock_gate``          pulse and quiet sums            chip stage valid            30      6.96%   0.11
``u_capture.u_rule_clock_gate``         hold-off, distance, latest      sum stage valid             20      6.96%   0.07
                                        window
``u_capture.u_count_clock_gate``        sample count                    accepted sample             18      6.96%   0.07
``u_window_store.u_descriptor_...``     descriptors of all three        window opened or reply B    101     0.01%   0.40
                                        buffers                         marked
``u_window_store.g_data[b].g_bank[k]``  output register of each         the macro's request in      6 x 20  3.5 to  0.44
``.u_data_clock_gate``                  512x32 macro, one gate a        the previous cycle                  9.3%
                                        macro
``u_demod.u_difference_clock_gate``     difference of each reply        accumulate stage valid      48      2.77%   0.19
``u_demod.u_word_clock_gate``           packed confidence and           a confidence, or a          276     1.44%   1.09
                                        decision words, macro write     decision word due
                                        data
``u_demod.u_pin_clock_gate``            confidence macro output         a returned read             96      0.12%   0.38
                                        registers
``u_candidate_list.u_entry_out_...``    output entry                    a returned read             160     0.01%   0.64
``u_downlink.u_second_data_...``        second word                     a word arriving behind a    160     0.01%   0.64
                                                                        full head
======================================  ==============================  ==========================  ======  ======  ========

The gates were expected to save 5.9 mW at the flip-flops. Run S4 measured
6.21 mW there and 2.17 mW more in the clock tree, whose leaves behind a closed
gate stop too. The downlink's gate leaves ``downlink_ready`` out of its enable
(a word may arrive whenever the candidate list holds one), so no path from the
port reaches a gate. The clustering engine keeps its one gate, and no gate is
inferred by synthesis.

8.3 Banks left on the free clock
--------------------------------

The banks below stay on the free clock, each for the reason given.

=================================================  ======  ==============================================================
Bank                                               Flops   Reason
=================================================  ======  ==============================================================
capture input registers                            21      port registers, loaded in every cycle
capture magnitude, descriptor fields, events       53      loaded in every cycle without a condition; gating would
                                                           change their contents
window store macro requests, write data, states    116     loaded in most cycles
and read selects
demodulator pipeline stages (sample, cluster,      171     loaded in every cycle without a condition; their values
projection, pair, magnitude, confidence)                   change while the demodulator is idle, so a gate on the busy
                                                           state changes their contents between windows. Such a gate
                                                           (167 flip-flops) passed the testbench, but its proof
                                                           against release 1.0 gave no answer in 19 minutes (run G1),
                                                           so the bank stays ungated. It would save about 0.6 mW.
demodulator control (elapsed, fetch offset,        72      the next value of their load condition needs the clustering
stream index, bit counts, memory address)                  engine's next ``demod_start`` or the corrector's next read,
                                                           which the demodulator does not see
downlink head                                      160     loads whenever the port is free, nearly every cycle, and its
                                                           load condition carries ``downlink_ready``, the block's
                                                           latest input
valid flags and enables of the gated banks         about   loaded in every cycle
                                                   60
=================================================  ======  ==============================================================

What remains is the SRAM accesses (3.16 mW), the trunk of the clock tree, the
clock-gate enables and the banks above.

8.4 Proof of the gated banks
----------------------------

``make rtl-equiv`` proves each changed unit equal to its release 1.0 text,
from reset, on its outputs: the capture with the window store (the next-event
port lies between them), the demodulator, and the candidate list with the
downlink (the next-entry port lies between them). The window store's macros
are taken there as a model whose output changes only at an edge that reads
it, as the kit's model does, with eight words for the 512. The proof thus
covers the gates, not the depth of the macros. A macro's output register
also loads at the first edge after reset, while its enable still holds its
reset value, so it holds the macro's power-up output from then on, as in
release 1.0.

9 Crosstalk and current density
===============================

Sign-off times couplings as capacitance to ground and judges no current
density, so the block carries two checks of its own for both revisions of
both outlines. The targets are the following.

=============================  ==================================================================
Check                          Target
=============================  ==================================================================
Setup at the crosstalk bound   at least 0 at the slow and fast corners, in the function mode at
                               115 and 130 MHz and in the shift mode (``make si-timing``)
Hold at the crosstalk bound    at least 0 at the slow and fast corners, in both modes
Grid current density           every ``VDD`` and ``VSS`` wire segment and via within the
                               technology LEF's DC average limit, at the fast corner's currents
                               at 130 MHz (``make em-check``)
Hand-off couplings             every corner's hand-off SPEF keeps its coupling capacitances
                               (``make handoff-couplings``)
=============================  ==================================================================

At the bound each coupling of sign-off's corner extraction is counted twice on
late paths and not at all on early paths, on clock and data nets alike, with
clock reconvergence pessimism removed and the SDC's derates and uncertainty.
This bounds an aggressor that switches against the victim, or with it, at the
same moment. A finer analysis by timing windows is not used. The integration
notes (section 12) give the method's figures at the ports and the grid's
densities.
