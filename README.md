# Lukmanier-LUT

Lukmanier-LUT is the colour pipeline of a cinema camera's monitor output, between the demosaic engine and the SDI formatter. In every cycle of its 108 MHz pixel clock it takes four scene-linear FP16 RGB pixels, applies white balance, a 3x3 colour matrix and a piecewise logarithmic curve, grades the result through a 16-point 3D look-up table with trilinear interpolation, and returns four dithered 10-bit RGB pixels 23 cycles later. That is 432 Mpixel/s, UHD at 50 frames/s. A 32-bit control ring programs it. The process is IHP SG13G2. The lane (one pixel pipeline with seven SRAM macros) is hardened once and placed four times under the top.

![Top-level layout](doc/top_layout.png)

## Targets and results

Figures come from commit 4a8644c, made with `make flow-ci` and sign-off runs on that layout (run 4 in [runs/](runs/README.rst), which holds every run and its record). Neither level is signed off yet.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| Pixel clock, slow corner, 5% OCV (sign-off) | 9.259 ns | setup +1.173 ns, hold +0.078 ns | setup +2.519 ns, hold -0.017 ns at the fast corner (open) | 4 |
| Throughput (testbench) | 432 Mpixel/s | 432.2 Mpixel/s | | bench |
| Latency (testbench) | at most 24 cycles | 23 cycles | | bench |
| Table load in blanking (testbench) | 800 us | 164.1 us | | bench |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | bench |
| Utilization | 64% | 82.3% (open) | 43.8% of placeable rows | 4 |
| Outline | at most 7.0 mm2 | 1276.8 x 1156.68 um | 2957.84 x 2366.27 um, 6.999 mm2 | 4 |
| Hold-fixing cells | under 2% of area | 885, 1.36% | 166, 0.92% | 4 |
| Delay cells, sg13g2_buf_1 | few, none | 0, 0 | 0, 0 | 4 |
| Router violations, overflow | 0 | 0, 0 | 0, 0 | 4 |
| Static IR drop | 2.0% lane, 1.0% top | 0.05% | not run | 4 |
| Scan chains | at most 1,000 flip-flops | 6 of 601 to 605 | 505, 664, 664 | 4 |

## What is closed and what is open

Closed, by the runs named above: the interface specification, the bit-exact reference model, the RTL of both levels, the testbench (all twelve runs and the three lane-level runs pass, and the mutant bars are met at both levels), the flow of both levels at full size from synthesis through routing to GDS, and the own checks for scan flush, the four-state reset check, hold-cell share, banned cells, clock slew, TopMetal2 and electromigration.

Open, each with its figure in `signoff/pending`:

- The lane's utilization is 82.3% against the specification's 64%. The die limit of 7.0 mm2 caps the lane at 1276.8 x 1156.68 um, and its cells need 1262.5 um of height at 64%.
- The block holds about 153,000 synthesized cells with four lanes against the plan's 112,000. Three lanes would come nearer, but would carry only 324 Mpixel/s, so `LANES` is 4.
- The top misses hold by 0.017 ns at 5 scan inputs at the fast corner, and one net into a lane's scan input breaks the antenna rule.
- Flat timing of the top with the lanes' netlists and parasitics misses hold by 0.062 ns at the fast corner.
- Not run to the end yet: the whole sign-off of either level (the lane's drc and the top's decks, ir and power did not finish), the ECO for the late kit update, and RTL freeze.

## Using the repository

The test command, which CI also runs:

    make test

It runs the reference model's self-test and `signoff run --only lock,design,bench,coverage,mutants` at both levels. `make flow-ci` runs the flow at full size at both levels through detailed routing with the floorplan, cell and clock checks, `signoff run --early` and sign-off's timing, limit, macro, grid and routing checks. `make scan-flush reset-check flat-timing` run the scan flush, the four-state reset check and the flat timing of the top with its lanes. `make views` builds the hand-off views of both levels under `build/views/`.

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
