// Geometry pipeline unit bench

`timescale 1ns/1ps

module geometry_tb;

  localparam int LIMIT = 100000;
  localparam int PROJECT_LATENCY = 27;
  localparam int TRIANGULATE_LATENCY = 31;
  localparam int COMPOSE_LATENCY = 63;
  localparam int SHORT_GAP = 12;
  localparam int COMPOSE_GAP = 62;
  localparam int RESET_GAP = 2;

  typedef struct packed {
    logic [1:0]        code;
    logic [9:0]        tag;
    logic [7:0][15:0]  word;
    int                accepted;
    int                index;
  } expectation_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              op_valid = 1'b0;
  logic              op_ready;
  logic [1:0]        op_code = '0;
  logic [9:0]        op_tag = '0;
  logic [23:0][15:0] op_operand = '0;
  logic              res_valid;
  logic [1:0]        res_code;
  logic [9:0]        res_tag;
  logic [7:0][15:0]  res_word;

  logic [515:0]      vectors [LIMIT];
  expectation_t      pending [$];
  string             path;
  int                count;
  int                file;
  int                next;
  int                cycle = 0;
  int                passed = 0;
  int                failed = 0;
  int                ready_errors = 0;
  int                ready_from = 0;
  int                shortest_gap = 1000;
  int                last_accept = 0;
  bit                ready_expected;
  int                idle = 4;
  int                reset_at;
  int                resets = 0;
  int                spares = 0;
  bit                random_gaps;
  bit                taken = 1'b0;
  bit                spare = 1'b0;

  geometry_pipe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_tag     (op_tag),
    .op_operand (op_operand),
    .op_abort   (1'b0),
    .res_valid  (res_valid),
    .res_code   (res_code),
    .res_tag    (res_tag),
    .res_word   (res_word)
  );

  always #3.675 clk = ~clk;

  // Report a mismatch
  task automatic complain(input string text);
    failed++;
    if (failed <= 20) begin
      $display("geometry: cycle %0d: %s", cycle, text);
    end
  endtask

  // Present the next operation
  task automatic present(input int index);
    op_valid = 1'b1;
    op_code = vectors[index][513:512];
    op_operand = vectors[index][511:128];
    op_tag = 10'(index);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit_geometry/operations.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    if (count <= 0 || count > LIMIT) begin
      $display("geometry: operation count %0d is out of range", count);
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("geometry: cannot open %s", path);
      $fatal(1);
    end
    $fclose(file);

    // Mark the last entry, which no vector line can hold, to catch a short file
    vectors[count - 1] = '1;
    $readmemh(path, vectors, 0, count - 1);
    if (vectors[count - 1][515:514] != 2'b00) begin
      $display("geometry: %s holds fewer than %0d operations", path, count);
      $fatal(1);
    end
    reset_at = count * 3 / 4;
    $display("geometry: %0d operations loaded from %s", count, path);
  end

  // Drive and check on the falling edge
  always @(negedge clk) begin
    cycle++;

    // Check a result
    if (res_valid) begin
      if (pending.size() == 0) begin
        complain($sformatf("result with tag %0d but none pending", res_tag));
      end else begin
        expectation_t want;
        int latency;
        want = pending.pop_front();
        case (want.code)
          2'd0:    latency = COMPOSE_LATENCY;
          2'd1:    latency = PROJECT_LATENCY;
          default: latency = TRIANGULATE_LATENCY;
        endcase
        if (res_code !== want.code || res_tag !== want.tag || res_word !== want.word) begin
          complain($sformatf("operation %0d code %0d tag %0d words %h, expected code %0d tag %0d words %h",
                             want.index, res_code, res_tag, res_word, want.code, want.tag, want.word));
        end else if (cycle - want.accepted != latency) begin
          complain($sformatf("operation %0d left after %0d cycles, expected %0d",
                             want.index, cycle - want.accepted, latency));
        end else begin
          passed++;
        end
      end
    end

    // Withdraw an operation that was taken at the last rising edge
    if (taken) begin
      op_valid = 1'b0;
      taken = 1'b0;
    end

    // Check the ready rule
    // op_ready is high every second cycle from the gap after the last accept, or after the reset ends.
    ready_expected = cycle >= ready_from && (cycle - ready_from) % 2 == 0;
    if (rst_n && op_ready !== ready_expected) begin
      ready_errors++;
      complain($sformatf("op_ready %b, expected %b, ready from cycle %0d", op_ready, ready_expected, ready_from));
    end

    // Reset once in mid-traffic and resend what was lost
    if (rst_n && resets == 0 && next >= reset_at && pending.size() > 1) begin
      $display("geometry: reset in cycle %0d with %0d operations in flight", cycle, pending.size());
      rst_n = 1'b0;
      next = pending[0].index;
      pending.delete();
      op_valid = 1'b0;
      idle = 3;
      resets++;
    end else if (!rst_n) begin
      if (op_ready !== 1'b0 || res_valid !== 1'b0) begin
        complain("op_ready or res_valid high in reset");
      end
      if (idle > 0) begin
        idle--;
      end else begin
        rst_n = 1'b1;
        ready_from = cycle + RESET_GAP;
      end
    end

    // Offer the next operation, back to back for the first half and with random gaps after
    random_gaps = next >= count / 2;
    if (rst_n && !op_valid && next < count) begin
      if (random_gaps && $urandom_range(63) == 0) begin
        op_valid = 1'b1;
        op_code = 2'd3;
        op_operand = {12{$urandom()}};
        op_tag = 10'($urandom());
        spare = 1'b1;
      end else if (!random_gaps || $urandom_range(3) == 0) begin
        present(next);
        spare = 1'b0;
      end
    end

    // Record an accept at the coming rising edge
    if (rst_n && op_valid && op_ready) begin
      if (!spare) begin
        expectation_t want;
        want.code = op_code;
        want.tag = op_tag;
        want.word = vectors[next][127:0];
        want.accepted = cycle;
        want.index = next;
        pending.push_back(want);
        next++;
        if (next % 10000 == 0) begin
          $display("geometry: %0d operations accepted, %0d checked", next, passed + failed);
        end
      end else begin
        spares++;
      end
      if (!random_gaps && next > 1 && cycle - last_accept < shortest_gap) begin
        shortest_gap = cycle - last_accept;
      end
      last_accept = cycle;
      ready_from = cycle + ((op_code == 2'd0) ? COMPOSE_GAP : SHORT_GAP);
      taken = 1'b1;
    end

    // Finish when every result is back
    if (next == count && pending.size() == 0 && !op_valid) begin
      $display("geometry: %0d resets in traffic, %0d spare op codes, op_ready rule broken %0d times",
               resets, spares, ready_errors);
      $display("geometry: back to back, accepts came at least %0d cycles apart", shortest_gap);
      $display("geometry: %0d passed, %0d failed", passed, failed);
      $finish;
    end
    if (cycle > 80 * count + 1000) begin
      $display("geometry: watchdog expired with %0d of %0d operations accepted", next, count);
      $display("geometry: %0d passed, %0d failed", passed, failed + count - passed);
      $finish;
    end
  end

endmodule
