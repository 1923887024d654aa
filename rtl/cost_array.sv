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
  output logic                        cost_valid,
  output logic [PEAKS-1:0][7:0]       bid,
  output logic [PEAKS-1:0][7:0][12:0] cost
);

  logic                        loaded;
  logic [PEAKS-1:0]            held_valid;
  logic [PEAKS-1:0][15:0]      held_column;
  logic [7:0]                  held_enable;
  logic [7:0][15:0]            held_centre;
  logic [7:0][12:0]            held_half;
  logic [PEAKS-1:0][7:0][15:0] distance;
  logic [PEAKS-1:0][7:0]       next_bid;
  logic [PEAKS-1:0][7:0][12:0] next_cost;

  // Sequence the two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      loaded <= start;
      cost_valid <= loaded;
    end
  end

  // Capture the flags of the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_enable <= '0;
    end else if (start) begin
      held_valid <= peak_valid;
      held_enable <= line_enable;
    end
  end

  // Capture columns and windows
  always_ff @(posedge clk) begin
    if (start) begin
      held_column <= peak_column;
      held_centre <= win_centre;
      held_half <= win_half;
    end
  end

  // Gate every peak against every window
  always_comb begin
    for (int p = 0; p < PEAKS; p++) begin
      for (int l = 0; l < 8; l++) begin
        if (held_column[p] >= held_centre[l]) begin
          distance[p][l] = held_column[p] - held_centre[l];
        end else begin
          distance[p][l] = held_centre[l] - held_column[p];
        end
        next_bid[p][l] = held_valid[p] & held_enable[l] & (distance[p][l] <= {3'b000, held_half[l]});
        next_cost[p][l] = next_bid[p][l] ? distance[p][l][12:0] : 13'd0;
      end
    end
  end

  // Register bids and costs
  // The stage reloads every cycle from the held inputs, so its outputs stay
  // fixed until two cycles after the next start without an enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bid <= '0;
    end else begin
      bid <= next_bid;
    end
  end

  always_ff @(posedge clk) begin
    cost <= next_cost;
  end

endmodule
