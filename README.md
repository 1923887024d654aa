# Multi-line laser tracker

`mlt_tracker` labels each ridge peak of a 1,280 x 1,024 sensor row with the laser line (0 to 7) that made it. It predicts each line's column from the previous frame's 3D points under the new inertial pose, gates the row's peaks against those predictions, resolves conflicts with a greedy matcher, and triangulates matched peaks on every eighth row for the next frame. It is one flat block in IHP SG13G2 at 136 MHz, with eight SRAM macros, built to long-life industrial grade (aging derates, tightened transition limits, a double-width clock trunk rule).

![Routed design](runs/routed.png)

The picture shows the routed block of `runs/final-10.rst`, made by `scripts/layout_picture.py`: memories in dark blue at the north corners, with their channels, and the units in colour.

The block is **not signed off**, and release 1.0 has not been made. The latest run (`runs/final-10.rst`, commit 50c26ca) gives SIGNOFF FAIL on one item: a single Metal2 space or notch of 0.2099 um against 0.21 um (M2.b), inside one signal net at a stacked via, which the kit's deck sees and the router's own check does not. Every other check of `signoff` passes, among them setup and hold in both modes at both corners, electrical limits, routing, antennas, LVS and IR drop, and the project's own scripts pass on the same database. The trunk check passes there too: all 574 clock nets above the leaf level run on Metal4 and Metal5 at double width, with wires below Metal4 only as the access to one pin within 3.0 um. `runs/final-09.rst` is the clean build of commit 7d9862b from an empty build folder, which left that notch and one antenna violation. `runs/final-10.rst` continued that build from its ECO database after the trunk stage gained antenna repair, so no clean build of the latest flow has been run. Each figure below names the run that made it, and `signoff/pending` lists every open item.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Standard cells | about 31,000 as placed | Not met: 44,715 synthesized and 68,148 placed at `PEAKS` = 10, the smallest allowed, because the cost array, matcher and stream parser alone take about 29,000 and the transition and fanout limits, tie cells and clock tree add the rest in placement (specification, Size) | `runs/final-09.rst`, `runs/size-01.rst` |
| clk_core and clk_pose setup, both modes, both corners | slack >= 0 | +0.0230 ns, geometry pipeline (`recoded_b[12]` to `coordinate[12]`); the matcher round loop meets it | `runs/final-10.rst` |
| Hold, both modes, both corners | slack >= 0 | +0.0089 ns at the fast corner, `plane_nz[13]` to a configuration shadow flop's scan input | `runs/final-10.rst` |
| Port budgets, constraints, exceptions | per the limits | pass | `runs/final-10.rst` |
| Row latency | <= 40 cycles | 38 cycles (`bench_row_latency`) | `runs/final-10.rst` |
| Row throughput | <= 332 cycles | 36 cycles (`bench_row_cycles`) | `runs/final-10.rst` |
| Coverage | 90% lines and branches | 99.0% lines, 98.8% branches | `runs/final-05.rst` |
| Mutants | 85% of all, 70% in control | 26 of 30, 20 of 20 | `runs/final-05.rst`, `runs/mutants-01.rst` |
| Skew, insertion delay (slow corner, extracted wires) | 0.6 ns, 2.7 ns | clk_core 0.520 ns, 1.502 to 2.022 ns; clk_pose 0.146 ns, 1.107 to 1.254 ns | `runs/final-10.rst` |
| Clock trunks on Metal4 and Metal5 at double width | all | pass: 574 nets, no wire below Metal4 beyond one pin's access of 3.0 um, the router's patches counted | `runs/final-10.rst` |
| Utilization, outline | 52%, 1.5:1 | 52.0% routed; core 2158.56 x 1440.18 um, die 2178.72 x 1452.48 um (1.5000:1) | `runs/final-10.rst` |
| Slew, capacitance, fanout | 0.45 ns data, 0.25 ns clock | pass | `runs/final-10.rst` |
| IR drop | 2.5% per rail (block share 1.0%) | VDD 0.082%, VSS 0.113% at 62.42 mW, fed at the TopMetal2 crossings of the integration notes | `runs/final-10.rst` |
| DRC | clean | **not met**: 1 M2.b at (1536.96, 280.39) um inside `net30481` | `runs/final-10.rst` |
| LVS | clean | clean (memories as the kit's black boxes) | `runs/final-10.rst` |
| Antennas | clean | clean | `runs/final-10.rst` |
| Scan shift through all 8 chains | pass | pass on the final database | `runs/final-10.rst` |
| No unknown control output after reset (Icarus) | pass | pass | `runs/final-10.rst` |
| Equivalence to the synthesized netlist and the RTL | pass | pass, and the bench passes on the final netlist | `runs/final-10.rst` |

`runs/signoff.csv` holds the figures that `signoff --record` wrote in the run of `runs/final-10.rst`. Coverage and mutants passed again in that run; their figures above are those of `runs/final-05.rst`, which were not read again.

## Release

Release 1.0 has not been made, because no run has signed off. `signoff run signoff/mlt_tracker.toml --release` was not run, since it requires every item to be closed and `signoff/pending` still lists the DRC miss, the missing clean build of commit 50c26ca and `matcher_margin`. The hand-off views of `make views` were written and read back in the run of `runs/final-10.rst`, and the integration notes give figures from `runs/final-09.rst`, whose database differs from that of `runs/final-10.rst` only by the trunk stage's last route and one antenna diode.

## RTL freeze

The RTL is frozen at commit a50e110 ("Select the matcher's third-cycle lines by pairwise compare ..."), the last commit that changed `rtl/`. The outline that 52% gives on the routed design is stated in the specification (Floorplan), with its calculation, and is fixed in `flow/mlt_tracker/setup.tcl`. A later RTL change needs a reason from a report, a review or a failing test.

## Using the repository

You need the machine's installed tools, each as named here, with no package replaced: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). Make `build/` a link to a scratch folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make check` | The landing checks that CI runs: generated cases against the model, the bench and mutants through `signoff`, the unit benches, the four-state reset check, and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement, with timing reports at both corners |
| `make eco` | The routed ECO: extraction, slew and hold repair, and a new route |
| `make gds` | The flow to the routed, filled database and its GDS |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make signoff` | The flow to GDS, the views, the project's own checks on the final database, then `signoff`; `RECORD=1` writes `runs/signoff.csv` |
| `make scan-shift` | Shift simulation through every chain of the stitched database |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The test command is `make check`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases; `tests/unit/` unit benches |
| `constraints/` | SDC by mode and the grade derates |
| `flow/` | The flow's Tcl library, per-stage scripts, grade set-up, make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
