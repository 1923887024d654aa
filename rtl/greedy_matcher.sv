// Greedy peak-to-line matcher

// Start to done takes 3 R cycles for R assigned pairs (at most 8), or 1 cycle when nothing bids, so 24 at most
module greedy_matcher #(
  parameter int PEAKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [PEAKS-1:0][7:0]       bid,
  input  logic [PEAKS-1:0][7:0][12:0] cost,
  output logic                        busy,
  output logic                        done,
  output logic [7:0]                  line_matched,
  output logic [7:0][3:0]             line_peak,
  output logic [7:0][12:0]            line_cost
);

  localparam int LINES = 8;
  localparam int COST_BITS = 13;
  localparam int DIGITS = (COST_BITS + 1) / 2;

  // Digit j holds cost bits 2 j + 1 and 2 j, and the top digit bit 12 alone.
  // A round resolves digits 6 to 4 in its first cycle, 3 to 1 in its second,
  // and digit 0 with the tie-break and the update in its third.
  localparam int FIRST_SPLIT = 4;
  localparam int SECOND_SPLIT = 1;
  localparam int FIRST_LOW = 2 * FIRST_SPLIT;
  localparam int SECOND_LOW = 2 * SECOND_SPLIT;

  localparam logic [1:0] FIRST = 2'd0;
  localparam logic [1:0] THIRD = 2'd2;

  logic [1:0]                                phase;
  logic [LINES-1:0]                          line_free;
  logic [PEAKS-1:0]                          peak_free;
  logic [PEAKS-1:0][LINES-1:0]               alive_first;
  logic [PEAKS-1:0][LINES-1:0]               alive_second;
  logic [LINES-1:0]                          active_first;
  logic [LINES-1:0]                          active_second;
  logic [LINES-1:0][COST_BITS-1:FIRST_LOW]   minimum_first;
  logic [LINES-1:0][COST_BITS-1:SECOND_LOW]  minimum_second;

  logic                                      working;
  logic                                      first_cycle;
  logic                                      third_cycle;
  logic                                      finishing;
  logic [PEAKS-1:0][LINES-1:0]               candidate;
  logic [LINES-1:0]                          line_bidding;
  logic                                      any_candidate;
  logic [LINES-1:0][COST_BITS-1:0]           line_minimum;
  logic [PEAKS-1:0][LINES-1:0]               survivor;
  logic [LINES-1:0]                          active;
  logic [PEAKS-1:0][LINES-1:0]               first_survivor;
  logic [LINES-1:0][3:0]                     first_rank;
  logic [LINES-1:0]                          winner_line;
  logic [PEAKS-1:0]                          winner_peak;
  logic [LINES-1:0]                          line_left;
  logic [PEAKS-1:0]                          peak_left;
  logic                                      any_left;

  // Decode the round phase
  assign working = start | busy;
  assign first_cycle = working & (phase == FIRST);
  assign third_cycle = busy & (phase == THIRD);

  // Mask the bids with the free sets
  // The free sets return to full when a row finishes, so that a start needs
  // no mux in front of the masks.
  always_comb begin
    for (int p = 0; p < PEAKS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        candidate[p][l] = bid[p][l] & line_free[l] & peak_free[p];
      end
    end
    for (int l = 0; l < LINES; l++) begin
      line_bidding[l] = 1'b0;
      for (int p = 0; p < PEAKS; p++) begin
        line_bidding[l] = line_bidding[l] | candidate[p][l];
      end
    end
  end

  assign any_candidate = |line_bidding;

  // Find the least free bid digit by digit
  // Within each line a digit drops every peak that another peak of the line
  // beats on that digit, and across lines it drops every line whose least
  // digit is beaten by another line. The thresholds depend only on the costs,
  // so they settle early and the loop is only masking and OR trees.
  for (genvar j = 0; j < DIGITS; j++) begin : digit
    localparam int WIDTH = (2 * j + 2 <= COST_BITS) ? 2 : 1;
    localparam int LEVELS = (1 << WIDTH) - 1;

    logic [PEAKS-1:0][LINES-1:0]              alive_entry;
    logic [PEAKS-1:0][LINES-1:0]              alive_exit;
    logic [LINES-1:0]                         active_entry;
    logic [LINES-1:0]                         active_exit;
    logic [LEVELS-1:0][PEAKS-1:0][LINES-1:0]  at_most;
    logic [LINES-1:0][LEVELS-1:0]             line_reaches;
    logic [LEVELS-1:0]                        any_reaches;
    logic [LINES-1:0][WIDTH-1:0]              line_digit;

    // Select the entry of this digit
    if (j == DIGITS - 1) begin : from_candidates
      assign alive_entry = candidate;
      assign active_entry = line_bidding;
    end else if (j == FIRST_SPLIT - 1) begin : from_first
      assign alive_entry = alive_first;
      assign active_entry = active_first;
    end else if (j == SECOND_SPLIT - 1) begin : from_second
      assign alive_entry = alive_second;
      assign active_entry = active_second;
    end else begin : from_previous
      assign alive_entry = digit[j + 1].alive_exit;
      assign active_entry = digit[j + 1].active_exit;
    end

    // Decode the thresholds of every cost
    always_comb begin
      for (int v = 0; v < LEVELS; v++) begin
        for (int p = 0; p < PEAKS; p++) begin
          for (int l = 0; l < LINES; l++) begin
            at_most[v][p][l] = cost[p][l][2 * j +: WIDTH] <= WIDTH'(v);
          end
        end
      end
    end

    // Find the thresholds that each line reaches
    always_comb begin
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

    // Drop the beaten lines
    always_comb begin
      for (int v = 0; v < LEVELS; v++) begin
        any_reaches[v] = 1'b0;
        for (int l = 0; l < LINES; l++) begin
          any_reaches[v] = any_reaches[v] | (active_entry[l] & line_reaches[l][v]);
        end
      end
      for (int l = 0; l < LINES; l++) begin
        active_exit[l] = active_entry[l];
        for (int v = 0; v < LEVELS; v++) begin
          active_exit[l] = active_exit[l] & ~(any_reaches[v] & ~line_reaches[l][v]);
        end
      end
    end

    // Record the digit of each line's least cost
    always_comb begin
      for (int l = 0; l < LINES; l++) begin
        line_digit[l] = '0;
        for (int v = 0; v < LEVELS; v++) begin
          line_digit[l] = line_digit[l] + WIDTH'(!line_reaches[l][v]);
        end
        line_minimum[l][2 * j +: WIDTH] = line_digit[l];
      end
    end
  end

  assign survivor = digit[0].alive_exit;
  assign active = digit[0].active_exit;

  // Break ties to the lower line and the lower peak rank
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      winner_line[l] = active[l];
      for (int m = 0; m < l; m++) begin
        winner_line[l] = winner_line[l] & ~active[m];
      end
    end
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
    for (int p = 0; p < PEAKS; p++) begin
      winner_peak[p] = |(first_survivor[p] & winner_line);
    end
  end

  // Look ahead for a bid that the next round could take
  always_comb begin
    line_left = line_free & ~winner_line;
    peak_left = peak_free & ~winner_peak;
    any_left = 1'b0;
    for (int p = 0; p < PEAKS; p++) begin
      for (int l = 0; l < LINES; l++) begin
        any_left = any_left | (bid[p][l] & line_left[l] & peak_left[p]);
      end
    end
  end

  assign finishing = (first_cycle & ~any_candidate) | (third_cycle & ~any_left);

  // Carry a round between its cycles
  // These registers load every cycle without an enable, because each is read
  // only in the cycle right after the one that wrote it.
  always_ff @(posedge clk) begin
    alive_first <= digit[FIRST_SPLIT].alive_exit;
    active_first <= digit[FIRST_SPLIT].active_exit;
    alive_second <= digit[SECOND_SPLIT].alive_exit;
    active_second <= digit[SECOND_SPLIT].active_exit;
    for (int l = 0; l < LINES; l++) begin
      minimum_first[l] <= line_minimum[l][COST_BITS-1:FIRST_LOW];
      minimum_second[l] <= {minimum_first[l], line_minimum[l][FIRST_LOW-1:SECOND_LOW]};
    end
  end

  // Advance the control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= FIRST;
    end else begin
      busy <= working & ~finishing;
      done <= finishing;
      if (finishing | ~working) begin
        phase <= FIRST;
      end else if (phase == THIRD) begin
        phase <= FIRST;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Take the winning pair out of the free sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_free <= '1;
      peak_free <= '1;
    end else if (finishing) begin
      line_free <= '1;
      peak_free <= '1;
    end else if (third_cycle) begin
      line_free <= line_left;
      peak_free <= peak_left;
    end
  end

  // Record the winning line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_matched <= '0;
    end else if (start) begin
      line_matched <= '0;
    end else if (third_cycle) begin
      line_matched <= line_matched | winner_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (start) begin
        line_peak[l] <= 4'd0;
        line_cost[l] <= 13'd0;
      end else if (third_cycle & winner_line[l]) begin
        line_peak[l] <= first_rank[l];
        line_cost[l] <= {minimum_second[l], line_minimum[l][SECOND_LOW-1:0]};
      end
    end
  end

endmodule
