// Greedy peak-to-line matcher

module greedy_matcher #(
  parameter int PEAKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [PEAKS-1:0][7:0]       bid,
  input  logic [PEAKS-1:0][7:0][12:0] cost,
  output logic                        busy,
  // Done comes 3 R + 1 cycles after start for R < 8 assigned pairs, and 24 cycles after it for 8
  output logic                        done,
  output logic [7:0]                  line_matched,
  // Peak and cost are defined only on matched lines
  output logic [7:0][3:0]             line_peak,
  output logic [7:0][12:0]            line_cost
);

  localparam int LINES = 8;
  localparam int COST_BITS = 13;
  localparam int LEVELS_MAX = 3;

  // Digits of the cost, from the top
  // A round resolves cost bits 12 to 10 in its first cycle, after the last
  // winner is decoded, bits 9 to 5 in its second and bits 4 to 0 in its
  // third. The line selection of the last digit of the first two cycles is
  // finished in the next cycle, so that it runs beside the next digit's peak
  // selection. The third cycle selects its lines by comparing each line's own
  // least digits, so that line selection runs beside the peak selection.
  localparam int DIGITS = 8;
  localparam int DIGIT_LOW [DIGITS] = '{11, 10, 8, 6, 5, 3, 1, 0};
  localparam int DIGIT_WIDTH [DIGITS] = '{2, 1, 2, 2, 1, 2, 2, 1};
  localparam int FIRST_END = 1;
  localparam int SECOND_END = 4;
  localparam int FIRST_LOW = DIGIT_LOW[FIRST_END - 1];
  localparam int SECOND_LOW = DIGIT_LOW[SECOND_END - 1];

  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] SECOND = 2'd1;
  localparam logic [1:0] THIRD = 2'd2;
  localparam logic [2:0] LAST_ROUND = 3'(LINES - 1);

  typedef logic [LINES-1:0][LEVELS_MAX-1:0] reaches_t;

  logic [1:0]                   phase;
  logic [2:0]                   round;
  logic [LINES-1:0]             line_free;
  logic [PEAKS-1:0]             peak_free;
  logic [LINES-1:0]             tied_lines;
  logic [LINES-1:0][PEAKS-1:0]  line_select;
  logic [PEAKS-1:0][LINES-1:0]  alive_first;
  logic [PEAKS-1:0][LINES-1:0]  alive_second;
  logic [LINES-1:0]             active_first;
  logic [LINES-1:0]             active_second;
  reaches_t                     reaches_first;
  reaches_t                     reaches_second;
  logic [COST_BITS-1:SECOND_LOW]  round_minimum;

  logic                         carry_clk;
  logic                         working;
  logic                         first_cycle;
  logic                         second_cycle;
  logic                         third_cycle;
  logic                         finishing;
  logic [LINES-1:0]             line_open;
  logic [PEAKS-1:0]             peak_open;
  logic [PEAKS-1:0][LINES-1:0]  candidate;
  logic [LINES-1:0]             line_bidding;
  logic                         any_candidate;
  logic [COST_BITS-1:SECOND_LOW]  digit_minimum;
  logic [PEAKS-1:0][LINES-1:0]  survivor;
  logic [PEAKS-1:0][LINES-1:0]  first_survivor;
  logic [LINES-1:0][3:0]        first_rank;
  logic [LINES-1:0]             least_lines;
  logic [LINES-1:0]             winner_line;
  logic [PEAKS-1:0]             winner_peak;
  logic [LINES-1:0][SECOND_LOW-1:0] line_minimum;

  // Find the thresholds that any active line reaches
  function automatic logic [LEVELS_MAX-1:0] reached(input logic [LINES-1:0] lines, input reaches_t reaches);
    reached = '0;
    for (int v = 0; v < LEVELS_MAX; v++) begin
      for (int l = 0; l < LINES; l++) begin
        reached[v] = reached[v] | (lines[l] & reaches[l][v]);
      end
    end
  endfunction

  // Keep the lines that reach every threshold that another active line reaches
  function automatic logic [LINES-1:0] keep_lines(input logic [LINES-1:0] lines, input reaches_t reaches,
                                                   input logic [LEVELS_MAX-1:0] any_reaches);
    for (int l = 0; l < LINES; l++) begin
      keep_lines[l] = lines[l];
      for (int v = 0; v < LEVELS_MAX; v++) begin
        keep_lines[l] = keep_lines[l] & ~(any_reaches[v] & ~reaches[l][v]);
      end
    end
  endfunction

  // Decode the round phase
  assign working = start | busy;
  assign first_cycle = working & (phase == FIRST);
  assign second_cycle = busy & (phase == SECOND);
  assign third_cycle = busy & (phase == THIRD);

  // Pick the last round's winner
  // The third cycle ends with the set of lines that tie at the least cost,
  // and with each line's first surviving peak as a one-hot. The lowest tied
  // line and its peak are decoded here, in the next round's first cycle,
  // because the third cycle has no time left for them.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      winner_line[l] = tied_lines[l];
      for (int m = 0; m < l; m++) begin
        winner_line[l] = winner_line[l] & ~tied_lines[m];
      end
    end
    for (int p = 0; p < PEAKS; p++) begin
      winner_peak[p] = 1'b0;
      for (int l = 0; l < LINES; l++) begin
        winner_peak[p] = winner_peak[p] | (winner_line[l] & line_select[l][p]);
      end
    end
  end

  // Mask the bids with the free sets and the last winner
  // Only the peaks are masked per entry. A taken line keeps its entries but
  // is never active, which keeps the line mask out of the digit chain.
  assign line_open = line_free & ~winner_line;
  assign peak_open = peak_free & ~winner_peak;

  always_comb begin
    for (int p = 0; p < PEAKS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        candidate[p][l] = bid[p][l] & peak_open[p];
      end
    end
    for (int l = 0; l < LINES; l++) begin
      line_bidding[l] = 1'b0;
      for (int p = 0; p < PEAKS; p++) begin
        line_bidding[l] = line_bidding[l] | candidate[p][l];
      end
      line_bidding[l] = line_bidding[l] & line_open[l];
    end
  end

  assign any_candidate = |line_bidding;

  // Find the least free bid digit by digit
  // Within each line a digit drops every peak that another peak of the line
  // beats on that digit, and across lines it drops every line whose least
  // digit is beaten by another line. The thresholds depend only on the costs,
  // so they settle early and the loop is only masking and OR trees.
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    localparam int LOW = DIGIT_LOW[k];
    localparam int WIDTH = DIGIT_WIDTH[k];
    localparam int LEVELS = (1 << WIDTH) - 1;

    logic [PEAKS-1:0][LINES-1:0]             alive_entry;
    logic [PEAKS-1:0][LINES-1:0]             alive_exit;
    reaches_t                                update_reaches;
    logic [LEVELS-1:0][PEAKS-1:0][LINES-1:0] at_most;
    reaches_t                                line_reaches;

    // Select the entry of this digit
    if (k == 0) begin : from_candidates
      assign alive_entry = candidate;
    end else if (k == FIRST_END + 1) begin : from_first
      assign alive_entry = alive_first;
    end else if (k == SECOND_END + 1) begin : from_second
      assign alive_entry = alive_second;
    end else begin : from_previous
      assign alive_entry = digit[k - 1].alive_exit;
    end

    // Decode the thresholds of every cost
    always_comb begin
      for (int v = 0; v < LEVELS; v++) begin
        for (int p = 0; p < PEAKS; p++) begin
          for (int l = 0; l < LINES; l++) begin
            at_most[v][p][l] = cost[p][l][LOW +: WIDTH] <= WIDTH'(v);
          end
        end
      end
    end

    // Find the thresholds that each line reaches
    // Levels above this digit's own read as reached, so that they drop nothing.
    always_comb begin
      line_reaches = '1;
      for (int l = 0; l < LINES; l++) begin
        for (int v = 0; v < LEVELS; v++) begin
          line_reaches[l][v] = 1'b0;
          for (int p = 0; p < PEAKS; p++) begin
            line_reaches[l][v] = line_reaches[l][v] | (alive_entry[p][l] & at_most[v][p][l]);
          end
        end
      end
    end

    // Drop the beaten peaks of each line
    always_comb begin
      for (int p = 0; p < PEAKS; p++) begin
        for (int l = 0; l < LINES; l++) begin
          alive_exit[p][l] = alive_entry[p][l];
          for (int v = 0; v < LEVELS; v++) begin
            alive_exit[p][l] = alive_exit[p][l] & ~(line_reaches[l][v] & ~at_most[v][p][l]);
          end
        end
      end
    end

    // Drop the beaten lines, a cycle late at the end of a cycle
    if (k == FIRST_END) begin : late_first
      assign update_reaches = reaches_first;
    end else if (k == SECOND_END) begin : late_second
      assign update_reaches = reaches_second;
    end else begin : in_time
      assign update_reaches = line_reaches;
    end

    if (k <= SECOND_END) begin : lines
      logic [LINES-1:0] active_entry;

      if (k == 0) begin : from_candidates
        assign active_entry = line_bidding;
      end else begin : from_previous
        assign active_entry = digit[k - 1].lines.select.active_exit;
      end

      if (k < SECOND_END) begin : select
        logic [LINES-1:0]      update_active;
        logic [LEVELS_MAX-1:0] any_reaches;
        logic [LINES-1:0]      active_exit;

        if (k == FIRST_END) begin : late_first
          assign update_active = active_first;
        end else begin : in_time
          assign update_active = active_entry;
        end

        assign any_reaches = reached(update_active, update_reaches);
        assign active_exit = keep_lines(update_active, update_reaches, any_reaches);
      end
    end

    // Count the thresholds that no line reaches
    if (k < SECOND_END) begin : round_digit
      logic [WIDTH-1:0] value;

      always_comb begin
        value = '0;
        for (int v = 0; v < LEVELS; v++) begin
          value = value + WIDTH'(!lines.select.any_reaches[v]);
        end
      end

      assign digit_minimum[LOW +: WIDTH] = value;
    end

    // Count the thresholds that each line misses
    // The third cycle's digits are kept per line, so that the winner's cost needs no line selection.
    if (k >= SECOND_END) begin : line_digit
      always_comb begin
        for (int l = 0; l < LINES; l++) begin
          line_minimum[l][LOW +: WIDTH] = '0;
          for (int v = 0; v < LEVELS; v++) begin
            line_minimum[l][LOW +: WIDTH] = line_minimum[l][LOW +: WIDTH] + WIDTH'(!update_reaches[l][v]);
          end
        end
      end
    end
  end

  assign survivor = digit[DIGITS-1].alive_exit;

  // Find the lines that tie at the least cost
  // The lines still tied after the second cycle are compared pairwise on
  // their own least digits, and a line is kept when no other beats it.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      least_lines[l] = active_second[l];
      for (int m = 0; m < LINES; m++) begin
        if (m != l) begin
          least_lines[l] = least_lines[l] & ~(active_second[m] & (line_minimum[m] < line_minimum[l]));
        end
      end
    end
  end

  // Find each line's lowest surviving rank
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      first_rank[l] = 4'd0;
      for (int p = 0; p < PEAKS; p++) begin
        first_survivor[p][l] = survivor[p][l];
        for (int q = 0; q < p; q++) begin
          first_survivor[p][l] = first_survivor[p][l] & ~survivor[q][l];
        end
        first_rank[l] = first_rank[l] | ({4{first_survivor[p][l]}} & 4'(p));
      end
    end
  end

  // Stop at the first cycle with no free bid, or after the last line
  assign finishing = (first_cycle & ~any_candidate) | (third_cycle & (round == LAST_ROUND));

  // Carry a round between its cycles
  // Each carry is read only in the cycle right after the one that wrote it,
  // and only busy cycles use what they read, so the carries load while the
  // matcher works. The late line selection of a round's first cycle reads
  // older carries, but no kept result depends on it.
  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (working),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    alive_first <= digit[FIRST_END].alive_exit;
    active_first <= digit[FIRST_END].lines.active_entry;
    reaches_first <= digit[FIRST_END].line_reaches;
    alive_second <= digit[SECOND_END].alive_exit;
    active_second <= digit[SECOND_END].lines.active_entry;
    reaches_second <= digit[SECOND_END].line_reaches;
    for (int l = 0; l < LINES; l++) begin
      for (int p = 0; p < PEAKS; p++) begin
        line_select[l][p] <= first_survivor[p][l];
      end
    end
  end

  // Hold the digits that earlier cycles found
  always_ff @(posedge clk) begin
    if (first_cycle) begin
      round_minimum[COST_BITS-1:FIRST_LOW] <= digit_minimum[COST_BITS-1:FIRST_LOW];
    end
    if (second_cycle) begin
      round_minimum[FIRST_LOW-1:SECOND_LOW] <= digit_minimum[FIRST_LOW-1:SECOND_LOW];
    end
  end

  // Advance the control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= FIRST;
      round <= 3'd0;
    end else begin
      busy <= working & ~finishing;
      done <= finishing;
      if (finishing | ~working) begin
        phase <= FIRST;
        round <= 3'd0;
      end else if (third_cycle) begin
        phase <= FIRST;
        round <= round + 3'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Take the last winner out of the free sets
  // The free sets return to full and the tied set to empty when a row
  // finishes, so that a start needs no mux in front of the masks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_free <= '1;
      peak_free <= '1;
      tied_lines <= '0;
    end else if (finishing) begin
      line_free <= '1;
      peak_free <= '1;
      tied_lines <= '0;
    end else begin
      if (first_cycle) begin
        line_free <= line_open;
        peak_free <= peak_open;
      end
      tied_lines <= least_lines & {LINES{third_cycle}};
    end
  end

  // Record the winning line
  // The eighth round can only take the one line left, so it marks every line
  // matched in its third cycle, together with done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_matched <= '0;
    end else if (start) begin
      line_matched <= '0;
    end else if (third_cycle & (round == LAST_ROUND)) begin
      line_matched <= '1;
    end else if (first_cycle) begin
      line_matched <= line_matched | winner_line;
    end
  end

  // Write every unmatched line each round
  // Only the winner's write is kept, because the line is matched from then
  // on, so the late winner one-hot stays off the enables of these registers.
  // The winner's own least digits equal the round's, so the low bits come
  // from each line's own minimum.
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic                 line_clk;
    logic [3:0]           stored_peak;
    logic [COST_BITS-1:0] stored_cost;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (third_cycle & ~line_matched[l]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_peak <= first_rank[l];
      stored_cost <= {round_minimum, line_minimum[l]};
    end

    assign line_peak[l] = stored_peak;
    assign line_cost[l] = stored_cost;
  end

endmodule
