// Pose port

module pose_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pose_valid,
  output logic             pose_ready,
  input  logic [15:0]      pose_data,
  input  logic             acknowledge,
  output logic             request,
  output logic [11:0][15:0] bank
);

  logic        accept;
  logic [3:0]  accepted;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [15:0] word;
  logic        valid_seen;
  logic [4:0]  idle_count;
  logic        idle_clear;
  logic        acknowledge_sync;
  logic [1:0]  settled;
  logic        final_word;
  logic [3:0]  word_count;

  assign accept = pose_valid & pose_ready;
  assign final_word = word_valid & (word_index == 4'd11);

  // Register each word before use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 4'd0;
      valid_seen <= 1'b0;
    end else begin
      word_valid <= accept;
      word_index <= word_count;
      valid_seen <= pose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= pose_data;
    end
  end

  // Count words and realign after a long gap
  // The sixteenth idle edge shows in valid_seen one edge late, so a word accepted in the cycle that clears the
  // count is already word 0 of the next pose.
  assign idle_clear = ~valid_seen & (idle_count == 5'd15);
  assign word_count = idle_clear ? 4'd0 : accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 4'd0;
      idle_count <= 5'd0;
    end else begin
      if (valid_seen) begin
        idle_count <= 5'd0;
      end else if (idle_count != 5'd16) begin
        idle_count <= idle_count + 5'd1;
      end
      if (accept) begin
        accepted <= (word_count == 4'd11) ? 4'd0 : word_count + 4'd1;
      end else if (idle_clear) begin
        accepted <= 4'd0;
      end
    end
  end

  // Store words in the bank, which keeps its contents through reset
  for (genvar w = 0; w < 12; w++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && word_index == 4'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= word;
    end

    assign bank[w] = stored;
  end

  // Four-phase request to the core
  sync_cell u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      settled <= 2'd0;
    end else begin
      settled <= {settled[0], 1'b1};
      if (final_word) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Stay not ready until the synchronizer has refilled after reset and the acknowledge reads low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_ready <= 1'b0;
    end else begin
      pose_ready <= settled[1] & ~acknowledge_sync & ~request & ~final_word
                  & ~(accept & (word_count == 4'd11));
    end
  end

endmodule
