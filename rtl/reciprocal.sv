// Normalized reciprocal

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] divisor,    // any nonzero value, taken with start
  output logic        done,       // 8 cycles after start, while the quotient is valid
  output logic [15:0] quotient    // RECIP of the divisor shifted left until bit 15 is set
);

  logic        busy;
  logic [2:0]  count;
  logic [15:0] leading_one;
  logic [15:0] divisor_hold;
  logic [15:0] remainder;
  logic [13:0] upper_bits;
  logic [16:0] first_trial;
  logic        first_fits;
  logic [15:0] first_remainder;
  logic [16:0] second_trial;
  logic        second_fits;

  // Count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 3'd0;
    end else if (busy) begin
      busy <= (count != 3'd7);
      count <= count + 3'd1;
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

  // Try the doubled remainder against the divisor, twice a cycle
  // The remainder never exceeds the divisor, so a difference that fits is below 2^16 and bit 16 is the borrow.
  // A remainder that does not fit is below half the divisor, so doubling it loses no bit.
  assign first_trial = {remainder, 1'b0} - {1'b0, divisor_hold};
  assign first_fits = !first_trial[16];
  assign first_remainder = first_fits ? first_trial[15:0] : {remainder[14:0], 1'b0};
  assign second_trial = {first_remainder, 1'b0} - {1'b0, divisor_hold};
  assign second_fits = !second_trial[16];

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

  // Take two quotient bits a cycle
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
      remainder <= second_fits ? second_trial[15:0] : {first_remainder[14:0], 1'b0};
    end
    upper_bits <= {upper_bits[11:0], first_fits, second_fits};
  end

  // Finish with the last two bits straight from the trials
  assign done = busy && count == 3'd7;
  assign quotient = {upper_bits, first_fits, second_fits};

endmodule
