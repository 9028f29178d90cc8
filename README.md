# ORR overlapping-reply resolver

`orr` resolves overlapping 1090 MHz Mode S replies for one receive beam of a
space-based ADS-B receiver. It takes the beamformer's 8 Msps complex samples,
finds preambles, captures 128 us windows into three rotating buffers, sorts each
window's samples into four clusters with a one-cycle centroid loop, demodulates
both replies of an overlapping pair, corrects DF17 and DF18 replies by flipping
their five least confident bits, and hands every accepted message to the
downlink as a 160-bit word. It is built in IHP SG13G2 at 115 MHz with 13 SRAMs
and about 30,500 cells, and is signed off flat. Two revisions are delivered:
the base and a late functional change (centroid step 1/4 for the first 32
samples of each window's first pass), made as an edit of the base's routed
database.

Release 1.0. The figures below come from the runs named in each row: sign-off
S3 on commit `a2a36bb` and sign-off E5 of the late change on commit
`193025a`, with the same RTL and layout scripts. The release run R2,
`make signoff` on a clean clone of commit `18eaa4d`, repeated both sign-offs
with the same figures (sign-off's record check within 2% on every figure) and
passed the own checks and the acceptance of both revisions
(`runs/R2_release.rst`).

![Routed base, run F21](doc/images/orr_layout.png)

## Targets and results

The table gives each target of the requirements against the figure measured
on each revision, with the run that measured it. Runs are listed in
`runs/runs.csv`; S3 and E5 are the whole sign-offs recorded in
`runs/signoff.csv`, the base on layout F21 and the late change on its edit E5.

| Target | Required | Base | Late change | Run |
|---|---|---|---|---|
| Core clock `clk`, setup at slow corner, OCV 5%, 0.26 ns uncertainty | 8.70 ns, slack >= 0 | +1.169 ns | +1.169 ns | S3, E5 |
| Hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.117 ns | +0.117 ns | S3, E5 |
| Hold, slow corner | slack >= 0 | +0.351 ns | +0.351 ns | S3, E5 |
| Ring clock `ring_clk` | 50 ns | met (in the setup slack above) | met | S3, E5 |
| Scan shift, both clocks | 40 ns | +18.65 ns setup, +0.117 ns hold | +18.65 ns setup, +0.117 ns hold | S3, E5 |
| Port budgets (sample 3.9 ns, ring 20 ns, downlink 5.65 ns) | against mean arrival | sdc and slack pass; port skew 0.067 ns | sdc and slack pass; port skew 0.095 ns | S3, E5 |
| Resolve time of a window | <= 3,200 cycles | 3,082 cycles | 3,082 cycles | S3, E5 bench |
| Outline | about 3:2 at 52% | die 2,073.60 x 1,357.02 um (1.528); 52.2% of the floorplan core | the same outline | F21, `make check-floorplan`; E5 frozen |
| Pins, pin order, layers | samples, ring west; downlink east; Metal1 to Metal5, TopMetal1 grid | as required | identical to the base | `make check-floorplan`, `make check-revisions` |
| Static IR drop | <= 3% per rail (block share 1.5%) | 1.02% | 1.02% | S3, E5 |
| Size | about 31,000 cells | 30,455 cells, 4 lanes (23,782 after synthesis) | 30,592 cells (137 added to the base) | S3, E5 |
| Late change | at most 150 cells added, 300 moved or resized; base frozen | | 137 added, 0 moved or resized; frozen passes | E5 |
| Equivalence | netlist equal to its RTL | sign-off equiv and rtl pass, `make eqcheck` passes | sign-off equiv passes, `make eco-eqcheck` passes | S3, E5 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | S3, E5 |
| Chip top accepts the views | four copies, pins and port timing agree | passes | passes | `make acceptance`, run A1 |

Power on the workload run is 20.09 mW for the base (S3) and 20.12 mW for the
late change (E5). Sign-off's own `utilisation_pct` reads 57.8%, because it takes the
core from the rows of the DEF, and no row runs under the SRAM strips at the
north and south core edges. The plan's figure, cells and macros over the
floorplan core, is the 52.2% above.

## Status

Closed:

- The base revision is signed off: run S3 gave SIGNOFF PASS on the changed RTL
  (detector rule of specification section 4.2, kept step nets of the update
  adders, packed write enables), and the project's own checks (scan shift
  through all nine chains, the four-state reset simulation, floorplan and scan
  targets on the final DEF) pass on the same views.
- The late change is signed off: run E5 gave SIGNOFF PASS with 30 checks
  passed, 137 cells added and none moved or resized. It is `flow/eco.tcl`,
  an explicit list of edits on the base's routed database
  (`runs/E3_eco.rst`), proved equal to the changed RTL by sign-off and by
  `make eco-eqcheck`.
- Both revisions' views (GDS, LEF, Liberty at three corners, netlist with
  scan, SPEF of each corner, standalone SDC by mode and corner, pin order) are
  built by `make handoff` and `make eco-handoff`, and the chip top's acceptance
  run (`make acceptance`) passes on both (integration notes, section 7).

Known limits and open items, each with its reason:

- Reply B is detected inside reply A for every format and phase only at 5
  times reply A's amplitude or more. At smaller ratios the share that fires
  falls (99% at 3, 75% at 2, 16% at 1, testbench run `overlap`), and a strong
  reply B inside reply A's preamble costs reply A (specification, section
  4.2). In the `workload` run 4 of 32 replies B were detected as B and 12 more
  opened windows as reply A.
- Two mutants of the base survive sign-off's mutant check: 28 of 30 are
  caught (S3, E5), and all 20 in control logic since the test `clear_timing`
  (E5; S3 ran before it and caught 19). Mutant 5 (window store) differs only for a demodulator read select of 3,
  which needs two buffers clustering at once, and mutant 18 (corrector) loads
  the same candidate entry one cycle apart. Both change an output only if
  samples arrive closer than the interface allows, which the testbench checks
  on every run; no formal proof of that was run.
- The slow and fast SPEF of the hand-off are the nominal extraction with
  capacitance scaled by 1.12 and 0.88, the rule by which sign-off times its
  corners (integration notes, section 2.2, which also says why the kit's
  minimum and maximum extraction decks are not used).
- Sign-off's DRC did not check density rules, as its own note says, and the
  block has no metal fill of its own.
- Branch coverage is 99.7%: the test-mode bypass of the reset synchronizer
  (`rtl/orr_reset_sync.sv`, line 23) is not reached by the function
  testbench; the scan shift simulation runs through it.
- Sign-off's rtl check rests 110 of 15,726 compare points, all products of the
  demodulator lanes, on 20,000 random cycles rather than on a proof.
- The RTL changed after its freeze at commit `22496f6`, each change with a
  reason from the review (findings 15 to 19 of the review document). The
  window store and the clustering engine are proved equal to their frozen text
  (`make rtl-equiv`), and the outline is unchanged.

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
delivery-split` at commit `6abfacf`, whose RTL differs only in its clock
gates, printed the same tables. The table gives the outcome of each reply.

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
| `tests/cases/` | test inputs of the directed tests, frozen module texts for the RTL-against-RTL proof |
| `eco/` | the late change's RTL and testbench patches |
| `designs/` | the late change's design description for sign-off |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout flow, one script per stage |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, reset simulation, cell counts, chip-top acceptance |
| `signoff/` | sign-off configuration and locked limits |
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
| `.ci/run` | the continuous-integration test: bench, coverage and mutants, flow through scan stitching with the floorplan check, equivalence, RTL against the freeze, early sign-off, the late change with its proof |
| `make ci-flow` | synthesis and layout through scan stitching, with the floorplan and scan check |
| `make eqcheck` | the stitched netlist proved equal to the RTL |
| `make rtl-equiv` | the window store and the clustering engine proved equal to their text at the RTL freeze |
| `make gds` | the whole flow to the final DEF, netlist and GDS |
| `make handoff`, `make eco-handoff` | each revision's GDS, LEF, Liberty for three corners, SPEF, netlist, SDC and pin order |
| `make eco` | the late change on the base's routed database, to GDS |
| `make eco-bench`, `make eco-eqcheck`, `make eco-scan-sim` | the late change's testbench, proof and scan shift |
| `make acceptance`, `make check-revisions` | the chip top's acceptance of both revisions; the two revisions' abstracts and pin orders compared |
| `make signoff` | all of the above for both revisions, both sign-offs and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains; reset simulation with no unknown control output |
| `make unit-cells`, `make cell-count` | synthesized cells by unit; cells from synthesis to the final layout by step |

Each check of the project's own has a `-broken` target that runs it on a bad
input and fails. `build/` holds every result and is never committed; `make`
rebuilds it from the committed files.
