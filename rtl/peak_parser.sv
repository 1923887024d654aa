// Peak stream parser

module peak_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [63:0] peak_data,
  input  logic [1:0]  peak_tag,
  input  logic        peak_last,
  input  logic        accept_enable,
  input  logic        pace_hold,
  input  logic        fill_locked,
  input  logic        window_ready,
  input  logic        packet_enable,
  input  logic        marker_enable,
  input  logic        swap,
  output logic        insert,
  output logic [63:0] insert_data,
  output logic        clear_fill,
  output logic        row_complete,
  output logic        row_pending,
  output logic [9:0]  window_row,
  output logic        marker_held,
  output logic        marker_go,
  output logic [31:0] marker_tag,
  output logic        config_go,
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_data
);

  localparam logic [1:0] TagPeaks = 2'd0;
  localparam logic [1:0] TagMarker = 2'd1;
  localparam logic [1:0] TagConfig = 2'd2;

  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_tag;
  logic        in_last;
  logic        frame_active;
  logic [10:0] row_count;
  logic [9:0]  pending_row;
  logic        row_wanted;
  logic        packet_held;
  logic        accept;
  logic        ends_row;
  logic        starts_packet;
  logic        pending_next;

  assign accept = peak_valid & peak_ready;
  assign ends_row = accept & (peak_tag == TagPeaks) & peak_last;
  assign starts_packet = accept & ((peak_tag == TagMarker) | (peak_tag == TagConfig));

  // Register every beat before use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_tag <= 2'd0;
      in_last <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
      in_tag <= peak_tag;
      in_last <= peak_last;
    end else if (!packet_held || marker_go || config_go) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= peak_data;
    end
  end

  // Decode the held beat
  assign row_wanted = frame_active & ~row_count[10];
  assign packet_held = in_valid & ((in_tag == TagMarker) | (in_tag == TagConfig));
  assign insert = in_valid & (in_tag == TagPeaks) & row_wanted;
  assign insert_data = in_data;
  assign row_complete = insert & in_last;
  assign marker_held = in_valid & (in_tag == TagMarker);
  assign marker_go = marker_held & marker_enable;
  assign marker_tag = in_data[31:0];
  assign config_go = in_valid & (in_tag == TagConfig) & packet_enable;
  assign config_write = in_data[63];
  assign config_address = in_data[47:40];
  assign config_data = in_data[31:0];
  assign clear_fill = marker_go;

  // Count rows from the frame marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      row_count <= 11'd0;
      row_pending <= 1'b0;
      pending_row <= 10'd0;
    end else begin
      if (marker_go) begin
        frame_active <= 1'b1;
        row_count <= 11'd0;
      end else if (in_valid && in_tag == TagPeaks && in_last && row_wanted) begin
        row_count <= row_count + 11'd1;
      end
      if (row_complete) begin
        pending_row <= row_count[9:0];
      end
      row_pending <= pending_next;
    end
  end

  // A completed row waits in the fill bank until the sequencer swaps it in
  assign pending_next = (row_complete | row_pending) & ~swap;
  assign window_row = row_pending ? pending_row : row_count[9:0];

  // Drop ready right after a row end, a packet or a swap, because pacing and the bank lock only show a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ready <= 1'b0;
    end else begin
      peak_ready <= accept_enable & ~pace_hold & ~fill_locked & (window_ready | ~row_wanted)
                  & ~pending_next & ~row_complete & ~swap & ~(packet_held & ~marker_go & ~config_go)
                  & ~ends_row & ~starts_packet & ~marker_go;
    end
  end

endmodule
