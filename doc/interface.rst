.. -----------------------------------------------------------------------------
.. interface.rst
.. Ports, register ring, word formats and conflicts of orr
.. -----------------------------------------------------------------------------

=====================================
ORR overlapping-reply resolver: ports
=====================================

1 Design
========

The block ``orr`` takes the 8 Msps complex sample stream of one receive beam,
finds Mode S replies in it, separates overlapping pairs, corrects DF17 and DF18
replies and hands every accepted 112-bit message to the downlink formatter as a
160-bit word. It is configured and observed over the chip's byte-wide register
ring. Everything that this document states is visible at the ports and is what
the testbench checks. The processing itself is defined in the specification,
section 4.

2 Ports
=======

The ports are listed below. Inputs are sampled and outputs change on the rising
edge of the clock named in the table.

======================  =====  ==========  ====  =========================================
Port                    Dir    Clock       Edge  Function
======================  =====  ==========  ====  =========================================
``clk``                 in                 west  core clock, 115 MHz
``rst_n``               in                 west  core reset, active low
``ring_clk``            in                 west  register ring clock, 20 MHz
``ring_rst_n``          in                 west  ring reset, active low
``sample_valid``        in     clk         west  a sample is on ``sample_i``/``sample_q``
``sample_i[9:0]``       in     clk         west  in-phase sample, two's complement
``sample_q[9:0]``       in     clk         west  quadrature sample, two's complement
``ring_in_valid``       in     ring_clk    west  a ring byte is on ``ring_in_data``
``ring_in_data[7:0]``   in     ring_clk    west  ring byte from the previous node
``ring_out_valid``      out    ring_clk    west  a ring byte is on ``ring_out_data``
``ring_out_data[7:0]``  out    ring_clk    west  ring byte to the next node
``downlink_valid``      out    clk         east  a message word is on ``downlink_data``
``downlink_data``       out    clk         east  160-bit message word (section 5)
``downlink_ready``      in     clk         east  the formatter takes the word
``scan_en``             in                 west  scan shift enable, 0 in function
``test_mode``           in                 west  scan test mode, 0 in function
``scan_in[8:0]``        in                 west  scan chain inputs
``scan_out[8:0]``       out                west  scan chain outputs
======================  =====  ==========  ====  =========================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. In function
mode ``scan_en`` and ``test_mode`` must be 0 and ``scan_out`` is not defined.

3 Sample input
==============

A sample is accepted at every rising edge of ``clk`` at which ``sample_valid``
is 1. Two accepted samples are at least 14 cycles apart, which the beamformer's
8 Msps rate guarantees (115 MHz / 8 MHz = 14.375). The stream never stalls and
there is no ready. Samples are numbered from 0 after each core reset. The
17-bit sample count of a sample is its number modulo 131,072.

Samples offered while the core is in reset, and in the cycles before the core
reset has been released internally (section 8), are not accepted and are not
counted.

4 Register ring
===============

4.1 Frames
----------

The ring carries frames of exactly seven bytes on seven consecutive
``ring_clk`` cycles with ``ring_in_valid`` at 1. At least one cycle with
``ring_in_valid`` at 0 separates two frames. The bytes are as follows.

====  ===========  ==========================================================
Byte  Name         Content
====  ===========  ==========================================================
0     header       bit 7 write, bit 6 done, bits 5:0 hop count
1     address      register address
2     data 0       register bits 7:0
3     data 1       register bits 15:8
4     data 2       register bits 23:16
5     data 3       register bits 31:24
6     status       bit 0 executed, bit 1 refused, bit 2 unmapped, bits 7:3 passed on
====  ===========  ==========================================================

Every byte leaves on ``ring_out_data`` exactly two ``ring_clk`` cycles after it
arrived, with ``ring_out_valid`` equal to ``ring_in_valid`` two cycles before.
A frame whose done bit is 1 passes unchanged. A frame whose done bit is 0 and
whose hop count is not 0 passes with its hop count decreased by one. A frame
whose done bit is 0 and whose hop count is 0 is addressed to this node. It
leaves with the done bit set and the hop count at 0, and the node executes it.

* A read replaces data bytes 0 to 3 with the register's value and sets status
  bit 0. An unmapped address reads as 0 and sets status bits 0 and 2.
* A write passes the data bytes unchanged and sets status bit 0. The register
  takes the value after byte 5 has arrived. A write to an unmapped or
  read-only address changes nothing and sets status bits 0 and 2.
* A write to a configuration register (CONTROL, THRESHOLD, CONF_SHIFT) while
  the core is in reset, as STATUS bit 0 shows it, is refused. The register keeps
  its value, status bits 0 and 1 are set and STATUS.refused counts it.

Status bits that arrive set stay set. A frame that is cut short (``ring_in_valid``
falling before byte 6) is not executed and counts nothing. The bytes that
arrived leave as they would in a whole frame.

4.2 Registers
-------------

Every register is 32 bits wide. Bits not named read as 0 and are ignored on a
write. The map is as follows.

=======  ===============  ====  ==========  =================================================
Address  Name             Kind  Reset       Content
=======  ===============  ====  ==========  =================================================
0x00     ID               RO    0x4F525231  block identifier
0x01     CONTROL          RW    0x00000001  bit 0 enable, bit 1 clear counters (reads 0)
0x02     THRESHOLD        RW    0x00000200  bits 15:0 preamble threshold T
0x03     CONF_SHIFT       RW    0x0000000D  bits 4:0 confidence shift K
0x04     STATUS           RO    0x00000000  bit 0 core in reset, bits 23:16 refused writes
0x10     WINDOWS          RO    0           windows opened
0x11     TOO_SOON         RO    0           preambles dropped for spacing
0x12     NO_BUFFER        RO    0           preambles dropped for want of a buffer
0x13     CLEAN            RO    0           replies accepted with no flip
0x14     CORRECTED        RO    0           replies accepted after flips
0x15     FAILED           RO    0           replies dropped by the corrector
0x16     OVERFLOW         RO    0           messages dropped at a full candidate list
0x17     SENT             RO    0           words taken by the downlink
0x18     RESOLVE_MAX      RO    0           longest resolve time in cycles
0x20     SIG_INDEX        RO    0           bits 7:0 window index, bit 8 valid
0x21     SIG_CENTROID0    RO    0           bits 13:0 I, bits 29:16 Q of centroid 0
0x22     SIG_CENTROID1    RO    0           centroid 1, as SIG_CENTROID0
0x23     SIG_CENTROID2    RO    0           centroid 2, as SIG_CENTROID0
0x24     SIG_CENTROID3    RO    0           centroid 3, as SIG_CENTROID0
0x25     SIG_CRC          RO    0           bits 15:0 CRC of the window's labels
=======  ===============  ====  ==========  =================================================

The counters at 0x10 to 0x17 are 16 bits wide and stop at 0xFFFF. RESOLVE_MAX
is 16 bits wide. The signature registers 0x20 to 0x25 describe the last window
whose clustering has ended (specification, section 4.4). STATUS bits 23:16
count refused writes, stop at 255 and clear on a ring reset.

Configuration registers live in the ring domain and are copied to the core by a
handshake, described below. A read returns the ring's copy at once. The
counters, RESOLVE_MAX and the signature are copied from the core to the ring
domain continuously, as one consistent image, and a read returns a copy that is
at most 12 ``ring_clk`` cycles older than the edge that samples the frame's
header. While the core is in reset the ring reads them as 0.

Writing CONTROL with bit 1 set clears the counters and RESOLVE_MAX in the core
at the edge at which the core loads the new value of bit 0. Clearing leaves the
signature alone.

The handshake sends the configuration in transfers, each of which carries all
three registers and any clear not yet sent. Its steps fall on the clock edges
given in the following table. Edge W is the ``ring_clk`` edge that samples byte
5 of the write's frame on ``ring_in_data``. The n-th edge of one clock after an
edge of the other counts only edges that come strictly later.

====  =========================================================================
Step  Edge
====  =========================================================================
1     The ring accepts the write at ``ring_clk`` edge W + 2.
2     The transfer starts at ``ring_clk`` edge S, the first edge after W + 2
      at which no other transfer is in progress. It carries the registers as
      they stand after every write accepted before S.
3     The ring raises its request at edge S + 1.
4     The core loads the values, and a clear takes effect, at the third
      ``clk`` edge after S + 1 (edge L).
5     The ring sees the acknowledge at the second ``ring_clk`` edge after L
      (edge A) and drops the request at A + 1.
6     The core drops the acknowledge at the third ``clk`` edge after A + 1
      (edge D).
7     The ring sees the acknowledge drop at the second ``ring_clk`` edge after
      D (edge Z). The transfer is in progress from S to Z, both included.
====  =========================================================================

With no transfer in progress, S is W + 3 and the core loads at the third
``clk`` edge after W + 4. A write accepted while a transfer is in progress goes
with the next transfer, which starts at Z + 1 at the earliest, and writes
accepted before one start reach the core together. The transfer that the end of
a reset starts (section 8) follows steps 2 to 7. The edges hold for ideal
clocks, as in simulation. In silicon each crossing of steps 4 to 7 can take one
edge more where edges of the two clocks lie close together.

4.3 Conflicts
-------------

Where two events meet on one register or resource, the outcome is fixed as
follows.

=================================================  ==============================================
Events in the same cycle                           Outcome
=================================================  ==============================================
counter clear and an increment of that counter     the counter is 0; the increment is lost
RESOLVE_MAX clear and a window's resolve time      RESOLVE_MAX is 0
corrector write and a pop of a full list           the write is dropped and OVERFLOW counts it
preamble with no eligible buffer                   no window opens, NO_BUFFER counts it
ring write while the core is in reset              refused as in section 4.1
ring write while the ring is in reset              the frame is not accepted
two writes to one register before it reaches       the core takes the later value; it may or may
the core                                           not see the earlier one
=================================================  ==============================================

5 Downlink
==========

A word moves at every rising edge of ``clk`` at which ``downlink_valid`` and
``downlink_ready`` are both 1. While ``downlink_valid`` is 1 and the word has
not moved, ``downlink_valid`` and ``downlink_data`` stay as they are. Words
leave in the order in which the corrector accepted them. With words waiting and
``downlink_ready`` held at 1, a word moves at least every third cycle, except
that an entry written to the candidate list can delay the next word by one
cycle. ``downlink_valid`` is 0 while the core is in reset and in the cycle after
reset ends.

The 160-bit word is laid out as follows. Message bit 0 is the first bit sent on
air, the most significant bit of the DF field.

=========  =====  ================================================================
Bits       Width  Content
=========  =====  ================================================================
159:48     112    corrected message bits 0 to 111, bit 0 at bit 159
47:40      8      window index
39:23      17     sample count of the reply's first preamble sample
22         1      reply: 0 for reply A, 1 for reply B
21:17      5      flip pattern: bit q set where the q-th lowest confidence was flipped
16:11      6      lowest confidence among the 112 bits before correction
10:0       11     amplitude: abs(I) + abs(Q) of the reply's reference
=========  =====  ================================================================

6 Stored words
==============

The block stores samples, labels and confidences in its own SRAMs. Their
formats are given here because the signature and the test plan refer to them.

======================  ==================================================================
Word                    Layout
======================  ==================================================================
sample, 32 bits         bits 9:0 I, bits 19:10 Q, bits 31:20 zero
label, 4 bits           bits 1:0 cluster (0 none, 1 reply A, 2 reply B, 3 both), bits 3:2 margin
label word, 16 bits     labels of window samples 4j to 4j+3, sample 4j in bits 3:0
confidence word, 48     eight 6-bit confidences, bit 8i in bits 6i+5:6i
decision word, 48       48 decided bits, bit 48w+i in bit i
======================  ==================================================================

7 Timing at the ports
=====================

With ``downlink_ready`` held at 1 and the candidate list empty, the word of an
accepted reply moves at a fixed cycle after the window completes. The window
completes at the edge ``C`` that accepts its 1,024th sample. The cycles are
given for the two lane counts.

=============  ===================  ===================
Reply          LANES = 4            LANES = 2
=============  ===================  ===================
reply A        C + 3,887            C + 4,367
reply B        C + 4,187            C + 4,667
=============  ===================  ===================

The sum is the resolve time of 3,082 cycles (specification, section 4.4),
demodulation (500 or 980 cycles), one corrector slot of 300 cycles for reply A
and a second for reply B, and 5 cycles through the candidate list and the
output queue.

8 Resets
========

Each reset is asserted and released through a two-flip-flop synchroniser in its
own clock domain, so that every flip-flop of a domain, the port flip-flops
included, enters and leaves reset on a clock edge. A reset must be held low for
at least 200 ns, which is 23 ``clk`` cycles and 4 ``ring_clk`` cycles, with both
clocks running. Shorter pulses have no defined effect.

A core reset (``rst_n``) alone does the following.

* Every window, label, confidence, candidate and queued word is dropped, and
  the counters, RESOLVE_MAX and the signature return to 0.
* ``downlink_valid`` is 0 from the second ``clk`` edge after ``rst_n`` falls
  until two edges after it rises. No sample is accepted in that time.
* The core's copy of the configuration returns to its reset values. When the
  ring sees the reset end it sends its whole configuration to the core again,
  so the core ends with the values that the ring shows.
* The ring keeps running. Frames pass with their normal latency, reads return
  0 for the core's counters and signature, and writes to configuration
  registers are refused (section 4.1). The ring sees the core in reset (STATUS
  bit 0) from two or three ``ring_clk`` edges after the core enters reset until
  two or three edges after it leaves it.

A ring reset (``ring_rst_n``) alone does the following.

* ``ring_out_valid`` is 0 from the second ``ring_clk`` edge after
  ``ring_rst_n`` falls until two edges after it rises. Bytes that arrive in that
  time are not passed on, and a frame that was passing is cut.
* The configuration registers return to their reset values and are sent to the
  core when the reset ends, so the core returns to the reset configuration too.
* The core keeps resolving windows and sending words with the configuration it
  had until the new one arrives.

The first sample after a core reset can be offered at the third ``clk`` edge
after ``rst_n`` rises, and the first ring byte at the third ``ring_clk`` edge
after ``ring_rst_n`` rises. After a ring reset, a read of 0x10 to 0x25 can be
offered from the eighth ``ring_clk`` edge after ``ring_rst_n`` rises. An earlier
one may read 0. No window opens on a sample accepted before the last core reset.

In ``test_mode`` both synchronisers are bypassed, so that a scan shift can never
reset the block through them.
