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

Release 1.3 implements the layout at 130 MHz and signs off the same layout of
each revision at both grades. Function, RTL, outline, pins, memories and spare
cells are those of release 1.2. The figures of release 1.3 come from flow run
F29 and the flight revision E12, signed off as S7 and S8 (base, 115 and
130 MHz) and S9 and S10 (flight revision), all made from commit `ac62883`.
The release run R5, `make signoff` on a clean clone of commit `a1d32c5`
(115 minutes), repeated all four sign-offs with SIGNOFF PASS and the same
figures as the README's (record check 63 of 63, 63 of 63, 64 of 64 and 64 of
64 against S7 to S10), and passed the own checks, the mask comparison and the
acceptance of both revisions at both grades.
Release 1.2 is commit `348dd18` (local tag `v1.2` on `4c71370`,
which changes only its records); it still builds from there and was rebuilt
to time its layouts at 130 MHz (runs P1 to P4). Release 1.1 is commit
`2b94c21` (tag `v1.1`), release 1.0 commit `3fc2db0` (tag `v1.0`).

![Routed base of release 1.3, run F29](doc/images/orr_layout.png)

## Targets and results

The table gives each target of the requirements against the figure measured
on each revision of releases 1.2 and 1.3 at each grade, with the run that
measured it. A grade's setup target is slack of at least 0 at its period,
8.70 ns or 7.69 ns; every other target is the same at both grades. At
130 MHz the layouts of release 1.2 were only timed (P1, P2: sign-off's slack
check alone). Runs
are listed in `runs/runs.csv`; the whole sign-offs are recorded in
`runs/signoff.csv`.

| Target | Required | 1.2 base 115 MHz (S6) | 1.2 base 130 MHz (P1) | 1.2 flight 115 MHz (E7) | 1.2 flight 130 MHz (P2) | 1.3 base 115 MHz (S7) | 1.3 base 130 MHz (S8) | 1.3 flight 115 MHz (S9) | 1.3 flight 130 MHz (S10) |
|---|---|---|---|---|---|---|---|---|---|
| Core clock `clk`, setup at slow corner, OCV 5%, 0.26 ns uncertainty | slack >= 0 at 8.70 ns (115 MHz) or 7.69 ns (130 MHz) | +0.822 ns | -0.188 ns, missed | +0.810 ns | -0.200 ns, missed | +1.403 ns | +0.393 ns | +1.403 ns | +0.393 ns |
| Hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.100 ns | +0.100 ns | +0.099 ns | +0.099 ns | +0.067 ns | +0.067 ns | +0.067 ns | +0.067 ns |
| Hold, slow corner | slack >= 0 | +0.381 ns | +0.381 ns | +0.375 ns | +0.375 ns | +0.283 ns | +0.283 ns | +0.283 ns | +0.283 ns |
| Ring clock `ring_clk` | 50 ns | met | met | met | met | met | met | met | met |
| Scan shift, both clocks, setup | 40 ns | +18.65 ns | +18.65 ns | +18.65 ns | +18.65 ns | +18.80 ns | +18.80 ns | +18.80 ns | +18.80 ns |
| Port budgets (sample 3.9 ns, ring 20 ns, downlink 5.65 ns) | against mean arrival | pass, skew 0.100 ns | `downlink_ready` misses | pass, skew 0.101 ns | `downlink_ready` misses | pass, skew 0.151 ns | pass, skew 0.151 ns | pass, skew 0.152 ns | pass, skew 0.152 ns |
| Power on the `workload` run at the grade's period | <= 15.0 mW | 12.11 mW | not run | 12.13 mW | not run | 12.19 mW | 13.75 mW, upper bound | 12.21 mW | 13.77 mW, upper bound |
| Resolve time of a window | <= 3,200 cycles | 3,082 | not run | 3,082 | not run | 3,082 | 3,082 | 3,082 | 3,082 |
| Outline | about 3:2 at 52% | die 2,073.60 x 1,357.02 um; 52.8% of the floorplan core | the same layout | the same | the same layout | the same die; 52.9% | the same layout | the same | the same layout |
| Pins, pin order, layers | samples, ring west; downlink east; Metal1 to Metal5, TopMetal1 grid | identical to 1.1 | the same layout | identical | the same layout | identical to 1.2 | the same layout | identical | the same layout |
| Static IR drop | <= 3% per rail (block share 1.5%) | 0.52% | not run | 0.52% | not run | 0.57% | 0.65% | 0.57% | 0.65% |
| Size | about 31,000 cells | 31,209 | 31,209 | 31,209 | 31,209 | 31,441 | 31,441 | 31,441 | 31,441 |
| Spare cells | change set 1.5 times the mapped change, about 10,000 um2 | 581 spares and 145 tie cells, 10,255 um2 | the same | 145 spares used | the same | the same spares, fixed before placement; selects at most 29.7 um from their bits | the same layout | 145 spares used | the same layout |
| Late change | at most 150 cells added, 300 moved or resized; base frozen |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | the same layout |  |  | 0 added, 0 removed, 0 moved, 0 resized; frozen passes | the same |
| Masks that the flight revision changes | metal and via only |  |  | Metal1 to Metal4, Via1 to Via3 | the same layout |  |  | Metal1 to Metal4, Via1 to Via3 | the same layout |
| Equivalence | netlist equal to its RTL | pass | not run | pass | not run | pass | pass | pass | pass |
| DRC, LVS, antennas, router | clean | clean | not run | clean | not run | clean | clean | clean | clean |
| Chip top accepts the views | four copies, pins and port timing agree | passes (A3) | not run | passes (A3) | not run | passes (A4) | passes (A4) | passes (A4) | passes (A4) |

At 130 MHz the workload runs at 7.69 ns, and the testbench still paces eight
samples in 115 cycles, so it carries 9.05 Msps against the beamformer's
8 Msps. The power figure of that grade is therefore an upper bound. The
outline is checked by `make check-floorplan` and frozen in the flight
revision; pins and pin order by `make check-revisions`. Sign-off's own
`utilisation_pct` reads 58.5%, because it takes the core from the rows of the
DEF, and no row runs under the SRAM strips at the north and south core edges;
the plan's figure, cells and macros over the floorplan core, is the one in the
table. The masks are listed by `make mask-diff`: the flight revision's wires
run on Metal2 to Metal4 and reach the cells' Metal1 pins through Via1, whose
Metal1 enclosures, with the cuts of the removed tie-offs, are why Metal1
differs; no Metal1 wire is drawn (floorplan document, section 7).

## Status

Closed in release 1.3 (`runs/F23_E7_130_first.rst`, `runs/F24_F29_grade.rst`,
`runs/S7_S10_grade.rst`):

- Two speed grades. The function mode's constraints are one text with the
  period of `clk` set by the grade's file (`constraints/orr_func.sdc` at
  8.70 ns, `constraints/orr_func_130.sdc` at 7.69 ns). Sign-off runs four
  configurations, `orr`, `orr_130`, `orr_eco` and `orr_eco_130`, each with its
  grade's locked limits, and the grade's workload runs the bench at its
  period. Synthesis and every layout stage time `clk` at 7.69 ns.
- First figures. The layouts of release 1.2 missed 130 MHz by 0.188 ns (base)
  and 0.200 ns (flight) in sign-off's timing, on two classes only: the
  centroid update path and `downlink_ready` to the downlink's load enables.
  Clock gate enables, SRAM pins, sample inputs and downlink outputs kept more
  than the 1.01 ns that the grade takes.
- The change set is fixed on its sites after the first global placement and
  the design is placed again around it, with each step select pulling its
  adder bits (floorplan document, section 7). The selects sit a median 5.8 um
  and at most 29.7 um from their bits; counts, types, clocks and chains of
  the spares are release 1.2's, utilization 52.9%, die unchanged.
- `downlink_ready`: hold repair keeps off the port's trunk, so hold delay can
  only go on branches. F29 has one cell of hold repair in the port's cone, a buffer on the branch
  to one register, against F23's 0.35 ns cell at the port ahead of all 163
  register pins.
- Repair aims setup 0.15 ns past zero, because it estimates on nominal wire
  RC; hold is aimed 0.10 ns past zero on flip-flop paths and 0.30 ns at the
  SRAM inputs, as before. A kept sign net over the fanout limit is split at
  the floorplan. No RTL was changed.
- All four sign-offs pass (S7 to S10, SIGNOFF PASS). The flight revision adds,
  removes, moves and resizes no cell, is proved equal to the changed RTL and
  shifts through all chains; the masks that differ are metal and via only.
- Hand-off views of both revisions carry SDC of both grades and modes
  (`func`, `func_130`, `shift`); the Liberty views are the same at both
  grades. The chip top's acceptance passes for both revisions at 115 and
  130 MHz (run A4), and `make check-revisions` passes.
- The floorplan document gives the timing budgets at both grades (section 10),
  the design review the speed-grade findings S1 to S4 (section 7).
- The README's earlier statement that the late change is routed on Metal1 to
  Metal4 is corrected above; the continuous integration takes the team's tool
  commands from `tools/` (`make tool-names`).

Known limits and open items, each with its reason:

- Hold margin is smaller than in release 1.2: +0.067 ns at the fast corner
  against +0.100 ns, after the hold aim on flip-flop paths was lowered to keep
  the utilization below 53% (run F28 read 53.0% with the former aim).
- The fanout of `downlink_ready` was not split by hand near its register
  groups. With the trunk held off hold repair only one branch took a hold
  cell, and the path keeps +0.36 ns at 130 MHz, so the split was left to
  synthesis and repair.
- The flight routing's release of held nets beside a shut-in base pin ran once
  (E11, 18 nets) and was not needed on F29. Spares shut in by base wires are
  passed over (22 in three rounds on F29); the islands' spares have not been
  tried.
- The placed fallback (`make eco-placed`) was not run on this base; it stands
  only for a miss of the product's targets.

Carried from release 1.1:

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
- Two mutants survive sign-off's mutant check in S5 to S10 (28 of 30 caught):
  mutant 21 (window store) differs only for a demodulator read select of 3,
  which needs two buffers clustering at once, and mutant 18 (corrector) loads
  the same candidate entry one cycle apart. Both change an output only if
  samples arrive closer than the interface allows, which the testbench checks
  on every run; no formal proof of that was run.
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
- Sign-off's DRC did not check density rules, and the block has no metal fill
  of its own (integration notes, section 9).
- Branch coverage is 99.7%: the test-mode bypass of the reset synchronizer
  (`rtl/orr_reset_sync.sv`, line 23) is not reached by the function
  testbench; the scan shift simulation runs through it.
- Sign-off's rtl check rests 108 compare points of 15,774, all products
  of the demodulator lanes, on 20,000 random cycles rather than on a proof
  (S7 to S10; 109 in S5 and E6).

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
| `flow/` | layout flow, one script per stage, and the flight revision's edits, held routing and splice |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, reset simulation, cell counts, chip-top acceptance, mask comparison, pictures |
| `signoff/` | sign-off configurations of both revisions at both grades, shared settings, locked limits |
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
| `.ci/run` | the continuous-integration test: bench, coverage and mutants, flow through scan stitching at 130 MHz with the floorplan check, equivalence, RTL against release 1.0, early sign-off at 130 MHz, the flight revision with its proof |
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
| `make signoff` | all of the above for both revisions, the four sign-offs (`orr`, `orr_130`, `orr_eco`, `orr_eco_130`) and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains; reset simulation with no unknown control output |
| `make unit-cells`, `make cell-count` | synthesized cells by unit; cells from synthesis to the final layout by step |

Each check of the project's own has a `-broken` target that runs it on a bad
input and fails. `build/` holds every result and is never committed; `make`
rebuilds it from the committed files.
