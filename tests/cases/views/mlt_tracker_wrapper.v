// Tracker wrapper for reading back the hand-off views

module mlt_tracker_wrapper (
    input clk_core,
    input rst_core_n,
    input peak_valid,
    output peak_ready,
    input peak_last,
    input [1:0] peak_tag,
    input [63:0] peak_data,
    output label_valid,
    input label_ready,
    output label_last,
    output [1:0] label_tag,
    output [63:0] label_data,
    input clk_pose,
    input rst_pose_n,
    input pose_valid,
    output pose_ready,
    input [15:0] pose_data,
    input scan_en,
    input scan_mode,
    input [7:0] scan_in,
    output [7:0] scan_out
);

  mlt_tracker u_tracker (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .peak_valid(peak_valid),
      .peak_ready(peak_ready),
      .peak_last(peak_last),
      .peak_tag(peak_tag),
      .peak_data(peak_data),
      .label_valid(label_valid),
      .label_ready(label_ready),
      .label_last(label_last),
      .label_tag(label_tag),
      .label_data(label_data),
      .clk_pose(clk_pose),
      .rst_pose_n(rst_pose_n),
      .pose_valid(pose_valid),
      .pose_ready(pose_ready),
      .pose_data(pose_data),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

endmodule
