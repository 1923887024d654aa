# Multi-line laser tracker

`mlt_tracker` labels each ridge peak of a 1,280 x 1,024 sensor row with the laser line (0 to 7) that made it. It predicts each line's column from the previous frame's 3D points under the new inertial pose, gates the row's peaks against those predictions, resolves conflicts with a greedy matcher, and triangulates matched peaks on every eighth row for the next frame. It is one flat block in IHP SG13G2 at 136 MHz, with eight SRAM macros, built to long-life industrial grade (aging derates, tightened transition limits, a double-width clock trunk rule).

![Placed design](runs/placed.png)

The design is **not signed off**. It has reached detailed placement; the clock tree, routing and GDS are the next work, and the figures below say which run made them.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Standard cells | about 31,000 | 48,916 synthesized (before the cost array rework) | `runs/place-01.rst` |
| clk_core setup, slow corner, derated | 7.35 ns, slack >= 0 | -1.33 ns at placement, ideal clocks | `runs/place-01.rst` |
| Hold, fast corner | slack >= 0 | -0.20 ns at placement, no hold repair yet | `runs/place-01.rst` |
| clk_pose | 20 ns | not reported separately yet | |
| Row latency | <= 40 cycles | 38 cycles (`bench_row_latency`) | bench, `signoff --only bench` |
| Row throughput | <= 332 cycles | 34 cycles (`bench_row_cycles`) | bench, `signoff --only bench` |
| Outline | 1.5:1, 52% | 2170.08 x 1447.74 um core, 50.6% after detailed placement | `runs/place-01.rst` |
| Port budgets, exceptions, constraints | per the limits | early sign-off passes its constraint checks | `make flow-ci` |
| Skew, insertion delay | 0.6 ns, 2.7 ns | not built | |
| IR drop | 2.5% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Clock trunks on Metal4/Metal5 at double width | all | not built | |

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). Make `build/` a link to a scratch folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make check` | The landing checks that CI runs: generated cases against the model, the bench and mutants through `signoff`, the unit benches, the four-state reset check, and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement, with timing reports at both corners |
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
