// Running sum load proof

module sum_load_proof (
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

  // Follow the mutant's sum and product
  // The mutant loads sum from product in every cycle and differs in nothing else, so its other registers
  // keep the design's values while no load reads a sum or product that differs. Each flag is set only while
  // the mutant's register must hold the design's value. Both start clear, because neither register is reset.
  // A product loaded with base_1 at BASE_SUM (3'd1) matches only if the sum did.
  logic sum_same = 1'b0;
  logic product_same = 1'b0;
  logic multiply_load;

  assign multiply_load = u_geometry_pipe.front_step != 6'd0 || u_geometry_pipe.back_stage[7:1] != 7'd0
                      || u_geometry_pipe.inverse_done;

  always_ff @(posedge clk) begin
    sum_same <= product_same && u_geometry_pipe.accumulate_2;
    if (multiply_load) begin
      product_same <= u_geometry_pipe.base_1 != 3'd1 || sum_same;
    end
  end

  // Find the loads that read the sum through dot_word
  // These are Xp, the rays, T0 and front_fault, the depth at step 14 with the reciprocal's start, the
  // compose's result words, and its translation at step 26.
  logic dot_read;

  assign dot_read = u_geometry_pipe.front_x_load
                 || (u_geometry_pipe.front_step == 6'd10 && u_geometry_pipe.front_code == 2'd2)
                 || (u_geometry_pipe.front_step == 6'd8 && u_geometry_pipe.front_code == 2'd1)
                 || u_geometry_pipe.depth_due[1]
                 || (u_geometry_pipe.word_load != 6'd0 && !u_geometry_pipe.project_write
                     && !u_geometry_pipe.triangulate_write
                     && !(u_geometry_pipe.back_triangulate
                          && (u_geometry_pipe.back_stage[4] || u_geometry_pipe.back_stage[6])))
                 || (u_geometry_pipe.front_step == 6'd26 && u_geometry_pipe.front_code == 2'd0
                     && !u_geometry_pipe.project_write && !u_geometry_pipe.triangulate_write);

  // Check the reads that mutant 105 could change
  // The product is read as scaled at back stage 2 and as the coordinate at back stages 4, 6 and 8. A base
  // row read of the sum needs no check of its own, because it reaches only the product. Note that the first
  // issue after a reset or a dropped compose can add a stale sum through the base_1 that the cut-off issue
  // left, and that product is never read.
  always_comb begin
    assert (!dot_read || sum_same);
    assert (!(|{u_geometry_pipe.back_stage[8], u_geometry_pipe.back_stage[6], u_geometry_pipe.back_stage[4],
                u_geometry_pipe.back_stage[2]}) || product_same);
  end

endmodule
