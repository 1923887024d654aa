// Peak-to-line cost array

module cost_array #(
  parameter int PEAKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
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
  logic                       capture_clk;
  logic                       pass_clk;
  logic                       first_clk;
  logic                       second_clk;
  logic [REST-1:0]            pass_valid;
  logic [REST-1:0][15:0]      pass_column;
  logic [HALF-1:0]            cell_valid;
  logic [HALF-1:0][15:0]      cell_column;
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
  logic [HALF-1:0][7:0]       first_bid;
  logic [HALF-1:0][7:0][12:0] first_cost;
  logic [REST-1:0][7:0]       second_bid;
  logic [REST-1:0][7:0][12:0] second_cost;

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

  // Gate the row capture and the pass
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (start | first_pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Capture the rest of the peaks and the windows
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_valid <= '0;
      held_enable <= '0;
    end else begin
      rest_valid <= peak_valid[PEAKS-1:HALF];
      held_enable <= line_enable;
    end
  end

  always_ff @(posedge capture_clk) begin
    rest_column <= peak_column[PEAKS-1:HALF];
    held_centre <= win_centre;
    held_half <= win_half;
  end

  // Load the pass
  // The cells read the first half of the peaks, and the rest replaces it
  // one cycle later, so that no select sits in front of the cells. The pass
  // changes in no other cycle.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= '0;
    end else begin
      pass_valid <= start ? peak_valid[REST-1:0] : rest_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    pass_column <= start ? peak_column[REST-1:0] : rest_column;
  end

  // Hold the middle peak of an odd count
  // The second pass has no peak for this entry, so it loads with the row only.
  if (HALF > REST) begin : g_middle
    logic        middle_valid;
    logic [15:0] middle_column;

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        middle_valid <= 1'b0;
      end else begin
        middle_valid <= peak_valid[REST];
      end
    end

    always_ff @(posedge capture_clk) begin
      middle_column <= peak_column[REST];
    end

    assign cell_valid = {middle_valid, pass_valid};
    assign cell_column = {middle_column, pass_column};
  end else begin : g_even
    assign cell_valid = pass_valid;
    assign cell_column = pass_column;
  end

  // Gate each peak of the pass against every window
  // A bid needs |u - c| below 8192, so only the low 13 bits of the difference
  // are carried further. The gate test is made for both signs while the
  // subtraction ripples, and the late sign only picks one, because a test
  // that waits for the sign misses the cycle.
  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      for (int l = 0; l < 8; l++) begin
        low_part[p][l] = {1'b0, cell_column[p][12:0]} - {1'b0, held_centre[l][12:0]};
        high_part[p][l] = {1'b0, cell_column[p][15:13]} - {1'b0, held_centre[l][15:13]} - {3'd0, low_part[p][l][13]};
        negative[p][l] = high_part[p][l][3];
        near[p][l] = high_part[p][l][2:0] == {3{negative[p][l]}};
        room_positive[p][l] = {1'b0, held_half[l]} - {1'b0, low_part[p][l][12:0]};
        room_negative[p][l] = {1'b0, held_half[l]} + {1'b0, low_part[p][l][12:0]};
        pass_bid[p][l] = cell_valid[p] & held_enable[l] & near[p][l] & (negative[p][l] ? room_negative[p][l][13] : ~room_positive[p][l][13]);
        pass_cost[p][l] = negative[p][l] ? 13'd0 - low_part[p][l][12:0] : low_part[p][l][12:0];
      end
    end
  end

  // Register the first pass into the lower half
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_pass),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_bid <= '0;
    end else begin
      first_bid <= pass_bid;
    end
  end

  always_ff @(posedge first_clk) begin
    first_cost <= pass_cost;
  end

  // Register the second pass into the upper half
  // The upper half changes a cycle after the lower one, when the matcher must already be done.
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_pass),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_bid <= '0;
    end else begin
      second_bid <= pass_bid[REST-1:0];
    end
  end

  always_ff @(posedge second_clk) begin
    second_cost <= pass_cost[REST-1:0];
  end

  assign bid = {second_bid, first_bid};
  assign cost = {second_cost, first_cost};

endmodule
