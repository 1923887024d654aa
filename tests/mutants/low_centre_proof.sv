// Lower window centre proof

module low_centre_proof (
  input logic         clk,
  input logic         rst_n,
  input logic [9:0]   row,
  input logic         flush,
  input logic         load_enable,
  input logic         read_grant,
  input logic [127:0] read_data,
  input logic [127:0] acquire_centre,
  input logic [103:0] acquire_half
);

  logic         gold_request;
  logic [7:0]   gold_address;
  logic         gold_ready;
  logic [127:0] gold_centre;
  logic [103:0] gold_half;
  logic [7:0]   gold_tracked;
  logic         mutant_request;
  logic [7:0]   mutant_address;
  logic         mutant_ready;
  logic [127:0] mutant_centre;
  logic [103:0] mutant_half;
  logic [7:0]   mutant_tracked;

  gate_interp u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .row            (row),
    .flush          (flush),
    .load_enable    (load_enable),
    .read_request   (gold_request),
    .read_address   (gold_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .acquire_centre (acquire_centre),
    .acquire_half   (acquire_half),
    .window_ready   (gold_ready),
    .win_centre     (gold_centre),
    .win_half       (gold_half),
    .tracked        (gold_tracked)
  );

  gate_interp_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .row            (row),
    .flush          (flush),
    .load_enable    (load_enable),
    .read_request   (mutant_request),
    .read_address   (mutant_address),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .acquire_centre (acquire_centre),
    .acquire_half   (acquire_half),
    .window_ready   (mutant_ready),
    .win_centre     (mutant_centre),
    .win_half       (mutant_half),
    .tracked        (mutant_tracked)
  );

  // Start inside a reset
  initial assume (!rst_n);

  // Compare every output
  always @* begin
    assert (gold_request == mutant_request);
    assert (gold_address == mutant_address);
    assert (gold_ready == mutant_ready);
    assert (gold_centre == mutant_centre);
    assert (gold_half == mutant_half);
    assert (gold_tracked == mutant_tracked);
  end

endmodule
