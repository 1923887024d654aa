# Multi-line laser tracker

`mlt_tracker` labels each ridge peak of a 1,280 x 1,024 sensor row with the laser line (0 to 7) that made it. It predicts each line's column from the previous frame's 3D points under the new inertial pose, gates the row's peaks against those predictions, resolves conflicts with a greedy matcher, and triangulates matched peaks on every eighth row for the next frame. It is one flat block in IHP SG13G2 at 136 MHz, with eight SRAM macros, built to long-life industrial grade (aging derates, tightened transition limits, a double-width clock trunk rule).

![Routed design](runs/routed.png)

The picture shows the routed block of the release run, `runs/final-11.rst`, made by `scripts/layout_picture.py`: memories in dark blue at the north corners, with their channels, the clock tree in black, and the registers of each unit in colour.

## Targets and results

Every measured figure comes from the release run, `runs/final-11.rst`: the clean build of commit 15a627e from an empty build folder, signed off at commit c5f87a0 (section Release). `runs/signoff.csv` holds the figures that `signoff --record` wrote in that run.

| Target | Required | Measured |
|---|---|---|
| Standard cells | about 31,000 as placed | **Not met**: 44,715 synthesized and 68,149 placed at `PEAKS` = 10, the smallest allowed, because the cost array, matcher and stream parser alone take about 29,000 and the transition and fanout limits, tie cells and clock tree add the rest in placement (specification, Size; `runs/size-01.rst`) |
| clk_core and clk_pose setup, both modes, both corners | slack >= 0 | +0.0230 ns, geometry pipeline (`recoded_b[12]` to `coordinate[12]`); the matcher round loop meets it |
| Hold, both modes, both corners | slack >= 0 | +0.0089 ns at the fast corner, `plane_nz[13]` to a configuration shadow flop's scan input |
| Port budgets, constraints, exceptions | per the limits | pass |
| Row latency | <= 40 cycles | 38 cycles (`bench_row_latency`) |
| Row throughput | <= 332 cycles | 36 cycles (`bench_row_cycles`) |
| Coverage | 90% lines and branches | 99.0% lines, 98.8% branches |
| Mutants | 85% of all, 70% in control | 26 of 30, 20 of 20; of the four survivors, three are proved to change no output and one is argued (`runs/mutants-02.rst`) |
| Skew, insertion delay (slow corner, extracted wires) | 0.6 ns, 2.7 ns | clk_core 0.520 ns, 1.502 to 2.022 ns; clk_pose 0.146 ns, 1.107 to 1.254 ns |
| Clock trunks on Metal4 and Metal5 at double width | all | pass: 574 nets, no wire below Metal4 beyond one pin's access of 3.0 um, the router's patches counted |
| Utilization, outline | 52%, 1.5:1 | 52.0% routed; core 2158.56 x 1440.18 um, die 2178.72 x 1452.48 um (1.5000:1) |
| Slew, capacitance, fanout | 0.45 ns data, 0.25 ns clock | pass, worst data slew 0.4201 ns |
| IR drop | 2.5% per rail (block share 1.0%) | VDD 0.082%, VSS 0.113% at 62.42 mW, fed at the TopMetal2 crossings of the integration notes |
| DRC | clean | clean (the kit's deck, 862 rules) |
| LVS | clean | clean (memories as the kit's black boxes) |
| Antennas | clean | clean |
| Scan shift through all 8 chains | pass | pass on the final database |
| No unknown control output after reset (Icarus) | pass | pass |
| Equivalence to the synthesized netlist and the RTL | pass | pass, and the bench passes on the final netlist |
| Matcher's synthesis-only margin (the project's own check) | 2.3 ns | **Not met**: 1.176 ns on `tied_lines`, 8 of 18 register groups under |

## Closed and open

Closed: `signoff` gives SIGNOFF PASS on the release run, and SIGNOFF PASS again under the release bars. On the same routed database the trunk check reports all 574 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the floorplan, skew, scan shift, four-state and feed point scripts pass. The Metal2 notch that ended `runs/final-09.rst` and `runs/final-10.rst` is closed by the finish stage's notch fill (specification, Implementation flow).

Open:

- `matcher_margin`, the one row of `signoff/pending`: the matcher's synthesis-only timing check (`tests/unit/matcher/timing.sh` at `PEAKS` = 10) leaves 8 of its 18 register groups under its 2.3 ns margin, the worst `tied_lines` at 1.176 ns, while the placed and routed matcher meets setup. The margin does not predict placed slack, and the check stays in as a listed miss. It is the project's own check, which `signoff` does not judge.
- The estimate of about 31,000 standard cells is not met (table above). It is a planned figure, not a limit of sign-off. The locked ceiling is met, and the specification gives the corrected planned size.
- Four of the 30 mutants of the sign-off's mutant check survive the bench (survivors 17, 21, 22 and 25 of the default draw). The check passes at 26 of 30 against its bar of 85%. `make mutant-proofs` proves that 17, 21 and 25 change no output, so no test at the ports can catch them (`runs/mutants-02.rst`). Survivor 22, the triangulation hold on a sample row's load, has only a written argument and a simulation probe, because two proof runs ended at their time limits without a result.

Because these items stay open, the block is not signed off in full: sign-off passes, and each open item is listed above with its figure.

## Release

Release 1.0 is commit c5f87a0. Its flow inputs equal those of commit 15a627e, which a clean checkout built from an empty build folder with `make signoff THREADS=12 RECORD=1` (`runs/final-11.rst`). That run's sign-off failed only because the notch row in `signoff/pending` had nothing left under it. Commit c5f87a0 removed that row and changed nothing that a flow stage reads. At c5f87a0, on the same build, `make signoff THREADS=8 RECORD=1` rebuilt no stage and gave SIGNOFF PASS, and `signoff run signoff/mlt_tracker.toml --release` gave SIGNOFF PASS. Under the release bars the command left the kit's extra DRC rules out, as its note says, and the full deck ran in the sign-off of `make signoff`. The hand-off views are those that `make views` wrote from that build. The integration notes give what each view is, with figures read from the same build. `matcher_margin` stays open at this release, as listed above.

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
| `make mutant-proofs` | Proofs that three of the four mutants which the bench cannot catch change no output, each followed by a run on a changed design that must fail |

The test command is `make check`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases; `tests/unit/` unit benches; `tests/mutants/` proofs of the surviving mutants |
| `constraints/` | SDC by mode and the grade derates |
| `flow/` | The flow's Tcl library, per-stage scripts, grade set-up, make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
