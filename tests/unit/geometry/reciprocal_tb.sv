// Reciprocal exhaustive bench

`timescale 1ns/1ps

module reciprocal_tb;

  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] divisor = 16'd0;
  logic        done;
  logic [15:0] quotient;
  int          cycle = 0;
  int          started_at = -1;
  int          value = 1;
  int          current = 0;
  int          gaps = 0;
  int          passed = 0;
  int          failed = 0;

  reciprocal dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .divisor  (divisor),
    .done     (done),
    .quotient (quotient)
  );

  always #3.675 clk = ~clk;

  // Compute the reference value
  // Shift the divisor left until bit 15 is set, then take min(65535, floor(2^31 / m)).
  function automatic logic [15:0] reference(input int unsigned operand);
    longint unsigned normalized;
    longint unsigned ratio;
    normalized = operand;
    while (normalized < 32768) begin
      normalized = normalized << 1;
    end
    ratio = 64'h8000_0000 / normalized;
    return (ratio > 65535) ? 16'hffff : 16'(ratio);
  endfunction

  // Report a mismatch
  task automatic complain(input string text);
    failed++;
    if (failed <= 10) begin
      $display("reciprocal: cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive and check on the falling edge
  // Every divisor from 1 to 65535 is started once, mostly in the cycle that the previous one finishes, as the
  // pipeline does. The range holds every normalized divisor from 32768 up.
  always @(negedge clk) begin
    cycle++;
    start = 1'b0;
    if (cycle == 4) begin
      rst_n = 1'b1;
    end

    // Check the finished division
    if (rst_n && done) begin
      if (started_at < 0) begin
        complain("done without a division in flight");
      end else if (cycle - started_at != LATENCY) begin
        complain($sformatf("divisor %0d done after %0d cycles, expected %0d", current, cycle - started_at, LATENCY));
      end else if (quotient !== reference(current)) begin
        complain($sformatf("divisor %0d gave %0d, expected %0d", current, quotient, reference(current)));
      end else begin
        passed++;
      end
      started_at = -1;
    end

    // Start the next divisor, with a random pause now and then
    if (rst_n && started_at < 0 && value <= 65535) begin
      if ($urandom_range(15) == 0) begin
        gaps++;
      end else begin
        divisor = 16'(value);
        current = value;
        start = 1'b1;
        started_at = cycle;
        if (value % 16384 == 0) begin
          $display("reciprocal: %0d divisors started", value);
        end
        value++;
      end
    end

    // Finish when the last divisor is back
    if (value > 65535 && started_at < 0) begin
      $display("reciprocal: %0d pauses between divisions", gaps);
      $display("reciprocal: %0d passed, %0d failed", passed, failed);
      $finish;
    end
    if (cycle > 40 * 65536) begin
      $display("reciprocal: watchdog expired at divisor %0d", value);
      $display("reciprocal: %0d passed, %0d failed", passed, failed + 65535 - passed);
      $finish;
    end
  end

endmodule
