run,date,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
F1,2026-12-22,global_route,,,,14,,,TopMetal1 pitch 100.8 um; slack and area not kept
F2,2026-12-22,global_route,,,,28,,,TopMetal1 pitch 50.4 um; slack and area not kept
F3,2026-12-22,global_route,1.218,0.000,0.100,17,,504178,pitch 75.6 um; outline of the plan for 700000 um2 of cells
F4,2026-12-22,global_route,1.349,0.000,0.098,145,,503530,compact trial outline with abutted strips; congestion east of the spine
F5,2026-12-22,cts (stopped),,,,,,,outline at RTL freeze; -distance_between_buffers 200 gave 23 tree levels and 3.3 ns latency; root 194 um from clk pin
F6,2026-12-22,cts (stopped),,,,,,,no buffer distance; latency 1.50 to 1.65 ns; root 638 um from clk pin
F7,2026-12-22,global_route,1.265,0.000,0.100,176,,,roots moved to their pins; spine 690 um from the west edge; congestion beside candidate 2
F8,2026-12-22,global_route,1.311,0.000,0.100,12,,,spine moved to x = 600 um
F9,2026-12-22,global_route,1.220,0.000,0.100,2,,,soft blockages in the spine channel mouths and east of the spine
F10,2026-12-22,global_route,1.273,0.000,0.100,1,,,soft blockage at the spine's west end too
F11,2026-12-22,global_route,1.307,0.000,0.100,1,,,spine channel 40 um
F12,2026-12-22,global_route,1.266,0.000,0.100,6,,,Metal2 capacity cut in the spine channel; taken back
F13,2026-12-22,finish,1.165,0.000,0.034,0,0,510899,spine channel 50 um; GDS; sign-off timing failed port_buffers and left 0.012 ns of hold
F14,2026-12-22,finish,1.179,0.000,0.052,0,0,511969,buffer_ports and hold margin 0.15 ns; sign-off timing passed with setup 1.180 ns and hold 0.032 ns
F15,2026-12-22,finish,1.165,0.000,0.125,0,0,531362,hold margin 0.20 ns; 19400 um2 more cells and 52.7% utilization; taken back
F16,2026-12-22,finish,1.179,0.000,0.052,0,0,511969,settings of F14 again; same figures
F17,2026-12-22,finish,1.179,0.000,0.052,0,0,511969,settings comments only; same figures as F14; sign-off timing passed with setup 1.180 ns and hold 0.032 ns
F18,2026-12-23,floorplan,,,,,,,"floorplan script tidied; same floorplan database, so no later stage ran again"
T1,2026-12-22,cts (scratch),,,,,,,leaf check asked for 400 free sinks; 6 leaves split and it passed
T2,2026-12-22,cts (scratch),,,,,,,leaf check asked for 100000 free sinks; stopped with no leaf left to split
S1,2026-12-23,sign-off,1.180,0.000,0.032,0,0,511969,whole sign-off of F17: FAIL on crossings (unlisted) and rtl (two write enables by name); drop 0.07% with every pin shape a source
S2,2026-12-23,sign-off,1.180,0.000,0.032,0,0,511969,whole sign-off with --record after crossings and pairing entries and chip strap sources: SIGNOFF PASS; drop 1.04%
E1,2026-12-23,eco (routed),0.104,0.000,0.032,0,0,,"centroid step ECO on F17: 625 cells added (target 150), 169 removed, 0 moved; equivalent to the changed RTL; frozen and slack pass"
E2,2026-12-23,sign-off,0.104,0.000,0.032,0,0,516410,"whole sign-off of the ECO with --record: SIGNOFF OPEN, 29 passed, goals open on cells_added 625 of 150"
F19,2026-12-23,finish,1.248,0.000,0.063,0,0,510017,F17 placement; SRAM clock pins moved to their leaf buffer input; fewer hold buffers; runs/F19_F20_sram_hold.rst
F20,2026-12-23,finish,1.248,0.000,0.118,0,0,512724,F19 and hold uncertainty 0.15 ns at the SRAM clock pins during repair; worst hold now on downlink_data
K0,2026-12-23,finish,1.202,0.000,0.043,0,0,516685,RTL before the kept step nets (preamble rule of specification 4.2 in); centroid slack 1.40 ns placed and 1.27 ns routed
K1,2026-12-23,finish,1.073,0.000,0.058,0,0,516320,update adders with kept difference and step nets; all 104 nets in the final DEF; centroid slack 1.35 ns placed and 1.13 ns routed; worst path downlink_ready in both
F21,2026-12-23,finish,1.178,0.000,0.120,0,0,518200,"RTL with the six-chip detector rule, kept step nets and packed write enables (commit 18be9de), flow of F20; 23,782 cells after synthesis, 30,455 placed; partial sign-off P1 passed every layout, logic and timing check"
P1,2026-12-23,sign-off (partial),1.169,0.000,0.117,0,0,518200,"sign-off of F21 without the bench groups, power, drop, DRC and LVS: 18 checks passed, rtl among them with no [[retimed]] entry"
E3,2026-12-23,eco (routed),1.041,0.000,0.105,0,0,,"step change as explicit edits of the K1 base: 96 step selects, 14 select buffers, 6 count registers, 21 count cells; 137 cells added, 0 removed, moved or resized; equal to the changed RTL (the project's proof and sign-off equiv); frozen, slack, electrical, clocks, routing, antenna pass; runs/E3_eco.rst"
E4,2026-12-23,eco (routed),1.169,0.000,0.117,0,0,,"E3 script on the base after the packed write enables of the window store: 137 cells added (one tap buffer on a full elapsed net), 0 moved or resized; equal to the changed RTL; frozen, slack, electrical, clocks, routing, antenna pass; bench 8 of 12 as on the base RTL"
S3,2026-12-23,sign-off,1.169,0.000,0.117,0,0,518200,"whole sign-off of F21 with --record: SIGNOFF PASS, 29 checks passed; drop 1.02%; no [[retimed]] entry; 23 minutes"
E5,2026-12-23,sign-off,1.169,0.000,0.117,0,0,520756,"whole sign-off of the late change (E4 script on F21) with --record: SIGNOFF PASS, 30 checks passed; 137 cells added, 0 moved or resized; frozen passes; drop 1.02%; 27 minutes"
A1,2026-12-23,acceptance,,,,,,,"make acceptance on F21 and E5: both revisions pass (pins of five views, four copies on the planned outline, Liberty port slacks within 23.0 ps of flat, netlist with SPEF within 18.2 ps); check-revisions passes"
R1,2026-12-23,release (clean clone),1.169,0.000,0.117,0,0,518200,"make signoff on a clean clone of 98ccec0: base SIGNOFF PASS with record 63 of 63 figures within 2% of S3, own checks pass; late change SIGNOFF FAIL because make signoff had not built its patched testbench (no file build/eco/tb/orr_model.sv); Makefile mended"
R2,2026-12-23,release (clean clone),1.169,0.000,0.117,0,0,518200,"make signoff on a clean clone of 18eaa4d, 47 minutes: base SIGNOFF PASS and late change SIGNOFF PASS, record 63 of 63 and 64 of 64 figures within 2% of S3 and E5; scan-sim, xcheck, check-floorplan, eco-eqcheck, eco-scan-sim, acceptance of both revisions and check-revisions pass"
F22,2026-12-23,finish,1.253,0.000,0.126,0,0,524752,"release 1.1: sixteen register clock gates in the RTL (commits 2808831, 8afec6c), layout scripts of F21 with the clock tree table (a2bf7cb); 23,498 cells after synthesis, 30,548 final; under a minute to GDS"
S4,2026-12-23,sign-off,1.253,0.000,0.126,0,0,524752,"whole sign-off of F22 with --record: power 11.75 mW; SIGNOFF FAIL only because the pending row of the base's power goal no longer failed"
G1,2026-12-23,proof,,,,,,,"gate on the demodulator's pipeline stages (167 flip-flops, runs/G1_pipeline_gate.diff): testbench passed, proof against release 1.0 gave no answer in 1,141 s of its 1,800 s budget; not taken"
S5,2026-12-23,sign-off,1.253,0.000,0.126,0,0,524752,"whole sign-off of F22 with --record after the pending row was removed: SIGNOFF PASS, 29 checks passed; power 11.75 mW, drop 0.53%; 24 minutes; runs/S5_E6_power.rst"
E6,2026-12-23,sign-off,1.245,0.000,0.126,0,0,527308,"late change made again on F22 (flow/eco.tcl of bc9beda), whole sign-off with --record: SIGNOFF PASS, 30 checks passed; 137 cells added, 0 moved or resized; power 11.77 mW; 25 minutes"
A2,2026-12-23,acceptance,,,,,,,"make acceptance on F22 and E6: both revisions pass (Liberty port slacks within 18.3 ps of flat, netlist with SPEF within 17.4 ps); check-revisions passes"
R3,2026-12-23,release (clean clone),1.253,0.000,0.126,0,0,524752,"make signoff on a clean clone of 2b94c21, 53 minutes: base and late change SIGNOFF PASS, record 63 of 63 and 64 of 64; own checks, eco-eqcheck, eco-scan-sim, acceptance of both revisions and check-revisions pass; runs/R3_release.rst"
F23,2026-12-23,finish,0.822,0.000,0.100,0,0,534321,"release 1.2: spare cells after global placement (change set of 231 among the update adders, 35 islands, 145 tie cells, 10,255 um2), spare flip-flops held after the tree, 315 rewired nets on Metal2 to Metal4; RTL of release 1.1; 31,209 cells; 51 seconds to GDS; slack figures are S6's"
F23b,2026-12-23,finish,,,,0,0,,"scratch build: global placement run again after the spares were placed; the spares moved a median 119 um from their adder bits (9.8 um in F23) and the held routing of the change failed on a base cell's output; not taken"
S6,2026-12-23,sign-off,0.822,0.000,0.100,0,0,534321,"whole sign-off of F23 with --record: SIGNOFF PASS, 29 checks passed; power 12.11 mW (spares 0.18 mW), drop 0.52%; update path +0.827 ns; 28 minutes; runs/S6_E7_spares.rst"
A3,2026-12-23,acceptance,,,,,,,"make acceptance on F23 and E7: both revisions pass (Liberty port slacks within 20.0 ps of flat, netlist with SPEF within 21.3 ps); check-revisions passes, also between the base views of F22 and F23; 3 minutes"
E7,2026-12-23,sign-off,0.810,0.000,0.099,0,0,534321,"flight revision in metal and via masks only (make eco on F23): 145 spares of the change set wired, 13 passed over in three routing rounds, 334 nets routed on Metal1 to Metal4 with every other net held; whole sign-off with --record: SIGNOFF PASS, 30 checks, frozen passes with 0 added, removed, moved or resized; power 12.13 mW; masks Metal1 to Metal4 and Via1 to Via3 differ; 28 minutes"
R4,2026-12-24,release (clean clone),0.822,0.000,0.100,0,0,534321,"make signoff on a clean clone of 348dd18 (67m4.129s): base and flight revision SIGNOFF PASS, record 63 of 63 and 64 of 64 against S6 and E7; scan-sim, xcheck, check-floorplan, eco-eqcheck, eco-scan-sim, mask-diff, acceptance of both revisions and check-revisions pass"
P1,2026-12-24,sign-off slack,-0.188,-23.950,0.100,,,534321,"release 1.2 base (F23, rebuilt from tag v1.2) timed at 7.69 ns: signoff run signoff/orr_130.toml --only slack; 232 of 9510 endpoints miss, worst downlink_ready to u_downlink.downlink_data[77]; runs/F23_E7_130_first.rst"
P2,2026-12-24,sign-off slack,-0.200,-25.270,0.099,,,534321,"release 1.2 flight revision (E7) timed at 7.69 ns: signoff run signoff/orr_eco_130.toml --only slack; 242 of 9516 endpoints miss, worst on the centroid update path"
P3,2026-12-24,class timing,-0.243,-37.552,0.104,,,534321,"flow/grade_timing.tcl on F23 at 7.69 ns: update -0.243 ns (96 endpoints fail), downlink_ready -0.235 ns (161), every other class met"
P4,2026-12-24,class timing,-0.261,-39.044,0.102,,,534321,"flow/grade_timing.tcl on E7 at 7.69 ns: update -0.261 ns (100 fail), update through the step selects +0.224 ns, downlink_ready -0.235 ns (161)"
F24,2026-12-24,finish,0.259,0.000,0.094,0,0,,"release 1.3: synthesis and every stage at 7.69 ns, spares as in F23; class timing update +0.259 ns, downlink_ready +0.323 ns; its flight routing E8 stopped on a base cell's output shut in by held wires (_38668_/X)"
F25,2026-12-24,finish,0.049,0.000,0.093,0,0,,"spares fixed on sites after the first global placement and the design placed again (flow/replace.tcl); without a pull the selects drifted a median 21.4 um (worst 83.6 um), with weight 4 5.8/56.3 um, 8 5.3/38.1 um, 16 4.7/51.4 um; weight 8 taken; update +0.049 ns scaled, +0.133 ns nominal; E9 refused a sign net buffered across changed and unchanged step bits while its dont_touch was cleared"
F26,2026-12-24,finish,0.192,0.000,0.102,0,0,,"setup repair aimed 0.15 ns past zero: update +0.192 ns, downlink_ready +0.230 ns; E10 passed over 21 shut-in spares in four rounds and failed in the last, so eight rounds are allowed; flight update +0.183 ns"
F27,2026-12-24,finish,0.192,0.000,0.102,0,0,,"hold repair kept off downlink_ready's trunk; figures equal to F26"
F28,2026-12-24,finish,0.370,0.000,0.111,0,0,540403,"kept sign net of 9 loads split at the floorplan (sign-off's fanout check failed on F27); sign-off --only electrical,slack at 7.69 ns +0.370/+0.111 ns; utilization 53.0% missed (1,442 cells of hold repair, 17,574 um2); E11 released 18 held nets beside a shut-in base pin and routed"
F29,2026-12-24,finish,0.393,0.000,0.067,0,0,536705,"hold aimed 0.10 ns past zero, 0.30 ns at the SRAM clock pins: 1,073 cells of hold repair (named holdN: 710 delay cells and 363 buffers), 14,098 um2, utilization 52.9%; selects a median 5.8 um, at most 29.7 um from their adder bits; 31,441 cells; slack figures are S8's at 7.69 ns"
E12,2026-12-24,finish,0.393,0.000,0.067,0,0,536705,"flight revision on F29: 145 spares wired, 22 shut-in spares passed over in three rounds, 335 nets routed on Metal2 to Metal4 with every other net held; slack figures are S10's"
S7,2026-12-24,sign-off,1.403,0.000,0.067,0,0,536705,"whole sign-off of F29 at 115 MHz (orr) with --record: SIGNOFF PASS, 29 checks; power 12.19 mW, drop 0.57%; runs/S7_S10_grade.rst"
S8,2026-12-24,sign-off,0.393,0.000,0.067,0,0,536705,"whole sign-off of F29 at 130 MHz (orr_130) with --record: SIGNOFF PASS, 29 checks; power 13.75 mW (upper bound, 9.05 Msps), drop 0.65%"
S9,2026-12-24,sign-off,1.403,0.000,0.067,0,0,536705,"whole sign-off of E12 at 115 MHz (orr_eco) with --record: SIGNOFF PASS, 30 checks, frozen passes with 0 added, removed, moved or resized; power 12.21 mW"
S10,2026-12-24,sign-off,0.393,0.000,0.067,0,0,536705,"whole sign-off of E12 at 130 MHz (orr_eco_130) with --record: SIGNOFF PASS, 30 checks; power 13.77 mW (upper bound); make signoff of S7 to S10 with own checks and A4 took 133 minutes"
A4,2026-12-24,acceptance,,,,,,,"make acceptance on F29 and E12 at 115 and 130 MHz: all four runs pass (views within 18.6 ps of flat); check-revisions passes; eco-eqcheck EQUIVALENT, scan-sim, eco-scan-sim, xcheck, check-floorplan and mask-diff (Metal1 to Metal4, Via1 to Via3) pass"
R5,2026-12-24,release (clean clone),0.393,0.000,0.067,0,0,536705,"make signoff on a clean clone of a1d32c5 (114m52.649s): orr, orr_130, orr_eco and orr_eco_130 SIGNOFF PASS, record 63 of 63, 63 of 63, 64 of 64 and 64 of 64 against S7 to S10 (setup +1.403/+0.393 ns, hold +0.067 ns, power 12.19/13.75/12.21/13.77 mW as recorded); scan-sim, xcheck, check-floorplan, eco-eqcheck, eco-scan-sim, mask-diff, acceptance of both revisions at 115 and 130 MHz and check-revisions pass"
P5,2026-12-24,comparison,,,,,,,"release 1.4: make gds eco on 70cda46 (outline as a flow setting) and on v1.3, each from empty: synthesized and final netlists, final DEF, SPEF equal byte for byte and GDS equal on all 35 layers (scripts/mask_diff.py), base and flight; the clean clone of R6 (bfea907) gave the same base files; runs/P5_product_unchanged.rst"
F30,2026-12-24,finish,0.216,0.000,0.050,13,0,535482,"compact outline, the plan's arrangement, sized for release 1.3's 536,705 um2: 64.9%; 9 of 13 edges over capacity above the candidate group at entry_high's north-west corner; every class met at 7.69 ns (flow's class timing); runs/F30_F33_compact.rst"
F31,2026-12-24,finish,0.342,0.000,0.068,8,0,532797,"compact outline fixed from F30's cells: die 1,874.88 x 1,224.72 um, 64.8%; 5 of 8 edges over capacity and the worst path at global routing (downlink_ready +0.327 ns) in the 82.9 um east passage"
E13,2026-12-24,finish,0.336,0.000,0.068,0,0,532797,"compact flight revision on F31: 15 shut-in spares passed over in two rounds, 315 nets routed on Metal2 to Metal4 with every other net held; update path 0.336 ns against the base's 0.342 ns (flow's timing)"
S11,2026-12-24,sign-off,0.322,0.000,0.077,0,0,532797,"whole sign-off of F31 at 130 MHz (orr_compact_130) with --record: SIGNOFF PASS, 29 checks; power 13.45 mW (upper bound, 9.05 Msps), drop 0.10%; rows later replaced by R6's"
S12,2026-12-24,sign-off,0.321,0.000,0.077,0,0,532797,"whole sign-off of E13 at 130 MHz (orr_compact_eco_130) with --record: SIGNOFF PASS, 30 checks, frozen with 0 added, removed, moved or resized; power 13.47 mW; rows later replaced by R6's"
F32,2026-12-24,finish,0.352,0.000,0.087,3,0,533804,"compact corrector room 270 um, east passage 112.7 um: 3 edges over capacity after repair (1 in the passage), +0.469 ns at global routing; 64.9%; the release 1.4 compact base"
F33,2026-12-24,finish,0.294,0.000,0.083,0,5,536729,"trial: candidate group stacked in the pin groups' order; 5 Metal4 shorts where entry_low and entry_high meet, downlink_ready +0.294 and SRAM outputs +0.352 ns at 7.69 ns; not taken"
E14,2026-12-24,finish,0.342,0.000,0.087,0,0,533804,"compact flight revision on F32 (release run R6, equal in the working tree): 145 spares used, 16 shut-in spares passed over in two rounds, 328 nets touched; update path +0.393 ns against the base's +0.417 ns at 7.69 ns (flow's class timing); masks Metal2 to Metal4, Via1 to Via3"
S13,2026-12-24,sign-off,1.403,0.000,0.067,0,0,536705,"release run R6, orr on the product base (F29's layout, rebuilt): SIGNOFF PASS, 29 checks; all 61 recorded figures equal S7's"
S14,2026-12-24,sign-off,0.393,0.000,0.067,0,0,536705,"release run R6, orr_130: SIGNOFF PASS, 29 checks; all 61 recorded figures equal S8's"
S15,2026-12-24,sign-off,1.403,0.000,0.067,0,0,536705,"release run R6, orr_eco on the product flight revision (E12's layout, rebuilt): SIGNOFF PASS, 30 checks; all 62 recorded figures equal S9's"
S17,2026-12-24,sign-off,1.339,0.000,0.087,0,0,533804,"release run R6, orr_compact on F32 with --record: SIGNOFF PASS, 29 checks; power 11.91 mW, drop 0.08%, die 2,296,203 um2; worst setup downlink_ready"
S18,2026-12-24,sign-off,0.329,0.000,0.087,0,0,533804,"release run R6, orr_compact_130 on F32 with --record: SIGNOFF PASS, 29 checks; power 13.44 mW (upper bound, 9.05 Msps), drop 0.09%"
S19,2026-12-24,sign-off,1.336,0.000,0.087,0,0,533804,"release run R6, orr_compact_eco on E14 with --record: SIGNOFF PASS, 30 checks, frozen with 0 added, removed, moved or resized; power 11.93 mW"
S20,2026-12-24,sign-off,0.326,0.000,0.087,0,0,533804,"release run R6, orr_compact_eco_130 on E14 with --record: SIGNOFF PASS, 30 checks; power 13.46 mW (upper bound)"
S16,2026-12-24,sign-off,0.393,0.000,0.067,0,0,536705,"release run R6, orr_eco_130 on the product flight revision: SIGNOFF PASS, 30 checks; all 62 recorded figures equal S10's"
A5,2026-12-24,acceptance,,,,,,,"in R6: make OUTLINE=compact acceptance on F32 and E14 at 115 and 130 MHz, four compact copies on a 3,951.36 x 2,657.34 um die: all four runs pass (views within 20.1 ps of flat), check-revisions passes; compact eco-eqcheck EQUIVALENT, scan-sim, eco-scan-sim, xcheck, check-floorplan and mask-diff (Metal2 to Metal4, Via1 to Via3) pass"
R6,2026-12-24,release (clean clone),0.326,0.000,0.067,0,0,,"make signoff SIGNOFF_FLAGS=--record on a clean clone of bfea907, both outlines side by side: S13 to S20 SIGNOFF PASS (product figures equal S7 to S10 row for row), 247 minutes (14,819 s), every step passed: the compact half with A5 after 214 minutes; the product's proof, scan shift, own checks, mask comparison, acceptance at both grades and check-revisions; runs/R6_release.rst"
B0,2026-12-25,grade timing,0.369,0.000,0.068,,,,"make grade-timing on the product after the flow's corner scaling moved to capacitance alone: 130 MHz setup +0.369 (was +0.365, sign-off +0.393), fast hold +0.068 (was +0.066); flight layout unchanged"
B1,2026-12-25,crosstalk bound,-0.260,-0.260,0.065,,,,"make si-timing on release 1.4's four layouts (clone of tag v1.4), sign-off's extractions: product passes every check at the bound (130 MHz setup +0.073, fast hold +0.065, slow hold +0.264); compact 130 MHz setup -0.260 on entry_out[128] in both revisions; on the flow's extraction product -0.643 (201 endpoints), hold -0.063 (7)"
B2,2026-12-25,finish,0.043,0.000,0.080,0,0,534225,"compact base re-spun with the si_repair stage on F32's route: 69 drivers resized (421 um2), 107 nets rerouted, 0 router and antenna violations, 64.9%; at the bound on sign-off's extraction base +0.275 and flight +0.043 at 130 MHz, hold +0.080 fast, +0.282 slow; flow's extraction base -0.263 (36 endpoints); product through the stage unchanged"
E15,2026-12-25,finish,0.281,0.000,0.086,0,0,534225,"compact flight revision made again on B2: 145 spares used, 16 shut-in spares passed over in two rounds, 328 nets touched, ECO ROUTE PASS; masks Metal2 to Metal4, Via1 to Via3; eco-eqcheck EQUIVALENT, eco-scan-sim passes"
B3,2026-12-25,current density,,,,,,,"make em-check and make OUTLINE=compact em-check at the fast corner (1.32 V) on the 130 MHz workload: 17.42 / 17.44 mW product, 17.03 / 17.06 mW compact; worst use 52.5% (product Metal1 VSS at the east edge), 11.1% compact, none over; em-check-broken fails"
S21,2026-12-25,sign-off,1.338,0.000,0.087,0,0,534225,"orr_compact on B2 with --record: SIGNOFF PASS, 29 checks; power 11.91 mW, drop 0.08%"
S22,2026-12-25,sign-off,0.328,0.000,0.087,0,0,534225,"orr_compact_130 on B2 with --record: SIGNOFF PASS, 29 checks; power 13.44 mW (upper bound, 9.05 Msps), drop 0.09%"
A6,2026-12-25,acceptance,,,,,,,"make OUTLINE=compact acceptance on B2 and E15 at 115 and 130 MHz, four compact copies on a 3,951.36 x 2,657.34 um die: all four runs pass (views within 20.0 ps of flat), check-revisions passes"
S23,2026-12-25,sign-off,1.336,0.000,0.087,0,0,534225,"orr_compact_eco on E15 with --record: SIGNOFF PASS, 30 checks, frozen with 0 added, removed, moved or resized; power 11.93 mW"
S24,2026-12-25,sign-off,0.326,0.000,0.087,0,0,534225,"orr_compact_eco_130 on E15 with --record: SIGNOFF PASS, 30 checks; power 13.46 mW (upper bound)"
B5,2026-12-25,crosstalk bound,-0.439,,-0.060,,,,"make si-windows on the product base, flow's extraction, 130 MHz: couplings whose aggressor cannot switch while the victim does counted once; 20 worst setup endpoints recover 0.15 to 0.21 ns (worst -0.643 to -0.439), hold 0 to 6 ps (worst -0.060); none passes; analysis only"
B6,2026-12-25,extraction comparison,-0.104,,0.060,,,,"make si-extraction-compare on both bases (release 1.5 layouts): coupling counted once per pair 49.10 pF flow / 23.87 pF sign-off (product), 61.65 / 32.62 (compact); sign-off's rules couple Metal2-5 only at the smallest spacing and Metal1 not at all, so one free track reads 0 against 0.034 to 0.052 fF/um in the flow's; adjacent tracks agree within 4% (horizontal) and 20-24% (vertical); analysis only; -broken fails; make si-coupling-variants: product 130 MHz bound on the flow extraction -0.643 ns, far couplings grounded -0.104 ns (5 endpoints; hold +0.060), pairs cut to sign-off values +0.059 ns (hold +0.066); compact base passes both variants (+0.188, +0.205); runs/B6_extractions.rst"
B7,2026-12-25,crosstalk bound trial,-0.086,,-0.063,,0,,"trial repairs of the product base against the bound on the flow's extraction at 130 MHz, in a scratch clone, not signed off and not in the repository: the compact outline's driver sizing on the product (101 drivers) -0.643 to -0.086 ns (17 u_corrector.syndrome endpoints behind nand3_1 and o21ai_1, no larger size), hold unchanged -0.063; buffers after weak gates (100) made nominal -0.218 and the bound -0.648, dropped; runs/B7_product_flow_bound.rst"
B8,2026-12-25,crosstalk bound trial,0.021,,0.018,,0,,"trial repair of both outlines against the bound on the flow's extraction at 130 MHz, in a scratch clone, not signed off (patch runs/B8_trial.diff): sizing of buffers, inverters and simple gates at a 0.05 ns aim, buffers after gates slower than 0.6 ns, a second pass, drive 2 on the elapsed registers the late change extends, delay cells at the fast corner's bound; product base +0.021 setup / +0.018 hold, product flight -0.080 (3), compact base -0.078 (downlink_ready trunk) / +0.005, compact flight -0.361 (36) / +0.004; runs/B8_flow_bound_trial.rst"
S25,2026-12-25,sign-off,1.403,0.000,0.067,0,0,536705,"release run R7, orr on the product base: SIGNOFF PASS, 29 checks; all 61 recorded figures equal S13's"
S26,2026-12-25,sign-off,0.393,0.000,0.067,0,0,536705,"release run R7, orr_130: SIGNOFF PASS, 29 checks; all 61 recorded figures equal S14's"
S27,2026-12-25,sign-off,1.403,0.000,0.067,0,0,536705,"release run R7, orr_eco on the product flight revision: SIGNOFF PASS, 30 checks; all 62 recorded figures equal S15's"
S28,2026-12-25,sign-off,0.393,0.000,0.067,0,0,536705,"release run R7, orr_eco_130: SIGNOFF PASS, 30 checks; all 62 recorded figures equal S16's"
S29,2026-12-25,sign-off,1.338,0.000,0.087,0,0,534225,"release run R7, orr_compact on the compact base: SIGNOFF PASS, 29 checks; all 61 recorded figures equal S21's"
S30,2026-12-25,sign-off,0.328,0.000,0.087,0,0,534225,"release run R7, orr_compact_130: SIGNOFF PASS, 29 checks; all 61 recorded figures equal S22's"
S31,2026-12-25,sign-off,1.336,0.000,0.087,0,0,534225,"release run R7, orr_compact_eco on the compact flight revision: SIGNOFF PASS, 30 checks; all 62 recorded figures equal S23's"
S32,2026-12-25,sign-off,0.326,0.000,0.087,0,0,534225,"release run R7, orr_compact_eco_130: SIGNOFF PASS, 30 checks; all 62 recorded figures equal S24's"
R7,2026-12-25,release (clean clone),0.326,0.000,0.067,0,0,,"make signoff SIGNOFF_FLAGS=--record on a clean clone of 811bb02, both outlines side by side: S25 to S32 SIGNOFF PASS, runs/signoff.csv equal byte for byte (492 figures); si-timing passes on both outlines with summaries equal to B1 and B2, handoff-couplings and em-check pass with reports equal to B3; scan shift, reset simulation, floorplan checks, proofs, mask comparisons, acceptance at both grades and check-revisions pass; 286 minutes (17,188 s), 16 over 4.5 hours, beside trial runs and a CI run; runs/R7_release.rst"
T3,2026-12-25,simulation,,,,,,,"make conf-shift-bench: test demod_shift (CONF_SHIFT loaded between demod_start and S in five windows, after S in one) passes on the base RTL with four and two lanes and on the flight RTL; make conf-shift-bench-broken: all three fail without the hold, 13 errors each; runs/F34_F35_conf_shift.rst"
F34,2026-12-25,finish,0.278,0.000,0.074,1,0,539084,"product base laid out again from synthesis after the CONF_SHIFT hold (five flip-flops); unchanged flow; 0 router and antenna violations; at the bound on sign-off's extraction +0.196 ns at 130 MHz, on the flow's -0.705 ns (listed miss); runs/F34_F35_conf_shift.rst"
E16,2026-12-25,finish,0.281,0.000,0.067,0,0,539084,"product flight revision made again on F34: 145 spares used, 6 shut-in spares passed over, 328 nets touched, 0 cells added, removed, moved or resized"
F35,2026-12-25,finish,0.256,0.000,0.083,6,0,535849,"compact base laid out again from the same netlist; crosstalk stage resized 61 drivers, 104 nets routed again; 0 router and antenna violations; at the bound on sign-off's extraction +0.186 ns at 130 MHz, on the flow's -0.845 ns (listed miss)"
E17,2026-12-25,finish,0.280,0.000,0.081,0,0,535849,"compact flight revision made again on F35: 145 spares used, 4 shut-in spares passed over, 331 nets touched, 0 cells added, removed, moved or resized"
S33,2026-12-25,sign-off,1.277,0.000,0.068,0,0,539084,"release run R8, orr on the product base (F34): SIGNOFF PASS, 29 checks; static drop VDD 0.091%, VSS 0.679% against 1.5%; power 12.25 mW"
S34,2026-12-25,sign-off,0.267,0.000,0.068,0,0,539084,"release run R8, orr_130: SIGNOFF PASS, 29 checks; static drop VDD 0.103%, VSS 0.768% against 1.5%; power 13.82 mW"
S35,2026-12-25,sign-off,1.277,0.000,0.068,0,0,539084,"release run R8, orr_eco on the product flight revision (E16): SIGNOFF PASS, 30 checks; static drop VDD 0.091%, VSS 0.679% against 1.5%; power 12.27 mW"
S36,2026-12-25,sign-off,0.267,0.000,0.068,0,0,539084,"release run R8, orr_eco_130: SIGNOFF PASS, 30 checks; static drop VDD 0.103%, VSS 0.768% against 1.5%; power 13.84 mW"
S37,2026-12-25,sign-off,1.305,0.000,0.077,0,0,535849,"release run R8, orr_compact on the compact base (F35): SIGNOFF PASS, 29 checks; static drop VDD 0.090%, VSS 0.047% against 1.5%; power 12.25 mW"
S38,2026-12-25,sign-off,0.295,0.000,0.077,0,0,535849,"release run R8, orr_compact_130: SIGNOFF PASS, 29 checks; static drop VDD 0.102%, VSS 0.053% against 1.5%; power 13.82 mW"
S39,2026-12-25,sign-off,1.304,0.000,0.076,0,0,535849,"release run R8, orr_compact_eco on the compact flight revision (E17): SIGNOFF PASS, 30 checks; static drop VDD 0.090%, VSS 0.047% against 1.5%; power 12.27 mW"
S40,2026-12-25,sign-off,0.294,0.000,0.076,0,0,535849,"release run R8, orr_compact_eco_130: SIGNOFF PASS, 30 checks; static drop VDD 0.102%, VSS 0.053% against 1.5%; power 13.84 mW"
R8,2026-12-25,release (clean clone),0.267,0.000,0.068,0,0,,"make signoff SIGNOFF_FLAGS=--record on a clean clone of e2a31d3, both outlines side by side, limits with ir_drop_pct 1.5: S33 to S40 SIGNOFF PASS; runs/signoff.csv written (56 of 492 figures changed by the new layouts); si-timing passes on both outlines (lowest 130 MHz setup +0.186 ns, fast hold +0.066 ns), handoff-couplings and em-check pass (worst 70.3%, product Metal1 VSS); scan shift, reset simulation, floorplan checks, proofs, mask comparisons (7 of 35 layers, metal and via), acceptance at both grades and check-revisions pass; 258 minutes (15,490 s) beside a CI run; runs/R8_release.rst"
B9,2026-12-26,crosstalk bound check,-0.705,,-0.092,,0,,"make si-timing SI_SOURCE=flow with the floors of flow/si_flow_floors.tsv (release 1.5's listed figures) on release 1.6's layouts, in the working tree: refused, 14 of 24 checks below their floor on each outline (product F34/E16: 130 MHz setup -0.705 ns, fast hold -0.092/-0.094, slow hold -0.189/-0.197; compact F35/E17: -0.845, -0.124, -0.229); runs/B9_si_floors_product.txt, runs/B9_si_floors_compact.txt, runs/F36_F37_flow_bound.rst"
F36,2026-12-26,finish,0.278,0.000,0.089,1,0,539987,"product base with the crosstalk stages on the flow's extraction (flow/si_repair.tcl on both outlines, flow/si_hold*.tcl): 112 drivers and the 12 elapsed registers resized, 1 buffer and 28 hold cells added; 53.0% (83 um2 under 53%); at the bound on the flow's extraction 130 MHz setup -0.227 ns (136 endpoints, listed, floor -0.643), fast hold +0.010, slow hold +0.101; 0 router and antenna violations; runs/F36_F37_flow_bound.rst"
E18,2026-12-26,finish,0.311,0.000,0.083,0,0,539987,"product flight revision made again on F36: 145 spares used, 6 shut-in spares passed over, 328 nets touched, 0 cells added, removed, moved or resized; at the bound on the flow's extraction -0.376 ns (171 endpoints, listed, floor -0.643), fast hold +0.010, slow +0.098"
F37,2026-12-26,finish,0.256,0.000,0.083,6,0,536658,"compact base with the same stages: 121 drivers and the 12 elapsed registers resized, 1 buffer and 45 hold cells added; 65.0%; at the bound on the flow's extraction -0.258 ns (168 endpoints, listed, floor -0.263), fast hold +0.010, slow hold +0.048; 0 router and antenna violations"
E19,2026-12-26,finish,0.280,0.000,0.082,0,0,536658,"compact flight revision made again on F37: 145 spares used, 4 shut-in spares passed over, 331 nets touched, 0 cells added, removed, moved or resized; at the bound on the flow's extraction -0.258 ns (170 endpoints, listed, floor -0.587), fast hold +0.010, slow +0.047"
W1,2026-12-26,crosstalk bound trial,-0.267,,0.015,,0,,"trial in a scratch copy of the working tree's build, not signed off and not in the flow: the 39 clock nets with the tree's non-default rule given six times each layer's spacing on Metal2 to Metal5 before global routing, then the stages of F36/F37; at the bound on the flow's extraction at 130 MHz product base -0.267 ns (93 endpoints), flight -0.330 (112), compact -0.117 (148, 149); hold met; compact global routing 18 edges over capacity (6 before); product nominal 130 MHz setup on the flow's extraction +0.184 ns (+0.268 before); runs/F36_F37_flow_bound.rst, section 7"
S41,2026-12-26,sign-off,1.277,0.000,0.080,0,0,539987,"release run R9, orr on the product base (F36): SIGNOFF PASS, 29 checks; static drop VDD 0.091%, VSS 0.679% against 1.5%; power 12.26 mW"
S42,2026-12-26,sign-off,0.267,0.000,0.080,0,0,539987,"release run R9, orr_130: SIGNOFF PASS, 29 checks; static drop VDD 0.103%, VSS 0.768% against 1.5%; power 13.82 mW"
S43,2026-12-26,sign-off,1.277,0.000,0.080,0,0,539987,"release run R9, orr_eco on the product flight revision (E18): SIGNOFF PASS, 30 checks; static drop VDD 0.091%, VSS 0.679% against 1.5%; power 12.27 mW"
S44,2026-12-26,sign-off,0.267,0.000,0.080,0,0,539987,"release run R9, orr_eco_130: SIGNOFF PASS, 30 checks; static drop VDD 0.103%, VSS 0.768% against 1.5%; power 13.84 mW"
S45,2026-12-26,sign-off,1.305,0.000,0.082,0,0,536658,"release run R9, orr_compact on the compact base (F37): SIGNOFF PASS, 29 checks; static drop VDD 0.090%, VSS 0.047% against 1.5%; power 12.26 mW"
S46,2026-12-26,sign-off,0.295,0.000,0.082,0,0,536658,"release run R9, orr_compact_130: SIGNOFF PASS, 29 checks; static drop VDD 0.102%, VSS 0.054% against 1.5%; power 13.83 mW"
S47,2026-12-26,sign-off,1.304,0.000,0.082,0,0,536658,"release run R9, orr_compact_eco on the compact flight revision (E19): SIGNOFF PASS, 30 checks; static drop VDD 0.090%, VSS 0.047% against 1.5%; power 12.27 mW"
S48,2026-12-26,sign-off,0.294,0.000,0.082,0,0,536658,"release run R9, orr_compact_eco_130: SIGNOFF PASS, 30 checks; static drop VDD 0.102%, VSS 0.054% against 1.5%; power 13.84 mW"
R9,2026-12-26,release (clean clone),0.267,0.000,0.080,0,0,,"make signoff SIGNOFF_FLAGS=--record on a clean clone of e5e0567, both outlines side by side, limits with ir_drop_pct 1.5: S41 to S48 SIGNOFF PASS; runs/signoff.csv written (40 of 492 figures changed by the repaired layouts); si-timing passes on sign-off's extractions (lowest 130 MHz setup +0.144 ns, product flight; fast hold +0.078 ns) and on the flow's against release 1.5's floors (130 MHz setup -0.227/-0.376 product, -0.258 compact, listed; hold +0.010 fast, +0.047 slow or more); handoff-couplings and em-check pass (worst 70.3%, product Metal1 VSS); scan shift, reset simulation, floorplan checks, proofs, mask comparisons (7 of 35 layers), acceptance at both grades and check-revisions pass; final DEFs equal the working tree's; 273 minutes (16,402 s) beside a CI run and trial W1; runs/R9_release.rst"
