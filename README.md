# ORR overlapping-reply resolver

`orr` resolves overlapping 1090 MHz Mode S replies for one receive beam of a
space-based ADS-B receiver. It takes the beamformer's 8 Msps complex samples,
finds preambles, captures 128 us windows into three rotating buffers, sorts each
window's samples into four clusters with a one-cycle centroid loop, demodulates
both replies of an overlapping pair, corrects DF17 and DF18 replies by flipping
their five least confident bits, and hands every accepted message to the
downlink as a 160-bit word. It is built in IHP SG13G2 with 13 SRAMs and about
31,500 cells, and is signed off flat at two speed grades of its core clock:
115 MHz, the product's, and 130 MHz. Two revisions are delivered: the base and
a flight revision that carries a late functional change (centroid step 1/4 for
the first 32 samples of each window's first pass) in metal and via masks only.

Each revision is laid out in two outlines from one netlist: the product
outline of 2,073.60 x 1,357.02 um at 53.0% utilization, which meets the
requirements' outline of about 3:2 at 52%, and a compact derivative of
1,874.88 x 1,224.72 um at 65.0%, 18.4% less die per copy, which departs
from it by design. Pins, memories, revisions and grades are the same in both.

Release 1.7 is the current release. It repairs both outlines against the
crosstalk bound on the flow's own extraction, which is also the hand-off
SPEF's: driver sizing and hold cells at both corners between detailed
routing and finish (runs F36 and F37, flight revisions E18 and E19), so
that hold at the bound is met everywhere and every remaining 130 MHz setup
miss there is shallower than release 1.5's listed figure, which `make
signoff` now enforces. Its demodulator holds CONF_SHIFT from `demod_start`
for the whole window, as the specification (section 4.8) reads it, and
sign-off holds the static drop of each rail to the block's 1.5% share of
the chip's 3%. All eight configurations were signed off in the release run
R9, `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
`e5e0567` (both outlines side by side, 273 minutes): S41 to S48,
SIGNOFF PASS. Release 1.7 is commit `e5e0567`; the local annotated tag
`v1.7` stands on the commit that records R9, whose later changes touch
records and documents only. The figures of this README come from R9 and
from the runs that each names.

Earlier releases build from their commits: 1.6 is `e2a31d3` (local tag
`v1.6` on its record `a824f93`), 1.5 is `811bb02` (local tag
`v1.5` on its record `819b5db`), 1.4 `0892da1` (`v1.4`), 1.3 `a1d32c5`
(`v1.3` on `110da64`), 1.2 `348dd18` (`v1.2` on `4c71370`), 1.1 `2b94c21`
(`v1.1` on `e979219`) and 1.0 `3fc2db0` (`v1.0`). The layouts of 1.5 and
earlier read CONF_SHIFT in every cycle of demodulation, so a value loaded during a
window's demodulation changes that window's confidences (run record
`runs/F34_F35_conf_shift.rst`). Release 1.6's layouts miss the crosstalk
bound on the flow's extraction by more than release 1.5 listed, and fail
hold there at both corners (run B9, `runs/F36_F37_flow_bound.rst`).

![Routed base of the product outline, run F36](doc/images/orr_layout.png)

The compact base of run F37 is pictured in the floorplan document, section
11.2 (`doc/images/orr_compact_layout.png`).

## Targets and results

The table gives each target of the requirements against the figure measured
on each revision of each outline at each grade, with the sign-off of the
release run R9 that measured it. A grade's setup target is slack of at least
0 at its period, 8.70 ns or 7.69 ns; every other target is the same at both
grades, except the outline, which the compact derivative leaves by design.
Runs are listed in `runs/runs.csv` and the whole sign-offs are recorded in
`runs/signoff.csv`; short excerpts of R9's reports are in
`runs/R9_release.rst`.

| Target | Required | Product base 115 MHz (S41) | Product base 130 MHz (S42) | Product flight 115 MHz (S43) | Product flight 130 MHz (S44) | Compact base 115 MHz (S45) | Compact base 130 MHz (S46) | Compact flight 115 MHz (S47) | Compact flight 130 MHz (S48) |
|---|---|---|---|---|---|---|---|---|---|
| Core clock `clk`, setup at slow corner, OCV 5%, 0.26 ns uncertainty | slack >= 0 at 8.70 ns (115 MHz) or 7.69 ns (130 MHz) | +1.277 ns | +0.267 ns | +1.277 ns | +0.267 ns | +1.305 ns | +0.295 ns | +1.304 ns | +0.294 ns |
| Hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.080 ns | +0.080 ns | +0.080 ns | +0.080 ns | +0.082 ns | +0.082 ns | +0.082 ns | +0.082 ns |
| Hold, slow corner | slack >= 0 | +0.316 ns | +0.316 ns | +0.316 ns | +0.316 ns | +0.292 ns | +0.292 ns | +0.292 ns | +0.292 ns |
| Ring clock `ring_clk` | 50 ns | met | met | met | met | met | met | met | met |
| Scan shift, both clocks, setup | 40 ns | +18.75 ns | +18.75 ns | +18.75 ns | +18.75 ns | +18.96 ns | +18.96 ns | +18.96 ns | +18.96 ns |
| Port budgets (sample 3.9 ns, ring 20 ns, downlink 5.65 ns) | against mean arrival | pass, skew 0.162 ns | pass, skew 0.162 ns | pass, skew 0.162 ns | pass, skew 0.162 ns | pass, skew 0.085 ns | pass, skew 0.085 ns | pass, skew 0.083 ns | pass, skew 0.083 ns |
| Power on the `workload` run at the grade's period | <= 15.0 mW | 12.26 mW | 13.82 mW, upper bound | 12.27 mW | 13.84 mW, upper bound | 12.26 mW | 13.83 mW, upper bound | 12.27 mW | 13.84 mW, upper bound |
| Resolve time of a window | <= 3,200 cycles | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 | 3,082 |
| Outline | about 3:2 at 52% (compact: 65% by design, die <= 2,330,000 um2) | die 2,073.60 x 1,357.02 um, 2,813,917 um2; 53.0% | the same layout | the same | the same layout | die 1,874.88 x 1,224.72 um, 2,296,203 um2; 65.0%, departs from 52% by design | the same layout | the same | the same layout |
| Pins, pin order, layers | samples, ring west; downlink east; Metal1 to Metal5, TopMetal1 grid | as the integration notes, section 3, list them | the same layout | identical | the same layout | the product's names, order, pitch and layers on the compact edges | the same layout | identical | the same layout |
| Static IR drop, typical corner | <= 3% per rail, block share 1.5% (sign-off limit) | VDD 0.09%, VSS 0.68% | VDD 0.10%, VSS 0.77% | VDD 0.09%, VSS 0.68% | VDD 0.10%, VSS 0.77% | VDD 0.09%, VSS 0.05% | VDD 0.10%, VSS 0.05% | VDD 0.09%, VSS 0.05% | VDD 0.10%, VSS 0.05% |
| Size | about 31,000 cells | 31,541 | 31,541 | 31,541 | 31,541 | 31,361 | 31,361 | 31,361 | 31,361 |
| Spare cells | change set 1.5 times the mapped change, about 10,000 um2 | 581 spares and 145 tie cells, 10,255 um2 | the same | 145 spares used | the same | 501 spares (27 islands) and 128 tie cells, 8,970 um2 | the same | 145 spares used | the same |
| Late change | at most 150 cells added, 300 moved or resized; base frozen |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | 0 added, 0 removed, 0 moved, 0 resized; frozen passes |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | 0 added, 0 removed, 0 moved, 0 resized; frozen passes |
| Masks that the flight revision changes | metal and via only |  |  | Metal1 to Metal4, Via1 to Via3 | the same layout |  |  | Metal1 to Metal4, Via1 to Via3 | the same layout |
| Equivalence | netlist equal to its RTL | pass | pass | pass | pass | pass | pass | pass | pass |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| Chip top accepts the views | four copies, pins and port timing agree | passes | passes | passes | passes | passes | passes | passes | passes |
| Setup at the crosstalk bound, slow corner (couplings x2 on late paths, x0 on early, sign-off's extraction) | slack >= 0 at the grade's period | +1.253 ns | +0.243 ns | +1.154 ns | +0.144 ns | +1.196 ns | +0.186 ns | +1.196 ns | +0.186 ns |
| Hold at the crosstalk bound, fast / slow corner | slack >= 0 | +0.079 / +0.306 ns | +0.079 / +0.306 ns | +0.079 / +0.303 ns | +0.079 / +0.303 ns | +0.078 / +0.279 ns | +0.078 / +0.279 ns | +0.078 / +0.279 ns | +0.078 / +0.279 ns |
| Scan shift at the crosstalk bound, setup, slow corner | 40 ns | +18.51 ns | +18.51 ns | +18.51 ns | +18.51 ns | +18.94 ns | +18.94 ns | +18.94 ns | +18.94 ns |
| Setup at the crosstalk bound on the flow's extraction, slow corner (couples wires across free tracks) | slack >= 0; a listed miss at or above release 1.5's figure (-0.643 ns product, -0.263 ns compact base, -0.587 ns compact flight) | +0.783 ns (F36) | -0.227 ns, 136 endpoints (F36), listed miss | +0.634 ns (E18) | -0.376 ns, 171 endpoints (E18), listed miss | +0.752 ns (F37) | -0.258 ns, 168 endpoints (F37), listed miss | +0.752 ns (E19) | -0.258 ns, 170 endpoints (E19), listed miss |
| Hold at the crosstalk bound on the flow's extraction, fast / slow corner | slack >= 0 | +0.010 / +0.101 ns (F36) | +0.010 / +0.101 ns (F36) | +0.010 / +0.098 ns (E18) | +0.010 / +0.098 ns (E18) | +0.010 / +0.048 ns (F37) | +0.010 / +0.048 ns (F37) | +0.010 / +0.047 ns (E19) | +0.010 / +0.047 ns (E19) |
| Grid current density, worst use (fast corner, 1.32 V, 130 MHz workload) | <= 100% of the LEF's DC limit | 70.3%, Metal1 `VSS` near the east edge | 70.3% | 70.3% | 70.3% | 9.6%, Metal1 | 9.6% | 9.6% | 9.6% |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

At 130 MHz the workload runs at 7.69 ns, and the testbench still paces eight
samples in 115 cycles, so it carries 9.05 Msps against the beamformer's
8 Msps. The power figure of that grade is therefore an upper bound. The
outlines are checked by `make check-floorplan` and `make OUTLINE=compact
check-floorplan`, each at its own utilization, and frozen in each flight
revision; pins and pin order by `make check-revisions`. Sign-off's own
`utilisation_pct` reads 58.6% on the product and 83.3% on the compact
outline, because it takes the core from the rows of the DEF and no row runs
under the SRAM strips at the north and south core edges; the plan's figure,
cells and macros over the floorplan core, is the one in the table. The
crosstalk bound's figures are `make si-timing` in R9; the flow-extraction
rows are `make si-timing SI_SOURCE=flow` on the same layouts in the working
tree (runs F36 to E19), which R9 repeated; the grid current is `make
em-check` in R9.

The compact die saves 517,714 um2 per copy (18.4%) and 2,070,855 um2 over
the payload ASIC's four copies.

## Status

Closed in release 1.7 (`runs/F36_F37_flow_bound.rst`, `runs/R9_release.rst`):

- Both outlines are repaired against the crosstalk bound on the flow's
  extraction, the hand-off SPEF's, by stages between detailed routing and
  finish (floorplan document, section 11.9): driver sizing at the slow
  corner, and hold cells at the fast corner, the slow corner and the fast
  corner again, each in a session of its own. Runs F36 (product), F37
  (compact) and their flight revisions E18 and E19. Hold at the bound is met
  at both corners on all four revisions (fast +0.010 ns; slow +0.101 and
  +0.098 ns product, +0.048 and +0.047 ns compact), and every 130 MHz setup
  miss is shallower than release 1.5's listed figure (table above). The
  flight revisions were made again on the new bases with the same change
  set and add, remove, move and resize no cell. No ECO script or metal
  patch became unused.
- `make signoff` holds the bound on the flow's extraction to release 1.5's
  listed figures (`flow/si_flow_floors.tsv`; 0 for every other check) and
  fails on a figure below its floor. On release 1.6's layouts it fails 14
  of 24 checks on each outline (run B9). CI runs it on the product, with a
  copy of the results 1 ps below a floor that it must refuse
  (`make si-timing-broken-floors`).
- Release run R9 (`runs/R9_release.rst`): `make signoff
  SIGNOFF_FLAGS=--record` on a clean clone of `e5e0567` signed off all eight
  configurations (S41 to S48, SIGNOFF PASS) and passed the crosstalk bound
  on both extractions, the hand-off couplings and the grid's current
  density on all four revisions, the proofs, scan shifts, reset
  simulations, floorplan checks, mask comparisons, acceptance at both
  grades and the revision checks, in 273 minutes, 3 more than the 4.5 hours
  planned. Local annotated
  tag `v1.7`. CI passed on a clean clone of `e5e0567` with an empty HOME
  (11 passed, 0 failed, 47 minutes beside the release run).

Closed in release 1.6 (`runs/F34_F35_conf_shift.rst`, `runs/R8_release.rst`):

- The demodulator loads CONF_SHIFT into a register of its own at
  `demod_start` and shifts every magnitude of the window by it, so a value
  that the core loads during demodulation takes effect from the next window
  on. The same cause was looked for in every stage: the detector reads its
  enable and THRESHOLD at every sample, as the specification says, and no
  other stage reads a configuration value. Release 1.0's copy of the
  demodulator, against which `make rtl-equiv` proves the gated units, takes
  the same hold (`equivalence/conf_shift_hold.patch`); all three groups
  prove equal from reset.
- `make conf-shift-bench` runs the test `demod_shift` in a patched copy of
  the testbench (`tests/conf_shift/`): six windows of DF17 pairs, a new
  CONF_SHIFT loaded in each between `demod_start` and the end of
  demodulation (in the last after it, as a control), every word and counter
  compared with the model. It passes on the base RTL with four and two lanes
  and on the flight RTL (run T3). `make conf-shift-bench-broken` runs it on
  the same three RTLs without the hold and succeeds only because all three
  fail (13 errors each). CI runs both.
- Sign-off's limits hold the static drop of each rail to 1.5%, the block's
  share of the chip's 3% (integration notes, section 5). Every configuration
  meets it (table above).
- The specification and the interface document give the edge at which the
  demodulator takes CONF_SHIFT (`C + 3,083`), the edges at which each reply
  is counted and its entry written, the sample at which the detector first
  uses a new THRESHOLD, the flight revision's step, the final centroids as
  the demodulator's reference, the age of a counter copy, the downlink's
  drain rate, the ring's view of a core reset, a cut-short frame, and the
  first ring edge at which a counter read after a ring reset returns the
  core's values.
- Release run R8 (`runs/R8_release.rst`) signed off release 1.6's eight
  configurations (S33 to S40); local annotated tag `v1.6`.

Open, each with its reason:

- The bound is met on sign-off's extraction, and that extraction couples
  only wires on adjacent tracks: the kit's extraction rules that it reads
  give Metal2 to Metal5 a coupling term at the smallest spacing alone, and
  Metal1 none, so a neighbour one or two free tracks away is counted as
  ground. The flow's extractor also couples those neighbours and holds about
  twice the coupling for nearly the same total, and a two-dimensional field
  solution on the kit's stack gives those couplings as the flow's extractor
  does (run B6, on release 1.5's layouts; `make si-extraction-compare`,
  `scripts/field_solve_2d.py`). The hand-off SPEF is the flow's extraction.
  On it setup at 130 MHz misses (`make si-timing SI_SOURCE=flow`, runs F36
  to E19, `runs/F36_si_timing_flow_product.txt`,
  `runs/F37_si_timing_flow_compact.txt`): -0.227 ns on the product base (136
  endpoints: 47 centroid registers of `u_cluster`, 88 of
  `u_downlink.downlink_data` and `event_sent`), -0.376 ns on its flight
  revision (171, the worst `u_cluster.centroid_i[2][13]` behind a step
  select), and -0.258 ns on both compact revisions (168 and 170: 160
  `downlink_data` registers behind `downlink_ready`, `downlink_valid`,
  `second_valid`, `event_sent`, and 5 corrector and candidate-list bits
  within 0.04 ns). These stand as listed misses at or above release 1.5's
  figures (-0.643 ns product, -0.263 ns compact base, -0.587 ns compact
  flight), which `make signoff` holds them to; the compact base is 5 ps
  above its figure. The product's worst paths are the 26-stage centroid
  update, whose slowest stages have no larger cell; the compact outline's
  lose 0.40 ns of their 0.49 ns on the clock tree's shared upper levels,
  since a port path timed against a reference clock pin gets no
  reconvergence credit (`runs/F36_F37_flow_bound.rst`, section 6). A
  trial that spaced those levels three tracks apart (run W1) took the
  compact outline to -0.117 ns but left 18 global-routing edges over
  capacity and made the product worse (-0.267 ns, nominal 130 MHz setup
  +0.184 ns); it is not in the flow. Hold at both corners
  and setup at 115 MHz pass on all four revisions. The repair stages carry
  trial B8's sizing with a smaller aim and its hold cells at both corners;
  `runs/B8_trial.diff` and `runs/B8_trial_taps.diff` stay as the trial's
  patches, which apply to commit `2814f0b` and are not run by the build or
  CI.
- The product outline stands 83 um2 of cells under its utilization bound of
  53% (floorplan document, section 11.9), so the repair stages leave passing
  paths alone and give small hold deficits a `buf_1`.
- The bound's timing sessions read up to 43 ps from sign-off's nominal
  figures (R9: at 130 MHz the product's nominal session reads +0.288 ns
  against sign-off's +0.267 ns, the compact outline's +0.252 ns against
  +0.295 ns), so the bound's margins carry that much uncertainty.
- The reference model takes CONF_SHIFT when a window completes, not at
  `demod_start`, so the CONF_SHIFT test keeps its loads out of the 3,083
  cycles between them, and a hold that loaded too early there would pass it.
  A load lands within about one ring clock of its aim: the earliest load
  lands 5 cycles after `demod_start` (17 with two lanes), so a hold that
  loaded a few cycles late would also pass. The test runs in the simulator
  of the team's own targets only, and it is the only run of the testbench
  with two lanes.
- With words waiting and `downlink_ready` held at 1, a word moves at least
  every third cycle, except that an entry written to the candidate list can
  delay the next word by one cycle (interface document, section 5): a short
  simulation found a gap of four cycles.
- The product's worst grid current is 70.3% of the DC limit (R9), on one
  `VSS` Metal1 rail near the east core edge, east of `entry_high`, whose
  rails start 2.08 um short of the last full `VSS` stripe; its current
  leaves through the short pin stripe there, which sign-off's feed points
  do not include (integration notes, section 12.3). It passes, with less
  margin than release 1.5's 52.5% at the same place.
- The compact outline's downlink pins keep the product's order, so only bits
  127:64 face their memory (`entry_mid`). A group stacked in the pins' order
  (run F33) shorted the Metal4 supply bars of `entry_low` and `entry_high`
  where they meet, and was slower; a gap between them was not tried.
- Two of the 96 step selects of the compact flight revision stood 45.0 and
  57.1 um from their adder bits, beyond the plan's 30 um, on run E14: the
  late change's nearest-free pairing, the product's, gives the sign-bit pairs
  the selects that the other bits left. It was not measured again on E19.
- The compact outline's static drop is lower than the product's although its
  power density is higher: the product's worst point lies east of its last
  `VSS` stripe beside the downlink's output buffers, while the compact
  outline's last stripes stand nearer its east core edge. Both rest on the
  chip straps assumed in the integration notes (sections 5 and 11.3).
- The placed fallback of the late change (`make eco-placed`) was not run on
  the compact base.
- Hold margin at the fast corner is +0.080 ns on the product and
  +0.082 ns on the compact outline (S41 to S48), after the hold aim on
  flip-flop paths was lowered to keep the product's utilization at or below
  53%.
- The fanout of `downlink_ready` was not split by hand near its register
  groups; with the trunk held off hold repair it keeps margin at 130 MHz on
  both outlines.
- Spares shut in by base wires are passed over by the flight routing (6 on
  the product, 4 on the compact outline), and the islands' spares have not
  been tried.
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
- Branch coverage is 99.51% on the base RTL (409 of 411, S41, S42, S45, S46)
  and 99.52% on the flight RTL (415 of 417, S43, S44, S47, S48): the test-mode bypass of the
  reset synchronizer (`rtl/orr_reset_sync.sv`, line 23), which the scan shift
  simulation runs through, and the empty else of the confidence word's load
  while a read holds it (`rtl/orr_demod.sv`, line 592) are not reached by the
  function testbench.
- Sign-off's rtl check rests 107 to 109 of about 15,800 compare points (S41 to S48) on 20,000 random cycles rather
  than on a proof, all products of the demodulator lanes.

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

The figures below are those of `make delivery-split` at commit `e2a31d3`,
release 1.6, in the working tree; the bench at commit `2808831` printed the
same tables. The table gives the outcome of each reply.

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
| `tests/conf_shift/` | the CONF_SHIFT test: testbench patch, the patch that removes the hold for its refused case, make rules |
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
| `.ci/run` | the continuous-integration test: bench, coverage and mutants, the CONF_SHIFT test and its refused case, flow through scan stitching at 130 MHz with the floorplan check, equivalence, RTL against release 1.0, early sign-off at 130 MHz, the flight revision with its proof, the compact outline through scan stitching with its floorplan check and early sign-off, and the product at the crosstalk bound with the refused cases of the bound and the grid's current check |
| `make ci-flow` | synthesis and layout through scan stitching, with the floorplan and scan check |
| `make eqcheck` | the stitched netlist proved equal to the RTL |
| `make rtl-equiv` | the units gated in release 1.1 proved equal to their release 1.0 text |
| `make conf-shift-bench`, `make conf-shift-bench-broken` | the CONF_SHIFT test on the base RTL with four and two lanes and on the flight RTL; the same without the hold, which succeeds only if all three fail |
| `make delivery-split`, `make metal-density` | delivery of each reply in the bench's `workload` and `overlap` runs; drawn density by layer of the final GDS |
| `make gds` | the whole flow to the final DEF, netlist and GDS |
| `make handoff`, `make eco-handoff` | each revision's GDS, LEF, Liberty for three corners, SPEF, netlist, SDC of each mode and grade, and pin order |
| `make grade-timing` | slack by path class of both revisions at both grades |
| `make eco` | the flight revision: the late change wired onto the base's spare cells, routed with every other net held, to GDS |
| `make mask-diff` | the masks that differ between the base and flight GDS, layer by layer |
| `make eco-placed` | release 1.1's placed late change on this base, the fallback flight revision |
| `make eco-bench`, `make eco-eqcheck`, `make eco-scan-sim` | the late change's testbench, proof and scan shift |
| `make acceptance`, `make check-revisions` | the chip top's acceptance of both revisions at 115 and 130 MHz; the two revisions' abstracts and pin orders compared |
| `make signoff` | all of the above for both revisions of both outlines side by side, the eight sign-offs (`orr`, `orr_130`, `orr_eco`, `orr_eco_130` and the same with `orr_compact`) and the project's own checks, the crosstalk bound on both extractions and the grid's current check included (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-product`, `make signoff-compact` | the same for one outline alone |
| `make OUTLINE=compact TARGET` | any target above on the compact outline, built in `build/compact` from the product's netlist |
| `make si-timing`, `make si-victims`, `make si-windows` | both revisions at the crosstalk bound by path class beside the nominal figure, at both corners, both grades and the shift mode (`SI_SOURCE=flow`: on the flow's extraction, each check against its floor in `flow/si_flow_floors.tsv`; `make si-timing-broken-floors` must fail); the worst paths' nets and their couplings by net pair; the product's flow-extraction misses refined by switching windows |
| `make si-extraction-compare` | the base's coupling in the flow's extraction against sign-off's, the rules' coupling rows, and coupling per um of parallel run by layer and track separation (`-broken` fails on a SPEF without couplings) |
| `make si-coupling-variants` | the base at the bound at 130 MHz on the flow's extraction, with the couplings across free tracks grounded, and with each pair's coupling cut to sign-off's value |
| `make em-check`, `make handoff-couplings` | every supply wire and via against the LEF's DC current limits at the fast corner's currents; couplings kept in each hand-off SPEF |
| `make region-report` | free area, cells, overflow and crossing paths of each floorplan region at global routing |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains; reset simulation with no unknown control output |
| `make unit-cells`, `make cell-count` | synthesized cells by unit; cells from synthesis to the final layout by step |

Each check of the project's own has a `-broken` target that runs it on a bad
input and fails. `build/` holds every result and is never committed; `make`
rebuilds it from the committed files.
