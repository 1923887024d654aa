# Multi-line laser tracker

`mlt_tracker` labels each ridge peak of a 1,280 x 1,024 sensor row with the laser line (0 to 7) that made it. It predicts each line's column from the previous frame's 3D points under the new inertial pose, gates the row's peaks against those predictions, resolves conflicts with a greedy matcher, and triangulates matched peaks on every eighth row for the next frame. It is one flat block in IHP SG13G2 at 136 MHz, with eight SRAM macros, built to long-life industrial grade (aging derates, tightened transition limits, a double-width clock trunk rule).

![Placed design](runs/placed.png)

The picture shows the PEAKS 12 trial after detailed placement (`runs/cts-grt-01.rst`), made by `scripts/layout_picture.py`: memories in dark blue at the north corners, units in colour.

The design is **not signed off**. It has reached detailed placement at the 136 MHz target; the clock tree, routing and GDS are the next work. Each figure below names the run that made it, and signoff/pending lists every open item.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Standard cells | about 31,000 | 43,565 synthesized, 62,618 placed (buffers and tie cells included), at `PEAKS` = 10, the smallest allowed | `runs/place-02.rst` |
| clk_core setup, slow corner, derated | 7.35 ns, slack >= 0 | -0.40 ns at placement, ideal clocks (matcher round) | `runs/place-02.rst` |
| clk_pose setup | 20 ns, slack >= 0 | +17.6 ns at placement | `runs/place-02.rst` |
| Hold, both corners | slack >= 0 | -0.20 ns at fast and -0.48 ns at slow, only on the point memories' data inputs, before hold repair | `runs/place-02.rst` |
| Scan shift mode | 40 ns, both corners | setup met at placement; hold as in functional mode | `runs/place-02.rst` |
| Row latency | <= 40 cycles | 38 cycles (`bench_row_latency`) | `make bench` |
| Row throughput | <= 332 cycles | 36 cycles (`bench_row_cycles`) | `make bench` |
| Coverage | 90% lines and branches | 99.0% lines, 98.8% branches | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `make bench`, `runs/mutants-01.rst` |
| Outline | 1.5:1, 52% | core 2106.24 x 1406.16 um, 50% after detailed placement | `runs/place-02.rst` |
| Port budgets, exceptions, constraints | per the limits | early sign-off passes its constraint checks | `make flow-ci` |
| Scan chains | 7 on clk_core, 1 on clk_pose | 8 chains, 8,655 flops at `PEAKS` = 12, shift simulation passes | `make scan-shift` |
| Skew, insertion delay | 0.6 ns, 2.7 ns | 0.35 ns, 2.06 ns at the slow corner, on the PEAKS 12 trial | `runs/cts-grt-01.rst` |
| IR drop | 2.5% per rail | not run | |
| DRC, LVS | clean | not run | |
| Antennas | clean | none left after repair at global route, PEAKS 12 trial | `runs/cts-grt-01.rst` |
| Clock trunks on Metal4/Metal5 at double width | all | 499 trunk nets pass at global route, PEAKS 12 trial; not detailed-routed | `runs/cts-grt-01.rst` |

## Using the repository

You need the machine's installed tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). Make `build/` a link to a scratch folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make check` | The landing checks that CI runs: generated cases against the model, the bench and mutants through `signoff`, the unit benches, the four-state reset check, and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement, with timing reports at both corners |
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
