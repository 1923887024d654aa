// Cost array and matcher unit bench

module matcher_tb #(
  parameter int PEAKS = 12,
  parameter int ROWS = 100000,
  parameter int SEED = 1
);

  localparam int LINES = 8;
  localparam int BOUND = 24;
  localparam int DIRECTED = 9;
  localparam int COST_LATENCY = 3;

  typedef struct {
    logic [PEAKS-1:0]            peak_valid;
    logic [PEAKS-1:0][15:0]      peak_column;
    logic [7:0]                  line_enable;
    logic [7:0][15:0]            win_centre;
    logic [7:0][12:0]            win_half;
    logic [PEAKS-1:0][7:0]       bid;
    logic [PEAKS-1:0][7:0][12:0] cost;
    logic [7:0]                  matched;
    logic [7:0][3:0]             peak;
    logic [7:0][12:0]            line_cost;
    int                          pairs;
    int                          cycles;
  } row_t;

  logic                        clk;
  logic                        rst_n;
  logic                        start;
  logic [PEAKS-1:0]            peak_valid;
  logic [PEAKS-1:0][15:0]      peak_column;
  logic [7:0]                  line_enable;
  logic [7:0][15:0]            win_centre;
  logic [7:0][12:0]            win_half;
  logic                        cost_valid;
  logic [PEAKS-1:0][7:0]       bid;
  logic [PEAKS-1:0][7:0][12:0] cost;
  logic                        busy;
  logic                        done;
  logic [7:0]                  line_matched;
  logic [7:0][3:0]             line_peak;
  logic [7:0][12:0]            line_cost;
  logic                        scan_en;

  assign scan_en = 1'b0;

  cost_array #(.PEAKS(PEAKS)) costs (.*);

  greedy_matcher #(.PEAKS(PEAKS)) matcher (
    .clk, .rst_n, .scan_en, .start(cost_valid), .bid, .cost,
    .busy, .done, .line_matched, .line_peak, .line_cost
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int pair_histogram [0:8];

  // Report a mismatch and stop after a few
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Compute bids and costs as the specification defines them
  // The cost port carries the low 13 bits of |u - c| on every pair, which is
  // the whole distance wherever a bid is set.
  function automatic void reference_costs(ref row_t row);
    int distance;
    for (int p = 0; p < PEAKS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        distance = int'(row.peak_column[p]) - int'(row.win_centre[l]);
        if (distance < 0) begin
          distance = -distance;
        end
        row.bid[p][l] = row.peak_valid[p] && row.line_enable[l] && distance <= int'(row.win_half[l]);
        row.cost[p][l] = 13'(distance);
      end
    end
  endfunction

  // Take the least free bid until none is left
  function automatic void reference_greedy(ref row_t row);
    logic [7:0]       line_free;
    logic [PEAKS-1:0] peak_free;
    int               best_line;
    int               best_peak;
    line_free = '1;
    peak_free = '1;
    row.matched = '0;
    row.peak = '0;
    row.line_cost = '0;
    row.pairs = 0;
    forever begin
      best_line = -1;
      best_peak = -1;
      for (int l = 0; l < LINES; l++) begin
        for (int p = 0; p < PEAKS; p++) begin
          if (row.bid[p][l] && line_free[l] && peak_free[p]) begin
            if (best_line < 0 || row.cost[p][l] < row.cost[best_peak][best_line]) begin
              best_line = l;
              best_peak = p;
            end
          end
        end
      end
      if (best_line < 0) begin
        break;
      end
      line_free[best_line] = 1'b0;
      peak_free[best_peak] = 1'b0;
      row.matched[best_line] = 1'b1;
      row.peak[best_line] = 4'(best_peak);
      row.line_cost[best_line] = row.cost[best_peak][best_line];
      row.pairs++;
    end
    // Expect done one cycle after the round that leaves no free bid, or right
    // after the round that takes the last line.
    row.cycles = (row.pairs == LINES) ? 3 * LINES : 3 * row.pairs + 1;
  endfunction

  // Resolve the row in mutual-choice rounds
  // Mutual-choice rounds must give the sequential result, so every row
  // checks that claim as well.
  task automatic check_mutual_rounds(input row_t row);
    logic [7:0]       line_free;
    logic [PEAKS-1:0] peak_free;
    logic [7:0]       matched;
    logic [7:0][3:0]  peak;
    int               line_choice [8];
    int               peak_choice [PEAKS];
    int               assigned;
    line_free = '1;
    peak_free = '1;
    matched = '0;
    peak = '0;
    for (int round = 0; round <= LINES; round++) begin
      for (int l = 0; l < LINES; l++) begin
        line_choice[l] = -1;
        for (int p = 0; p < PEAKS; p++) begin
          if (row.bid[p][l] && line_free[l] && peak_free[p]) begin
            if (line_choice[l] < 0 || row.cost[p][l] < row.cost[line_choice[l]][l]) begin
              line_choice[l] = p;
            end
          end
        end
      end
      for (int p = 0; p < PEAKS; p++) begin
        peak_choice[p] = -1;
        for (int l = 0; l < LINES; l++) begin
          if (row.bid[p][l] && line_free[l] && peak_free[p]) begin
            if (peak_choice[p] < 0 || row.cost[p][l] < row.cost[p][peak_choice[p]]) begin
              peak_choice[p] = l;
            end
          end
        end
      end
      assigned = 0;
      for (int l = 0; l < LINES; l++) begin
        if (line_choice[l] >= 0 && peak_choice[line_choice[l]] == l) begin
          matched[l] = 1'b1;
          peak[l] = 4'(line_choice[l]);
          line_free[l] = 1'b0;
          peak_free[line_choice[l]] = 1'b0;
          assigned++;
        end
      end
      if (assigned == 0) begin
        break;
      end
    end
    checks++;
    if (matched !== row.matched || peak !== row.peak) begin
      fail("mutual-choice rounds differ from the sequential greedy assignment");
    end
  endtask

  // Draw a column near a base, often on a coarse grid so that costs tie
  function automatic logic [15:0] near(input int base, input int spread, input bit coarse);
    int value;
    if (coarse) begin
      value = base + 4 * (int'($urandom_range(2 * spread, 0)) - spread);
    end else begin
      value = base + int'($urandom_range(8 * spread, 0)) - 4 * spread;
    end
    if (value < 0) begin
      value = 0;
    end
    if (value > 65535) begin
      value = 65535;
    end
    return 16'(value);
  endfunction

  // Draw a random row
  function automatic row_t random_row();
    row_t row;
    int   count;
    int   base;
    int   spread;
    bit   coarse;
    count = $urandom_range(PEAKS, 0);
    spread = 1 << $urandom_range(6, 0);
    coarse = $urandom_range(1, 0) == 1;
    case ($urandom_range(3, 0))
      0: base = 0;
      1: base = 65535;
      default: base = $urandom_range(65535, 0);
    endcase
    row.peak_valid = '0;
    for (int p = 0; p < PEAKS; p++) begin
      if ($urandom_range(15, 0) == 0) begin
        row.peak_valid[p] = $urandom_range(1, 0) == 1;
      end else begin
        row.peak_valid[p] = p < count;
      end
      row.peak_column[p] = near(base, spread, coarse);
      if ($urandom_range(31, 0) == 0) begin
        row.peak_column[p] = $urandom_range(1, 0) == 1 ? 16'hffff : 16'h0000;
      end
    end
    row.line_enable = 8'($urandom());
    if ($urandom_range(1, 0) == 1) begin
      row.line_enable = '1;
    end
    for (int l = 0; l < LINES; l++) begin
      row.win_centre[l] = near(base, spread, coarse);
      case ($urandom_range(7, 0))
        0: row.win_half[l] = 13'd0;
        1: row.win_half[l] = 13'h1fff;
        2: row.win_half[l] = 13'($urandom());
        default: row.win_half[l] = 13'($urandom_range(8 * spread, 0));
      endcase
    end
    return row;
  endfunction

  // Place windows and peaks of a directed row
  function automatic row_t empty_row();
    row_t row;
    row.peak_valid = '0;
    row.peak_column = '0;
    row.line_enable = '0;
    row.win_centre = '0;
    row.win_half = '0;
    return row;
  endfunction

  function automatic row_t directed_row(input int index);
    row_t row;
    int   position;
    row = empty_row();
    case (index)
      // Review counterexample: A-P0 3, A-P1 2, B-P0 5, C-P1 1
      0: begin
        row.peak_valid[1:0] = 2'b11;
        row.peak_column[0] = 16'd1003;
        row.peak_column[1] = 16'd998;
        row.line_enable[2:0] = 3'b111;
        row.win_centre[0] = 16'd1000;
        row.win_half[0] = 13'd3;
        row.win_centre[1] = 16'd1008;
        row.win_half[1] = 13'd5;
        row.win_centre[2] = 16'd997;
        row.win_half[2] = 13'd1;
      end
      // All costs equal
      1: begin
        row.peak_valid = '1;
        row.line_enable = '1;
        for (int p = 0; p < PEAKS; p++) begin
          row.peak_column[p] = 16'd20000;
        end
        for (int l = 0; l < LINES; l++) begin
          row.win_centre[l] = 16'd20005;
          row.win_half[l] = 13'd5;
        end
      end
      // One peak bid by all eight lines
      2: begin
        row.peak_valid[0] = 1'b1;
        row.peak_column[0] = 16'd30000;
        row.line_enable = '1;
        for (int l = 0; l < LINES; l++) begin
          row.win_centre[l] = 16'(30000 + 7 - 2 * l);
          row.win_half[l] = 13'd20;
        end
      end
      // Chain that needs eight rounds of mutual choice
      3: begin
        position = 40000;
        row.line_enable = '1;
        for (int k = 0; k <= LINES; k++) begin
          row.peak_valid[k] = 1'b1;
          row.peak_column[k] = 16'(position);
          if (k < LINES) begin
            position += 2 * k + 1;
            row.win_centre[k] = 16'(position);
            row.win_half[k] = 13'(2 * k + 2);
            position += 2 * k + 2;
          end
        end
      end
      // Columns at both ends with zero half-widths
      4: begin
        row.peak_valid[3:0] = 4'b1111;
        row.peak_column[0] = 16'h0000;
        row.peak_column[1] = 16'hffff;
        row.peak_column[2] = 16'h0000;
        row.peak_column[3] = 16'hffff;
        row.line_enable = 8'b0000_1111;
        row.win_centre[0] = 16'h0000;
        row.win_centre[1] = 16'hffff;
        row.win_centre[2] = 16'h1fff;
        row.win_half[2] = 13'h1fff;
        row.win_centre[3] = 16'hdfff;
        row.win_half[3] = 13'h1fff;
      end
      // No peaks
      5: begin
        row.line_enable = '1;
        row.win_half = '1;
      end
      // Every line disabled
      6: begin
        row.peak_valid = '1;
        row.win_half = '1;
      end
      // Full row where every peak bids every line at the largest cost
      7: begin
        row.peak_valid = '1;
        row.line_enable = '1;
        for (int p = 0; p < PEAKS; p++) begin
          row.peak_column[p] = 16'd8191;
        end
        for (int l = 0; l < LINES; l++) begin
          row.win_half[l] = 13'h1fff;
        end
      end
      // Eight distinct pairs on disjoint windows
      default: begin
        row.line_enable = '1;
        for (int l = 0; l < LINES; l++) begin
          row.peak_valid[l] = 1'b1;
          row.peak_column[l] = 16'(5000 * l + 100);
          row.win_centre[l] = 16'(5000 * l + 100 + l);
          row.win_half[l] = 13'd64;
        end
      end
    endcase
    return row;
  endfunction

  // Check the results of a row against its reference
  // Peak and cost are compared on matched lines only, where the port defines them.
  task automatic check_result(input row_t row, input string when);
    logic [7:0][3:0]  peak;
    logic [7:0][12:0] line_cost_seen;
    for (int l = 0; l < LINES; l++) begin
      peak[l] = row.matched[l] ? line_peak[l] : 4'd0;
      line_cost_seen[l] = row.matched[l] ? line_cost[l] : 13'd0;
    end
    checks++;
    if (line_matched !== row.matched || peak !== row.peak || line_cost_seen !== row.line_cost) begin
      fail($sformatf("%s: matched %b peak %h cost %h, expected %b %h %h", when,
        line_matched, peak, line_cost_seen, row.matched, row.peak, row.line_cost));
    end
  endtask

  row_t cost_queue [$];
  int   cost_due [$];
  row_t running;
  row_t finished;
  int   running_start;
  bit   have_running;
  bit   have_finished;
  int   next_issue;
  int   issued;
  int   completed;
  int   seed;
  int   rows;

  // Drive rows and check every cycle
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    if (!$value$plusargs("rows=%d", rows)) begin
      rows = ROWS;
    end
    void'($urandom(seed));
    issued = 0;
    completed = 0;
    have_running = 0;
    have_finished = 0;
    for (int k = 0; k <= 8; k++) begin
      pair_histogram[k] = 0;
    end
    start = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    next_issue = cycle + 2;
    $display("bench: PEAKS=%0d seed=%0d, %0d directed and %0d random rows", PEAKS, seed, DIRECTED, rows);

    while (completed < DIRECTED + rows) begin
      @(negedge clk);
      cycle++;

      // Check the matcher
      if (have_running && cycle > running_start) begin
        if (cycle < running_start + running.cycles) begin
          if (done || !busy) begin
            fail($sformatf("done %b busy %b early in the row", done, busy));
          end
          checks++;
          if (bid !== running.bid || cost !== running.cost) begin
            fail("bid or cost moved while the matcher was reading them");
          end
        end else begin
          checks++;
          if (!done || busy) begin
            fail($sformatf("done %b busy %b where done was due", done, busy));
          end
          if (cycle - running_start > BOUND) begin
            fail("row exceeded the stated bound");
          end
          check_result(running, "result at done");
          pair_histogram[running.pairs]++;
          finished = running;
          have_finished = 1;
          have_running = 0;
          completed++;
          if (completed % 20000 == 0) begin
            $display("bench: %0d rows done", completed);
          end
        end
      end else if (!have_running) begin
        if (done || busy) begin
          fail($sformatf("done %b busy %b while idle", done, busy));
        end
        if (have_finished) begin
          check_result(finished, "held result");
        end
      end

      // Check the cost stage
      if (cost_due.size() > 0 && cycle == cost_due[0]) begin
        row_t row;
        row = cost_queue.pop_front();
        void'(cost_due.pop_front());
        checks++;
        if (!cost_valid) begin
          fail($sformatf("cost_valid missing %0d cycles after start", COST_LATENCY));
        end
        if (bid !== row.bid || cost !== row.cost) begin
          fail("bid or cost differs from the reference");
        end
        if (have_running) begin
          fail("matcher started while a row was running");
        end
        running = row;
        running_start = cycle;
        have_running = 1;
        have_finished = 0;
      end else if (cost_valid) begin
        fail("cost_valid out of turn");
      end

      // Issue the next row
      // A row is started as soon as its first pass would land no earlier
      // than the running row's done, two cycles after start, which is the
      // closest spacing the interface allows.
      start = 1'b0;
      peak_valid = PEAKS'($urandom());
      for (int p = 0; p < PEAKS; p++) begin
        peak_column[p] = 16'($urandom());
      end
      line_enable = 8'($urandom());
      for (int l = 0; l < LINES; l++) begin
        win_centre[l] = 16'($urandom());
        win_half[l] = 13'($urandom());
      end
      if (cycle >= next_issue && issued < DIRECTED + rows) begin
        row_t row;
        row = (issued < DIRECTED) ? directed_row(issued) : random_row();
        reference_costs(row);
        reference_greedy(row);
        check_mutual_rounds(row);
        start = 1'b1;
        peak_valid = row.peak_valid;
        peak_column = row.peak_column;
        line_enable = row.line_enable;
        win_centre = row.win_centre;
        win_half = row.win_half;
        cost_queue.push_back(row);
        cost_due.push_back(cycle + COST_LATENCY);
        issued++;
        next_issue = cycle + COST_LATENCY - 2 + row.cycles + $urandom_range(3, 0) * ($urandom_range(1, 0));
        if (issued <= DIRECTED) begin
          $display("bench: directed row %0d has %0d pairs, %0d cycles", issued - 1, row.pairs, row.cycles);
        end
      end
    end

    for (int k = 0; k <= 8; k++) begin
      $display("bench: %0d rows with %0d pairs", pair_histogram[k], k);
    end
    if (pair_histogram[8] == 0) begin
      fail("no row reached eight rounds");
    end
    if (errors == 0) begin
      $display("PASS PEAKS=%0d rows=%0d checks=%0d", PEAKS, completed, checks);
      $finish;
    end else begin
      $fatal(1, "FAIL PEAKS=%0d errors=%0d", PEAKS, errors);
    end
  end

endmodule
