// Normalized reciprocal

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] divisor,    // any nonzero value, taken with start
  output logic        done,       // 16 cycles after start, while the quotient is valid
  output logic [15:0] quotient    // RECIP of the divisor shifted left until bit 15 is set
);

  logic        busy;
  logic [3:0]  count;
  logic [15:0] leading_one;
  logic [15:0] divisor_hold;
  logic [15:0] remainder;
  logic [14:0] upper_bits;
  logic [16:0] trial;
  logic        fits;

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 4'd0;
    end else if (busy) begin
      busy <= (count != 4'd15);
      count <= count + 4'd1;
    end
  end

  // Find the leading one of the divisor
  always_comb begin
    leading_one = 16'd0;
    for (int i = 0; i < 16; i++) begin
      if (divisor[i]) begin
        leading_one = 16'd1 << i;
      end
    end
  end

  // Try the doubled remainder against the divisor
  // The remainder never exceeds the divisor, so a difference that fits is below 2^16 and bit 16 is the borrow.
  assign trial = {remainder, 1'b0} - {1'b0, divisor_hold};
  assign fits = !trial[16];

  // Hold the divisor
  logic divisor_clk;

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_hold <= divisor;
  end

  // Take one quotient bit a cycle
  // Dividing 2^31 by the normalized divisor starts from the remainder 2^15. Scaling the divisor and that
  // remainder down together leaves every comparison unchanged, so the remainder starts at the divisor's
  // leading one and no shifter is needed. A normalized divisor of 32768 keeps the remainder equal to the
  // divisor, so every bit comes out 1 and the quotient saturates at 65535 as it must.
  // The remainder and the quotient bits are clocked only from start to done. The quotient is read only at
  // done, and each of its bits was taken in one of those cycles.
  logic divide_clk;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= leading_one;
    end else begin
      remainder <= fits ? trial[15:0] : {remainder[14:0], 1'b0};
    end
    upper_bits <= {upper_bits[13:0], fits};
  end

  // Finish with the last bit straight from the trial
  assign done = busy && count == 4'd15;
  assign quotient = {upper_bits, fits};

endmodule
