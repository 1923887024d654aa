# Multi-line laser tracker

`mlt_tracker` labels each ridge peak of a 1,280 x 1,024 sensor row with the laser line (0 to 7) that made it. It predicts each line's column from the previous frame's 3D points under the new inertial pose, gates the row's peaks against those predictions, resolves conflicts with a greedy matcher, and triangulates matched peaks on every eighth row for the next frame. It is one flat block in IHP SG13G2 at 136 MHz, with eight SRAM macros, built to long-life industrial grade (aging derates, tightened transition limits, a double-width clock trunk rule).

Release 1.2 gates the registers by the activity of the row. 48 more clock gates, 111 in all, clock each register group only in the cycles in which it loads, and no port changes in any cycle (`make port-trace`). At the sensor rate the block takes 10.76 mW, where release 1.1 takes 39.42 mW, against the release's target of 19.7 mW, and over the sustained workload 19.81 mW, where 1.1 takes 43.86 mW. Its clean build, `runs/final-18.rst`, gives SIGNOFF PASS, and it is released at commit a6d34e2. Its floorplan check fails on the routed utilization, which the gating lowered to 48.9% of the outline frozen at the first RTL freeze.

Release 1.3 keeps release 1.2's RTL and netlist and stops adding cells that the block does not need. Tie cells are shared (6,474 to 1,163), the scan chains are ordered within clock gate groups (945 hold cells to 552), and the outline is fixed again at 52% for that RTL: a die of 2083.68 x 1389.12 um, where 1.2's is 2178.72 x 1452.48 um, with the peak stream, `clk_core` and `rst_core_n` where they were (`runs/area-01.rst`, `runs/area-02.rst`). The clock stage hangs the launch registers of the configuration read mux early in the window, which closed the setup miss of the two builds before it (`runs/cts-early-01.rst`). Its clean build, `runs/final-21.rst`, fills 51.9% of the core and takes 10.44 mW at the sensor rate and 19.58 mW over the sustained workload. It gives SIGNOFF PASS, and it is released at commit a6b606f.

Release 1.4 keeps release 1.3's RTL, outline and pins, and puts spare cells into the base layers, so that a later functional fix can be made in the metal masks alone. 56 spare modules, each of two scan flops, twelve gates and two open antenna diodes, stand on a staggered lattice with extras on the memory channels and the control units, every register within 194.2 um of one (specification, Spare cells). `flow/mlt_tracker/spare_trial.sh` used one spare NAND2 and one spare flop in metal on a trial build, over a new net of 379 um, with every other wire held, and sign-off passed frozen base layers, routing and antennas (`runs/spare-trial-01.rst`). The shift mode now leaves `scan_en` free and times it from both test clocks under a tester rule (`runs/scan-enable-01.rst`), and the clock stage's repair reads its timing after legalising, as its stage report does (`runs/cts-reads-01.rst`). Its build, `runs/final-23.rst`, fills 52.5% of the core with the spare cells and takes 10.41 mW at the sensor rate and 19.55 mW over the sustained workload. It gives SIGNOFF PASS, and every project script passes on it. Its trunk stage ran three times on the same build folder, once for each fix of a stalled signal route, and no earlier stage's input changed (`runs/final-23.rst`).

Release 1.5 is revision 2 of release 1.4's base layers, a change in the metal masks alone. It adds `REACQUIRE` (bit 8 of `LINE_ENABLE`), which forces every enabled line onto its acquisition window for a frame so that the firmware can recover lines after a short frame or a loss of tracking, and reads `ID` as 0x4D4C5402 (interface description, Configuration packets). Release 1.4's RTL and flow stay on the main line; the change is a patch in `eco/reacquire/` that make applies to a copy, and `flow/mlt_tracker/eco_reacquire.tcl` makes it on the rebuilt release 1.4 database with 36 spare cells, routing only the 80 changed nets on Metal2 to Metal4. Sign-off's frozen check shows no cell added, removed, moved or resized, and no change to the base layers, pins, outline, `Via4`, `Metal5`, `TopVia1` or `TopMetal1`, so revision 2 needs new masks only from `Metal1` to `Metal4` and `Via1` to `Via3` (specification, Revision 2; `runs/eco-reacquire-01.rst`). Before the change, the rebuilt base was proven equal to release 1.4's own by a digest of final-23's final database. Its build, final-24, gives SIGNOFF PASS on revision 2 and on release 1.4, and every project script passes on both.

Release 1.6 is a new layout of the block, built from revision 2's RTL with three faults of the pose port and the frame marker repaired (`runs/pose-marker-01.rst`). A word that follows exactly 16 idle `clk_pose` cycles is now word 0 of a pose, and the core takes no pose while a frame marker that it has accepted waits, so a marker that waits behind the output queue or a sample row's work keeps its own pose. Its frame marker could lose a pose whose motion was still being composed, which release 1.7 mends. The skew and integration figure scripts now time each corner on extracted wires scaled to it. Release 1.5's metal change is no longer needed and stays in the repository outside the build (Using the repository). Its build, `runs/final-26.rst`, gives SIGNOFF PASS, every project script passes on it, and it takes 10.66 mW at the sensor rate and 19.77 mW over the sustained workload, on release 1.3's outline and pins with release 1.4's spare modules. Two flow fixes came from the first build of the repaired RTL, final-25: the spare stage now samples every register as placed, and the clock stage hangs the gates of the slowest capture groups late (`runs/final-25.rst`).

Release 1.7 is a new layout of release 1.6's RTL with the frame marker's pose mended (`runs/pose-marker-02.rst`). A marker now waits for the composition of the pose that the core took before its acceptance, and the geometry pipeline accepts a projection or triangulation every 12 cycles instead of 16, so the marker's own work takes 232 to 233 cycles and one composition ahead of it still fits the 320-cycle budget: 296 cycles at worst on the bench. A pose that is complete 200 ns before its marker is applied to that frame (interface description, Pose port). Its build, `runs/final-27.rst`, gives SIGNOFF PASS, every project script passes on it, and it takes 10.41 mW at the sensor rate and 19.18 mW over the sustained workload, on release 1.3's outline and pins with release 1.4's spare modules. The trunk stage now judges slow transitions on its input's extraction as well, because the first pass of that build failed sign-off on one net that the trunk rounds had left partly unrouted.

Release 1.1 designed the clock tree for power, with the RTL frozen at release 1.0's: the tree's power at the sustained workload fell from 32.71 to 14.32 mW and the block's from 62.42 to 43.86 mW (`runs/final-14.rst`).

![Routed design](runs/routed.png)

The picture shows the routed block of `runs/final-27.rst`, made by `scripts/layout_picture.py`: memories in dark blue at the north corners, with their channels, the clock tree in black, the registers of each unit in colour, and the spare modules in green.

## Targets and results

The 1.0 column comes from release 1.0's build, `runs/final-11.rst`: the clean build of commit 15a627e from an empty build folder, signed off at commit c5f87a0. The 1.1 column comes from release 1.1's build, `runs/final-14.rst`: the clean build of commit 4b31b6c. The 1.2 column comes from release 1.2's build, `runs/final-18.rst`: the clean build of commit 9cf4cff. The 1.3 column comes from release 1.3's build, `runs/final-21.rst`: the clean build of commit ad237b3. The 1.4 column comes from release 1.4's build, `runs/final-23.rst`: the build of commit bdbd732 from an empty build folder, with the trunk stage and the stages after it run again at commit 6ba290e. The 1.5 column comes from final-24 (`runs/eco-reacquire-01.rst`): release 1.4 rebuilt from an empty build folder at e16f071, and revision 2 made on it and signed off at f643e2a. The 1.6 column comes from release 1.6's build, `runs/final-26.rst`: commit 673baa9 built on final-25's placement, which was built from an empty folder at 92871c1 with the same inputs up to global placement. The 1.7 column comes from release 1.7's build, `runs/final-27.rst`: commit 82fd765 built from an empty build folder, with the trunk stage and the stages after it run again at commit 7ece318. `runs/signoff.csv` holds the figures that `signoff --record` wrote in the last of these runs, one set for each configuration.

| Target | Required | 1.0 (final-11) | 1.1 (final-14) | 1.2 (final-18) | 1.3 (final-21) | 1.4 (final-23) | 1.5, revision 2 (final-24) | 1.6 (final-26) | 1.7 (final-27) |
|---|---|---|---|---|---|---|---|---|---|
| Clock tree power at the sustained workload | 1.1: at most 16.3 mW, half of 1.0's | 32.71 mW | 14.32 mW | 6.87 mW | 6.66 mW | 6.64 mW | 6.64 mW | 6.87 mW | 6.64 mW |
| Block power at the sustained workload | (recorded); from 1.2 no higher than 1.1's 43.86 mW | 62.42 mW | 43.86 mW | 19.81 mW | 19.58 mW | 19.55 mW | 19.57 mW, within 0.1% of 1.4's | 19.77 mW | 19.18 mW |
| Block power at the sensor rate, 64 rows at 332 cycles | (reported); from 1.2 at most 19.7 mW, half of 1.1's | 57.75 mW, tree 32.25 mW | 39.42 mW, tree 14.11 mW | 10.76 mW, tree 5.12 mW | 10.44 mW, tree 4.80 mW | 10.41 mW, tree 4.77 mW | 10.43 mW, within 0.2% of 1.4's | 10.66 mW, tree 5.02 mW | 10.41 mW, tree 4.86 mW |
| Standard cells | about 31,000 as placed | **Not met**: 44,715 synthesized and 68,149 placed at `PEAKS` = 10, the smallest allowed, because the cost array, matcher and stream parser alone take about 29,000 and the transition and fanout limits, tie cells and clock tree add the rest in placement (specification, Size; `runs/size-01.rst`) | **Not met**: 44,715 synthesized, 67,411 placed | **Not met**: 39,955 counted by sign-off, 62,089 placed | **Not met**: 39,955 counted by sign-off, 56,356 placed | **Not met**: 39,955 counted by sign-off, 57,598 placed, 1,232 of them spare cells and their ties | **Not met**: 39,871 counted by sign-off, 57,598 placed, none added; 36 spare cells carry the change | **Not met**: 39,838 counted by sign-off, 57,606 placed, 1,232 of them spare cells and their ties | **Not met**: 39,996 counted by sign-off, 57,429 placed, 1,232 of them spare cells and their ties |
| clk_core and clk_pose setup, both modes, both corners | slack >= 0 | +0.0230 ns, geometry pipeline (`recoded_b[12]` to `coordinate[12]`) | +0.0601 ns, label output (`remaining[6]` to `label_data[47]`) | +0.0129 ns, `config_address[3]` to `response_data[1]` | +0.1166 ns, matcher (`line_select[14]` to `tied_lines[2]`) | +0.0947 ns, matcher (`update_reaches[6]` to `active_second[0]`); shift times `scan_en` and capture, +6.397 ns | +0.0946 ns, the same matcher path; shift +6.397 ns; new paths: +0.853 ns at the active `REACQUIRE` register, +1.196 ns at the packet entry | +0.0774 ns, matcher (`cost[186]` to `tied_lines[2]`); shift +6.428 ns | +0.1394 ns, configuration read mux (`config_address[0]` to `response_data[27]`); shift +6.343 ns |
| Hold and removal, both modes, both corners | slack >= 0 | hold +0.0089 ns, `plane_nz[13]` to a configuration shadow flop's scan input; removal +0.0450 ns | hold +0.0158 ns, `pass_column[13]` to a configuration shadow flop's scan input; removal +0.0048 ns in shift, `rst_core_n` to its second synchronizer stage | hold +0.0098 ns, `alive_second[20]` to a window flop's scan input; removal +0.0402 ns in shift, `rst_pose_n` to its first synchronizer stage | hold +0.0222 ns, `acquire_centre[88]` to a configuration shadow flop's scan input; removal +0.0454 ns in shift, `rst_pose_n` to its first synchronizer stage | hold +0.0280 ns, `win_centre[114]` to `held_centre[114]` in both modes; removal +0.0451 ns in shift, `rst_pose_n` to its first synchronizer stage | hold +0.0279 ns, the same path; removal +0.0451 ns; new paths at the fast corner: +0.180 ns at a new register's scan input, +0.181 ns at the gate interpolator's case bit | hold +0.0115 ns, a configuration shadow flop's scan input (`g_shadow[35].stored[18]` to `g_shadow[31].stored[18]`); removal +0.0289 ns in shift, `rst_pose_n` to its first synchronizer stage | hold +0.0264 ns, a matcher flop's scan input (`update_reaches[3]` to `line_peak[2]`); removal +0.0441 ns in shift, `rst_pose_n` to its first synchronizer stage |
| Hold buffers in the final database | (reported) | 535 | 444 | 945 | 552 | 523, one on `scan_en` | 523, none added | 697 | 534 |
| Port budgets, constraints, exceptions | per the limits | pass | pass | pass | pass | pass, `scan_en` on both clocks in shift | pass | pass | pass |
| Row latency | <= 40 cycles | 38 cycles (`bench_row_latency`) | 38 cycles | 38 cycles | 38 cycles | 38 cycles | 38 cycles | 38 cycles | 38 cycles |
| Row throughput | <= 332 cycles | 36 cycles (`bench_row_cycles`) | 36 cycles | 36 cycles | 36 cycles | 36 cycles | 36 cycles | 36 cycles | 34 cycles |
| Coverage | 90% lines and branches | 99.0% lines, 98.8% branches | the same, on the frozen RTL | 99.0% lines, 98.7% branches | 99.0% lines, 98.7% branches | 99.0% lines, 98.7% branches | 99.0% lines, 98.7% branches, on the patched RTL | 99.0% lines, 98.8% branches | 99.0% lines, 98.8% branches |
| Mutants | 85% of all, 70% in control | 26 of 30, 20 of 20; of the four survivors, three are proved to change no output and one is argued (`runs/mutants-02.rst`) | the same; the fourth survivor is proved too (`runs/mutants-03.rst`) | 26 of 30, 20 of 20; survivors 17, 23, 24 and 28, all four proved (`runs/mutants-04.rst`) | the same, on the same RTL | the same, on the same RTL | 26 of 30 and 20 of 20 in control, the same four survivors | 26 of 30 and 20 of 20 in control; survivors 17, 22, 23 and 27, the same four mutants, proved again | 26 of 30 and 19 of 20 in control; survivors 17, 22, 23 and 27, and 105 in control, each proved to change no output |
| Skew, insertion delay (slow corner, extracted wires) | 0.6 ns, 2.7 ns | clk_core 0.520 ns, 1.502 to 2.022 ns; clk_pose 0.146 ns, 1.107 to 1.254 ns | clk_core 0.472 ns, 1.653 to 2.124 ns; clk_pose 0.095 ns, 1.182 to 1.278 ns | clk_core 0.557 ns, 1.721 to 2.278 ns; clk_pose 0.170 ns, 1.083 to 1.254 ns | clk_core 0.497 ns, 1.823 to 2.321 ns; clk_pose 0.164 ns, 1.077 to 1.240 ns | clk_core 0.505 ns, 1.804 to 2.309 ns; clk_pose 0.173 ns, 1.076 to 1.249 ns | clk_core 0.505 ns, 1.804 to 2.309 ns; clk_pose 0.173 ns, 1.076 to 1.249 ns | clk_core 0.592 ns, 1.921 to 2.513 ns; clk_pose 0.143 ns, 1.140 to 1.283 ns; on wires scaled to the slow corner, where the earlier columns used typical wires (final-25's database read 0.510 ns and 1.824 to 2.334 ns on typical wires, 0.507 ns and 1.918 to 2.425 ns scaled) | clk_core 0.447 ns, 2.036 to 2.483 ns; clk_pose 0.173 ns, 1.099 to 1.272 ns; on wires scaled to the slow corner |
| Clock pin transition at the typical corner | 150 ps | pass | pass, worst 90.8 ps | pass, worst 77.3 ps | pass, worst 73.9 ps | pass, worst 74.3 ps | pass, worst 74.3 ps | pass, worst 99.6 ps | pass, worst 78 ps |
| Clock trunks on Metal4 and Metal5 at double width | all | pass: 574 nets, no wire below Metal4 beyond one pin's access of 3.0 um, the router's patches counted | pass: 572 nets | pass: 758 nets | pass: 743 nets | pass: 740 nets | pass: 740 nets | pass: 782 nets | pass: 736 nets |
| Utilization, outline | 52%, 1.5:1 | 52.0% routed; core 2158.56 x 1440.18 um, die 2178.72 x 1452.48 um (1.5000:1) | **Not met**: 50.0% routed on the same outline, because the tree's cells shrank by 58,700 um2 | **Not met**: 48.9% routed on the same outline | 51.9% routed; core 2063.52 x 1375.92 um, die 2083.68 x 1389.12 um (1.5000:1) | 52.5% routed with the spare cells; 1.3's core and die | 52.5% routed, 1.4's core and die | 52.6% routed, 1.3's core and die | 52.5% routed, 1.3's core and die |
| Slew, capacitance, fanout | 0.45 ns data, 0.25 ns clock | pass, worst data slew 0.4201 ns | pass, worst data slew 0.4396 ns | pass, worst data slew 0.3839 ns | pass, worst data slew 0.4196 ns | pass, worst data slew 0.4231 ns; `scan_en` network 0.318 ns | pass, worst data slew 0.4231 ns | pass, worst data slew 0.4354 ns | pass, worst data slew 0.4356 ns |
| IR drop | 2.5% per rail (block share 1.0%) | VDD 0.082%, VSS 0.113% at 62.42 mW | VDD 0.054%, VSS 0.059% at 43.86 mW | VDD 0.047%, VSS 0.045% at 19.81 mW | VDD 0.066%, VSS 0.057% at 19.58 mW | VDD 0.061%, VSS 0.053% at 19.55 mW | VDD 0.061%, VSS 0.053% at 19.57 mW | VDD 0.050%, VSS 0.043% at 19.77 mW | VDD 0.051%, VSS 0.045% at 19.18 mW |
| DRC | clean | clean (the kit's deck, 862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) | clean (862 rules) |
| LVS | clean | clean (memories as the kit's black boxes) | clean | clean | clean | clean | clean | clean | clean |
| Antennas | clean | clean | clean | clean | clean | clean | clean | clean | clean |
| Scan shift through all 8 chains | pass | pass on the final database | pass | pass, through the gates in shift | pass, through the gates in shift | pass, through the gates in shift; 112 spare flops on none | pass, 8,219 flops; chain 4 grows to 1,143 | pass, 8,219 flops | pass, 8,219 flops |
| No unknown control output after reset (Icarus) | pass | pass | pass | pass | pass | pass | pass, on the patched RTL | pass | pass |
| Equivalence to the synthesized netlist and the RTL | pass | pass, and the bench passes on the final netlist | pass | pass | pass | pass, with the spare cells in the netlist | pass, against the patched RTL's netlist and the patched RTL | pass | pass |
| Clock gate enables, setup slow and hold fast (the project's own check) | slack >= 0 | (no such check) | (no such check) | pass: 111 gates, worst setup 1.739 ns, hold 0.129 ns | pass: 111 gates, worst setup 1.438 ns, hold 0.230 ns | pass: 111 gates, worst setup 0.786 ns, hold 0.239 ns | pass: 111 gates, worst setup 0.770 ns, hold 0.240 ns | pass: 111 gates, worst setup 1.081 ns, hold 0.206 ns | pass: 112 gates, worst setup 1.095 ns, hold 0.163 ns |
| Gate enable activity in the workload's window (the project's own check) | each gate within its bound | (no such check) | (no such check) | pass on the RTL: 111 gates | the same, on the same RTL | the same, on the same RTL | not run on the patched RTL | pass on the RTL: 111 gates | pass on the RTL: 112 gates |
| Matcher's synthesis-only margin (the project's own check) | 2.3 ns | **Not met**: 1.176 ns on `tied_lines`, 8 of 18 register groups under | the same, on the frozen RTL | **Not met**: 1.254 ns on `line_peak`, 8 of 18 groups under | the same, on the same RTL | the same, on the same RTL | the same, on release 1.4's RTL | the same, on the same matcher RTL | the same, on the same matcher RTL |
| Spare modules in the base layers | 1.4: every register within 200 um of a module; 9,900 to 14,900 um2 without ties | (none) | (none) | (none) | (none) | 56 modules, the farthest register at 194.2 um; 14,123 um2 and 2,439 um2 of ties; spare cell map among the views | 56 modules, 36 cells used, 860 free | 56 modules, the farthest register at 192.9 um; 14,123 um2 and 2,439 um2 of ties | 56 modules, the farthest register at 193.4 um; 14,123 um2 and 2,439 um2 of ties |
| A spare module used in metal alone | 1.4: a trial on a routed trial database | (none) | (none) | (none) | (none) | pass: one NAND2 and one flop over a new net of 379 um, frozen base layers, routing and antennas (`runs/spare-trial-01.rst`) | pass: revision 2 itself, 36 cells, 80 nets, frozen base layers and `Via4` up (`runs/eco-reacquire-01.rst`) | not run on 1.6 | not run on 1.7 |

The sensor-rate figures are sign-off's power analysis on each routed, extracted build, read between the bench's `power_start_ns` and `power_end_ns` with `signoff run signoff/mlt_tracker.window.toml --only power` and an `--out` of its own. The sign-off configuration's power stays on the sustained run, which is the IR analysis's case. For 1.0 the window was read on final-11, whose `record` check passed against 1.0's `runs/signoff.csv`, for 1.1 on final-14, and for 1.2 on final-18.

## Closed and open

Closed at release 1.0: `signoff` gives SIGNOFF PASS on its release run, and SIGNOFF PASS again under the release bars. On the same routed database the trunk check reports all 574 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the floorplan, skew, scan shift, four-state and feed point scripts pass.

Release 1.1: `signoff` gives SIGNOFF PASS on its clean build, `runs/final-14.rst`, and on its release run under the release bars. On the same routed database the trunk check reports all 572 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the skew, clock tree, scan shift, four-state and feed point scripts pass. The designed clock tree meets its power target with 2,117 tree cells in place of 2,784, and every other target of 1.0 holds except those below. How the tree was designed, and the plans that failed on the way, are in the specification (Clocking and resets), `runs/cts-power-01.rst`, `runs/final-12.rst` and `runs/final-13.rst`.

Release 1.2: `signoff` gives SIGNOFF PASS on its clean build, `runs/final-18.rst`, and on its release run under the release bars. On the same routed database the trunk check reports all 758 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the skew, clock tree, clock gate, scan shift (every chain, through the gates in shift), four-state and feed point scripts pass. Before the build, on the gated RTL, the bench, coverage and mutants passed in sign-off, `make mutant-proofs` proved the four survivors, `make port-trace` found every port of all 12 bench runs identical to release 1.1's RTL, cycle by cycle, and `make gate-activity` held each of the 111 gates' enable fractions in the workload's window to its bound. How the register groups were chosen, the bound of 9.93 mW with every group clocked only in its load cycles, and the two builds before this one are in `runs/gating-01.rst`, `runs/final-16.rst` and `runs/final-17.rst`, and the gating as built in the specification (Clocking and resets).

Release 1.3: `signoff` gives SIGNOFF PASS on its clean build, `runs/final-21.rst`, once the pending row of final-20's setup miss, which nothing failed under, was removed, and on its release run under the release bars. On the same routed database the trunk check reports all 743 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the skew, clock tree, clock gate, scan shift (every chain, through the gates in shift), four-state, feed point and floorplan scripts pass. The targets of the release hold: 51.9% routed utilization on a 1.5:1 outline, a die of 2,894,482 um2 against at most 2,975,000, 992,945 um2 of routed cells against at most 1,002,000, 552 hold cells against 945, and 10.44 and 19.58 mW against 1.2's 10.76 and 19.81 mW. The two clean builds before it missed setup after the routed ECO on the configuration read mux (`runs/final-19.rst`, `runs/final-20.rst`), and the cause and fix are in `runs/cts-early-01.rst`.

Release 1.4: `signoff` gives SIGNOFF PASS on its build, `runs/final-23.rst`. On the same routed database the trunk check reports all 740 clock nets above the leaf level on Metal4 and Metal5 at double width or more, and the skew, clock tree, clock gate, scan shift (every chain, through the gates in shift), four-state, feed point and floorplan scripts pass, the floorplan check with every register within 194.2 um of a spare module and 52.5% routed utilization. The spare cell trial passed on the trial build final-22 (`runs/spare-trial-01.rst`). The shift mode times `scan_en` from both test clocks: on release 1.3's database its hold from `clk_pose` missed by 0.178 ns (`runs/scan-enable-01.rst`), and in final-23, whose flow repairs it, every check of the shift mode passes. The clock stage's repair and its stage report now read the same worst path within 0.001 ns (`runs/cts-reads-01.rst`, `runs/final-22.rst`). The build was not one clean pass: its trunk stage stopped twice on one Metal2 spacing beside a held trunk and was run again after each fix, and a build of the final flow inputs from an empty folder in one pass was not run.

Release 1.5, revision 2 of 1.4's base layers: `signoff` gives SIGNOFF PASS on revision 2's configuration (`signoff/mlt_tracker.reacquire.toml`) and on release 1.4's, in one `make signoff THREADS=12 RECORD=1` on the build final-24, and every project script passes on both databases. The frozen check finds 0 cells added, removed, moved or resized, 80 nets routed again, and no change to the base layers, pins, outline, `Via4`, `Metal5`, `TopVia1` and `TopMetal1`. `equiv` passes against the patched RTL's netlist and `rtl` against the patched RTL. The new bench test failed on release 1.4's RTL before the RTL patch, and `make reacquire-port-trace` found that only `ID` reads and `LINE_ENABLE` responses that gain bit 8 differ from release 1.4 in its 12 bench runs, each as the patched model gives it. Power stays within 1% of 1.4's (19.57 against 19.55 mW sustained, 10.43 against 10.41 mW at the sensor rate), and the rebuilt release 1.4 equals final-23 in its base layer digest and every figure. The gate enable activity check was not run on the patched RTL.

Release 1.6: `signoff` gives SIGNOFF PASS on its build, `runs/final-26.rst`, and every project script passes on it: 782 clock nets above the leaf level on Metal4 and Metal5 at double width or more, skew and insertion on wires scaled to the slow corner (0.592 ns against 0.6 ns, the build's smallest margin), clock tree, clock gate, scan shift, four-state, feed point and floorplan scripts. Before the build, on the repaired RTL, the bench (13 runs, with the new sections that fail on the RTL before the repair), coverage and mutants passed in sign-off, `make mutant-proofs` proved the four survivors, and `make gate-activity` held the 111 gates to their bounds. The build was not one pass from an empty folder: its stages up to global placement are final-25's, and its scan stitch and clock sizing stages ran again after the two flow fixes that final-25 called for (`runs/final-25.rst`). The gate timing and the skew margins changed with the gates hung late: 697 hold cells where final-25 held 663, and 5.02 mW in the clock tree at the sensor rate where 1.4 takes 4.77 mW.

Release 1.7: `signoff` gives SIGNOFF PASS on its build, `runs/final-27.rst`, and every project script passes on it: 736 clock nets above the leaf level on Metal4 and Metal5 at double width or more, skew and insertion on wires scaled to the slow corner (0.447 ns against 0.6 ns), clock tree, clock gate, scan shift, four-state, feed point and floorplan scripts. Before the build, on the mended RTL, the bench (15 runs in `tb/run.sh`, with pose_lead and pose_behind, which fail on release 1.6's RTL), coverage and mutants passed in sign-off, `make mutant-proofs` proved the five survivors, and `make gate-activity` held the 112 gates to their bounds. The build was not one pass from an empty folder: its first pass failed sign-off on one slow transition, and its trunk stage and the stages after it ran again after the fix that it called for (`runs/final-27.rst`).

Open:

- The floorplan check fails on releases 1.1 and 1.2: their routed utilization is 50.0% and 48.9%, outside the check's band of 51 to 53%, on the outline frozen at the first RTL freeze. Release 1.3, with the outline fixed again for the RTL frozen at d21d017, passes it at 51.9% (`runs/final-21.rst`), so `floorplan_utilization` has left `signoff/pending`.
- `matcher_margin` in `signoff/pending`: the matcher's synthesis-only timing check (`tests/unit/matcher/timing.sh` at `PEAKS` = 10) leaves 8 of its 18 register groups under its 2.3 ns margin, the worst `line_peak` at 1.254 ns on the gated RTL (`tied_lines` at 1.176 ns in 1.1), while the placed and routed matcher meets setup. The margin does not predict placed slack, and the check stays in as a listed miss. It is the project's own check, which `signoff` does not judge.
- The estimate of about 31,000 standard cells is not met (table above). It is a planned figure, not a limit of sign-off. The locked ceiling is met, and the specification gives the corrected planned size.

Because these items stay open, the block is not signed off in full.

Release 1.2 holds 945 hold cells where 1.1 holds 444. Nearly all of the new ones sit on direct copies from one gated register to another, which lost their hold muxes and are clocked about 0.2 ns apart at the fast corner, and on scan links between gated groups (`runs/final-18.rst`, read with `runs/hold_paths.tcl`). Release 1.3 orders the scan chains within the gated groups, and holds 552, of which 55 delay scan inputs where 1.2's 322 did (`runs/final-21.rst`).

Four of the 30 mutants of the sign-off's mutant check survive the bench, and the check passes at 26 of 30 against its bar of 85%, and one of the 20 control mutants, so that check passes at 19 of 20 against its bar of 70%. On the RTL of release 1.7 they are survivors 17, 22, 23 and 27 of the default draw, the same four mutants as in releases 1.2 to 1.6 under today's numbers (`runs/mutants-04.rst`), and control survivor 105, the sum register of the geometry pipeline loaded in every cycle. Survivor 105 is new with the 12-cycle pipeline: every read of the sum now falls in the cycle after it loads, where 1.6's middle registers read it two cycles later. `make mutant-proofs` proves that each of the five changes no output, so no test at the ports can catch them, and shows that each proof fails on a changed design (`runs/mutants-05.rst`).

## Releases

| Release | Commit | Built by | Content |
|---|---|---|---|
| 1.0 | c5f87a0 | `runs/final-11.rst`, a clean build of the same flow inputs (commit 15a627e) | The first signed-off block |
| 1.1 | ad54aed | `runs/final-14.rst`, a clean build of the same flow inputs (commit 4b31b6c) | The clock tree designed for power |
| 1.2 | a6d34e2 | `runs/final-18.rst`, a clean build of the same flow inputs (commit 9cf4cff) | The registers gated by the activity of the row |
| 1.3 | a6b606f | `runs/final-21.rst`, a clean build of the same flow inputs (commit ad237b3) | The cells that the flow added without need removed, and the outline fixed at 52% for the RTL frozen at d21d017 |
| 1.4 | 3f77b8a | `runs/final-23.rst`, a build of commit bdbd732 from an empty build folder whose trunk stage and later stages ran again at the same flow inputs as 3f77b8a (commit 6ba290e) | Spare cells in the base layers, the scan enable network timed in the shift mode, and the clock stage's repair reading what its report reads |
| 1.5 | cb3a6ef | `runs/eco-reacquire-01.rst` (final-24): release 1.4 rebuilt from an empty build folder at e16f071, whose flow inputs are 3f77b8a's, and revision 2 made and signed off on it at f643e2a | Revision 2 of release 1.4's base layers, in metal alone: the reacquire bit of `LINE_ENABLE` and `ID` 0x4D4C5402 |
| 1.6 | e1a11e3 | `runs/final-26.rst`: commit 673baa9 built on final-25's placement, whose stages up to global placement ran from an empty build folder at 92871c1 with the same inputs | A new layout with the pose port and the frame marker repaired and revision 2's function in the RTL |
| 1.7 | 5e2f9a7 | `runs/final-27.rst`: commit 82fd765 built from an empty build folder, with the trunk stage and the stages after it run again at 7ece318 | A new layout with the frame marker's pose mended: a marker waits for the composition of the pose taken before it, and the geometry pipeline accepts an operation every 12 cycles |

The repository holds no tag; the table names each release's commit. A release is cut as 1.0 was: a clean `make signoff THREADS=12 RECORD=1` from an empty build folder, then `runs/signoff.csv`, the run record and the documents in a commit that changes no flow input, and at that commit, on the same build, `make signoff` rebuilding no stage with SIGNOFF PASS, and `signoff run signoff/mlt_tracker.toml --release` with SIGNOFF PASS and `record` passing.

Release 1.0's clean build failed only on the notch row in `signoff/pending`, which had nothing left under it. Commit c5f87a0 removed that row and changed nothing that a flow stage reads. At c5f87a0, on the same build, `make signoff THREADS=8 RECORD=1` rebuilt no stage and gave SIGNOFF PASS, and the release run gave SIGNOFF PASS. Under the release bars the command left the kit's extra DRC rules out, as its note says, and the full deck ran in the sign-off of `make signoff`. The hand-off views of 1.0 are those that `make views` wrote from that build.

Release 1.1's clean build, final-14, gave SIGNOFF PASS, and its only failing script is the floorplan check on the utilization listed in `signoff/pending`. Commit ad54aed recorded its figures and documents and changed nothing that a flow stage reads. At ad54aed, on the same build, `make signoff THREADS=7` rebuilt no stage and gave SIGNOFF PASS with `record` passing, with the same scripts passing and the floorplan check failing as listed, so `make` ended with an error. The release run, `signoff run signoff/mlt_tracker.toml --release -j 7`, gave SIGNOFF PASS with `record` passing (30 checks passed). Under the release bars the command left the kit's extra DRC rules out, as it did for 1.0, and the full deck ran in the sign-off of `make signoff`. The hand-off views of 1.1 are those that `make views` wrote from that build.

Release 1.2's clean build, final-18, gave SIGNOFF PASS, and its only failing script is the floorplan check on the utilization listed in `signoff/pending`. Commit a6d34e2 recorded its figures and documents and changed nothing that a flow stage reads. At a6d34e2, on the same build, `make signoff THREADS=7` rebuilt no stage and gave SIGNOFF PASS with `record` passing (30 checks passed, the full DRC deck among them), with the same scripts passing and the floorplan check failing as listed, so `make` ended with an error. The release run, `signoff run signoff/mlt_tracker.toml --release -j 7`, gave SIGNOFF PASS with `record` passing (30 checks passed), and left the kit's extra DRC rules out as it did for 1.0 and 1.1. The hand-off views of 1.2 are those that `make views` wrote from that build.

Release 1.3's clean build, final-21, gave SIGNOFF FAIL on one item alone: sign-off rejected the pending row of final-20's setup miss, because nothing failed under it. Every project script passed, the floorplan check among them. Commit a6b606f removed the row, recorded the build's figures and documents, and changed nothing that a flow stage reads. At a6b606f, on the same build, `make signoff THREADS=12` rebuilt no stage and gave SIGNOFF PASS with `record` passing (30 checks passed, the full DRC deck of 862 rules among them), and every script passed, so `make` ended without error. The release run, `signoff run signoff/mlt_tracker.toml --release -j 12`, gave SIGNOFF PASS with `record` passing (30 checks passed), and left the kit's extra DRC rules out as it did for the earlier releases. The hand-off views of 1.3 are those that `make views` wrote from that build.

Release 1.4's build, final-23, gave SIGNOFF PASS with `RECORD=1`, and every script passed. Its trunk stage had stopped twice on one routing violation and was run again after each fix, with no earlier stage's input changed, so it is not a single clean pass (`runs/final-23.rst`). Commit 3f77b8a recorded its figures and documents and changed nothing that a flow stage reads. At 3f77b8a, on the same build, `make signoff THREADS=12` rebuilt no stage and gave SIGNOFF PASS with `record` passing (30 checks passed, the full DRC deck of 862 rules among them), and every script passed, so `make` ended without error. The release run, `signoff run signoff/mlt_tracker.toml --release -j 12` with an `--out` of its own, ran beside it and gave SIGNOFF PASS with `record` passing (30 checks passed), and left the kit's extra DRC rules out as for the earlier releases. The hand-off views of 1.4, the spare cell map among them, are those that `make views` wrote from that build.

Release 1.5's build, final-24, ran in three make runs on one build folder. At e16f071 `make signoff THREADS=12` rebuilt release 1.4 from an empty build folder and an empty home in one pass and gave SIGNOFF PASS with `record` passing against release 1.4's figures. At a2c4da3 `make signoff THREADS=12 RECORD=1` rebuilt no release 1.4 stage, made the change and its views, and stopped at a byte comparison of the two LEF views, which hold the same pins in another order. At f643e2a, which compares them pin by pin and changes no stage input, the same command gave SIGNOFF PASS on both configurations (30 checks for revision 2 and 29 for release 1.4, each with the full DRC deck of 862 rules) and every script passed on both. The release commit records the figures and documents and changes no flow input. Commit cb3a6ef recorded the figures and documents and changed nothing that a flow stage reads. At cb3a6ef, on the same build, `make signoff THREADS=12` rebuilt no stage, every script passed on both databases, and sign-off gave SIGNOFF PASS with `record` passing on release 1.4's configuration (30 checks) and on revision 2's (31 checks, the full DRC deck among them). The release run, `signoff run signoff/mlt_tracker.reacquire.toml --release -j 6` with an `--out` of its own, ran beside it and gave SIGNOFF PASS with `record` passing (31 checks), and left the kit's extra DRC rules out as for the earlier releases. The hand-off views of revision 2 are those that `make reacquire-views` wrote into `build/reacquire/views` from that build.

Release 1.6's build, final-26, gave SIGNOFF PASS with `RECORD=1`, and every script passed. Its stages up to global placement are final-25's, built from an empty build folder at 92871c1 with the same inputs, and its scan stitch and clock sizing stages ran again at 744955a and 673baa9 after the two flow fixes that final-25 called for, so it is not a single clean pass (`runs/final-25.rst`, `runs/final-26.rst`). Commit e1a11e3 recorded its figures and documents and changed nothing that a flow stage reads. At e1a11e3, on the same build, `make signoff THREADS=12` rebuilt no stage (no "inputs of" line), every script passed, and sign-off gave SIGNOFF PASS with `record` passing (30 checks, the full DRC deck of 862 rules among them). The release run, `signoff run signoff/mlt_tracker.toml --release -j 4` with an `--out` of its own, ran beside it and gave SIGNOFF PASS with `record` passing (30 checks), and left the kit's extra DRC rules out as for the earlier releases. CI passed on a fresh clone of e1a11e3 in 810 s. The hand-off views of 1.6 are those that `make views` wrote from that build.

Release 1.7's build, final-27, gave SIGNOFF PASS with `RECORD=1`, and every script passed. Its first pass built 82fd765 from an empty build folder and an empty home in one run and failed sign-off on one slow transition, and its trunk stage and the stages after it ran again at 7ece318 after the fix that the failure called for, so it is not a single clean pass (`runs/final-27.rst`). Commit 5e2f9a7 recorded its figures and documents and changed nothing that a flow stage reads. At 5e2f9a7, on the same build, `make signoff THREADS=10 RECORD=1` rebuilt no stage (no "inputs of" line), every script passed, sign-off gave SIGNOFF PASS (29 checks, the full DRC deck of 862 rules among them), and the figures that it wrote equal the committed `runs/signoff.csv`. The release run, `signoff run signoff/mlt_tracker.toml --release -j 4` with an `--out` of its own, ran beside it and gave SIGNOFF PASS with `record` passing (30 checks), and left the kit's extra DRC rules out as for the earlier releases. CI passed on a fresh clone of 5e2f9a7 in 743 s. The hand-off views of 1.7 are those that `make views` wrote from that build.

## RTL freeze

Releases 1.0 and 1.1 were built from the RTL frozen at commit a50e110 ("Select the matcher's third-cycle lines by pairwise compare ..."). Releases 1.2 and 1.3 are built from the RTL frozen again at commit d21d017 ("Gate the registers by the activity of the row ..."), the last commit that changed `rtl/`. Its reason is a report: the sensor-rate power of release 1.1, split by unit in `runs/gating-01.rst`, in which the free registers and their clock tree take 34.3 of the block's 39.4 mW while a row's work takes 36 of its 332 cycles. The change is limited to clocking: clock gates, their enables, and the hold muxes of the registers that moved behind a gate. No function, port, cycle, latency or reset behaviour changes, the locked bench passes unchanged, and `make port-trace` shows every port of every bench run identical, cycle by cycle, to release 1.1's RTL. Release 1.3 changes no RTL, and builds the synthesized netlist of release 1.2. Its outline is now fixed for the RTL frozen at d21d017. The outline fixed at the first freeze came from release 1.0's cell estimate, and after release 1.1's tree and release 1.2's gating the routed design filled only 48.9% of it. Release 1.3 also stops adding cells that the block does not need (shared tie cells, and scan chains ordered within clock gate groups), measured the growth from the synthesized to the routed cell area again, and derived the core at 52% from it. The outline is stated in the specification (Floorplan), with its calculation, and is fixed in `flow/mlt_tracker/setup.tcl`. Release 1.6 changes the RTL again, for the tests that fail on release 1.5's RTL at the pose port and the frame marker (`runs/pose-marker-01.rst`), and brings revision 2's registers into it. It keeps release 1.3's outline, because its routed design fills it to 52.6%, inside the floorplan check's band of 51 to 53%. Release 1.7 changes the RTL again, for the tests that fail on release 1.6's RTL when a pose's composition is under way at the frame marker (`runs/pose-marker-02.rst`), in the track sequencer, the geometry pipeline and its reciprocal. It keeps the same outline, which its routed design fills to 52.5%. A later RTL change needs a reason from a report, a review or a failing test, and an outline checked against it.

## Using the repository

You need the machine's installed tools, each as named here, with no package replaced: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). Make `build/` a link to a scratch folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make check` | The landing checks that CI runs: generated cases against the model, the bench and mutants through `signoff`, the unit benches, the four-state reset check, the gate activity check, and the flow through global placement with the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement, with timing reports at both corners |
| `make cts` | The clock tree stages, with the skew script and the tree report (`scripts/clock_tree.tcl`) at the typical and slow corners; `CLOCK_ACTIVITY` may name a sign-off run's activity file for the report's power estimate |
| `make eco` | The routed ECO: extraction scaled to each corner, setup, slew and hold repair, and a new route |
| `make gds` | The flow to the routed, filled database and its GDS |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC and the spare cell map |
| `make signoff` | The flow to GDS, the views, the project's own checks on the final database, then `signoff`; `RECORD=1` writes `runs/signoff.csv` |
| `make scan-shift` | Shift simulation through every chain of the stitched database |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `signoff run signoff/mlt_tracker.window.toml --only power --out build/signoff/window` | Power at the sensor rate on a built block, between the bench's two power figures; never recorded |
| `make gate-activity` | Each clock gate's enable-high fraction in the workload's window on the RTL, against its bound (`scripts/activity/gate_bounds.tsv`) |
| `make port-trace` | Every port of every bench run, cycle by cycle, against release 1.1's RTL (commit ad54aed, taken from the repository's history). It showed that release 1.2's gating changed no port, and it runs at commit a6d34e2; the RTL of release 1.6 changes the pose port's and the frame marker's behaviour, so its ports differ from 1.1's |
| `flow/mlt_tracker/spare_trial.sh ROUTED_ODB FOLDER` | On a copy of a routed database in its own folder, uses one spare NAND2 and one spare flop in metal alone, routes only the changed nets, and signs off frozen base layers, routing and antennas (`signoff/mlt_tracker.spare_trial.toml`); never part of the build |
| `make mutant-proofs` | Proofs that the five mutants which the bench cannot catch change no output, each followed by a run on a changed design that must fail |

Release 1.5's metal change, which the layouts of releases 1.6 and 1.7 no longer need, stays in the repository outside the build and CI: the patch and digest in `eco/reacquire/`, the make rules in `flow/reacquire.mk` (`make reacquire`, `reacquire-check`, `reacquire-views`, `reacquire-port-trace` and the rest), the scripts `flow/mlt_tracker/eco_reacquire.sh`, `eco_reacquire.tcl` and `eco_route.tcl`, and the sign-off configurations `signoff/mlt_tracker.reacquire.toml` and `signoff/mlt_tracker.reacquire.window.toml`. They apply to release 1.4's sources and database and run at commit cb3a6ef, whose Makefile includes the rules.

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
