# Multi-line laser tracker: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that.
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.45
max_delay_ns = 7.35

# Scan shift: both clocks come from the tester at 25 MHz.
[[timing.clock]]
name = ["clk_core", "clk_pose"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_pose"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Peak stream: the front end abuts.
[[timing.port]]
name = ["peak_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Label stream: the point builder is across a channel.
[[timing.port]]
name = ["label_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 50.0

# Pose port on clk_pose
[[timing.port]]
name = ["pose_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Every other port, and every port in scan shift: tester timing at half the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained cycles per row, 12 peaks a row, offered as fast as the block accepts them
[[goal]]
figure = "bench_row_cycles"
max = 332

# Cycles from a row's last peak beat to its last label beat, without backpressure
[[goal]]
figure = "bench_row_latency"
max = 40

# Outline frozen at RTL freeze: core 2158.56 x 1440.18 um at 52% utilization; die at 1.5:1 no larger than the frozen die
[[goal]]
figure = "die_area_um2"
max = 3187200
