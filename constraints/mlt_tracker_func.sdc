# Tracker constraints, functional mode

# Core clock
create_clock -name clk_core -period 7.35 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Pose clock
create_clock -name clk_pose -period 20.0 [get_ports clk_pose]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pose]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pose]

# Scan off
# Functional mode holds scan_en and scan_mode low: the scan muxes pass D and each reset_sync drives its domain.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers
set stream_inputs [get_ports {peak_valid peak_data[*] peak_tag[*] peak_last label_ready pose_valid pose_data[*]}]
set other_inputs [get_ports {clk_core clk_pose rst_core_n rst_pose_n scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $stream_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs

# Loads in pF
set_load 0.010 [get_ports peak_ready]
set_load 0.050 [get_ports {label_valid label_data[*] label_tag[*] label_last}]
set_load 0.020 [get_ports pose_ready]
set_load 0.020 [get_ports {scan_out[*]}]

# Grade
source constraints/mlt_tracker_grade.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set pose_arrival [at_mean_arrival clk_pose]

# Peak stream
set peak_inputs [get_ports {peak_valid peak_data[*] peak_tag[*] peak_last}]
set_input_delay {*}$core_arrival -max 2.9 $peak_inputs
set_input_delay {*}$core_arrival -min 0.0 $peak_inputs
set_output_delay {*}$core_arrival -max 2.9 [get_ports peak_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports peak_ready]

# Label stream
set label_outputs [get_ports {label_valid label_data[*] label_tag[*] label_last}]
set_input_delay {*}$core_arrival -max 3.3 [get_ports label_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports label_ready]
set_output_delay {*}$core_arrival -max 3.3 $label_outputs
set_output_delay {*}$core_arrival -min 0.0 $label_outputs

# Pose port
set pose_inputs [get_ports {pose_valid pose_data[*]}]
set_input_delay {*}$pose_arrival -max 10.0 $pose_inputs
set_input_delay {*}$pose_arrival -min 0.0 $pose_inputs
set_output_delay {*}$pose_arrival -max 10.0 [get_ports pose_ready]
set_output_delay {*}$pose_arrival -min 0.0 [get_ports pose_ready]

# Scan ports, half the period of their chain's clock
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 3.675 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 3.675 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$pose_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pose_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pose_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pose_arrival -min 0.0 [get_ports {scan_out[7]}]

# Reset ports, half the core period
# Both resets are asynchronous, and the bound below counts from the port's input delay. rst_pose_n is therefore
# referred to clk_core too: half the pose period (10 ns) would exceed the 7.35 ns bound before any wire.
set reset_ports [get_ports {rst_core_n rst_pose_n}]
set_input_delay {*}$core_arrival -max 3.675 $reset_ports
set_input_delay {*}$core_arrival -min 0.0 $reset_ports

# Reset assertion
# Each reset asserts asynchronously and is released through its reset_sync, so only the wire to the two stages
# is bounded, to one core period, and its removal is not checked.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_pose_n]
set_false_path -hold -from [get_ports rst_pose_n]

# Pose request
# The request enters a sync_cell in the core domain, so its delay to the first stage is bounded to one core period
# to keep the synchronizer's settling time, and it has no hold relation to clk_core.
set request_stage [get_cells {u_pose_sync.u_request_sync.first_stage*}]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_pose] -to $request_stage
set_false_path -hold -from [get_clocks clk_pose] -to $request_stage

# Pose acknowledge
# The acknowledge returns through a sync_cell in the pose domain and is bounded the same way.
set acknowledge_stage [get_cells {u_pose_port.u_acknowledge_sync.first_stage*}]
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_stage

# Held pose bank
# The bank is held still from before the request rises until the acknowledge has returned, and the core copies it
# on the synchronized request's rising edge. Bounding it to one core period keeps it settled before the copy.
set pose_bank [get_cells {pose_bank*}]
set held_pose [get_cells {held_pose*}]
set_max_delay 7.35 -ignore_clock_latency -from $pose_bank -to $held_pose
set_false_path -hold -from $pose_bank -to $held_pose
