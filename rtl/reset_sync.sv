// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_port,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_port) begin
    if (!rst_n_port) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In scan mode the port drives the reset directly, so a shifted 0 in either stage cannot reset the core mid-shift.
  assign rst_n = scan_mode ? rst_n_port : second_stage;

endmodule
