// Peak-to-line cost array

module cost_array #(
  parameter int PEAKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [PEAKS-1:0]            peak_valid,
  input  logic [PEAKS-1:0][15:0]      peak_column,
  input  logic [7:0]                  line_enable,
  input  logic [7:0][15:0]            win_centre,
  input  logic [7:0][12:0]            win_half,
  // Bid and cost hold from cost_valid, 3 cycles after start, until 2 cycles after the next start, which must come no earlier than 2 cycles before the matcher's done
  output logic                        cost_valid,
  output logic [PEAKS-1:0][7:0]       bid,
  // Cost is |u - c| modulo 8192 on every pair, which is the whole distance wherever bid is set
  output logic [PEAKS-1:0][7:0][12:0] cost
);

  localparam int HALF = (PEAKS + 1) / 2;
  localparam int REST = PEAKS - HALF;

  logic                       first_pass;
  logic                       second_pass;
  logic [HALF-1:0]            pass_valid;
  logic [HALF-1:0][15:0]      pass_column;
  logic [REST-1:0]            rest_valid;
  logic [REST-1:0][15:0]      rest_column;
  logic [7:0]                 held_enable;
  logic [7:0][15:0]           held_centre;
  logic [7:0][12:0]           held_half;
  logic [HALF-1:0][7:0][13:0] low_part;
  logic [HALF-1:0][7:0][3:0]  high_part;
  logic [HALF-1:0][7:0]       negative;
  logic [HALF-1:0][7:0]       near;
  logic [HALF-1:0][7:0][13:0] room_positive;
  logic [HALF-1:0][7:0][13:0] room_negative;
  logic [HALF-1:0][7:0]       pass_bid;
  logic [HALF-1:0][7:0][12:0] pass_cost;

  // Sequence the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
      second_pass <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      first_pass <= start;
      second_pass <= first_pass;
      cost_valid <= second_pass;
    end
  end

  // Capture the flags of the row
  // The cells read the first half of the peaks, and the rest replaces it
  // one cycle later, so that no select sits in front of the cells.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= '0;
      rest_valid <= '0;
      held_enable <= '0;
    end else if (start) begin
      pass_valid <= peak_valid[HALF-1:0];
      rest_valid <= peak_valid[PEAKS-1:HALF];
      held_enable <= line_enable;
    end else begin
      pass_valid[REST-1:0] <= rest_valid;
    end
  end

  // Capture columns and windows
  always_ff @(posedge clk) begin
    if (start) begin
      pass_column <= peak_column[HALF-1:0];
      rest_column <= peak_column[PEAKS-1:HALF];
      held_centre <= win_centre;
      held_half <= win_half;
    end else begin
      pass_column[REST-1:0] <= rest_column;
    end
  end

  // Gate each peak of the pass against every window
  // A bid needs |u - c| below 8192, so only the low 13 bits of the difference
  // are carried further. The gate test is made for both signs while the
  // subtraction ripples, and the late sign only picks one, because a test
  // that waits for the sign misses the cycle.
  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      for (int l = 0; l < 8; l++) begin
        low_part[p][l] = {1'b0, pass_column[p][12:0]} - {1'b0, held_centre[l][12:0]};
        high_part[p][l] = {1'b0, pass_column[p][15:13]} - {1'b0, held_centre[l][15:13]} - {3'd0, low_part[p][l][13]};
        negative[p][l] = high_part[p][l][3];
        near[p][l] = high_part[p][l][2:0] == {3{negative[p][l]}};
        room_positive[p][l] = {1'b0, held_half[l]} - {1'b0, low_part[p][l][12:0]};
        room_negative[p][l] = {1'b0, held_half[l]} + {1'b0, low_part[p][l][12:0]};
        pass_bid[p][l] = pass_valid[p] & held_enable[l] & near[p][l] & (negative[p][l] ? room_negative[p][l][13] : ~room_positive[p][l][13]);
        pass_cost[p][l] = negative[p][l] ? 13'd0 - low_part[p][l][12:0] : low_part[p][l][12:0];
      end
    end
  end

  // Register the first pass into the lower half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bid[HALF-1:0] <= '0;
    end else if (first_pass) begin
      bid[HALF-1:0] <= pass_bid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_pass) begin
      cost[HALF-1:0] <= pass_cost;
    end
  end

  // Register the second pass into the upper half
  // The cells keep computing the rest of the peaks after the second pass, so
  // the upper half reloads every cycle. It takes the first pass's results for
  // one cycle, two cycles after start, when no matcher may be reading.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bid[PEAKS-1:HALF] <= '0;
    end else begin
      bid[PEAKS-1:HALF] <= pass_bid[REST-1:0];
    end
  end

  always_ff @(posedge clk) begin
    cost[PEAKS-1:HALF] <= pass_cost[REST-1:0];
  end

endmodule
