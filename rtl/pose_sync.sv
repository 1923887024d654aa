// Pose crossing into the core clock

module pose_sync (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              marker_held,
  input  logic              request,
  input  logic [11:0][15:0] bank,
  output logic              acknowledge,
  output logic              pose_arrived,
  output logic [11:0][15:0] held_pose
);

  logic request_sync;
  logic taken;
  logic take;
  logic held_clk;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Take a new pose, but not while a frame marker waits
  // A pose that reaches the core after a marker's acceptance belongs to the next frame, so it stays in the port's
  // bank, unacknowledged, until the marker has been processed.
  assign take = request_sync & ~taken & ~marker_held;

  // Answer the request and flag a new pose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
      pose_arrived <= 1'b0;
    end else begin
      taken <= request_sync & (taken | take);
      acknowledge <= request_sync & (taken | take);
      pose_arrived <= take;
    end
  end

  // Copy the bank, which the pose port holds still until the acknowledge returns low.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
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
