# ORR overlapping-reply resolver

`orr` resolves overlapping 1090 MHz Mode S replies for one receive beam of a
space-based ADS-B receiver. It takes the beamformer's 8 Msps complex samples,
finds preambles, captures 128 us windows into three rotating buffers, sorts each
window's samples into four clusters with a one-cycle centroid loop, demodulates
both replies of an overlapping pair, corrects DF17 and DF18 replies by flipping
their five least confident bits, and hands every accepted message to the
downlink as a 160-bit word. It is built in IHP SG13G2 with 13 SRAMs and about
31,400 cells, and is signed off flat at two speed grades of its core clock:
115 MHz, the product's, and 130 MHz. Two revisions are delivered: the base and
a flight revision that carries a late functional change (centroid step 1/4 for
the first 32 samples of each window's first pass) in metal and via masks only.

Release 1.4 adds a compact derivative: the same netlist, pins, memories,
revisions and grades in a second outline of 1,874.88 x 1,224.72 um at 64.9%
utilization, 18.4% less die per copy than the product's 2,073.60 x
1,357.02 um at 52.9%. The compact outline departs by design from the
requirements' outline of about 3:2 at 52%, which the product outline meets
and keeps. The product's layouts are release 1.3's, rebuilt from this tree
and equal to them file for file and layer for layer (run P5). Release 1.4
signed off the compact layout run F32 and its flight revision E14 in the
release run R6, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit `bfea907` (both outlines side by side, 247 minutes): S17 to S20, and
the product's four sign-offs again as S13 to S16, with the figures of
release 1.3's S7 to S10.
Release 1.3 is commit `a1d32c5` (local tag `v1.3` on `110da64`, which changes
only its records) and still builds from there. Release 1.2 is commit
`348dd18` (tag `v1.2` on `4c71370`), release 1.1 commit `2b94c21` (tag
`v1.1`), release 1.0 commit `3fc2db0` (tag `v1.0`).

Release 1.5 adds two checks that a tapeout hand-off carries and sign-off
does not make: setup and hold at a crosstalk bound (every coupling counted
twice on late paths and not at all on early ones, on sign-off's own corner
extractions, `make si-timing`) and the current density of the supply grid at
the fast corner's currents (`make em-check`). Release 1.4's product layouts
passed the bound and are kept, equal to release 1.3's file for file. The
compact base missed 130 MHz setup at the bound on one endpoint and was
re-spun with 69 drivers resized in place (run B2); its flight revision was
made again from it in metal and via masks only, and the compact outline's
four sign-offs were made again (S21 to S24, SIGNOFF PASS, in the working
tree). Release 1.4 is commit `0892da1` (local tag `v1.4`) and still builds
from there, as does release 1.3 (both rebuilt from clean clones of their tags
in run B4's checks). Release 1.5 was signed off in the release run R7,
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `811bb02`
(both outlines side by side, 286 minutes): S25 to S32, all eight SIGNOFF
PASS, with every recorded figure equal to S13 to S16 and S21 to S24, and the
bound, the hand-off couplings and the grid's current density passing on all
four revisions with the figures of runs B1 to B3. Release 1.5 is commit
`811bb02`; the local annotated tag `v1.5` stands on the commit that records
R7, whose later changes add records, documents and analyses outside
`make signoff`. The figures of this README come from R7 and from the runs
that each cell names.

![Routed base of the product outline, run F29](doc/images/orr_layout.png)

The compact layout of run B2 is pictured in the floorplan document, section
11.2 (`doc/images/orr_compact_layout.png`).

## Targets and results

The table gives each target of the requirements against the figure measured
on each revision of each outline at each grade, with the sign-off that
measured it. A grade's setup target is slack of at least 0 at its period,
8.70 ns or 7.69 ns; every other target is the same at both grades, except
the outline, which the compact derivative leaves by design. Runs are listed
in `runs/runs.csv` and the whole sign-offs are recorded in
`runs/signoff.csv`.

| Target | Required | Product base 115 MHz (S7, S13, S25) | Product base 130 MHz (S8, S14, S26) | Product flight 115 MHz (S9, S15, S27) | Product flight 130 MHz (S10, S16, S28) | Compact base 115 MHz (S21, S29) | Compact base 130 MHz (S22, S30) | Compact flight 115 MHz (S23, S31) | Compact flight 130 MHz (S24, S32) |
|---|---|---|---|---|---|---|---|---|---|
| Core clock `clk`, setup at slow corner, OCV 5%, 0.26 ns uncertainty | slack >= 0 at 8.70 ns (115 MHz) or 7.69 ns (130 MHz) | +1.403 ns | +0.393 ns | +1.403 ns | +0.393 ns | +1.338 ns | +0.328 ns | +1.336 ns | +0.326 ns |
| Hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.067 ns | +0.067 ns | +0.067 ns | +0.067 ns | +0.087 ns | +0.087 ns | +0.087 ns | +0.087 ns |
| Hold, slow corner | slack >= 0 | +0.283 ns | +0.283 ns | +0.283 ns | +0.283 ns | +0.298 ns | +0.298 ns | +0.298 ns | +0.298 ns |
| Ring clock `ring_clk` | 50 ns | met | met | met | met | met | met | met | met |
| Scan shift, both clocks, setup | 40 ns | +18.80 ns | +18.80 ns | +18.80 ns | +18.80 ns | +18.69 ns | +18.69 ns | +18.69 ns | +18.69 ns |
| Port budgets (sample 3.9 ns, ring 20 ns, downlink 5.65 ns) | against mean arrival | pass, skew 0.151 ns | pass, skew 0.151 ns | pass, skew 0.152 ns | pass, skew 0.152 ns | pass, skew 0.094 ns | pass, skew 0.094 ns | pass, skew 0.092 ns | pass, skew 0.092 ns |
| Power on the `workload` run at the grade's period | <= 15.0 mW | 12.19 mW | 13.75 mW, upper bound | 12.21 mW | 13.77 mW, upper bound | 11.91 mW | 13.44 mW, upper bound | 11.93 mW | 13.46 mW, upper bound |
| Resolve time of a window | <= 3,200 cycles | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 |
| Outline | about 3:2 at 52% (compact: 65% by design, die <= 2,330,000 um2) | die 2,073.60 x 1,357.02 um, 2,813,917 um2; 52.9% | the same layout | the same | the same layout | die 1,874.88 x 1,224.72 um, 2,296,203 um2; 64.9%, departs from 52% by design | the same layout | the same | the same layout |
| Pins, pin order, layers | samples, ring west; downlink east; Metal1 to Metal5, TopMetal1 grid | identical to 1.3 | the same layout | identical | the same layout | the product's names, order, pitch and layers on the compact edges | the same layout | identical | the same layout |
| Static IR drop | <= 3% per rail (block share 1.5%) | 0.57% | 0.65% | 0.57% | 0.65% | 0.08% | 0.09% | 0.08% | 0.09% |
| Size | about 31,000 cells | 31,441 | 31,441 | 31,441 | 31,441 | 31,228 | 31,228 | 31,228 | 31,228 |
| Spare cells | change set 1.5 times the mapped change, about 10,000 um2 | 581 spares and 145 tie cells, 10,255 um2 | the same | 145 spares used | the same | 501 spares (27 islands) and 128 tie cells, 8,970 um2 | the same | 145 spares used | the same |
| Late change | at most 150 cells added, 300 moved or resized; base frozen |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | 0 added, 0 removed, 0 moved, 0 resized; frozen passes |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | 0 added, 0 removed, 0 moved, 0 resized; frozen passes |
| Masks that the flight revision changes | metal and via only |  |  | Metal1 to Metal4, Via1 to Via3 | the same layout |  |  | Metal2 to Metal4, Via1 to Via3 | the same layout |
| Equivalence | netlist equal to its RTL | pass | pass | pass | pass | pass | pass | pass | pass |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| Chip top accepts the views | four copies, pins and port timing agree | passes (A4, A5) | passes (A4, A5) | passes (A4, A5) | passes (A4, A5) | passes (A6) | passes (A6) | passes (A6) | passes (A6) |
| Setup at the crosstalk bound, slow corner (couplings x2 on late paths, x0 on early, sign-off's extraction) | slack >= 0 at the grade's period | +1.083 ns (B1) | +0.073 ns (B1) | +1.083 ns (B1) | +0.073 ns (B1) | +1.285 ns (B2) | +0.275 ns (B2) | +1.053 ns (B2) | +0.043 ns (B2) |
| Hold at the crosstalk bound, fast / slow corner | slack >= 0 | +0.065 / +0.277 ns | +0.065 / +0.277 ns | +0.065 / +0.264 ns | +0.065 / +0.264 ns | +0.080 / +0.282 ns | +0.080 / +0.282 ns | +0.080 / +0.282 ns | +0.080 / +0.282 ns |
| Scan shift at the crosstalk bound, setup, slow corner | 40 ns | +18.63 ns | +18.63 ns | +18.63 ns | +18.63 ns | +18.58 ns | +18.58 ns | +18.58 ns | +18.58 ns |
| Setup at the crosstalk bound on the flow's extraction, slow corner (couples wires across free tracks, B6) | slack >= 0 (not the measure the release was set; listed miss) | +0.367 ns (B1) | -0.643 ns, 201 endpoints (B1), miss | +0.367 ns (B1) | -0.643 ns, 235 endpoints (B1), miss | +0.747 ns (B2) | -0.263 ns, 36 endpoints (B2), miss | +0.423 ns (B2) | -0.587 ns, 84 endpoints (B2), miss |
| Hold at the crosstalk bound on the flow's extraction, fast / slow corner | slack >= 0 (listed miss) | -0.063 / +0.019 ns (B1), miss | -0.063 / +0.019 ns (B1), miss | -0.063 / +0.019 ns (B1), miss | -0.063 / +0.019 ns (B1), miss | -0.037 / +0.001 ns (B2), miss | -0.037 / +0.001 ns (B2), miss | -0.037 / +0.001 ns (B2), miss | -0.037 / +0.001 ns (B2), miss |
| Grid current density, worst use (fast corner, 1.32 V, 130 MHz workload) | <= 100% of the LEF's DC limit | 52.5%, Metal1 `VSS` at the east edge (B3) | 52.5% (B3) | 52.5% (B3) | 52.5% (B3) | 11.1%, Metal1 (B3) | 11.1% (B3) | 11.1% (B3) | 11.1% (B3) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

At 130 MHz the workload runs at 7.69 ns, and the testbench still paces eight
samples in 115 cycles, so it carries 9.05 Msps against the beamformer's
8 Msps. The power figure of that grade is therefore an upper bound. The
outlines are checked by `make check-floorplan` and `make OUTLINE=compact
check-floorplan`, each at its own utilization, and frozen in each flight
revision; pins and pin order by `make check-revisions`. Sign-off's own
`utilisation_pct` reads 58.5% on the product and 83.2% on the compact
outline, because it takes the core from the rows of the DEF and no row runs
under the SRAM strips at the north and south core edges; the plan's figure,
cells and macros over the floorplan core, is the one in the table.

The compact die saves 517,714 um2 per copy (18.4%) and 2,070,855 um2 over
the payload ASIC's four copies.

## Status

Closed in release 1.5 (`runs/B0_corner_scaling.rst` to
`runs/B8_flow_bound_trial.rst` and `runs/R7_release.rst`):

- `make si-timing` times both revisions of an outline at the crosstalk bound,
  at both corners, in the function mode at both grades and in the shift mode,
  by path class with the nominal figure beside each, on sign-off's corner
  extractions (`SI_SOURCE=flow` on the flow's own, capacitance scaled). It
  fails on a file without couplings, a loaded net without parasitics, or a
  missing table or row (`make si-timing-broken`,
  `make si-timing-broken-report`). `make si-victims` lists the worst paths'
  nets and their largest couplings by net pair.
- First record B1 on release 1.4's four layouts: the product passes every
  check at the bound; the compact outline missed 130 MHz setup on one endpoint
  (-0.260 ns), a drive-1 buffer on a 178 fF wire from `entry_high`. A stage
  between detailed routing and finish (`flow/si_repair.tcl`) resized 69 weak
  drivers on the compact base in place (421 um2, 64.9%); both compact
  revisions now meet the bound (B2), and the compact sign-offs pass again
  (S21 to S24). The product goes through the stage unchanged: its final DEF,
  netlists and SPEF equal release 1.4's and its GDS equals them on all 35
  layers, so S13 to S16 stand for it.
- No hold repair was needed: on sign-off's extraction hold at the bound is
  +0.065 ns or more at the fast corner and +0.264 ns or more at the slow one
  on every revision. No spacing rule was used, so the flight revisions have no
  extra spacing to keep.
- The flow's corner scaling scales capacitance alone, as sign-off does (B0):
  the product's 130 MHz setup reads +0.369 ns in place of +0.365 ns.
- `make em-check` holds every `VDD` and `VSS` wire and via to the technology
  LEF's DC limits at the fast corner's currents on the 130 MHz workload, each
  revision in a sign-off configuration of its own (`signoff/*_em.toml`): worst
  use 52.5% on a product Metal1 rail at the east core edge, 11.1% on the
  compact outline, none over (B3). The kit gives the limits at 105 C and no
  125 C rule, and no AC limit for signal wires. `make em-check-broken` fails.
- The hand-off SPEF keeps its couplings for the chip's own crosstalk analysis
  (`make handoff-couplings`, and its `-broken` case). Integration notes
  section 12, review rows X1 to X5 (design review section 9), specification
  section 9.
- Release run R7 (`runs/R7_release.rst`): `make signoff
  SIGNOFF_FLAGS=--record` on a clean clone of `811bb02` signed off all eight
  configurations (S25 to S32, SIGNOFF PASS), recorded `runs/signoff.csv`
  equal to this repository's byte for byte (492 figures), and passed the
  bound, the hand-off couplings and the current density on all four
  revisions with the figures of B1 to B3, the proofs, scan shifts, reset
  simulations, floorplan checks, mask comparisons, acceptance at both grades
  and the revision checks. Local annotated tag `v1.5`.
- `make signoff` runs both checks and the hand-off coupling check for both
  revisions of each outline; CI adds the product's bound and the refused cases
  of both checks, and passed on clean clones of `0f4410b` (10 passed, 0
  failed, 19 minutes) and `5be77ec` (10 passed, 0 failed, 34 minutes beside
  the release run) with an empty HOME.

Open in release 1.5, each with its reason:

- The release run took 286 minutes, 16 more than the 4.5 hours allowed for
  it (R7). The machine also carried trial layouts and a CI run during it, so
  the figure is an upper bound; the run alone was not timed again.
- The bound is met on sign-off's extraction, and that extraction couples
  only wires on adjacent tracks: the kit's extraction rules that it reads
  give Metal2 to Metal5 a coupling term at the smallest spacing alone, and
  Metal1 none, so a neighbour one or two free tracks away is counted as
  ground (run B6, `make si-extraction-compare`). The flow's extractor also
  couples those neighbours (0.034 to 0.052 fF/um across one free track,
  where sign-off's reads 0) and so holds about twice the coupling for nearly
  the same total (49.1 pF against 23.9 pF on the product base, each pair
  counted once). On it the bound misses: product -0.643 ns at 130 MHz (201
  endpoints) and hold -0.063 ns at the fast corner (7 window-store SRAM
  inputs, 5 data and 2 address); compact base -0.263 ns (36 endpoints),
  compact flight -0.587 ns (84), hold -0.037 ns (B1, B2). With the
  couplings across free tracks grounded, the product reads -0.104 ns
  (5 endpoints) and hold +0.060 ns, and with each pair cut to sign-off's
  value +0.059 and +0.066 ns (`make si-coupling-variants`, B6). The hand-off SPEF
  is the flow's extraction, so a chip analysis at this bound on it finds
  these misses. A two-dimensional field solution on the kit's stack
  (`scripts/field_solve_2d.py`, B6 section 6) gives 0.042 to 0.065 fF/um
  across one free track and matches the rules' adjacent-track coupling
  within 2%: the left-out couplings are physical, so the flow-extraction
  figures are the nearer ones, and they stand as listed misses of the
  130 MHz grade's setup (every revision) and of fast-corner hold (both
  grades, both outlines). Trials outside the release, not signed off (B7,
  B8, patch `runs/B8_trial.diff`): sizing of buffers, inverters and simple
  gates, a few buffers, a second pass, drive 2 on the `elapsed` registers
  that the late change extends, and delay cells at the fast corner's bound
  close hold on all four revisions (+0.004 ns or more) and the product
  base's setup (+0.021 ns); the product flight keeps -0.080 ns, the compact
  base -0.078 ns on `downlink_ready`'s kept trunk and the compact flight
  -0.361 ns behind a drive-1 gate on a net that the step selects read.
- The compact flight revision keeps +0.043 ns at 130 MHz at the bound, on a
  path from `u_cluster.elapsed[8]` (rewired by the late change) through an
  `o21ai_1` driving a 148 fF wire; a metal-only revision cannot resize it.
- The bound's timing sessions read within 15 ps of sign-off's nominal
  figures, not equal to them (B1, section 5).
- The bound counts every coupling at the full factor. An analysis by
  switching windows on the product's flow-extraction misses (run B5,
  `make si-windows`) counts 742 of 4,398 fF once on the 20 worst setup paths
  and recovers 0.15 to 0.21 ns each: the worst goes from -0.643 to
  -0.439 ns, and none of the 20 setup or 7 hold endpoints passes, because
  most aggressors are launched on the same edge as their victims.
- The product's worst grid current (52.5%) sits on one `VSS` rail east of
  `entry_high`, whose rails start 2.08 um short of the last full `VSS`
  stripe; sign-off's feed points do not include the short pin stripe there.

Closed in release 1.4 (`runs/F30_F33_compact.rst`,
`runs/P5_product_unchanged.rst`, `runs/R6_release.rst`):

- The outline is a setting of the flow: `flow/outline_product.tcl` and
  `flow/outline_compact.tcl` hold each outline's core size and macro
  arrangement, `flow/floorplan_product.tcl` and `flow/floorplan_compact.tcl`
  its macro rows and keep-outs. `make OUTLINE=compact` builds in
  `build/compact` from the product's netlist. The product's netlists, DEF,
  SPEF and GDS equal release 1.3's (P5, and again in R6).
- Compact floorplan: the plan's arrangement (north and south strips of three
  banks and one confidence memory, the label spine beside the clustering
  engine, the candidate group at mid-height in the east), judged at global
  routing with `make region-report`. The outline was fixed from the cell area
  of the first run, F30. The east passage then held most of the overflow and
  the worst path, and was widened from 83 to 113 um (F31 to F32: 8 to 3 gcell
  edges over capacity, +0.327 to +0.469 ns at global routing). West region
  39.4%, every macro R0 or MX, grid and pitches of the product, 27 spare
  islands on the 205 um grid, the change set of release 1.3. The floorplan
  document's section 11 derives the outline and gives macros, regions, pins,
  grid, spares, clock trees and the timing budgets at both grades.
- All four compact sign-offs pass (S17 to S20, SIGNOFF PASS). The compact
  flight revision adds, removes, moves and resizes no cell, is proved equal to
  the changed RTL, shifts through all chains, and differs from its base only
  in metal and via masks. The chip top's acceptance of four compact copies
  passes for both revisions at both grades, and `make check-revisions` passes
  on the compact pair (A5).
- `make signoff` runs both outlines side by side (`make signoff-product`,
  `make signoff-compact` one alone); CI adds the compact flow through scan
  stitching with its floorplan check and early sign-off.
- The review findings C1 to C5 have their covering runs and checks
  (review document, section 8).
- Hold cells are named: the record's 1,073 cells (14,098 um2) on F29 are every
  cell of hold repair, 710 delay cells and 363 buffers; the power split's 795
  are every delay cell outside the spares, 710 of hold repair and 85 resized
  repair buffers. The F29 record's cone of `downlink_ready` is 475 cells ahead
  of 163 register pins.

Known limits and open items of the compact derivative, each with its reason:

- The outline is 64.9% and not the requirements' 52%, by design; the product
  outline is the one that meets requirement 4.
- The downlink pins keep the product's order, so only bits 127:64 face their
  memory (entry_mid). A group stacked in the pins' order (F33) shorted the
  Metal4 supply bars of entry_low and entry_high where they meet, and was
  slower; a gap between them was not tried.
- Two of the 96 step selects stand 45.0 and 57.1 um from their adder bits,
  beyond the plan's 30 um: the late change's nearest-free pairing, which is
  the product's and was left unchanged, gives the sign-bit pairs the selects
  that the other bits left. The flight revision's update path keeps +0.393 ns
  at 130 MHz against the base's +0.417 ns (flow's class timing, E14).
- The compact outline's static drop (0.09% at 130 MHz) is lower than the
  product's (0.65%) although its power density is higher. The product's worst
  point, on VSS at the east core edge beside the downlink's output buffers,
  lies 68 um past its last VSS stripe, while the compact outline's last
  stripes stand 21 um (VSS) and 59 um (VDD) from its east core edge. Both rest
  on the chip straps assumed in the integration notes (sections 5 and 11.3).
- The placed fallback of the late change was not run on the compact base.

Carried from release 1.3 and earlier:

- Hold margin at the fast corner is +0.067 ns on the product (+0.087 ns
  on the compact outline), after the hold aim on flip-flop paths was lowered
  to keep the product's utilization below 53%.
- The fanout of `downlink_ready` was not split by hand near its register
  groups; with the trunk held off hold repair it keeps margin at 130 MHz on
  both outlines.
- Spares shut in by base wires are passed over by the flight routing, and the
  islands' spares have not been tried.
- The demodulator's pipeline stages (171 flip-flops), its control registers
  and the downlink's head stay on the free clock (specification, section 8.3).
  A gate on the pipeline stages passed the testbench, but its proof against
  release 1.0 gave no answer within its budget (run G1), so it was not taken.
- Reply B is detected inside reply A for every format and phase only at 5
  times reply A's amplitude or more. At smaller ratios the share that fires
  falls (99% at 3, 75% at 2, 16% at 1, testbench run `overlap`), and a strong
  reply B inside reply A's preamble costs reply A (specification, section
  4.2). A reply B 55 or 56 samples after reply A at about its amplitude can
  fire the detector 28 samples after reply A, which the specification does not
  describe (delivery shares below).
- Two mutants survive sign-off's mutant check (28 of 30 caught): mutant 21
  (window store) differs only for a demodulator read select of 3, which needs
  two buffers clustering at once, and mutant 18 (corrector) loads the same
  candidate entry one cycle apart. Both change an output only if samples
  arrive closer than the interface allows, which the testbench checks on every
  run; no formal proof of that was run.
- The testbench draws a reply's format and phase as two arguments of one call.
  The simulator of the team's own targets evaluates them in the other order
  than the simulator of sign-off's bench, so its `workload` run carries other
  traffic (22 of 72 replies delivered against sign-off's 17); both pass.
- The window store's proof takes its SRAMs as a model of eight words whose
  output changes only at an edge that reads them, as the kit's model does; it
  covers the gates, not the macros' depth.
- The slow and fast SPEF of the hand-off are the nominal extraction with
  capacitance scaled by 1.12 and 0.88, the rule by which sign-off times its
  corners (integration notes, section 2.2).
- Sign-off's DRC did not check density rules, and neither outline has metal
  fill of its own (integration notes, sections 9 and 11.4).
- Branch coverage is 99.51% (406 of 408 in S17): the test-mode bypass of the
  reset synchronizer (`rtl/orr_reset_sync.sv`, line 23), which the scan shift
  simulation runs through, and the empty else of the confidence word's load
  while a read holds it (`rtl/orr_demod.sv`, line 581) are not reached by the
  function testbench. Release 1.3's README gave 99.7% with the first of them
  alone; the figure above is this sign-off version's.
- Sign-off's rtl check rests 108 compare points of 15,774, all products of
  the demodulator lanes, on 20,000 random cycles rather than on a proof.

### Delivery shares of the bench runs

The testbench counts a reply as delivered only in its own role, reply A or
reply B, and sign-off recorded 17 of 72 replies delivered in the `workload`
run and 26 of 62 in the `overlap` run (S3). `make delivery-split` runs both
again with a monitor bound into the locked testbench
(`scripts/delivery_monitor.sv`) and sorts every reply by outcome
(`scripts/delivery_split.py`). The tally fails unless its counts equal the
testbench's own totals of the same run, and `make delivery-split-broken`
shows it failing on a log with one line removed. The runs are built in the
simulator of sign-off's bench, because the workload's traffic depends on the
simulator's order of evaluating arguments (tool notes in `tools/`,
section 1).

The figures below are those of the bench at commit `2808831`. `make
delivery-split` at commit `bc9beda`, whose RTL has all sixteen clock gates,
printed the same tables. The table gives the outcome of each reply.

| Outcome | `workload` reply A | `workload` reply B | `overlap` reply A | `overlap` reply B |
|---|---|---|---|---|
| Sent | 40 | 32 | 31 | 31 |
| Delivered in its own role | 14 | 3 | 12 | 14 |
| Delivered in the other role | 0 | 10 | 0 | 11 |
| FAILED, short format (DF below 16) | 9 | 3 | 3 | 0 |
| FAILED, DF17 or DF18 | 2 | 0 | 3 | 0 |
| FAILED, other long format | 0 | 0 | 0 | 0 |
| Dropped, too soon or no free buffer | 0 | 0 | 0 | 0 |
| Not detected, reply B opened the window (offset below 40) | 12 |  | 11 |  |
| Not detected, nor the other reply of its pair | 3 | 3 | 2 | 2 |
| Not detected, reply B below 5 times reply A |  | 11 |  | 4 |
| Not detected, reply B 5 times reply A or more |  | 0 |  | 0 |
| Not detected, its place taken by a fire at no reply start |  | 2 |  | 0 |
| Not detected, other | 0 | 0 | 0 | 0 |

A reply B delivered in the other role opened a window of its own, so 27 of 72
and 37 of 62 messages leave the block, and the candidate list never
overflowed. Three causes are limits of the specification: a short format is
never accepted and the corrector flips only the five least confident bits
(section 4.6), and a strong reply B at an offset below 40 stops reply A
(section 4.2). A reply B below 5 times reply A is outside the range in which
its detection is specified.

The detector also fired where no reply starts, as the table gives.

| Fires at no reply start | `workload` | `overlap` |
|---|---|---|
| Window opened | 0 | 0 |
| Taken as reply B | 2 | 1 |
| Too soon | 0 | 0 |
| No free buffer | 0 | 0 |

Both fires of the workload came 28 samples after a reply A that a reply B of
about its amplitude followed by 55 or 56 samples, so reply A's last two
preamble pulses and reply B's first two passed the detector's rule. Each fire
took the window's reply B place and was FAILED, and the true reply B was not
detected. The specification does not describe this case. The fire of the
overlap run came 27 samples after a reply B that had opened its own window,
and was not examined further.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `tb/` | reference model, testbench, clock-gate simulation model |
| `tests/cases/` | test inputs of the directed tests (locked) |
| `equivalence/` | release 1.0 texts of the gated units, proof shells and the SRAM read model for `make rtl-equiv` |
| `eco/` | the late change's RTL and testbench patches |
| `designs/` | the late change's design description for sign-off |
| `constraints/` | SDC by mode (`func` at each grade, `shift`), one function-mode text for both grades |
| `flow/` | layout flow, one script per stage, settings and macro rows of each outline, and the flight revision's edits, held routing and splice |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, reset simulation, cell counts, chip-top acceptance, mask comparison, region report, crosstalk summary, grid current density, pictures |
| `signoff/` | sign-off configurations of both revisions at both grades for each outline, the fast-corner current runs, shared settings, supply feed points by outline, locked limits |
| `doc/` | specification, ports, floorplan, integration notes, review |
| `runs/` | run table and run records |
| `tools/` | tool layer: command lines, synthesis script, equivalence job, versions |

## Tools

The project needs the `signoff` command for sign-off, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also gives their versions and the step each runs. KLayout streams the GDS and
OpenROAD draws the pictures.

## Use

The test command is `.ci/run`. The table lists the main targets.

| Command | What it does |
|---|---|
| `.ci/run` | the continuous-integration test: bench, coverage and mutants, flow through scan stitching at 130 MHz with the floorplan check, equivalence, RTL against release 1.0, early sign-off at 130 MHz, the flight revision with its proof, the compact outline through scan stitching with its floorplan check and early sign-off, and the product at the crosstalk bound with the refused cases of the bound and the grid's current check |
| `make ci-flow` | synthesis and layout through scan stitching, with the floorplan and scan check |
| `make eqcheck` | the stitched netlist proved equal to the RTL |
| `make rtl-equiv` | the units gated in release 1.1 proved equal to their release 1.0 text |
| `make delivery-split`, `make metal-density` | delivery of each reply in the bench's `workload` and `overlap` runs; drawn density by layer of the final GDS |
| `make gds` | the whole flow to the final DEF, netlist and GDS |
| `make handoff`, `make eco-handoff` | each revision's GDS, LEF, Liberty for three corners, SPEF, netlist, SDC of each mode and grade, and pin order |
| `make grade-timing` | slack by path class of both revisions at both grades |
| `make eco` | the flight revision: the late change wired onto the base's spare cells, routed with every other net held, to GDS |
| `make mask-diff` | the masks that differ between the base and flight GDS, layer by layer |
| `make eco-placed` | release 1.1's placed late change on this base, the fallback flight revision |
| `make eco-bench`, `make eco-eqcheck`, `make eco-scan-sim` | the late change's testbench, proof and scan shift |
| `make acceptance`, `make check-revisions` | the chip top's acceptance of both revisions at 115 and 130 MHz; the two revisions' abstracts and pin orders compared |
| `make signoff` | all of the above for both revisions of both outlines side by side, the eight sign-offs (`orr`, `orr_130`, `orr_eco`, `orr_eco_130` and the same with `orr_compact`) and the project's own checks, the crosstalk bound and the grid's current check included (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-product`, `make signoff-compact` | the same for one outline alone |
| `make OUTLINE=compact TARGET` | any target above on the compact outline, built in `build/compact` from the product's netlist |
| `make si-timing`, `make si-victims`, `make si-windows` | both revisions at the crosstalk bound by path class beside the nominal figure, at both corners, both grades and the shift mode; the worst paths' nets and their couplings by net pair; the product's flow-extraction misses refined by switching windows |
| `make si-extraction-compare` | the base's coupling in the flow's extraction against sign-off's, the rules' coupling rows, and coupling per um of parallel run by layer and track separation (`-broken` fails on a SPEF without couplings) |
| `make si-coupling-variants` | the base at the bound at 130 MHz on the flow's extraction, with the couplings across free tracks grounded, and with each pair's coupling cut to sign-off's value |
| `make em-check`, `make handoff-couplings` | every supply wire and via against the LEF's DC current limits at the fast corner's currents; couplings kept in each hand-off SPEF |
| `make region-report` | free area, cells, overflow and crossing paths of each floorplan region at global routing |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains; reset simulation with no unknown control output |
| `make unit-cells`, `make cell-count` | synthesized cells by unit; cells from synthesis to the final layout by step |

Each check of the project's own has a `-broken` target that runs it on a bad
input and fails. `build/` holds every result and is never committed; `make`
rebuilds it from the committed files.
