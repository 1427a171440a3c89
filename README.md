# Lukmanier-LUT

Lukmanier-LUT is the colour pipeline of a cinema camera's monitor output, between the demosaic engine and the SDI formatter. In every cycle of its 108 MHz pixel clock it takes four scene-linear FP16 RGB pixels, applies white balance, a 3x3 colour matrix and a piecewise logarithmic curve, grades the result through a 16-point 3D look-up table with trilinear interpolation, and returns four dithered 10-bit RGB pixels 23 cycles later. That is 432 Mpixel/s, UHD at 50 frames/s. A 32-bit control ring programs it. The process is IHP SG13G2. The lane (one pixel pipeline with seven SRAM macros) is hardened once and placed four times under the top.

![Top-level layout](doc/top_layout.png)

## Targets and results

The figures come from run 27, one uninterrupted `make signoff` from an empty build folder at commit 7ea3d58, which rebuilt both versions of both levels and took 283 minutes; later commits change only the report of the lane-edge check and documents ([runs/lane_edges.rst](runs/lane_edges.rst); [runs/](runs/README.rst) holds every run and its record). All four levels say SIGNOFF PASS, and every own check, planted fault, proof, flush and view passed. The lane's layout is that of release 1.0 (run 12), since its RTL and layout scripts are unchanged. The top was laid out again for the reset behaviour that the interface specification gives (section Resets, runs 24 to 26), and run 27 adds a fill cell in the one-site gap between the top's west strip and each west lane, with placement, routing and timing unchanged. Timing, IR drop, power, coverage, mutants and register clock edges come from the whole sign-off, limits and routing from the flow's own checks on the same layouts, bench figures from the sign-off bench, and flat timing from `make flat-timing` and `make flat-timing-eco`, all in run 27. The whole `.ci/run` passed on a clean clone of commit bcd9cfd with an empty HOME in 7,657 s. Misses are marked open.

Release 1.0 (commit 6f7456a, run 23, [runs/release.rst](runs/release.rst)) came before these changes. Its top answers ring writes done after a pixel reset has fallen and clears its output ports between clock edges.

The late kit update bans the delay cells and `sg13g2_buf_1` and raises the wire capacitance by 10%. It is taken by an ECO on the frozen layouts, on a kit that the build derives from the installed one ([runs/eco.rst](runs/eco.rst)). The ECO columns are timed and signed off on the derived kit.

| Target | Limit | Lane | Lane, ECO | Top | Top, ECO |
|---|---|---|---|---|---|
| Pixel clock, slow corner, 5% OCV (sign-off) | 9.259 ns | setup +1.050 ns, hold +0.031 ns | setup +0.596 ns, hold +0.031 ns | setup +1.974 ns, hold +0.030 ns | setup +1.839 ns, hold +0.032 ns |
| Flat timing of the top with the routed lanes, sign-off's extraction | 0 | | | setup +0.633 ns, hold +0.009 ns (+0.049 ns) | setup +0.476 ns, hold +0.030 ns (+0.066 ns) |
| Throughput (testbench) | 432 Mpixel/s | 432.0 Mpixel/s | same RTL | | |
| Latency (testbench) | at most 24 cycles | 23 cycles | same RTL | | |
| Table load in blanking (testbench) | 800 us | 164.1 us | same RTL | | |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 97.2% | 100%, 97.2% |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Utilization | 64% | 81.7%, open (best attempt 78.1%) | 81.7%, open | 63.4% of its placeable rows | 63.7% |
| Outline | at most 7.0 mm2 | 1276.8 x 1156.68 um | the same | 2957.84 x 2366.27 um, 6.999 mm2 | the same |
| Standard cells changed by the ECO | at most 4% | | 32, 0.078% | | 90, 1.368% |
| Hold-fixing cells | under 2% of area | 107, 0.17% | 125, 0.20% | 71, 0.38% | 83, 0.45% |
| Delay cells, sg13g2_buf_1 | few, none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Router violations, and faults the router leaves uncounted | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Register clock edges, typical corner (sign-off) | 150 ps | 70 ps | 74 ps | 65 ps | 71 ps |
| Worst clock-tree edge, slow corner (no limit set) | | 214 ps | 233 ps | 634 ps | 694 ps |
| Static IR drop (sign-off) | 2.0% lane, 1.0% top | 0.078% | 0.083% | 0.161% | 0.171% |
| Power, typical corner (sign-off) | | 7.29 mW | 7.51 mW | 35.26 mW | 36.35 mW |
| Scan chains, and hops against the clock order | at most 1,000 flip-flops, none | 6 of 601 to 605, 0 | the same, flushed | 503, 666, 666, 0 | the same, flushed |
| Connected lane pins reached by the top's metal (`make pin-contact`) | all | | | 471 of 471 | 471 of 471 |
| Kit's main deck and extra rules across the lanes' edges of the merged GDS (`make lane-edges`, own check standing in for sign-off) | 0 | | | 0 markers in 16 bands | 0 markers in 16 bands |
| Routed netlist equal to the RTL (equivalence proof) | | proved | proved | proved | proved |

The lane's utilization is its standard-cell area over its core less the macros and their halos. The top's is its routed standard-cell area, fill left out, over its placeable area, which is every row that takes cells: the east region, the west strip and the channel's rows. Its floorplan sizes the east region for 64% of that, and the cell check holds the result between 62% and 66%. The rest of the top outside the lanes, 811,570 um2 without rows, is reported beside it.

Flat timing reads each level's SPEF of the corner that it times, extracted with the technology LEF's cut resistance and sign-off's capacitance spread (1.12 at slow, 0.88 at fast). Its hold figure is the worst between registers. The worst hold across a lane boundary is given in brackets.

### Whole sign-off

| Level | Run | Result |
|---|---|---|
| lane | 27 | SIGNOFF PASS, 29 checks passed |
| lane after the ECO | 27 | SIGNOFF PASS, 30 checks passed |
| top | 27 | SIGNOFF PASS, 30 checks passed, levels passed |
| top after the ECO | 27 | SIGNOFF PASS, 31 checks passed, levels passed |

DRC and LVS are clean at every level, with the lanes as black boxes at the top. Sign-off's DRC of a top holds the top's shapes against the lanes' metal only, so the kit's rules between the top's cells and the lanes' cells are checked by `make lane-edges` and `make lane-edges-eco` instead: the kit's main deck and its extra rules on a band of 6 um either side of each of the 16 lane edges of the merged GDS ([runs/lane_edges.rst](runs/lane_edges.rst)). That item stays open in `signoff/pending` as a 'tool:' row. The deck's density rules were not run. Run 27 recorded its figures (`--record`), so the `record` check had nothing to compare; it wrote into `runs/signoff.csv` the same values that runs 25 and 26 had recorded there. It did not run with the release bars.

## What is closed and what is open

Closed: the interface specification, the bit-exact reference model, the RTL of both levels (frozen, see the design specification, section RTL freeze, with the ring node's rule after a reset and the reset changes of review cases R4-1 and R4-2 taken since), the testbench, the flow of both levels at full size from synthesis through routing to GDS, the late kit ECO of both levels on the derived kit, the equivalence proof of all four routed netlists, flat timing of both versions, the hand-off views of both versions, and the own checks for scan flush and chain order, the four-state reset check, hold-cell share, banned cells, the ECO's change count, utilization, clock skew and insertion delay, clock-tree slew, TopMetal2, electromigration and the lanes' pin contact. Each of these was seen to fail on a planted fault (`make own-checks-faults`, `make pin-contact`, `make eco-faults`, `make views`), as was the check across the lanes' edges that stands in for sign-off there (`make lane-edges-fault`).

Open. The first is a sign-off miss, listed with its figure in `signoff/pending`; the rest are known limits and work not done:

- The lane's utilization is 81.7% against the specification's 64%. Three attempts missed it: the floorplan (run 15, the largest lane that the 7.0 mm2 die allows, 81.0%), the implementation (run 16, 80.6%) and the RTL (run 13, 78.1%, the best). None of them was adopted, and the layouts of run 12 keep the RTL and settings of run 6. What limits the lane is its logic: the synthesized cells alone fill 68.4% of its core. The records are `runs/lane_floorplan.rst`, `runs/lane_area.rst` and `runs/lane_rtl_area.rst`, and the design specification gives the area by unit.
- The top's hold cells follow how far its clock tree lets the lanes' clock pins lead its registers. At a repair allowance of 0.25 (run 14) the lead grew by 0.3 ns and hold repair at the merge registers took 1,348 cells. No step holds that lead to a target.
- The SDCs set no slew limit on clock paths, so the clock-tree slew check only reports. On the extraction that sign-off takes, the clk_ring root buffer sees 634 ps at the slow corner (694 ps after the ECO), where the wire from the west clock port reaches the tree, and the worst clk_pix tree pin 475 ps (519 ps), at an antenna diode on a tree net.
- Sign-off's DRC of the tops takes the lanes as black boxes and holds the top's shapes against the lanes' metal only. It passed the top of commit d937b6a, which broke the kit's p-select spacing (pSD.b, 0.31 um) at 64 places along the west lanes' west edges, fill cells of the top 0.17 to 0.25 um from the lanes' edge cells. The top now puts a one-site fill cell between its west strip and each lane, and `make lane-edges` (the kit's main deck and extra rules across every lane edge, seen to fail on the old layout and on a planted fault) stands in for sign-off there. This is the 'tool:' row `lane_edges` in `signoff/pending`.
- The kit's density rules were not run at either level: fill is left to the chip.
- Shapes past the top's outline, found by reading its GDS and not changed: the TopMetal1 supply straps reach 0.22 um below the south edge, and the n-well and p-select of the west strip's cells 0.24 um west of the west edge. A neighbour's layout must keep its spacing to them.

## Using the repository

The test command, which CI also runs:

    make test

It runs the reference model's self-test and `signoff run --only lock,design,bench,coverage,mutants` at both levels. `make flow-ci` runs the flow at full size at both levels through detailed routing with the floorplan, cell and clock checks, `signoff run --early` and sign-off's timing, limit, macro, grid and routing checks. `make equivalence` proves both routed netlists equal to the RTL. `make scan-flush reset-check flat-timing` run the scan flush, the four-state reset check and the flat timing of the top with its lanes, and `make pin-contact` checks that the top's metal reaches every connected lane pin. `make lane-edges lane-edges-fault` run the kit's main deck and extra rules on bands across the lanes' edges of the top's GDS, and on a copy without the fill cells at the lanes' west edges, where they must fail; `make lane-edges-eco` does the same on the ECO top. `make equivalence-eco scan-flush-eco flat-timing-eco` do the same for the ECO netlists. CI runs all of these. `make signoff` rebuilds every level of both versions, runs the whole sign-off of each level, every own check with its planted faults, the ECO with its checks, the proof, scan flush and flat timing of the ECO netlists, and the views, and fails unless each level says SIGNOFF PASS. Its steps run side by side in one make. Each top's sign-off starts once its lane's has passed, since the top's DRC and LVS take the lanes as black boxes only then, and the two tops' sign-offs then run side by side (each can hold 25 GB; `SIGNOFF_TOP_LOCK=build/signoff/top.lock` makes them take turns on a machine with less than 48 GB of memory and 40 GB of swap). That took 283 minutes in run 27, of which the flow and the ECO take a few minutes. `make signoff-frozen` and `make signoff-eco` run the steps of one version, in about four hours each. `SIGNOFF_RELEASE=--release` runs each level's sign-off with the release bars. Run nothing else beside these. `make views` builds the hand-off views of both levels, frozen and ECO, under `build/views/`, from the routed layouts in `build/` without rebuilding them, and checks them (see the integration notes). `make eco` derives the late kit under `build/kit_eco/`, checks it against the installed one, runs the ECO of the lane and then of the top into `build/lane_eco/` and `build/top_eco/`, and checks banned cells and the number of changed cells. `make eco-ci`, which CI runs, adds the planted faults of those checks, a lane with planted banned cells that the ECO must replace, and the timing of the frozen layouts on both kits. `make eco-signoff-lane` and `eco-signoff-top` run sign-off's timing checks on the ECO levels (`ECO_SIGNOFF_CHECKS` picks others).

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, design specification, integration notes, design review |
| `rtl/` | Verilog of the lane, the top and the shared wrappers |
| `tb/` | Top-level testbench |
| `model/` | Reference model, its self-test and the case generator |
| `tests/cases/` | Cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | One script per stage, settings per level, make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | Run table and records |

The build needs the IHP SG13G2 kit at `PDK_ROOT` (default `/opt/pdk`), the open flow's platform files at `FLOW_HOME` (default `/opt/orfs/flow`), the installed `signoff` command, which is the project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst). `build/` holds every generated file and is never committed.
