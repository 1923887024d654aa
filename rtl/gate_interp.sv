// Gate interpolator

module gate_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       row,
  input  logic             flush,
  input  logic             load_enable,
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [3:0][31:0] read_data,
  input  logic [7:0][15:0] acquire_centre,
  input  logic [7:0][12:0] acquire_half,
  input  logic             reacquire,
  output logic             window_ready,
  output logic [7:0][15:0] win_centre,
  output logic [7:0][12:0] win_half,
  output logic [7:0]       tracked
);

  localparam logic [6:0] LastBand = 7'd127;

  logic             loaded;
  logic             loading;
  logic [6:0]       band;
  logic [2:0]       issued;
  logic [2:0]       captured;
  logic [1:0]       read_slot;
  logic [1:0]       capture_valid;
  logic [1:0][1:0]  capture_slot;
  logic [7:0]       low_valid;
  logic [7:0][12:0] low_half;
  logic [7:0][15:0] low_centre;
  logic [7:0]       high_valid;
  logic [7:0][12:0] high_half;
  logic [7:0][15:0] high_centre;
  logic             compute_start;
  logic             computing;
  logic [2:0]       line_index;
  logic [9:0]       compute_row;
  logic             step_valid;
  logic [2:0]       step_line;
  logic [1:0]       step_case;
  logic [15:0]      step_low_centre;
  logic [12:0]      step_low_half;
  logic [15:0]      step_high_centre;
  logic [12:0]      step_high_half;
  logic [15:0]      step_centre;
  logic [12:0]      step_half;
  logic [15:0]      next_centre;
  logic [12:0]      next_half;
  logic             output_valid;
  logic [9:0]       output_row;

  // Read both sample rows of a band, two lines of each macro
  assign read_slot = issued[1:0];
  assign read_request = loading & ~issued[2];
  assign read_address = {read_slot[0], read_slot[1] ? band + 7'd1 : band};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      loading <= 1'b0;
      band <= 7'd0;
      issued <= 3'd0;
      captured <= 3'd0;
      capture_valid <= 2'd0;
      capture_slot <= '0;
    end else if (flush) begin
      loaded <= 1'b0;
      loading <= 1'b0;
      capture_valid <= 2'd0;
    end else begin
      capture_valid <= {capture_valid[0], read_request & read_grant};
      capture_slot <= {capture_slot[0], read_slot};
      if (!loading && load_enable && (!loaded || band != row[9:3])) begin
        loading <= 1'b1;
        loaded <= 1'b0;
        band <= row[9:3];
        issued <= 3'd0;
        captured <= 3'd0;
      end else if (loading) begin
        if (read_request && read_grant) begin
          issued <= issued + 3'd1;
        end
        if (capture_valid[1]) begin
          captured <= captured + 3'd1;
        end
        if (capture_valid[1] && captured == 3'd3) begin
          loading <= 1'b0;
          loaded <= 1'b1;
        end
      end
    end
  end

  // Capture windows as they return, one gated clock per slot
  // Slots 0 and 1 hold the lower sample row and slots 2 and 3 the upper one, and the slot's low bit is the
  // line's parity, so macro m returns line 2m or 2m+1.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic             slot_clk;
    logic [3:0]       returned_valid;
    logic [3:0]       stored_valid;
    logic [3:0][12:0] stored_half;
    logic [3:0][15:0] stored_centre;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid[1] && capture_slot[1] == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int m = 0; m < 4; m++) begin
        stored_valid[m] <= returned_valid[m];
        stored_half[m] <= read_data[m][28:16];
        stored_centre[m] <= read_data[m][15:0];
      end
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
      if (s < 2) begin : g_low
        assign returned_valid[m] = read_data[m][29];
        assign low_valid[2 * m + s] = stored_valid[m];
        assign low_half[2 * m + s] = stored_half[m];
        assign low_centre[2 * m + s] = stored_centre[m];
      end else begin : g_high
        // Drop the upper sample row of the last band
        assign returned_valid[m] = read_data[m][29] & (band != LastBand);
        assign high_valid[2 * m + s - 2] = stored_valid[m];
        assign high_half[2 * m + s - 2] = stored_half[m];
        assign high_centre[2 * m + s - 2] = stored_centre[m];
      end
    end
  end

  // Work through the lines one per cycle whenever the row changes
  assign compute_start = loaded & ~loading & (band == row[9:3]) & ~computing
                       & ~(output_valid & (output_row == row));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      line_index <= 3'd0;
      compute_row <= 10'd0;
      step_valid <= 1'b0;
      step_line <= 3'd0;
      output_valid <= 1'b0;
      output_row <= 10'd0;
    end else if (flush || !loaded) begin
      computing <= 1'b0;
      step_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      step_valid <= computing;
      step_line <= line_index;
      if (compute_start) begin
        computing <= 1'b1;
        line_index <= 3'd0;
        compute_row <= row;
        output_valid <= 1'b0;
      end else if (computing) begin
        line_index <= line_index + 3'd1;
        if (line_index == 3'd7) begin
          computing <= 1'b0;
        end
      end
      if (step_valid && step_line == 3'd7) begin
        output_valid <= 1'b1;
        output_row <= compute_row;
      end
    end
  end

  // Scale the window differences by the row step
  // Load the step only while computing, because only the line stores read it, one cycle later.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (computing),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    logic signed [16:0] centre_difference;
    logic signed [13:0] half_difference;
    logic signed [20:0] centre_product;
    logic signed [17:0] half_product;
    centre_difference = $signed({1'b0, high_centre[line_index]}) - $signed({1'b0, low_centre[line_index]});
    half_difference = $signed({1'b0, high_half[line_index]}) - $signed({1'b0, low_half[line_index]});
    centre_product = centre_difference * $signed({1'b0, compute_row[2:0]});
    half_product = half_difference * $signed({1'b0, compute_row[2:0]});
    step_case <= {low_valid[line_index], high_valid[line_index]} & {2{~reacquire}};
    step_low_centre <= low_centre[line_index];
    step_low_half <= low_half[line_index];
    step_high_centre <= high_centre[line_index];
    step_high_half <= high_half[line_index];
    step_centre <= 16'(centre_product >>> 3);
    step_half <= 13'(half_product >>> 3);
  end

  // Pick the window of the line
  always_comb begin
    case (step_case)
      2'b11: begin
        next_centre = step_low_centre + step_centre;
        next_half = step_low_half + step_half;
      end
      2'b10: begin
        next_centre = step_low_centre;
        next_half = step_low_half;
      end
      2'b01: begin
        next_centre = step_high_centre;
        next_half = step_high_half;
      end
      default: begin
        next_centre = acquire_centre[step_line];
        next_half = acquire_half[step_line];
      end
    endcase
  end

  for (genvar l = 0; l < 8; l++) begin : g_line
    logic line_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step_valid && step_line == 3'(l)),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [15:0] stored_centre;
    logic [12:0] stored_half;
    logic        stored_tracked;

    always_ff @(posedge line_clk) begin
      stored_centre <= next_centre;
      stored_half <= next_half;
      stored_tracked <= |step_case;
    end

    assign win_centre[l] = stored_centre;
    assign win_half[l] = stored_half;
    assign tracked[l] = stored_tracked;
  end

  assign window_ready = output_valid & (output_row == row);

endmodule
