// Reset four-state check

`timescale 1ns/1ps

module mlt_tracker_xcheck;

  logic        clk_core = 1'b0;
  logic        clk_pose = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_pose_n = 1'b1;
  logic        peak_valid = 1'b0;
  logic        peak_ready;
  logic [63:0] peak_data = 64'd0;
  logic [1:0]  peak_tag = 2'd0;
  logic        peak_last = 1'b0;
  logic        label_valid;
  logic        label_ready = 1'b1;
  logic [63:0] label_data;
  logic [1:0]  label_tag;
  logic        label_last;
  logic        pose_valid = 1'b0;
  logic        pose_ready;
  logic [15:0] pose_data = 16'd0;
  logic [7:0]  scan_out;
  logic        checking = 1'b0;
  int          errors = 0;
  int          cycles = 0;
  int          labels = 0;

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

  always #3.675 clk_core = ~clk_core;

  initial begin
    #4.1;
    forever #10.0 clk_pose = ~clk_pose;
  end

  // Check the control outputs
  always @(negedge clk_core) begin
    #0.1;
    if (checking) begin
      cycles = cycles + 1;
      // Reduce with XOR, because Icarus 13 flags every concatenation as unknown in $isunknown
      if ((^{peak_ready, label_valid, label_last, label_tag, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("xcheck: %.2f ns: unknown core output: peak_ready %b label_valid %b label_last %b label_tag %b scan_out %b",
                   $realtime, peak_ready, label_valid, label_last, label_tag, scan_out);
      end
      if (label_valid === 1'b1) labels = labels + 1;
    end
  end

  always @(negedge clk_pose) begin
    #0.1;
    if (checking && (^pose_ready) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) $display("xcheck: %0t ns: unknown pose_ready", $realtime);
    end
  end

  // Offer one beat and wait for it
  task automatic send(input logic [1:0] tag, input logic last, input logic [63:0] data);
    @(negedge clk_core);
    peak_valid = 1'b1;
    peak_tag = tag;
    peak_last = last;
    peak_data = data;
    @(posedge clk_core);
    while (peak_ready !== 1'b1) @(posedge clk_core);
    @(negedge clk_core);
    peak_valid = 1'b0;
  endtask

  initial begin
    // Assert both resets from the unknown start
    #1.0;
    rst_core_n = 1'b0;
    rst_pose_n = 1'b0;
    repeat (6) @(posedge clk_pose);
    checking = 1'b1;
    $display("xcheck: both resets asserted, checking from %.2f ns", $realtime);
    repeat (4) @(posedge clk_pose);
    rst_core_n = 1'b1;
    rst_pose_n = 1'b1;
    $display("xcheck: resets released at %.2f ns", $realtime);

    // Idle through the memory clear, then a read, a marker and a row
    repeat (300) @(posedge clk_core);
    send(2'd2, 1'b1, 64'h0000_0000_0000_0000);
    send(2'd1, 1'b1, 64'h0000_0000_0000_0001);
    send(2'd0, 1'b1, 64'h0000_0000_2800_4004);
    repeat (200) @(posedge clk_core);

    $display("xcheck: %0d core cycles checked, %0d cycles with label_valid", cycles, labels);
    if (errors == 0 && labels >= 3) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d label cycles", errors, labels);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
