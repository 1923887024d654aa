# Tracker constraints, scan shift mode

# Core clock from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Pose clock from the tester
create_clock -name clk_pose -period 40.0 [get_ports clk_pose]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pose]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pose]

# Scan mode on
# scan_mode is held high, so each reset_sync passes its port straight through. scan_en is left free: this mode then
# times shift and capture at the tester period, and the transition, capacitance and fanout checks judge the scan
# enable network, which reaches every scan flop and the test enable of every clock gate.
set_case_analysis 1 [get_ports scan_mode]

# Tester drivers and loads
set inputs [get_ports {clk_core clk_pose rst_core_n rst_pose_n peak_valid peak_data[*] peak_tag[*] peak_last label_ready pose_valid pose_data[*] scan_en scan_mode scan_in[*]}]
set outputs [get_ports {peak_ready label_valid label_data[*] label_tag[*] label_last pose_ready scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 $outputs

# Grade
source constraints/mlt_tracker_grade.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set pose_arrival [at_mean_arrival clk_pose]

# Core ports, half the tester period
set core_inputs [get_ports {peak_valid peak_data[*] peak_tag[*] peak_last label_ready rst_core_n scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {peak_ready label_valid label_data[*] label_tag[*] label_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 20.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 20.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Pose ports, half the tester period
set pose_inputs [get_ports {pose_valid pose_data[*] rst_pose_n scan_in[7]}]
set pose_outputs [get_ports {pose_ready scan_out[7]}]
set_input_delay {*}$pose_arrival -max 20.0 $pose_inputs
set_input_delay {*}$pose_arrival -min 0.0 $pose_inputs
set_output_delay {*}$pose_arrival -max 20.0 $pose_outputs
set_output_delay {*}$pose_arrival -min 0.0 $pose_outputs

# Scan enable from both clocks
# The tester changes scan_en only while both clocks are low, within half a period of each clock's rising edge. It
# reaches flops and clock gates of both clocks, which have no other phase relation, so it carries the tester's
# input delay on each.
set_input_delay {*}$core_arrival -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$pose_arrival -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pose_arrival -min 0.0 -add_delay [get_ports scan_en]

# Pose crossings
# The request, the acknowledge and the held pose bank cross between the two tester clocks as they do in func. They
# carry data only in a capture cycle, and each keeps the functional bound of one core period, which is also the
# longest bound the specification allows, with no hold relation between the clocks. The synchronizers' bounds
# end at their data pins, because scan_en also reaches the first stages from the other clock, under the tester
# rule above.
set request_stage [get_pins {u_pose_sync.u_request_sync.first_stage*/D}]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_pose] -to $request_stage
set_false_path -hold -from [get_clocks clk_pose] -to $request_stage
set acknowledge_stage [get_pins {u_pose_port.u_acknowledge_sync.first_stage*/D}]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_stage
set pose_bank [get_cells {pose_bank*}]
set held_pose [get_cells {held_pose*}]
set_max_delay 7.35 -ignore_clock_latency -from $pose_bank -to $held_pose
set_false_path -hold -from $pose_bank -to $held_pose
