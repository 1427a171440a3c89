# Lukmanier-LUT

Lukmanier-LUT is the colour pipeline of a cinema camera's monitor output, between the demosaic engine and the SDI formatter. In every cycle of its 108 MHz pixel clock it takes four scene-linear FP16 RGB pixels, applies white balance, a 3x3 colour matrix and a piecewise logarithmic curve, grades the result through a 16-point 3D look-up table with trilinear interpolation, and returns four dithered 10-bit RGB pixels 23 cycles later. That is 432 Mpixel/s, UHD at 50 frames/s. A 32-bit control ring programs it. The process is IHP SG13G2. The lane (one pixel pipeline with seven SRAM macros) is hardened once and placed four times under the top.

![Top-level layout](doc/top_layout.png)

## Targets and results

Lane figures come from run 6 and top figures from run 9 (commit b0c87d6, whose flow the repository builds; [runs/](runs/README.rst) holds every run and its record). Timing, IR drop and mutants come from the whole sign-off of each level, limits and routing from the flow's own checks on the same layouts, and bench figures from `make test`. The whole sign-off of each level is given below the table. Both levels pass it.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Pixel clock, slow corner, 5% OCV (sign-off) | 9.259 ns | setup +1.046 ns, hold +0.028 ns | setup +2.219 ns, hold +0.016 ns | 6, 9 |
| Flat timing of the top with the routed lanes | 0 | | setup +0.865 ns, hold +0.030 ns | 9 |
| Throughput (testbench) | 432 Mpixel/s | 432.2 Mpixel/s | | bench |
| Latency (testbench) | at most 24 cycles | 23 cycles | | bench |
| Table load in blanking (testbench) | 800 us | 164.1 us | | bench |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 97.2% | bench |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | bench |
| Utilization | 64% | 81.6% (open) | 44.1% of its rows | 6, 9 |
| Outline | at most 7.0 mm2 | 1276.8 x 1156.68 um | 2957.84 x 2366.27 um, 6.999 mm2 | 6 |
| Hold-fixing cells | under 2% of area | 159, 0.25% | 129, 0.80% | 6, 9 |
| Delay cells, sg13g2_buf_1 | few, none | 0, 0 | 0, 0 | 6, 9 |
| Router violations | 0 | 0 | 0 | 6, 9 |
| Global-route edges over the reduced capacity | 0 | 1, by one track | 27, by one track each | 6, 9 |
| Register clock edges, typical corner | 150 ps | 75 ps | 77 ps | 6, 9 |
| Worst clock-tree edge, slow corner (no limit set) | | 214 ps | 306 ps | 6, 9 |
| Static IR drop (sign-off) | 2.0% lane, 1.0% top | 0.06% | 0.07% VDD, 0.10% VSS | 6, 9 |
| Scan chains | at most 1,000 flip-flops | 6 of 601 to 605 | 505, 664, 664 | 6 |
| Connected lane pins reached by the top's metal (`make pin-contact`) | all | | 471 of 471 | 9 |
| Routed netlist equal to the RTL (equivalence proof) | | proved | proved | 6, 9 |

### Whole sign-off

`signoff run` ran whole on the lane of run 6 and the top of run 9, with the lock compared (reports in `build/check/lane.full` and `build/signoff/top.full` of that build).

| Level | Verdict | What failed |
|---|---|---|
| lane | SIGNOFF PASS, 30 checks passed, record within 2% of `runs/signoff.csv` | nothing; IR drop 0.06%, power 7.15 mW, DRC and LVS clean |
| top | SIGNOFF PASS, 30 checks passed, figures written to `runs/signoff.csv` | nothing; IR drop 0.07% VDD and 0.10% VSS, power 34.4 mW, DRC (lanes as black boxes) and LVS clean; the deck's density rules were not run |

Run 7's one DRC marker showed a fault that sign-off's LVS and routing checks passed: the lane's abstract merged shapes, and the top's wires to eleven lane pins ended on metal that the lane does not have. From run 9 on, the lane's abstract keeps its drawn shapes within 10 um of each signal pin and merged shapes elsewhere, and `make pin-contact`, now in CI, finds every connected lane pin reached by the top's metal. The record is in `runs/top_drc.rst`.

### Late kit ECO

The foundry's late kit update bans the delay cells and `sg13g2_buf_1` and raises the wire capacitance by 10%. It is taken by an ECO on the frozen layouts, on a kit that the build derives from the installed one. Runs 12 (lane) and 13 (top) gave these figures on the lane of run 6 and the top of run 9, with slack from `signoff run --only timing` on the derived kit; [runs/eco.rst](runs/eco.rst) is the record.

| Target | Limit | Lane | Top |
|---|---|---|---|
| Setup and hold slack (sign-off timing) | 0 | +0.722 ns, +0.027 ns | +2.038 ns, +0.036 ns |
| Standard cells changed by the ECO | at most 4% | 17, 0.041% | 19, 0.298% |
| Hold-fixing cells | under 2% of area | 163, 0.26% | 141, 0.87% |
| Banned cells | none | 0 | 0 |
| Router violations, unrouted nets | 0 | 0, 0 | 0, 0 |

## What is closed and what is open

Closed: the interface specification, the bit-exact reference model, the RTL of both levels, which is frozen (see the design specification, section RTL freeze), the testbench, the flow of both levels at full size from synthesis through routing to GDS, the equivalence proof of both routed netlists, flat timing, and the own checks for scan flush, the four-state reset check, hold-cell share, banned cells, utilization, clock skew and insertion delay, clock-tree slew, TopMetal2 and electromigration. Each of these was seen to fail on a planted fault (`make own-checks-faults`). The lane pin contact check (`make pin-contact`) failed on run 7's layout, plants an open pin on each run and fails unless it finds it, and runs in CI. Both levels pass their whole sign-off (lane run 6, top run 9).

Open. Only the first is a sign-off miss, listed with its figure in `signoff/pending`; the rest are known limits and work not done:

- The lane's utilization is 81.6% against the specification's 64%. The die limit of 7.0 mm2 caps the lane at 1276.8 x 1156.68 um. A lane at 64% needs 1364.8 x 1227.1 um, and the 5:4 die around four of them 7.86 mm2, so the two targets cannot both be met at four lanes. The design is frozen at the 7.0 mm2 die.
- The block holds about 153,000 synthesized cells with four lanes against the plan's 112,000. Three lanes would come nearer, but would carry only 324 Mpixel/s, so `LANES` is 4.
- The global route of the top ends 27 gcell edges over the reduced capacity by one track each, on tracks that are free, where the west strip meets the horizontal channel. The detailed router leaves no violation.
- The SDCs set no slew limit on clock paths, so the clock-tree slew check only reports.
- The top's DRC treats the lanes as black boxes, and the kit's density rules were not run at either level: fill is left to the chip.
- The top's scan stitch can put an early-clocked input register ahead of a normally clocked one, which cost one scan hop 22 hold buffers in run 7. Run 9 has 129 hold cells (0.80%).
- The top's sign-off hold slack is +0.016 ns at the fast corner, against +0.030 ns in the flow's own timing.
- The late kit ECO (runs 19 and 20) passed sign-off's timing and frozen checks at both levels, but its whole sign-off was not run, nor the equivalence proof, scan flush and flat timing on its netlists.

## Using the repository

The test command, which CI also runs:

    make test

It runs the reference model's self-test and `signoff run --only lock,design,bench,coverage,mutants` at both levels. `make flow-ci` runs the flow at full size at both levels through detailed routing with the floorplan, cell and clock checks, `signoff run --early` and sign-off's timing, limit, macro, grid and routing checks. `make equivalence` proves both routed netlists equal to the RTL. `make scan-flush reset-check flat-timing` run the scan flush, the four-state reset check and the flat timing of the top with its lanes, and `make pin-contact` checks that the top's metal reaches every connected lane pin. CI runs all of these. `make signoff` rebuilds every level, runs the whole sign-off of the lane and then the top, and every own check with its planted faults, and fails unless each level says SIGNOFF PASS. It takes about two and a half hours and most of the machine's 48 GB; run nothing else beside it. `make views` builds the hand-off views of both levels, frozen and ECO, under `build/views/`, from the routed layouts in `build/` without rebuilding them, and checks them (see the integration notes). `make eco` derives the late kit under `build/kit_eco/`, checks it against the installed one, runs the ECO of the lane and then of the top into `build/lane_eco/` and `build/top_eco/`, and checks banned cells and the number of changed cells. `make eco-ci`, which CI runs, adds the planted faults of those checks, a lane with planted banned cells that the ECO must replace, and the timing of the frozen layouts on both kits. `make eco-signoff-lane` and `eco-signoff-top` run sign-off's timing checks on the ECO levels (`ECO_SIGNOFF_CHECKS` picks others).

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
