# ORR overlapping-reply resolver

`orr` resolves overlapping 1090 MHz Mode S replies for one receive beam of a
space-based ADS-B receiver. It takes the beamformer's 8 Msps complex samples,
finds preambles, captures 128 us windows into three rotating buffers, sorts each
window's samples into four clusters with a one-cycle centroid loop, demodulates
both replies of an overlapping pair, corrects DF17 and DF18 replies by flipping
their five least confident bits, and hands every accepted message to the
downlink as a 160-bit word. It is built in IHP SG13G2 at 115 MHz with 13 SRAMs,
about 29,600 cells, and is signed off flat.

![Routed block, run F17](doc/images/orr_layout.png)

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that measured it. Runs are listed in `runs/runs.csv`; S2 is the
whole sign-off recorded in `runs/signoff.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup at slow corner, OCV 5%, 0.26 ns uncertainty | 8.70 ns, slack >= 0 | +1.180 ns | S2 |
| Hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.032 ns (slow corner +0.256 ns) | S2 |
| Ring clock `ring_clk` | 50 ns | met (all `ring_clk` paths in the setup slack above) | S2 |
| Scan shift, both clocks | 40 ns | +18.64 ns setup, +0.032 ns hold | S2 |
| Port budgets (sample 3.9 ns, ring 20 ns, downlink 5.65 ns) | against mean arrival | sdc and slack checks pass; port skew 0.077 ns | S2 |
| Resolve time of a window | <= 3,200 cycles | 3,082 cycles | S2 bench |
| Outline | about 3:2 at 52% | die 2,073.60 x 1,357.02 um (1.528); 51.97% of the floorplan core | F17, `make check-floorplan` |
| Pin edges | samples, ring west; downlink east | as required, order as the floorplan document | `make check-floorplan` |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 unused | as required | S2 routing, `make check-floorplan` |
| Static IR drop | <= 3% per rail (block share 1.5%) | 1.04% | S2 |
| Size | about 31,000 cells, 2 to 6 lanes | 29,626 placed cells, 4 lanes (23,189 after synthesis) | S2 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | S2 |

Sign-off's own `utilisation_pct` reads 57.5%, because it takes the core from the
rows of the DEF, and no row runs under the SRAM strips at the north and south
core edges. The plan's figure, cells and macros over the floorplan core, is the
51.97% above.

## Status

The base revision is signed off: run S2 gave SIGNOFF PASS on the routed block,
and the project's own checks (scan shift through all nine chains, the
four-state reset simulation, floorplan and scan targets on the final DEF)
passed on the same views. The RTL is frozen at commit `22496f6`, and the outline
was fixed with it (specification, section 7).

Known limits that stay open are listed here, each with its reason.

- The preamble detector also fires on the bit pattern 1, 1, 1, 0, 0 inside a
  reply. Such a window is dropped by the corrector, but it can take a buffer
  or the spacing from a true reply that follows (specification, section 4.2).
- The locked sign-off limits plan 62,000 cells where the requirements say about
  31,000. The size check therefore allows up to 93,000 synthesized cells; the
  design has 23,189.
- The slow and fast SPEF of the hand-off are the nominal extraction scaled by
  12%, the same rule sign-off uses for the kit's nominal-only RC deck.
- The late change (centroid step 1/4 for the first 32 samples of each first
  pass) is a script on the base routed database, `make eco`, with its RTL and
  bench changes as patches in `eco/` and its own configuration
  `signoff/orr_eco.toml`. Its netlist is proved equal to the changed RTL, and
  pins, outline, clock tree and placement of the base are unchanged, with setup
  +0.104 ns and hold +0.032 ns (run E1). It adds 625 cells against the target
  of 150. Synthesis of the base folds the 1/16 step into one adder for each
  centroid part, so no adder input is left for a step select and all eight
  update adders are rebuilt; three attempts are recorded in `runs/E1_eco.rst`,
  and the item stands in `signoff/pending`. Its whole sign-off, run E2, gave
  SIGNOFF OPEN: 29 checks passed, DRC and LVS clean, drop within the limit,
  and only the cells_added goal open. The ECO revision is therefore not signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, file list `rtl/files.f` |
| `tb/` | reference model, testbench, clock-gate simulation model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout flow, one script per stage |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, reset simulation |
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

| Command | What it does |
|---|---|
| `.ci/run` | the continuous-integration test: bench, mutants, flow through placement, equivalence, early sign-off |
| `make ci-flow` | synthesis and layout through scan stitching, with the floorplan and scan check |
| `make eqcheck` | the stitched netlist proved equal to the RTL |
| `make gds` | the whole flow to the final DEF, netlist and GDS |
| `make handoff` | LEF, Liberty for three corners, SPEF, netlist, SDC and pin order |
| `make signoff` | all of the above, the sign-off command, and the project's own checks on the final views |
| `make scan-sim`, `make xcheck` | scan shift through all nine chains; reset simulation with no unknown control output |

`build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
