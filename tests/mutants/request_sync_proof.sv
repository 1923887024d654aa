// Request synchronizer reset proof

module request_sync_proof (
  input logic              clk,
  input logic              rst_core_n,
  input logic              request,
  input logic              marker_held,
  input logic              scan_mode,
  input logic [191:0]       bank
);

  logic              core_rst_n;
  logic              gold_acknowledge;
  logic              gold_arrived;
  logic [191:0]      gold_pose;
  logic              mutant_acknowledge;
  logic              mutant_arrived;
  logic [191:0]      mutant_pose;

  reset_sync u_reset (
    .clk        (clk),
    .rst_n_port (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n)
  );

  pose_sync u_gold (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .marker_held  (marker_held),
    .request      (request),
    .bank         (bank),
    .acknowledge  (gold_acknowledge),
    .pose_arrived (gold_arrived),
    .held_pose    (gold_pose)
  );

  pose_sync_mutant u_mutant (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .marker_held  (marker_held),
    .request      (request),
    .bank         (bank),
    .acknowledge  (mutant_acknowledge),
    .pose_arrived (mutant_arrived),
    .held_pose    (mutant_pose)
  );

  // Start inside a reset, from any state
  initial assume (!rst_core_n);

  // Hold functional mode
  // In scan mode the port reaches the flops without a clock edge, which is where the two differ.
  always_comb begin
    assume (!scan_mode);
  end

  // Compare every output
  always_comb begin
    assert (gold_acknowledge == mutant_acknowledge);
    assert (gold_arrived == mutant_arrived);
    assert (gold_pose == mutant_pose);
  end

endmodule
