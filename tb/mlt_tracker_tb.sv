// Tracker top-level testbench

module mlt_tracker_tb;

  localparam int DEPTH = 32768;
  localparam int LATENCY_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ROW_QUEUE = 64;
  localparam int READY_SETTLE = 64;
  localparam int CORE_READY_EDGE = 259;
  localparam int POSE_READY_EDGE = 5;

  // Design ports
  logic        clk_core;
  logic        rst_core_n;
  logic        peak_valid;
  logic        peak_ready;
  logic [63:0] peak_data;
  logic [1:0]  peak_tag;
  logic        peak_last;
  logic        label_valid;
  logic        label_ready;
  logic [63:0] label_data;
  logic [1:0]  label_tag;
  logic        label_last;
  logic        clk_pose;
  logic        rst_pose_n;
  logic        pose_valid;
  logic        pose_ready;
  logic [15:0] pose_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Stimulus lines (80 bits, kind in [79:76]):
  //   0  peak-stream beat: [75] row gets a label_last beat, [73:72] tag, [64] last, [63:0] data
  //   1  pose words: three lines, [65:64] = line 0..2, [63:0] four words, word 4i+k in bits 16k+15:16k
  //   2  idle: [31:0] clk_core cycles with peak_valid low
  //   3  end of stimulus
  //   4  settings: [3:0] label_ready pattern (0 high, 1 random, 2 long low bursts, 3 toggling,
  //      4 mostly high), [7:4] peak_valid gaps (0 none, 1 random), [11:8] clk_pose cycles
  //      between pose words (0 = none, or random with random peak_valid gaps)
  //   5  reset: [15:0] rst_core_n cycles, [31:16] rst_pose_n cycles, [47:32] cycles before
  //      assertion, [48] overlap with the beats up to the next kind 10 line
  //   6  disturbed pose and three kind 1 lines: after word [7:0] and [15:8] clk_pose cycles more,
  //      [16] pulses rst_pose_n, [17] rst_core_n; [20] sends the remaining words afterwards
  //   7  timed pose, three kind 1 lines, then the marker: [32] = 0 puts the twelfth word [31:0] ns
  //      before the marker, [32] = 1 offers it [31:0] ns after the marker is accepted
  //   8  pacing: [31:0] cycles from one row's first beat to the next (0 = back to back)
  //   9  figure point: [3:0] 0 power start, 1 power end, 2 row_cycles start, 3 row_cycles stop
  //   10 resume point after an overlapped reset
  //   11 background pose and three kind 1 lines: the peak stream goes on while the words are sent
  // Expected lines (68 bits): [66] label_last, [65:64] label_tag, [63:0] data; [67] marks a
  // control line with kind [66:64]: 1 choice of two alternatives ([31:0] lines in the first),
  // 2 skip ([31:0] lines), 3 core reset point, 7 end.

  // Test data
  logic [79:0] stimulus [0:DEPTH-1];
  logic [67:0] expected [0:DEPTH-1];
  string       test_name;
  string       case_folder;
  real         period_ns;
  real         pose_phase_ns;
  int unsigned seed;

  // Bench state
  longint      cycle = 0;
  int          stimulus_index;
  int          expected_index;
  longint      last_progress;
  bit          failed;
  bit          checking;
  bit          core_in_reset;
  bit          pose_in_reset;
  bit          core_reset_hit;
  int          ready_mode;
  int          gap_mode;
  int          pose_gap;
  int          pace_cycles;
  longint      last_row_start;
  bit          row_open;

  // Label stream sampling
  bit          label_valid_sampled;
  logic [66:0] label_sampled;
  bit          label_waiting;
  logic [66:0] label_waiting_beat;
  longint      last_ready_low;
  int          ready_burst;
  longint      labels_received;
  longint      rows_sent;

  // Row latency queue
  longint      row_accept_cycle [0:ROW_QUEUE-1];
  int          row_head;
  int          row_tail;
  int          row_latency_max;
  longint      latency_rows;

  // Figures
  bit          measuring;
  longint      measure_start;
  longint      measure_last;
  longint      measure_rows;
  longint      measured_cycles;
  longint      measured_rows;

  // Pose driver requests
  logic [15:0] pose_words [0:11];
  bit          pose_go;
  bit          pose_busy;
  int          pose_mode;
  int          pose_trigger_word;
  int          pose_trigger_extra;
  bit          pose_trigger_pose_reset;
  bit          pose_trigger_core_reset;
  bit          pose_send_rest;
  bit          pose_release_last;
  int          pose_accepted;
  real         pose_last_time;
  real         beat_accept_time;

  localparam int POSE_NORMAL = 0;
  localparam int POSE_DISTURBED = 1;
  localparam int POSE_HOLD_LAST = 2;

  // Fail and stop
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test=%s, cycle %0d, stimulus line %0d, expected line %0d)",
               reason, test_name, cycle, stimulus_index, expected_index);
      $finish;
    end
  endtask

  // Start the clocks 1 ns late, after the main sequence has read the period.
  initial begin
    clk_core = 1'b0;
    #1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pose = 1'b0;
    #1.0;
    #(pose_phase_ns);
    forever #10.0 clk_pose = ~clk_pose;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Expected stream
  function automatic bit is_control(input logic [67:0] line);
    return line[67];
  endfunction

  function automatic int control_kind(input logic [67:0] line);
    return int'(line[66:64]);
  endfunction

  task automatic follow_skips();
    while (is_control(expected[expected_index]) && control_kind(expected[expected_index]) == 2)
      expected_index = expected_index + 1 + int'(expected[expected_index][31:0]);
  endtask

  task automatic skip_to_reset_point();
    while (!(is_control(expected[expected_index]) && control_kind(expected[expected_index]) inside {3, 7}))
      expected_index = expected_index + 1;
    if (control_kind(expected[expected_index]) != 3)
      fail("core reset with no reset point left in the expected stream");
    expected_index = expected_index + 1;
  endtask

  task automatic check_beat(input logic [66:0] beat);
    logic [67:0] line;
    forever begin
      line = expected[expected_index];
      if (!is_control(line)) break;
      case (control_kind(line))
        1: begin
          if (expected[expected_index + 1][66:0] == beat) begin
            $display("bench: cycle %0d: expected line %0d, first outcome", cycle, expected_index);
            expected_index = expected_index + 1;
          end else begin
            $display("bench: cycle %0d: expected line %0d, second outcome", cycle, expected_index);
            expected_index = expected_index + 1 + int'(line[31:0]);
          end
        end
        2: expected_index = expected_index + 1 + int'(line[31:0]);
        3: begin
          fail($sformatf("beat %017h where only a core reset was expected", beat));
          return;
        end
        default: begin
          fail($sformatf("beat %017h after the last expected beat", beat));
          return;
        end
      endcase
    end
    if (line[66:0] !== beat)
      fail($sformatf("label beat %017h, expected %017h", beat, line[66:0]));
    expected_index = expected_index + 1;
  endtask

  // Label ready pattern
  function automatic bit next_label_ready();
    case (ready_mode)
      1: return 1'($urandom_range(1, 0));
      2: begin
        if (ready_burst > 0) begin
          ready_burst = ready_burst - 1;
          return 1'b0;
        end
        if ($urandom_range(399, 0) == 0) ready_burst = int'($urandom_range(1500, 100));
        return 1'b1;
      end
      3: return ~label_ready;
      4: return $urandom_range(7, 0) != 0;
      default: return 1'b1;
    endcase
  endfunction

  // Sample outputs and drive label_ready
  always @(negedge clk_core) begin
    if (checking && !core_in_reset && $isunknown({peak_ready, label_valid, label_last, label_tag, scan_out}))
      fail("unknown control output after reset");
    if (checking && core_in_reset && (peak_ready || label_valid))
      fail("peak_ready or label_valid high during rst_core_n");

    // Hold valid and payload until ready
    if (checking && !core_in_reset && label_waiting) begin
      if (!label_valid)
        fail("label_valid dropped before the beat transferred");
      else if ({label_last, label_tag, label_data} !== label_waiting_beat)
        fail("label payload changed before the beat transferred");
    end

    label_valid_sampled = label_valid && !core_in_reset;
    label_sampled = {label_last, label_tag, label_data};
    if (checking && !core_in_reset) begin
      label_ready = next_label_ready();
    end else begin
      label_ready = 1'b1;
    end
  end

  // Label transfers
  always @(posedge clk_core) begin
    if (checking && rst_core_n && !core_in_reset) begin
      if (!label_ready) last_ready_low = cycle + 1;
      label_waiting = label_valid_sampled && !label_ready;
      label_waiting_beat = label_sampled;
      if (label_valid_sampled && label_ready) begin
        check_beat(label_sampled);
        labels_received = labels_received + 1;
        last_progress = cycle;
        if (label_sampled[66] && (label_sampled[65:64] == 2'd0 || label_sampled[65:64] == 2'd3))
          row_done();
      end
    end else begin
      label_waiting = 1'b0;
    end
  end

  // Row latency
  task automatic row_done();
    int latency;
    if (row_head == row_tail) begin
      fail("row output with no row waiting for it");
      return;
    end
    latency = int'(cycle + 1 - row_accept_cycle[row_head]);
    if (last_ready_low < row_accept_cycle[row_head] - READY_SETTLE) begin
      latency_rows = latency_rows + 1;
      if (latency > row_latency_max) row_latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("row output %0d cycles after its last peak beat", latency));
    end
    row_head = (row_head + 1) % ROW_QUEUE;
  endtask

  task automatic row_accepted(input bit gives_output);
    rows_sent = rows_sent + 1;
    if (measuring) begin
      measure_rows = measure_rows + 1;
      measure_last = cycle;
    end
    if (!gives_output) return;
    if ((row_tail + 1) % ROW_QUEUE == row_head) begin
      fail("more rows in flight than the bench can track");
      return;
    end
    row_accept_cycle[row_tail] = cycle;
    row_tail = (row_tail + 1) % ROW_QUEUE;
  endtask

  // Send one peak-stream beat, called at a falling edge
  task automatic send_beat(input logic [79:0] line);
    bit accepted;
    bit ready_now;
    if (gap_mode != 0) begin
      if ($urandom_range(3, 0) == 0) repeat ($urandom_range(3, 1)) @(negedge clk_core);
    end
    if (line[73:72] == 2'd0 && !row_open && pace_cycles > 0) begin
      while (cycle < last_row_start + longint'(pace_cycles)) @(negedge clk_core);
    end
    if (line[73:72] == 2'd0 && !row_open) last_row_start = cycle;
    if (core_reset_hit) return;
    peak_valid = 1'b1;
    peak_tag = line[73:72];
    peak_last = line[64];
    peak_data = line[63:0];
    accepted = 1'b0;
    while (!accepted) begin
      ready_now = peak_ready;
      @(posedge clk_core);
      if (core_reset_hit) break;
      accepted = ready_now && rst_core_n;
      if (accepted) beat_accept_time = $realtime;
      @(negedge clk_core);
    end
    peak_valid = 1'b0;
    if (!accepted || core_reset_hit) return;
    last_progress = cycle;
    if (line[73:72] == 2'd0) begin
      row_open = !line[64];
      if (line[64]) row_accepted(line[75]);
    end else if (line[73:72] == 2'd1) begin
      row_open = 1'b0;
    end
  endtask

  // Resets
  task automatic assert_core_reset(input int cycles);
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_hit = 1'b1;
    skip_to_reset_point();
    row_head = 0;
    row_tail = 0;
    row_open = 1'b0;
    label_waiting = 1'b0;
    $display("bench: cycle %0d: rst_core_n asserted for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    core_in_reset = 1'b0;
  endtask

  task automatic assert_pose_reset(input int cycles);
    real start;
    int  edges;
    rst_pose_n = 1'b0;
    pose_valid = 1'b0;
    start = $realtime;
    edges = 0;

    // Count rising edges from the assertion itself. The assertion can fall anywhere in a clk_pose
    // cycle, so a count of falling edges can cover one rising edge too few.
    fork
      begin
        @(negedge clk_pose);
        pose_in_reset = 1'b1;
        $display("bench: cycle %0d: rst_pose_n asserted for %0d cycles", cycle, cycles);
      end
      while (edges < cycles) begin
        @(posedge clk_pose);
        if ($realtime > start) edges = edges + 1;
      end
    join

    // Release 1 ns after the next falling edge
    @(negedge clk_pose);
    #1.0;
    rst_pose_n = 1'b1;
    pose_in_reset = 1'b0;
  endtask

  // Reset-to-ready time
  // Every release is placed between clock edges, so each count starts at the first edge after it.
  int core_release_edges = -1;
  int pose_release_edges = -1;

  always @(negedge rst_core_n) core_release_edges = -1;
  always @(posedge rst_core_n) if (checking) core_release_edges = 0;
  always @(posedge clk_core) if (core_release_edges >= 0) core_release_edges = core_release_edges + 1;

  always @(negedge clk_core) begin
    if (core_release_edges > 0 && core_release_edges < CORE_READY_EDGE && peak_ready)
      fail($sformatf("peak_ready rose at clk_core edge %0d after the release of rst_core_n, expected edge %0d",
                     core_release_edges, CORE_READY_EDGE));
    else if (core_release_edges == CORE_READY_EDGE) begin
      if (!peak_ready)
        fail($sformatf("peak_ready still low at clk_core edge %0d after the release of rst_core_n", CORE_READY_EDGE));
      else
        $display("bench: cycle %0d: peak_ready rose at clk_core edge %0d after the release", cycle, CORE_READY_EDGE);
      core_release_edges = -1;
    end
  end

  always @(negedge rst_pose_n) pose_release_edges = -1;
  always @(posedge rst_pose_n) if (checking) pose_release_edges = 0;
  always @(posedge clk_pose) if (pose_release_edges >= 0) pose_release_edges = pose_release_edges + 1;

  always @(negedge clk_pose) begin
    if (pose_release_edges > 0 && pose_release_edges < POSE_READY_EDGE && pose_ready)
      fail($sformatf("pose_ready rose at clk_pose edge %0d after the release of rst_pose_n, expected edge %0d",
                     pose_release_edges, POSE_READY_EDGE));
    else if (pose_release_edges == POSE_READY_EDGE) begin
      if (!pose_ready)
        fail($sformatf("pose_ready still low at clk_pose edge %0d after the release of rst_pose_n", POSE_READY_EDGE));
      else
        $display("bench: cycle %0d: pose_ready rose at clk_pose edge %0d after the release", cycle, POSE_READY_EDGE);
      pose_release_edges = -1;
    end
  end

  // Pose port checks
  always @(negedge clk_pose) begin
    if (checking && pose_in_reset && pose_ready)
      fail("pose_ready high during rst_pose_n");
    if (checking && !pose_in_reset && rst_pose_n && $isunknown(pose_ready))
      fail("unknown pose_ready after reset");
  end

  // Pose driver
  task automatic send_pose_word(input logic [15:0] word);
    bit accepted;
    bit ready_now;
    pose_valid = 1'b1;
    pose_data = word;
    accepted = 1'b0;
    while (!accepted) begin
      ready_now = pose_ready;
      @(posedge clk_pose);
      accepted = ready_now && rst_pose_n;
      if (accepted) pose_last_time = $realtime;
      @(negedge clk_pose);
    end
    pose_valid = 1'b0;
    pose_accepted = pose_accepted + 1;
    last_progress = cycle;
    if (pose_gap > 0) repeat (pose_gap) @(negedge clk_pose);
    else if (gap_mode != 0 && $urandom_range(3, 0) == 0) repeat ($urandom_range(4, 1)) @(negedge clk_pose);
  endtask

  initial begin
    #1.0;
    forever begin
      wait (pose_go);
      pose_go = 1'b0;
      @(negedge clk_pose);
      for (int word = 0; word < 12; word++) begin
        if (pose_mode == POSE_DISTURBED && word == pose_trigger_word) break;
        if (pose_mode == POSE_HOLD_LAST && word == 11) begin
          wait (pose_release_last);
          @(negedge clk_pose);
        end
        send_pose_word(pose_words[word]);
      end

      // Disturb the transfer
      if (pose_mode == POSE_DISTURBED) begin
        repeat (pose_trigger_extra) @(negedge clk_pose);
        fork
          if (pose_trigger_pose_reset) assert_pose_reset(4);
          if (pose_trigger_core_reset) assert_core_reset(4);
        join
        @(negedge clk_pose);
        if (pose_send_rest) begin
          for (int word = pose_trigger_word; word < 12; word++) send_pose_word(pose_words[word]);
        end
      end

      // Keep poses apart
      repeat (20) @(negedge clk_pose);
      pose_busy = 1'b0;
    end
  end

  task automatic start_pose(input int mode, input int index);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 4; k++) pose_words[4 * i + k] = stimulus[index + i][16 * k +: 16];
      if (stimulus[index + i][79:76] != 4'd1 || stimulus[index + i][65:64] != 2'(i))
        fail("pose lines out of order in the stimulus");
    end
    pose_mode = mode;
    pose_accepted = 0;
    pose_release_last = 1'b0;
    pose_busy = 1'b1;
    pose_go = 1'b1;
  endtask

  // Overlapped reset timer
  int overlap_delay;
  int overlap_core_cycles;
  int overlap_pose_cycles;
  bit overlap_go;
  bit overlap_done;

  initial begin
    #1.0;
    forever begin
      wait (overlap_go);
      overlap_go = 1'b0;
      repeat (overlap_delay) @(posedge clk_core);
      fork
        if (overlap_pose_cycles > 0) assert_pose_reset(overlap_pose_cycles);
        if (overlap_core_cycles > 0) assert_core_reset(overlap_core_cycles);
      join
      overlap_done = 1'b1;
    end
  end

  // Watchdog
  longint max_cycles;
  always @(posedge clk_core) begin
    if (checking && cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
    if (cycle > max_cycles) fail("watchdog: run too long");
  end

  // Progress
  always @(posedge clk_core) begin
    if (checking && cycle % 50000 == 0)
      $display("bench: cycle %0d: %0d rows sent, %0d label beats, stimulus line %0d, expected line %0d",
               cycle, rows_sent, labels_received, stimulus_index, expected_index);
  end

  // Main sequence
  initial begin
    logic [79:0] line;
    int          kind;
    bit          done;
    bit          overlapping;

    // Start from known bench state
    failed = 1'b0;
    checking = 1'b0;
    last_progress = 0;
    stimulus_index = 0;
    expected_index = 0;
    ready_mode = 0;
    gap_mode = 0;
    pose_gap = 0;
    pace_cycles = 0;
    last_row_start = 0;
    row_open = 1'b0;
    label_valid_sampled = 1'b0;
    label_sampled = '0;
    label_waiting = 1'b0;
    label_waiting_beat = '0;
    last_ready_low = 0;
    ready_burst = 0;
    labels_received = 0;
    rows_sent = 0;
    row_head = 0;
    row_tail = 0;
    row_latency_max = 0;
    latency_rows = 0;
    measuring = 1'b0;
    measure_start = 0;
    measure_last = 0;
    measure_rows = 0;
    measured_cycles = 0;
    measured_rows = 0;
    pose_go = 1'b0;
    pose_busy = 1'b0;
    pose_mode = POSE_NORMAL;
    pose_trigger_word = 0;
    pose_trigger_extra = 0;
    pose_trigger_pose_reset = 1'b0;
    pose_trigger_core_reset = 1'b0;
    pose_send_rest = 1'b0;
    pose_release_last = 1'b0;
    pose_accepted = 0;
    pose_last_time = 0.0;
    beat_accept_time = 0.0;
    overlap_go = 1'b0;
    overlap_done = 1'b0;
    overlap_delay = 0;
    overlap_core_cycles = 0;
    overlap_pose_cycles = 0;
    core_reset_hit = 1'b0;
    done = 1'b0;
    overlapping = 1'b0;

    // Hold the inputs at defined values
    rst_core_n = 1'b1;
    rst_pose_n = 1'b1;
    core_in_reset = 1'b1;
    pose_in_reset = 1'b1;
    peak_valid = 1'b0;
    peak_tag = 2'd0;
    peak_last = 1'b0;
    peak_data = 64'd0;
    label_ready = 1'b1;
    pose_valid = 1'b0;
    pose_data = 16'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    // Read the plusargs and the case
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.35;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 4000000;
    void'($urandom(seed));
    pose_phase_ns = real'($urandom_range(19000, 0)) / 1000.0;
    $display("bench: test=%s period %.3f ns, clk_pose phase %.3f ns, seed %0d", test_name, period_ns,
             pose_phase_ns, seed);
    foreach (stimulus[i]) stimulus[i] = {4'd3, 76'd0};
    foreach (expected[i]) expected[i] = '1;
    for (int i = 0; i < 2; i++) begin
      string path;
      int    handle;
      path = {case_folder, "/", test_name, i == 0 ? ".stim.hex" : ".exp.hex"};
      handle = $fopen(path, "r");
      if (handle == 0) fail({"cannot read ", path});
      else $fclose(handle);
    end
    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stimulus);
    $readmemh({case_folder, "/", test_name, ".exp.hex"}, expected);

    // Pulse both resets twice from the random start state. A flop on a gated clock sees its
    // asynchronous reset only on an edge of the synchronized reset, which a random start can
    // leave low, so the first pulse lets the synchronizers rise before the second one.
    #0.5;
    rst_core_n = 1'b0;
    rst_pose_n = 1'b0;
    repeat (6) @(posedge clk_pose);
    rst_core_n = 1'b1;
    rst_pose_n = 1'b1;
    repeat (4) @(posedge clk_pose);
    #0.5;
    rst_core_n = 1'b0;
    rst_pose_n = 1'b0;
    repeat (2) @(posedge clk_pose);
    checking = 1'b1;
    repeat (4) @(posedge clk_pose);

    // Release each reset just after an edge of its own clock
    #0.5;
    rst_pose_n = 1'b1;
    pose_in_reset = 1'b0;
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    core_in_reset = 1'b0;
    $display("bench: cycle %0d: resets released", cycle);

    // Play the stimulus
    @(negedge clk_core);
    while (!done && !failed) begin
      line = stimulus[stimulus_index];
      kind = int'(line[79:76]);
      last_progress = cycle;
      case (kind)
        0: begin
          send_beat(line);
          stimulus_index = stimulus_index + 1;
        end
        1: begin
          wait (!pose_busy);
          start_pose(POSE_NORMAL, stimulus_index);
          wait (!pose_busy);
          #300.0;
          stimulus_index = stimulus_index + 3;
          @(negedge clk_core);
        end
        2: begin
          repeat (int'(line[31:0])) @(negedge clk_core);
          stimulus_index = stimulus_index + 1;
        end
        3: done = 1'b1;
        4: begin
          ready_mode = int'(line[3:0]);
          gap_mode = int'(line[7:4]);
          pose_gap = int'(line[11:8]);
          stimulus_index = stimulus_index + 1;
        end
        5: begin
          overlap_core_cycles = int'(line[15:0]);
          overlap_pose_cycles = int'(line[31:16]);
          overlap_delay = int'(line[47:32]);
          overlap_done = 1'b0;
          core_reset_hit = 1'b0;
          overlap_go = 1'b1;
          stimulus_index = stimulus_index + 1;
          if (line[48]) begin
            // Offer beats until the reset hits, then resume after the overlap
            while (!core_reset_hit && stimulus[stimulus_index][79:76] == 4'd0) begin
              send_beat(stimulus[stimulus_index]);
              if (!core_reset_hit) stimulus_index = stimulus_index + 1;
            end
            while (stimulus[stimulus_index][79:76] != 4'd10) stimulus_index = stimulus_index + 1;
            stimulus_index = stimulus_index + 1;
          end
          wait (overlap_done);
          core_reset_hit = 1'b0;
          @(negedge clk_core);
        end
        6: begin
          wait (!pose_busy);
          pose_trigger_word = int'(line[7:0]);
          pose_trigger_extra = int'(line[15:8]);
          pose_trigger_pose_reset = line[16];
          pose_trigger_core_reset = line[17];
          pose_send_rest = line[20];
          start_pose(POSE_DISTURBED, stimulus_index + 1);
          wait (!pose_busy);
          #300.0;
          core_reset_hit = 1'b0;
          stimulus_index = stimulus_index + 4;
          @(negedge clk_core);
        end
        7: begin
          wait (!pose_busy);
          if (stimulus[stimulus_index + 4][79:76] != 4'd0 || stimulus[stimulus_index + 4][73:72] != 2'd1)
            fail("timed pose not followed by a frame marker");
          if (!line[32]) begin
            // Twelfth word first, the marker a set time later
            start_pose(POSE_NORMAL, stimulus_index + 1);
            wait (pose_accepted == 12);
            if (real'(line[31:0]) > $realtime - pose_last_time)
              #(real'(line[31:0]) - ($realtime - pose_last_time));
            @(negedge clk_core);
            send_beat(stimulus[stimulus_index + 4]);
            $display("bench: cycle %0d: marker accepted %.1f ns after the twelfth pose word", cycle,
                     beat_accept_time - pose_last_time);
          end else begin
            // Marker first, the twelfth word a set time later
            start_pose(POSE_HOLD_LAST, stimulus_index + 1);
            wait (pose_accepted == 11);
            @(negedge clk_core);
            send_beat(stimulus[stimulus_index + 4]);
            #(real'(line[31:0]));
            pose_release_last = 1'b1;
            wait (pose_accepted == 12);
            $display("bench: cycle %0d: twelfth pose word accepted %.1f ns after the marker", cycle,
                     pose_last_time - beat_accept_time);
          end
          wait (!pose_busy);
          #300.0;
          stimulus_index = stimulus_index + 5;
          @(negedge clk_core);
        end
        8: begin
          pace_cycles = int'(line[31:0]);
          stimulus_index = stimulus_index + 1;
        end
        9: begin
          case (int'(line[3:0]))
            0: $display("FIGURE power_start_ns %0d", longint'($realtime));
            1: $display("FIGURE power_end_ns %0d", longint'($realtime));
            2: begin
              measuring = 1'b1;
              measure_start = cycle;
              measure_rows = 0;
            end
            default: begin
              measuring = 1'b0;
              measured_cycles = measured_cycles + (measure_last - measure_start);
              measured_rows = measured_rows + measure_rows;
            end
          endcase
          stimulus_index = stimulus_index + 1;
        end
        10: stimulus_index = stimulus_index + 1;
        11: begin
          wait (!pose_busy);
          start_pose(POSE_NORMAL, stimulus_index + 1);
          $display("bench: cycle %0d: background pose started", cycle);
          stimulus_index = stimulus_index + 4;
        end
        default: fail($sformatf("unknown stimulus kind %0d", kind));
      endcase
    end
    wait (!pose_busy);
    $display("bench: cycle %0d: stimulus done, %0d rows sent", cycle, rows_sent);

    // Wait for the last expected beat
    follow_skips();
    while (!(is_control(expected[expected_index]) && control_kind(expected[expected_index]) == 7)) begin
      @(negedge clk_core);
      follow_skips();
    end
    repeat (300) @(negedge clk_core);
    if (row_head != row_tail) fail("rows without output at the end");

    // Report
    $display("bench: %0d label beats checked, %0d rows timed", labels_received, latency_rows);
    if (measured_rows > 0)
      $display("FIGURE row_cycles %0d", (measured_cycles + measured_rows / 2) / measured_rows);
    if (latency_rows > 0)
      $display("FIGURE row_latency %0d", row_latency_max);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
