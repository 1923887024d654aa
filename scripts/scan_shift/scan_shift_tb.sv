// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam time PERIOD = 40ns;
  localparam int SEGMENTS = 5;
  localparam int REPORT_LIMIT = 10;
  localparam string SEGMENT_NAME [SEGMENTS] = '{"zeros", "ones", "alternating", "random", "zeros to unload"};

  logic        clk_core = 1'b1;
  logic        clk_pose = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_pose_n = 1'b1;
  logic        peak_valid = 1'b0;
  logic        peak_ready;
  logic [63:0] peak_data = 64'd0;
  logic [1:0]  peak_tag = 2'd0;
  logic        peak_last = 1'b0;
  logic        label_valid;
  logic        label_ready = 1'b0;
  logic [63:0] label_data;
  logic [1:0]  label_tag;
  logic        label_last;
  logic        pose_valid = 1'b0;
  logic        pose_ready;
  logic [15:0] pose_data = 16'd0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  mlt_tracker dut (.*);

  `include "chains.svh"

  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] filled [CHAINS];
  logic [LONGEST-1:0] seen_zero [CHAINS];
  logic [LONGEST-1:0] seen_one [CHAINS];
  logic [LONGEST-1:0] random_bits [CHAINS];
  int                 shifts [CHAINS];
  int                 flop_errors = 0;
  int                 output_errors = 0;
  int                 finished = 0;

  // Run both clocks at 25 MHz
  // clk_pose lags clk_core by a quarter period, so a chain that mixed the clocks would lose or repeat a bit.
  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_pose = ~clk_pose;
  end

  // Return the bit shifted into a chain at a cycle
  // The segments are all zeros, all ones, alternating, random, and zeros again to unload the random one.
  function automatic bit pattern(int chain, int cycle);
    int segment = cycle / LONGEST;
    int offset = cycle % LONGEST;
    case (segment)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'((offset + chain) % 2);
      3: return random_bits[chain][offset];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [LONGEST-1:0] length_mask(int chain);
    logic [LONGEST-1:0] mask = '0;
    for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
      mask[index] = 1'b1;
    end
    return mask;
  endfunction

  // Check a chain before its next rising edge, then drive its next bit
  task automatic step(int chain);
    int cycle = shifts[chain];
    logic [LONGEST-1:0] mask = filled[chain] & length_mask(chain);
    logic [LONGEST-1:0] wrong = (observed[chain] ^ expected[chain] ^ FLOP_INVERSION[chain]) & mask;
    bit want;

    // Compare every filled flop with the bits shifted so far
    if (wrong != '0) begin
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        if (wrong[index]) begin
          flop_errors++;
          if (flop_errors <= REPORT_LIMIT) begin
            $display("scan_shift: MISMATCH chain %0d flop %0d holds %b after %0d shifts", chain, index,
                     observed[chain][index], cycle);
          end
        end
      end
    end

    // Compare scan_out once the first bit has crossed the chain
    if (cycle >= CHAIN_LENGTH[chain]) begin
      want = pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ OUTPUT_INVERSION[chain];
      if (scan_out[chain] !== want) begin
        output_errors++;
        if (output_errors <= REPORT_LIMIT) begin
          $display("scan_shift: MISMATCH scan_out[%0d] is %b after %0d shifts, expected %b", chain,
                   scan_out[chain], cycle, want);
        end
      end
    end

    seen_zero[chain] |= ~observed[chain] & mask;
    seen_one[chain] |= observed[chain] & mask;

    // Drive the next bit and shift the reference with it
    scan_in[chain] = pattern(chain, cycle);
    expected[chain] = {expected[chain][LONGEST-2:0], scan_in[chain]};
    filled[chain] = {filled[chain][LONGEST-2:0], 1'b1};
    shifts[chain] = cycle + 1;
  endtask

  // Shift every chain of one clock for the whole pattern
  task automatic shift_domain(bit pose);
    for (int cycle = 0; cycle <= SEGMENTS * LONGEST; cycle++) begin
      if (pose) begin
        @(negedge clk_pose);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_POSE[chain] == pose) begin
          step(chain);
        end
      end
      if (!pose && cycle > 0 && cycle % LONGEST == 0) begin
        $display("scan_shift: segment %0d of %0d (%s) shifted, %0d failed flop and %0d failed scan_out checks",
                 cycle / LONGEST, SEGMENTS, SEGMENT_NAME[cycle / LONGEST - 1], flop_errors, output_errors);
      end
    end
    finished++;
  endtask

  // Draw the random segment
  initial begin
    logic [31:0] state;
    state = 32'h2545f491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = '0;
      filled[chain] = '0;
      seen_zero[chain] = '0;
      seen_one[chain] = '0;
      shifts[chain] = 0;
      for (int index = 0; index < LONGEST; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_bits[chain][index] = state[0];
      end
    end
    $display("scan_shift: shifting %0d chains, longest %0d flops, scan_en and scan_mode at 1, resets high",
             CHAINS, LONGEST);
  end

  initial shift_domain(1'b0);
  initial shift_domain(1'b1);

  // Check that every flop held both values, then give the verdict
  initial begin
    int stuck;
    logic [LONGEST-1:0] missing;
    wait (finished == 2);
    stuck = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      missing = ~(seen_zero[chain] & seen_one[chain]) & length_mask(chain);
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        if (missing[index]) begin
          stuck++;
          if (stuck <= REPORT_LIMIT) begin
            $display("scan_shift: STUCK chain %0d flop %0d never held %s", chain, index,
                     seen_zero[chain][index] ? "1" : "0");
          end
        end
      end
    end
    $display("scan_shift: %0d failed flop checks, %0d failed scan_out checks, %0d flops that did not hold both values",
             flop_errors, output_errors, stuck);
    if (flop_errors == 0 && output_errors == 0 && stuck == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
