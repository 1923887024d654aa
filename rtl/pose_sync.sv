// Pose crossing into the core clock

module pose_sync (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              request,
  input  logic [11:0][15:0] bank,
  output logic              acknowledge,
  output logic              pose_arrived,
  output logic [11:0][15:0] held_pose
);

  logic request_sync;
  logic request_seen;
  logic request_rise;
  logic held_clk;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign request_rise = request_sync & ~request_seen;

  // Answer the request and flag a new pose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      pose_arrived <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync;
      pose_arrived <= request_rise;
    end
  end

  // Copy the bank, which the pose port holds still until the acknowledge returns low.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pose <= '0;
    end else begin
      held_pose <= bank;
    end
  end

endmodule
