// Result word 1 load proof

module word_load_proof (
  input logic              clk,
  input logic              rst_n,
  input logic              op_valid,
  input logic [1:0]        op_code,
  input logic [9:0]        op_tag,
  input logic [23:0][15:0] op_operand,
  input logic              op_abort
);

  logic             op_ready;
  logic             res_valid;
  logic [1:0]       res_code;
  logic [9:0]       res_tag;
  logic [7:0][15:0] res_word;

  geometry_pipe u_geometry_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_tag     (op_tag),
    .op_operand (op_operand),
    .op_abort   (op_abort),
    .res_valid  (res_valid),
    .res_code   (res_code),
    .res_tag    (res_tag),
    .res_word   (res_word)
  );

  // Start inside a reset
  // The reset is left free after the first cycle, so resets in mid-traffic are covered.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Check the term that mutant 27 holds at 1
  // The mutant's word_load[1] differs from the design's only where step 38 is reached by another code.
  always_comb begin
    assert (u_geometry_pipe.front_step != 6'd38 || u_geometry_pipe.front_code == 2'd0);
  end

endmodule
