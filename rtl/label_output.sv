// Label output stream

module label_output (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 row_load,
  input  logic [9:0]           row_number,
  input  logic [7:0]           row_tracked,
  input  logic                 row_bank,
  input  logic [7:0]           line_matched,
  input  logic [7:0][3:0]      line_peak,
  input  logic [7:0][12:0]     line_cost,
  output logic                 row_free,
  output logic                 row_active,
  output logic                 read_bank,
  output logic [3:0]           read_rank,
  input  logic [31:0]          read_peak,
  input  logic                 packet_push,
  input  logic [1:0]           packet_tag,
  input  logic [63:0]          packet_data,
  output logic                 packet_space,
  output logic                 emit_label,
  output logic [7:0]           emit_select,
  output logic [2:0]           emit_line,
  output logic [15:0]          emit_column,
  output logic                 row_done,
  output logic                 label_valid,
  input  logic                 label_ready,
  output logic [63:0]          label_data,
  output logic [1:0]           label_tag,
  output logic                 label_last
);

  localparam logic [1:0] TagLabel = 2'd0;
  localparam logic [1:0] TagEmpty = 2'd3;

  logic [9:0]       held_row;
  logic [7:0]       held_tracked;
  logic [7:0]       remaining;
  logic [7:0][3:0]  held_rank;
  logic [7:0][12:0] held_cost;
  logic             held_row_bank;
  logic             queue_valid;
  logic [65:0]      queue_entry;
  logic             advance;
  logic [7:0]       lowest;
  logic [7:0]       remaining_after;
  logic [2:0]       line;

  assign advance = ~label_valid | label_ready;
  assign row_free = ~row_active & ~queue_valid;
  assign packet_space = ~queue_valid;

  // Pick the lowest line still to send
  assign lowest = remaining & (~remaining + 8'd1);
  assign remaining_after = remaining & ~lowest;

  always_comb begin
    line = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (remaining[l]) begin
        line = l[2:0];
      end
    end
  end

  assign read_bank = held_row_bank;
  assign read_rank = held_rank[line];
  assign emit_label = row_active & advance & (remaining != 8'd0);
  assign emit_select = lowest;
  assign emit_line = line;
  assign emit_column = read_peak[31:16];
  assign row_done = row_active & advance & (remaining_after == 8'd0);

  // Hold the matched row until its last beat leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      remaining <= 8'd0;
    end else if (row_load) begin
      row_active <= 1'b1;
      remaining <= line_matched;
    end else if (row_active && advance) begin
      remaining <= remaining_after;
      if (remaining_after == 8'd0) begin
        row_active <= 1'b0;
      end
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= row_number;
    held_tracked <= row_tracked;
    held_row_bank <= row_bank;
    held_rank <= line_peak;
    held_cost <= line_cost;
  end

  // Queue one marker or configuration response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (packet_push) begin
      queue_valid <= 1'b1;
    end else if (advance && !row_active) begin
      queue_valid <= 1'b0;
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (packet_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry <= {packet_tag, packet_data};
  end

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
      label_tag <= 2'd0;
      label_last <= 1'b0;
    end else if (advance) begin
      if (row_active) begin
        label_valid <= 1'b1;
        label_tag <= (remaining == 8'd0) ? TagEmpty : TagLabel;
        label_last <= (remaining_after == 8'd0);
      end else if (queue_valid) begin
        label_valid <= 1'b1;
        label_tag <= queue_entry[65:64];
        label_last <= 1'b1;
      end else begin
        label_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (row_active && remaining == 8'd0) begin
        label_data <= {32'd0, held_row, 22'd0};
      end else if (row_active) begin
        label_data <= {read_peak, held_row, line, held_tracked[line], 5'd0, held_cost[line]};
      end else begin
        label_data <= queue_entry[63:0];
      end
    end
  end

endmodule
