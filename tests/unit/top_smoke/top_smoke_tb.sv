// Tracker smoke bench

`timescale 1ns/1ps

module top_smoke_tb;

  localparam real CorePeriod = 7.35;
  localparam real PosePeriod = 20.0;
  localparam int Lines = 8;
  localparam int FrameRows = 40;

  logic        clk_core = 1'b0;
  logic        clk_pose = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pose_n = 1'b0;
  logic        peak_valid = 1'b0;
  logic        peak_ready;
  logic [63:0] peak_data = '0;
  logic [1:0]  peak_tag = '0;
  logic        peak_last = 1'b0;
  logic        label_valid;
  logic        label_ready = 1'b1;
  logic [63:0] label_data;
  logic [1:0]  label_tag;
  logic        label_last;
  logic        pose_valid = 1'b0;
  logic        pose_ready;
  logic [15:0] pose_data = '0;
  logic [7:0]  scan_out;

  always #(CorePeriod / 2.0) clk_core = ~clk_core;
  always #(PosePeriod / 2.0) clk_pose = ~clk_pose;

  mlt_tracker dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .peak_valid  (peak_valid),
    .peak_ready  (peak_ready),
    .peak_data   (peak_data),
    .peak_tag    (peak_tag),
    .peak_last   (peak_last),
    .label_valid (label_valid),
    .label_ready (label_ready),
    .label_data  (label_data),
    .label_tag   (label_tag),
    .label_last  (label_last),
    .clk_pose    (clk_pose),
    .rst_pose_n  (rst_pose_n),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Cycle counter and bookkeeping
  longint cycle = 0;
  longint last_accept_cycle [$];
  int     errors = 0;
  int     rows_out = 0;
  int     labels_out = 0;
  int     tracked_out = 0;
  int     worst_latency = 0;
  int     printed = 0;
  bit     measure_latency = 1'b1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Record the acceptance of every row's last beat
  always @(posedge clk_core) begin
    if (peak_valid && peak_ready && peak_tag == 2'd0 && peak_last) begin
      last_accept_cycle.push_back(cycle);
    end
  end

  // Print and check what leaves
  always @(posedge clk_core) begin
    if (label_valid && label_ready) begin
      if (printed < 60) begin
        $display("  cycle %0d  tag %0d last %0d  data %016h", cycle, label_tag, label_last, label_data);
        printed++;
      end
      if (label_tag == 2'd0) begin
        labels_out++;
        if (label_data[18]) begin
          tracked_out++;
        end
      end
      if ((label_tag == 2'd0 || label_tag == 2'd3) && label_last) begin
        int latency;
        rows_out++;
        if (last_accept_cycle.size() == 0) begin
          $display("ERROR: row output with no row accepted");
          errors++;
        end else begin
          latency = int'(cycle - last_accept_cycle.pop_front());
          if (measure_latency && latency > worst_latency) begin
            worst_latency = latency;
          end
          if (measure_latency && latency > 40) begin
            $display("ERROR: row %0d left %0d cycles after its last beat", label_data[31:22], latency);
            errors++;
          end
        end
      end
    end
  end

  // Step to just after a core clock edge, where the beat tasks start
  task automatic align_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.5;
  endtask

  // Send one peak-stream beat, driving just after an edge and sampling ready at the falling edge
  task automatic send_beat(input logic [1:0] tag, input logic [63:0] data, input logic last);
    logic taken;
    peak_valid = 1'b1;
    peak_tag = tag;
    peak_data = data;
    peak_last = last;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk_core);
      taken = peak_ready;
      @(posedge clk_core);
    end
    #0.5;
    peak_valid = 1'b0;
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] value);
    send_beat(2'd2, {1'b1, 15'd0, address, 8'd0, value}, 1'b0);
  endtask

  task automatic config_read(input logic [7:0] address);
    send_beat(2'd2, {1'b0, 15'd0, address, 8'd0, 32'd0}, 1'b0);
  endtask

  function automatic logic [31:0] peak_word(input int column, input int intensity);
    return {16'(column), 10'(intensity), 6'd3};
  endfunction

  // Send a row of twelve peaks near the line windows
  task automatic send_row(input int row, input int spread);
    int column [12];
    int intensity [12];
    for (int p = 0; p < 12; p++) begin
      if (p < Lines) begin
        column[p] = (100 + 140 * p) * 32 + ((row * 7 + p * 13) % spread);
      end else begin
        column[p] = (170 + 140 * (p - Lines)) * 32;
      end
      intensity[p] = 40 + ((row + p * 5) % 17);
    end
    for (int b = 0; b < 6; b++) begin
      send_beat(2'd0, {peak_word(column[2 * b + 1], intensity[2 * b + 1]),
                       peak_word(column[2 * b], intensity[2 * b])}, b == 5);
    end
  endtask

  // Place windows with shrinking gaps, so that each matcher round frees only one pair
  function automatic int chain_centre(input int line);
    int centre;
    centre = 8000;
    for (int i = 0; i < line; i++) begin
      centre += 1000 - 100 * i;
    end
    return centre;
  endfunction

  function automatic int chain_peak(input int line);
    if (line == Lines - 1) begin
      return chain_centre(line) + 5;
    end
    return chain_centre(line) + (1000 - 100 * line) / 2 + 10;
  endfunction

  task automatic send_chain_row();
    for (int b = 0; b < 4; b++) begin
      send_beat(2'd0, {peak_word(chain_peak(2 * b + 1), 50), peak_word(chain_peak(2 * b), 50)}, b == 3);
    end
  endtask

  task automatic send_empty_row();
    send_beat(2'd0, 64'd0, 1'b1);
  endtask

  // Send a pose on the pose clock
  task automatic send_pose(input logic signed [15:0] tz);
    logic [15:0] words [12];
    logic        taken;
    words = '{16'd16384, 16'd0, 16'd0, 16'd0, 16'd16384, 16'd0, 16'd0, 16'd0, 16'd16384, 16'd0, 16'd0, tz};
    @(posedge clk_pose);
    #1;
    for (int w = 0; w < 12; w++) begin
      pose_valid = 1'b1;
      pose_data = words[w];
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk_pose);
        taken = pose_ready;
        @(posedge clk_pose);
      end
      #1;
    end
    pose_valid = 1'b0;
    repeat (20) @(posedge clk_pose);
  endtask

  // Run the scenario
  longint first_cycle;
  longint rows_cycles;

  initial begin
    $display("top_smoke: reset");
    repeat (6) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    rst_pose_n = 1'b1;

    $display("top_smoke: waiting for the memory clear");
    wait (peak_ready);
    align_core(1);
    $display("top_smoke: peak_ready at cycle %0d", cycle);

    $display("top_smoke: configuration");
    config_read(8'h00);
    config_write(8'h01, {16'd16384, 16'd20480});
    config_write(8'h02, 32'd16000);
    config_write(8'h03, {16'd16777, 16'd16777});
    config_write(8'h04, 32'hFF);
    for (int l = 0; l < Lines; l++) begin
      config_write(8'(8'h10 + 4 * l), {16'd0, 16'd0});
      config_write(8'(8'h11 + 4 * l), {16'd8000, 16'd16384});
      config_write(8'(8'h12 + 4 * l), 32'd96);
      config_write(8'(8'h13 + 4 * l), {3'd0, 13'd1920, 16'((100 + 140 * l) * 32)});
    end
    config_read(8'h13);
    config_read(8'h05);
    config_write(8'h00, 32'd1);

    $display("top_smoke: pose and first frame");
    send_pose(16'sd160);
    align_core(1);
    send_beat(2'd1, 64'h0000_0101, 1'b0);
    first_cycle = cycle;
    wait (peak_ready);
    $display("top_smoke: peak_ready back %0d cycles after the marker", cycle - first_cycle);
    align_core(0);
    for (int r = 0; r < FrameRows; r++) begin
      send_row(r, 20);
    end
    rows_cycles = cycle - first_cycle;
    $display("top_smoke: %0d rows of 12 peaks in %0d cycles", FrameRows, rows_cycles);
    $display("FIGURE row_cycles %0d", rows_cycles / FrameRows);

    $display("top_smoke: second frame without a pose");
    align_core(200);
    send_beat(2'd1, 64'h0000_0102, 1'b0);
    for (int r = 0; r < 24; r++) begin
      send_row(r, 40);
    end
    send_empty_row();

    $display("top_smoke: backpressure");
    measure_latency = 1'b0;
    fork
      begin
        for (int r = 0; r < 16; r++) begin
          send_row(r, 40);
        end
      end
      begin
        repeat (400) begin
          @(posedge clk_core);
          #0.5;
          label_ready = ($urandom_range(0, 3) != 0);
        end
        label_ready = 1'b1;
      end
    join

    $display("top_smoke: longest matcher chains, back to back");
    align_core(300);
    measure_latency = 1'b1;
    for (int l = 0; l < Lines; l++) begin
      config_write(8'(8'h13 + 4 * l), {3'd0, 13'd4000, 16'(chain_centre(l))});
    end
    send_beat(2'd1, 64'h0000_0103, 1'b0);

    // Skip the bands that still hold predictions from the second frame
    for (int r = 0; r < 48; r++) begin
      send_empty_row();
    end
    first_cycle = cycle;
    for (int r = 0; r < 8; r++) begin
      send_chain_row();
    end
    $display("top_smoke: 8 chain rows in %0d cycles", cycle - first_cycle);

    repeat (400) @(posedge clk_core);
    $display("top_smoke: %0d rows out, %0d labels, %0d from predictions", rows_out, labels_out, tracked_out);
    $display("FIGURE row_latency %0d", worst_latency);
    if (last_accept_cycle.size() != 0) begin
      $display("ERROR: %0d rows gave no output", last_accept_cycle.size());
      errors++;
    end
    if (tracked_out == 0) begin
      $display("ERROR: no label came from a predicted window");
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
