.. -----------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their cover
.. -----------------------------------------------------------------------------

========================================
ORR overlapping-reply resolver: review
========================================

1 Scope
=======

The plan was read against the customer's requirements, and concrete cases were
worked through it. Later readings took in what had been built: the
specification, the testbench, the sign-off configuration and the run records.
Each finding below holds for the plan, or the build, as it stood at that
reading. The table gives the failing case, its severity, the fix that the
specification now carries, and the testbench run (``+test=NAME``) or flow run
that covers it. Runs are described in the testbench and in runs/.

2 Findings
==========

The findings of the first reading are listed below.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
1    Buffers rotated only on a completed capture, so a window     serious   Each buffer has its own state and moves on when      ``silence``, ``workload``
     followed by silence was clustered but never demodulated                its stage ends (specification, section 4.3)
2    A preamble near the end of a window was dropped as a late    serious   Free buffers record the stream and a later           ``late_preamble``
     reply B, or opened a window on stale samples                           preamble opens the next window in a free buffer
3    The centroid loop was not observable, so a loop one sample   serious   Window signature (index, centroids, label CRC)       ``workload``
     late passed every run                                                  read and compared after every window
4    The 48-bit confidence words had no room for the decided      serious   17 words a reply, 3 of them decided bits             ``overlap``, ``df_bit``
     bits
5    DF17/18 was judged before correction, so a wrong DF bit      moderate  Patterns accepted on zero syndrome with the          ``df_bit``
     among the five lowest dropped a correctable reply                      corrected DF at 17 or 18
6    Scan shift through the reset synchronisers reset the block   serious   ``orr_reset_sync`` passes the port in test mode,     ``make scan-sim``
                                                                            with case analysis in the shift constraints
7    A reset of one domain corrupted a register transfer          serious   Held data without reset, refused writes in core      ``reset_transfer``,
                                                                            reset, image sent again after either reset           ``registers``
8    The late change could join the wrong clock leaf or chain     moderate  Leaves found by query on the clustering engine's     ECO run
                                                                            gated clock, a ``clk`` chain, counter cleared at
                                                                            each first pass
9    The macro rows left the logic about 100% local density       serious   Candidate SRAMs in the strips, spine from 720 um     flow run F17, sign-off S2
10   SRAM input hold is longest at the slow corner                serious   Hold repaired at both corners                        sign-off S2 slack
11   The block could use the whole 3% IR-drop limit               moderate  Grid sized for about half of it, strap pitch in      sign-off S2 ir, limit 1.5%
                                                                            the integration notes, sign-off limit 1.5%           in S33 to S40
===  ===========================================================  ========  ===================================================  ===========================

The same reading corrected three figures. The late change touches eight update
adders, not four, and needs about 130 of its 150 cells. The ring ports have
28.3 ns, not 29.5 ns. The centroid loop estimate is 6.9 ns, not 6.5 ns.

3 Second reading
================

A second reading of the plan found the cases below.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
12   A buffer freed after a preamble began holds stale samples    serious   A buffer is eligible only after it has stored the    ``dense``
     at the start of the window that opens in it                            40 samples of the new preamble since it became
                                                                            free (specification, section 4.3)
13   Windows that start 9 us apart queue for the one clustering   serious   A window opens only 224 samples or more after the    ``dense``, ``workload``
     engine, and the third resolves after 7,410 cycles                      last one, so the engine is free at each completion
14   An asynchronous reset assertion changes a port flip-flop's   serious   Reset asserted and released through the              ``resets``, sign-off S2
     data inside its setup window, so a corrupt word can leave              synchroniser, so every flip-flop enters reset on a   recovery and removal
                                                                            clock edge
===  ===========================================================  ========  ===================================================  ===========================

4 Third reading
===============

A third reading took in the specification, the testbench, the sign-off
configuration and the run records E1, S1 and S2 of the first signed-off base.
It found the cases below.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
15   A lone reply with data 1, 1, 1, 0, 0 fires the detector      serious   Six quiet chips over the whole gap, each below half  ``data_patterns``,
     near sample 420 and opens a window that takes the buffer               the mean pulse chip (specification, section 4.2);    ``overlap``
     and the spacing from a true reply; the testbench refused               payloads drawn with no pattern refused
     such payloads, so no run measured it
16   The base gave the late change no step operand net, so the    serious   Update adders in a module of their own, with their   ``make rtl-equiv``, flow
     change rebuilt all eight update adders (625 cells against              difference and step nets kept through synthesis      run K1, late change run E3
     150)                                                                   and layout
17   A blanket ``[[retimed]]`` entry for the window store stood   moderate  Cause found: the rtl check numbers a one-bit         sign-off ``rtl``
     in for an rtl check failure on two write enables                       unpacked array from its last element, synthesis by
                                                                            element, so elements 0 and 2 swap; the four such
                                                                            registers are packed vectors and the entry is gone
18   The equivalence proof let an untraced reference X take       moderate  The X comes from six unused defaults of ``if``       ``make eqcheck``
     either value, which can hide a real difference                         chains whose hold path never selects them; the
                                                                            proof now holds the netlist to both values
19   A mutant of the ring node that loads the configuration one   moderate  The interface document states each edge of the       ``registers``
     core cycle late survived                                               configuration transfer (section 4.2), the model      (``clear_timing``),
                                                                            predicts the landing, and a test moves words where   sign-off ``mutants``
                                                                            the counter rule fixes whether a clear takes them
===  ===========================================================  ========  ===================================================  ===========================


5 Power recovery plan
=====================

The plan of release 1.1 (power recovery by register clock gates) was read
against the requirements and the release 1.0 RTL, flow and run records. The
cases below were found before any run, and the fixes were built into release
1.1.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
P1   Capture and window store gated on the accepted sample: the   serious   Each bank gated on its own load condition (chip      every bench run,
     chip history loads one cycle later, the sums three, the                history on the magnitude stage's valid, sums on      ``make rtl-equiv``
     window rules four and the macro output registers on every              the chip stage's, rules on the sum stage's); each    (capture with window
     read, so no window would open                                          macro's output register on its own request           store)
P2   The demodulator's lanes named as the saving, though they     serious   Difference, packed words with the macros' write      ``make rtl-equiv``
     already sit behind a gate; about 700 other registers run               data, and the macro pin registers gated on their     (demodulator), sign-off
     on the free clock                                                      loads (specification, section 8)                     power of run S4
P3   The downlink head gated on its load saves nothing, and a     serious   The head stays on the free clock; the second word    ``make rtl-equiv``
     gate on a word entering it carries ``downlink_ready`` to a             is gated on an enable that leaves out                (candidate list with
     clock pin up to 1 ns early                                             ``downlink_ready``                                   downlink), sign-off S4
P4   A gate closed during reset leaves its flip-flops without a   serious   Every new gate is an ``orr_clock_gate`` whose        ``make xcheck``,
     clock edge in a gate-level run that starts in reset                    enable is a register that resets to 1                ``make scan-sim``
P5   Synthesis clock gating on the centroid registers would       serious   No synthesis clock gating; the clustering engine     tree stage (one-gate
     break the one-gate query of the tree and late-change                   keeps exactly one gate                               query), late change E6
     scripts
===  ===========================================================  ========  ===================================================  ===========================


6 Metal-only flight revision plan
=================================

The plan of release 1.2 (spare cells in the base, and the late change made in
metal and via masks only) was read against the requirements, the release 1.1
flow and its run records. The cases below were found before any run, and the
fixes were built into release 1.2.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
M1   Every spare marked dont_touch after global placement, with   serious   Only combinational spares and tie cells are held     tree stage of F23 (45
     the spare flip-flops as tree sinks: the tree builder stops             when placed; the spare flip-flops are held once      spare flip-flops held),
     on a dont_touch sink and the base never reaches routing                the tree is built, and are placed before scan        ``make scan-sim``
                                                                            stitching so the chains take them
M2   Islands every 100 um: about 169 islands and 25,000 um2,      serious   Islands on a 205 um grid (35); spares and tie        ``make check-floorplan``
     utilization about 53.3%, and the floorplan check fails                 cells 10,255 um2; utilization 52.8% on the same      (F23), sign-off S6
     above 53%                                                              outline
M3   The change set lacks the cells that the placed change        serious   The change is mapped onto the spare types first;     ``flow/eco_spares.tcl``
     uses (nor3, nor4, and4, nand3, nor2b, a21o, buf_2), so a               the change set holds 1.5 times that mapping of       (fails below 1.5 of a
     mapping onto spares of the same function stops                         each type, delay cells apart (floorplan document,    type), flight E7
                                                                            section 7)
M4   Incremental routing moves neighbouring wires and clock       serious   The change's nets are routed in a session from the   ``flow/eco_splice.py``
     trunks, so every routing mask and the clock wiring would               DEF with every other net held as special wiring      (``make
     change, and a frozen list of TopVia1 and TopMetal1 alone               and spliced into the flight DEF; frozen layers       eco-route-broken``),
     proves nothing                                                         Via4, Metal5, TopVia1, TopMetal1                     ``make mask-diff``, E7
M5   A fallback placed change of release 1.1 shares no layout     serious   The fallback is ``flow/eco.tcl`` made again on the   not needed: E7 met every
     with the release 1.2 base, and its frozen check fails on               release 1.2 base (``make eco-placed``) and signed    target
     every spare                                                            off as its own run
===  ===========================================================  ========  ===================================================  ===========================

Two cases were found while the plan was built and are not in the review above.
The base router crosses open spare outputs, and 13 of the 145 spares that the
first mapping took had no way in under the held wires; the flight script now
passes over each spare that the router names and maps again. A touched net
that the base had routed on Metal5 would change Metal5 when rerouted (15 nets
in a trial), so the nets that the change rewires are held to Metal2 to Metal4
in the base (floorplan document, section 7).

7 Speed grade plan
==================

The plan of release 1.3 (the same layouts signed off at 115 and 130 MHz) was
read against the requirements and the run records of release 1.2. The cases
below were found before any run of the release.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
S1   The flight revision's update path could miss the grade       serious   The flight revision's own update path is timed       first figures P2 and P4,
     where the base meets it, since the step select was                     beside the base's from the first run, and through    ``make grade-timing``
     estimated at 0.3 ns                                                    the step selects as a class of its own               (E12 +0.428 ns), S10
S2   A miss at the grade alone would replace the metal-only       serious   A miss at the grade is listed for that revision      not needed: S8 and S10
     flight revision by the placed fallback                                 with its best period and keeps its 115 MHz           met the grade
                                                                            sign-off; the fallback stands only for a miss of
                                                                            the product's targets
S3   The hold delay cell on ``downlink_ready`` stood at the       moderate  Hold repair keeps off the port's trunk, so hold      F27, F29 (one hold cell,
     port, ahead of the setup-critical loads, although only                 delay can only go on branches; the budget's          on the branch to
     the branches clocked after the mean need it                            minimum of 0 ns against the mean stays               ``u_downlink.event_sent``),
                                                                                                                                 S8 slack
S4   The ring ports were listed among the first misses, though    minor     The loss is stated for ``clk`` paths only, and the   S8 slack (ring ports on
     they are timed on ``ring_clk`` at 50 ns and cross through              ring ports are left out of the path classes          ``ring_clk``)
     synchronizers
===  ===========================================================  ========  ===================================================  ===========================

The reading of release 1.2 found two more cases. The README said that the
late change's nets are routed on Metal1 to Metal4, where the run record and
section 7 of the floorplan document say Metal2 to Metal4. The routes are on
Metal2 to Metal4, and they reach the cells' pins through Via1, whose Metal1
enclosures and the removed tie-offs' cuts change the Metal1 mask; the
floorplan document, section 7, and the README now say so. The continuous
integration's tool check named the team's tools in its own text; it now takes
them from the make include in ``tools/`` (``make tool-names``).

8 Compact derivative plan
=========================

The plan of release 1.4 (a second outline of the same block at 65%
utilization) was read against the requirements, the compact limits, the
floorplan document and the product's congestion and sign-off records. The
cases below were found before any run of the release.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
C1   One mid-height row of the labels and the three candidate     serious   entry_high stands on entry_low and entry_mid with    F30 to F32 region report:
     memories leaves 418 um for the west region, a channel and              a pin channel of its own, so the group is 784 um     west region 39.4% in F32
     the east passages, and the west region's cells would                   long; the west region is 450 um wide, the
     stand at about 90% density                                             corrector's room 270 um and the east passage
                                                                            113 um (floorplan document, section 11)
C2   The corrector has no place east of the confidence            serious   The corrector's room lies between the label spine    F30 to F32 at global
     memories, and its reads and the entry writes would cross               and the candidate group; its width and the east      routing: 13, 8 and 3
     the candidate group through one east gap                               passage's were judged at global routing              edges over capacity;
                                                                                                                                 F32 signed off
C3   The compact outline misses the requirements' 52%, and a      serious   The derivative departs from that one target by       ``make OUTLINE=compact
     sign-off pass could be read as meeting it                              design, and every document that gives its outline    check-floorplan`` (65%),
                                                                            says so; the product outline stays the one that      ``make check-floorplan``
                                                                            meets it; the floorplan check holds each outline     (52%); README
                                                                            to its own utilization
C4   Facing entry_high's pins to the east edge would turn it      minor     Every macro stays R0 or MX                           floorplan check of both
     R90, and its Metal4 supply bars would run beside the                                                                        outlines (orientation
     Metal5 stripes                                                                                                              of each macro); sign-off
                                                                                                                                 grid check
C5   The gains on ``downlink_ready`` and the SRAM read path       minor     Both are measured on the compact layout              floorplan document,
     were carried over from a shorter die                                                                                        section 11.8: F32 +0.352
                                                                                                                                 and +0.439 ns at 7.69 ns
===  ===========================================================  ========  ===================================================  ===========================

Two cases were found while the outline was built. The plan's stack of the
candidate group (entry_high on top) does not match the order of the downlink
pin groups, which is the product's and fixed, so bits 63:0 and 159:128 do
not face their memories. A stack in the pins' order (run F33) set entry_low
and entry_high back to back, and their supply bars, at other offsets in
macros of other widths, shorted on Metal4 where the macros meet; it was not
taken (floorplan document, section 11.3). Two of the 96 step selects stand
45.0 and 57.1 um from their adder bits, beyond the plan's 30 um, because the
late change's nearest-free mapping leaves the sign-bit pairs the selects that
the other bits did not take (floorplan document, section 11.6).

9 Crosstalk and electromigration plan
=====================================

The plan of release 1.5 (a crosstalk bound and a current-density check of the
grid, with fixes at their cause) was read against the requirements, the
flow's corner scaling and sign-off's drop analysis. The cases below were found
before any run of the release; the last column names the run or check that
now covers each.

===  ===========================================================  ========  ===================================================  ===========================
No.  Failing case                                                 Severity  Fix                                                  Covered by
===  ===========================================================  ========  ===================================================  ===========================
X1   Hold repaired at the fast corner alone leaves the slow       serious   The bound times hold at both corners on each         ``make si-timing`` (both
     corner's losses unaimed, where the SRAM inputs' hold                   revision's own endpoints; on sign-off's              corners, all modes); runs
     times are longest                                                      extraction every revision holds at both (lowest      B1 and B2
                                                                            +0.065 ns fast, +0.264 ns slow), so no hold cell
                                                                            was added
X2   The flight revision's routing keeps no non-default           serious   No spacing rule was used: the compact fix sizes      ``make si-timing`` on both
     spacing, so its wires can run beside double-spaced                     drivers in the base, which the flight revision       revisions; run B2 (compact
     victims where no hold cell can be added                                inherits; every attempt was judged on the base and   flight +0.043 ns at
                                                                            its flight revision together                         130 MHz at the bound)
X3   Spacing and cells have no room: the product at 52.88%        serious   The product's layout is unchanged (no cell); the     ``make check-floorplan``
     against its floorplan check's 53%, the compact outline                 compact fix resizes 69 cells in place, 421 um2,      and ``region-report`` of
     with three gcell edges over capacity                                   with every other cell locked, and routes only        both outlines; run B2
                                                                            their 107 nets again
X4   The flow's corner scaling moved resistance with              serious   The flow scales capacitance alone; the bound's       runs B0 and B1
     capacitance, unlike sign-off, so its fast-corner hold                  release figures come from sign-off's own corner
     read better than sign-off's                                            extractions
X5   Electromigration judged at the typical corner's currents     serious   Each revision's currents come from a power and       ``make em-check``;
     against a 125 C rule                                                   drop run at the fast corner (1.32 V) at 130 MHz in   integration notes,
                                                                            a configuration of its own (about 27% more power);   section 12.3
                                                                            the kit gives its limits at 105 C and no 125 C
                                                                            rule, which the notes say
===  ===========================================================  ========  ===================================================  ===========================

The first record found a larger case than the plan's. Sign-off's extraction
and the flow's both come from the kit's rules and give nearly the same total
capacitance, but the flow's keeps about twice as much of it as coupling, so
the plan's figures (taken on the flow's extraction) overstated the bound on
sign-off's: the product passes there, and the compact outline misses on one
endpoint. The targets are judged on sign-off's extraction, and the flow's
figures stay a listed weakness (run B1, section 3).
