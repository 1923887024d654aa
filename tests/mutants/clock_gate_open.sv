// Open clock gate for proofs

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pass the clock through, because the proof writes the gate of every register that it compares as a load enable
  assign gated_clk = clk;

endmodule
