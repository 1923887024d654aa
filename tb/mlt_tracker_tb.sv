// Tracker top-level testbench

module mlt_tracker_tb;

  localparam int DEPTH = 32768;
  localparam int LATENCY_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ROW_QUEUE = 64;
  localparam int READY_SETTLE = 64;
  localparam int CORE_READY_EDGE = 259;
  localparam int POSE_READY_EDGE = 5;
  localparam logic [31:0] IDENTITY = 32'h4D4C_5402;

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

  // Trace only the block's ports and what lies below them
  // The bench's own queues stop release 5.046 of the simulator with an internal error (V3Localize) in a traced build.
  /* verilator tracing_off */

  // Stimulus lines (80 bits, kind in [79:76]):
  //   0  peak-stream beat: [75] row gets a label_last beat, [73:72] tag, [64] last, [63:0] data
  //   1  pose words: three lines, [65:64] = line 0..2, [63:0] four words, word 4i+k in bits 16k+15:16k;
  //      line 0 [71:68] states the pose's timing against the markers (0 unchecked, 1 applied at the
  //      next marker, 2 applied at the marker after it, 3 at either of them)
  //   2  idle: [31:0] clk_core cycles with peak_valid low
  //   3  end of stimulus
  //   4  settings: [3:0] label_ready pattern (0 high, 1 random, 2 long low bursts, 3 toggling,
  //      4 mostly high), [7:4] peak_valid gaps (0 none, 1 random), [11:8] clk_pose cycles
  //      between pose words (0 = none, or random with random peak_valid gaps)
  //   5  reset: [15:0] rst_core_n cycles, [31:16] rst_pose_n cycles, [47:32] cycles before
  //      assertion, [48] overlap with the beats up to the next kind 10 line
  //   6  disturbed pose and three kind 1 lines: after word [7:0] and [15:8] clk_pose cycles more,
  //      [16] pulses rst_pose_n, [17] rst_core_n; [20] sends the remaining words afterwards
  //   7  timed pose, three kind 1 lines, [47:40] lines of kinds 0, 2 and 13 played from the start of
  //      the transfer, then the marker: [32] = 0 offers the marker at the first clk_core edge
  //      [31:0] ns or more after the twelfth word, [32] = 1 offers the twelfth word [31:0] ns after
  //      the marker is accepted; [55:48] as [15:8] of 12
  //   8  pacing: [31:0] cycles from one row's first beat to the next (0 = back to back); a marker
  //      takes a row's place and its row 0 follows at once
  //   9  figure point: [3:0] 0 power start, 1 power end, 2 row_cycles start, 3 row_cycles stop
  //   10 resume point after an overlapped reset
  //   11 background pose and three kind 1 lines: the peak stream goes on while the words are sent
  //   12 pose request and three kind 1 lines: [7:0] words sent (12 = all), [15:8] exactly that many
  //      idle clk_pose cycles after the previous word (0 = at least POSE_APART), [16] the peak
  //      stream goes on, [17] pulses rst_pose_n after the words for [21:18] clk_pose cycles
  //      (0 = 4), [22] sends the remaining words afterwards
  //   13 label_ready low for [31:0] clk_core cycles from here, while the stimulus goes on
  //   14 poses behind a marker: the marker, three kind 1 lines for each of [19:16] poses, the next
  //      marker; the first pose starts [15:0] clk_pose cycles after the first marker is accepted,
  //      a second one exactly [31:24] idle clk_pose cycles after the first, and the next marker is
  //      offered behind the last twelfth word, at the first clk_core edge 200 ns or more after it
  // A pose of kind 1 starts once peak_ready has risen behind a core reset and behind the last marker,
  // and the peak stream waits until 200 ns after its twelfth word. A marker waits until 200 ns after
  // the twelfth word of a background pose. Kinds 6 and 12 without [16] hold the stream for 200 ns too.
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

  // Registers that the label checks need, as written and as applied to each frame
  typedef struct packed {
    logic             reacquire;
    logic [7:0][28:0] acquire;
  } frame_setup_t;

  frame_setup_t shadow_setup;
  frame_setup_t active_setup;
  frame_setup_t accepted_setups [$];
  longint      reacquire_labels;
  longint      acquired_labels;
  longint      identity_reads;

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
  localparam int POSE_APART = 20;
  localparam real POSE_LEAD_NS = 200.0;

  // Compare edge times with half a picosecond to spare, because a lead of exactly 200 ns can come out a
  // rounding error short in real arithmetic.
  localparam real TIME_EPSILON_NS = 0.0005;
  localparam int CLAIM_NONE = 0;
  localparam int CLAIM_NOW = 1;
  localparam int CLAIM_NEXT = 2;
  localparam int CLAIM_EITHER = 3;

  typedef struct {
    logic [11:0][15:0] words;
    int               id;
    int               count;
    int               gap;
    bit               hold_last;
    bit               disturbed;
    int               extra;
    bit               pose_reset;
    bit               core_reset;
    int               reset_cycles;
    bit               send_rest;
    bit               background;
    int               claim;
    int               base;
    bit               behind;
    int               delay;
  } pose_request_t;

  typedef struct {
    int  id;
    int  claim;
    int  base;
    real word_time;
  } pose_claim_t;

  pose_request_t pose_queue [$];
  pose_claim_t pose_claims [$];
  int          pose_requests_made;
  int          pose_requests_done;
  int          pose_active_id;
  int          pose_idle_edges;
  int          background_open;
  real         background_word_time;
  bit          pose_release_last;
  int          pose_accepted;
  real         pose_last_time;
  real         beat_accept_time;

  // Frame markers and their budget
  localparam int MARKER_BUDGET = 320;
  localparam int MARKER_QUIET = 600;
  localparam int SENSOR_ROW_CYCLES = 332;

  int          markers_accepted;
  int          markers_processed;
  int          reset_marker_base;
  bit          reset_ready_pending;
  real         reset_rise_time;
  real         marker_accept_time [int];
  real         marker_rise_time [int];
  longint      last_row_cycle;
  longint      marker_clear_cycle;
  bit          marker_watching;
  bit          marker_armed;
  int          marker_low_cycles;
  int          marker_grace;
  int          beat_wait_cycles;
  int          budget_markers;
  int          budget_worst;
  int          label_hold;

  // Fail and stop
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      report_crossings();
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
    if (checking && !core_in_reset && label_hold > 0) begin
      label_hold = label_hold - 1;
      label_ready = 1'b0;
      if (label_hold == 0) $display("bench: cycle %0d: label_ready released", cycle);
    end else if (checking && !core_in_reset) begin
      label_ready = next_label_ready();
    end else begin
      label_ready = 1'b1;
    end
  end

  // Follow REACQUIRE and ACQUIRE through the shadow and active sets
  task automatic note_accepted(input logic [1:0] tag, input logic [63:0] data);
    logic [7:0] address;
    address = data[47:40];
    if (tag == 2'd1) begin
      accepted_setups.push_back(shadow_setup);
    end else if (tag == 2'd2 && data[63]) begin
      if (address == 8'h04) shadow_setup.reacquire = data[8];
      if (address >= 8'h10 && address <= 8'h2F && address[1:0] == 2'd3)
        shadow_setup.acquire[3'((address - 8'h10) >> 2)] = data[28:0];
    end
  endtask

  // Check labels and responses against the registers
  task automatic check_rules(input logic [66:0] beat);
    logic [63:0] data;
    logic [2:0]  line;
    int          distance;
    int          half;
    data = beat[63:0];
    case (beat[65:64])
      2'd0: begin
        line = data[21:19];
        distance = int'(data[63:48]) - int'(active_setup.acquire[line][15:0]);
        if (distance < 0) distance = -distance;
        half = int'(active_setup.acquire[line][28:16]);
        if (active_setup.reacquire) begin
          reacquire_labels = reacquire_labels + 1;
          if (data[18]) fail($sformatf("label %016h marked tracked in a REACQUIRE frame", data));
        end
        if (!data[18]) begin
          acquired_labels = acquired_labels + 1;
          if (distance != int'(data[12:0]) || distance > half)
            fail($sformatf("label %016h not in line %0d's acquisition window (centre %0d, half-width %0d)",
                           data, line, active_setup.acquire[line][15:0], half));
        end
      end
      2'd1: begin
        if (accepted_setups.size() == 0) fail("frame marker beat with no accepted marker");
        else active_setup = accepted_setups.pop_front();
      end
      2'd2: begin
        if (!data[63] && !data[62] && data[47:40] == 8'h00) begin
          identity_reads = identity_reads + 1;
          if (data[31:0] != IDENTITY) fail($sformatf("ID reads %08h, expected %08h", data[31:0], IDENTITY));
        end
        if (!data[62] && data[47:40] == 8'h04 && data[31:9] != 23'd0)
          fail($sformatf("LINE_ENABLE returns %08h, with bits 31:9 set", data[31:0]));
      end
      default: ;
    endcase
  endtask

  // Label transfers
  always @(posedge clk_core) begin
    if (checking && rst_core_n && !core_in_reset) begin
      if (!label_ready) last_ready_low = cycle + 1;
      label_waiting = label_valid_sampled && !label_ready;
      label_waiting_beat = label_sampled;
      if (label_valid_sampled && label_ready) begin
        check_beat(label_sampled);
        check_rules(label_sampled);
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
    bit     accepted;
    bit     ready_now;
    longint offered;
    int     edges;
    if (gap_mode != 0) begin
      if ($urandom_range(3, 0) == 0) repeat ($urandom_range(3, 1)) @(negedge clk_core);
    end
    if (line[73:72] inside {2'd0, 2'd1} && !row_open && pace_cycles > 0) begin
      while (cycle < last_row_start + longint'(pace_cycles)) @(negedge clk_core);
    end
    if (line[73:72] == 2'd0 && !row_open) last_row_start = cycle;

    // Pace a marker like a row and let its row 0 follow at once
    if (line[73:72] == 2'd1 && pace_cycles > 0) last_row_start = cycle - longint'(pace_cycles);
    if (core_reset_hit) return;
    offered = cycle;
    peak_valid = 1'b1;
    peak_tag = line[73:72];
    peak_last = line[64];
    peak_data = line[63:0];
    accepted = 1'b0;
    edges = 0;
    while (!accepted) begin
      ready_now = peak_ready;
      @(posedge clk_core);
      edges = edges + 1;
      if (core_reset_hit) break;
      accepted = ready_now && rst_core_n;
      if (accepted) begin
        beat_accept_time = $realtime;
        beat_wait_cycles = edges - 1;
      end
      if (accepted && line[73:72] == 2'd1) marker_accepted(offered + edges);
      @(negedge clk_core);
    end
    peak_valid = 1'b0;
    if (!accepted || core_reset_hit) return;
    last_progress = cycle;
    note_accepted(line[73:72], line[63:0]);
    if (line[73:72] == 2'd0) begin
      row_open = !line[64];
      if (line[64]) last_row_cycle = cycle;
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
    shadow_setup = '0;
    active_setup = '0;
    accepted_setups.delete();
    marker_watching = 1'b0;
    markers_processed = markers_accepted;
    reset_marker_base = markers_accepted;
    pose_claims.delete();
    $display("bench: cycle %0d: rst_core_n asserted for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    core_in_reset = 1'b0;
    last_row_cycle = cycle + CORE_READY_EDGE;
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

  // Reset lengths
  // Each pulse is counted in rising edges of its own clock from assertion to release. An edge in
  // the same time step as the assertion is not counted, because the simulator may order it either way.
  localparam int CORE_RESET_EDGES = 4;
  localparam int POSE_RESET_EDGES = 4;

  bit  core_reset_held = 1'b0;
  real core_reset_start = 0.0;
  int  core_reset_edges = 0;
  bit  pose_reset_held = 1'b0;
  real pose_reset_start = 0.0;
  int  pose_reset_edges = 0;

  int  reset_pulses [0:1] = '{0, 0};
  int  reset_fewest_edges [0:1] = '{0, 0};
  int  reset_most_edges [0:1] = '{0, 0};
  real reset_shortest_ns [0:1] = '{0.0, 0.0};
  real reset_longest_ns [0:1] = '{0.0, 0.0};

  task automatic measure_reset(input int index, input string name, input string clock, input int edges,
                               input int minimum, input real start);
    real length_ns;
    length_ns = $realtime - start;
    $display("bench: cycle %0d: %s held over %0d %s edges, %.3f ns", cycle, name, edges, clock, length_ns);
    if (reset_pulses[index] == 0 || edges < reset_fewest_edges[index]) reset_fewest_edges[index] = edges;
    if (reset_pulses[index] == 0 || edges > reset_most_edges[index]) reset_most_edges[index] = edges;
    if (reset_pulses[index] == 0 || length_ns < reset_shortest_ns[index]) reset_shortest_ns[index] = length_ns;
    if (reset_pulses[index] == 0 || length_ns > reset_longest_ns[index]) reset_longest_ns[index] = length_ns;
    reset_pulses[index] = reset_pulses[index] + 1;
    if (edges < minimum)
      fail($sformatf("%s held over %0d rising edges of %s (%.3f ns), fewer than the minimum of %0d",
                     name, edges, clock, length_ns, minimum));
  endtask

  always @(negedge rst_core_n) begin
    core_reset_held = 1'b1;
    core_reset_start = $realtime;
    core_reset_edges = 0;
  end
  always @(posedge clk_core) begin
    if (core_reset_held && !rst_core_n && $realtime > core_reset_start)
      core_reset_edges = core_reset_edges + 1;
  end
  always @(posedge rst_core_n) begin
    if (core_reset_held) begin
      core_reset_held = 1'b0;
      measure_reset(0, "rst_core_n", "clk_core", core_reset_edges, CORE_RESET_EDGES, core_reset_start);
    end
  end

  always @(negedge rst_pose_n) begin
    pose_reset_held = 1'b1;
    pose_reset_start = $realtime;
    pose_reset_edges = 0;
  end
  always @(posedge clk_pose) begin
    if (pose_reset_held && !rst_pose_n && $realtime > pose_reset_start)
      pose_reset_edges = pose_reset_edges + 1;
  end
  always @(posedge rst_pose_n) begin
    if (pose_reset_held) begin
      pose_reset_held = 1'b0;
      measure_reset(1, "rst_pose_n", "clk_pose", pose_reset_edges, POSE_RESET_EDGES, pose_reset_start);
    end
  end

  // Reset-to-ready time
  // Every release is placed between clock edges, so each count starts at the first edge after it.
  int core_release_edges = -1;
  int pose_release_edges = -1;

  always @(negedge rst_core_n) core_release_edges = -1;
  always @(posedge rst_core_n) begin
    if (checking) begin
      core_release_edges = 0;
      reset_ready_pending = 1'b1;
    end
  end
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
      reset_rise_time = $realtime - period_ns / 2.0;
      marker_clear_cycle = cycle;
      reset_ready_pending = 1'b0;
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

  // Pose crossing timing
  // Each crossing's edges are worked out from the clock edges logged since its twelfth word. An edge
  // of one clock within CROSSING_MARGIN_NS of the other's can be taken there or one edge later, so
  // both outcomes are followed and either rise is accepted.
  localparam real CROSSING_MARGIN_NS = 0.1;
  localparam int  CROSSING_EDGE_LIMIT = 64;
  localparam int  POSE_WORDS = 12;
  localparam int  POSE_IDLE_CLEAR = 16;

  int          port_words = 0;
  int          port_idle_edges = 0;
  bit          port_ready_sampled = 1'b0;
  int          twelfth_words = 0;
  int          crossings_checked = 0;
  int          crossings_skipped = 0;
  bit          crossings_reported = 1'b0;
  bit          crossing_open = 1'b0;
  bit          crossing_disturbed = 1'b0;
  string       crossing_cause = "";
  int          crossing_last_edge = -1;
  real         crossing_pose_edges [$];
  real         crossing_core_edges [$];
  bit          crossing_marker_waits = 1'b0;

  // Mark a crossing whose window meets a reset or a marker
  task automatic crossing_disturb(input string cause);
    if (!crossing_open || crossing_disturbed) return;
    if (crossing_last_edge >= 0 && crossing_last_edge < crossing_pose_edges.size()
        && $realtime > crossing_pose_edges[crossing_last_edge]) return;
    crossing_disturbed = 1'b1;
    crossing_cause = cause;
  endtask

  always @(negedge rst_core_n) crossing_disturb("rst_core_n");
  always @(negedge rst_pose_n) crossing_disturb("rst_pose_n");

  // A marker waits from its acceptance until peak_ready next rises
  task automatic crossing_marker();
    crossing_marker_waits = 1'b1;
    crossing_disturb("a frame marker");
  endtask

  always @(negedge clk_core) if (crossing_marker_waits && peak_ready === 1'b1) crossing_marker_waits = 1'b0;

  // Open a crossing at the twelfth word's edge
  task automatic crossing_start();
    twelfth_words = twelfth_words + 1;
    crossing_open = 1'b1;
    crossing_disturbed = 1'b0;
    crossing_last_edge = -1;
    crossing_pose_edges.delete();
    crossing_core_edges.delete();
    crossing_pose_edges.push_back($realtime);
    if (!rst_core_n) crossing_disturb("rst_core_n");
    if (crossing_marker_waits) crossing_disturb("a waiting frame marker");
  endtask

  // Follow the port's word count
  always @(negedge clk_pose) port_ready_sampled = pose_ready === 1'b1;

  always @(posedge clk_pose) begin
    if (crossing_open) crossing_pose_edges.push_back($realtime);
    if (!rst_pose_n) begin
      port_words = 0;
      port_idle_edges = 0;
    end else if (pose_valid && port_ready_sampled) begin
      port_words = port_words + 1;
      port_idle_edges = 0;
      if (port_words == POSE_WORDS) begin
        port_words = 0;
        crossing_start();
      end
    end else if (pose_valid) begin
      port_idle_edges = 0;
    end else if (port_idle_edges < POSE_IDLE_CLEAR) begin
      port_idle_edges = port_idle_edges + 1;
      if (port_idle_edges == POSE_IDLE_CLEAR) port_words = 0;
    end
  end

  always @(posedge clk_core) begin
    if (crossing_open && $realtime > crossing_pose_edges[0]) crossing_core_edges.push_back($realtime);
  end

  function automatic real logged_edge(input bit core, input int index);
    if (core) return index < crossing_core_edges.size() ? crossing_core_edges[index] : -1.0;
    return index < crossing_pose_edges.size() ? crossing_pose_edges[index] : -1.0;
  endfunction

  // Find the third edge of one clock after an edge of the other: two synchronizer samples and a
  // register. Choice 1 takes the first sample one edge later, which only an edge within the margin
  // allows. Returns -1 while the edges are still to come and -2 for a choice that does not exist.
  function automatic int third_edge(input bit core, input int cause_edge, input int choice);
    real cause_ns;
    real edge_ns;
    int  count;
    cause_ns = logged_edge(!core, cause_edge);
    if (cause_ns < 0.0) return -1;
    count = core ? crossing_core_edges.size() : crossing_pose_edges.size();
    for (int i = 0; i < count; i++) begin
      edge_ns = logged_edge(core, i);
      if (edge_ns > cause_ns - CROSSING_MARGIN_NS) begin
        if (choice == 0) return i + 2;
        return edge_ns < cause_ns + CROSSING_MARGIN_NS ? i + 3 : -2;
      end
    end
    return -1;
  endfunction

  // List the clk_pose edges, counted from the twelfth word's, that may drive pose_ready high
  function automatic bit crossing_rise_edges(output logic [CROSSING_EDGE_LIMIT-1:0] rise_edges,
                                             output int last_edge);
    bit resolved;
    int acknowledge_rise;
    int request_fall;
    int acknowledge_fall;
    int ready_rise;
    resolved = 1'b1;
    rise_edges = '0;
    last_edge = -1;
    if (crossing_pose_edges.size() < 2) return 1'b0;

    // Step through request rise, acknowledge rise, request fall, acknowledge fall and ready
    for (int a = 0; a < 2; a++) begin
      acknowledge_rise = third_edge(1'b1, 1, a);
      if (acknowledge_rise == -1) resolved = 1'b0;
      if (acknowledge_rise < 0) continue;
      for (int b = 0; b < 2; b++) begin
        request_fall = third_edge(1'b0, acknowledge_rise, b);
        if (request_fall == -1) resolved = 1'b0;
        if (request_fall < 0) continue;
        for (int c = 0; c < 2; c++) begin
          acknowledge_fall = third_edge(1'b1, request_fall, c);
          if (acknowledge_fall == -1) resolved = 1'b0;
          if (acknowledge_fall < 0) continue;
          for (int d = 0; d < 2; d++) begin
            ready_rise = third_edge(1'b0, acknowledge_fall, d);
            if (ready_rise == -1) resolved = 1'b0;
            if (ready_rise < 0 || ready_rise >= CROSSING_EDGE_LIMIT) continue;
            rise_edges[ready_rise] = 1'b1;
            if (ready_rise > last_edge) last_edge = ready_rise;
          end
        end
      end
    end
    return resolved;
  endfunction

  function automatic string edge_list(input logic [CROSSING_EDGE_LIMIT-1:0] edges);
    string text;
    text = "";
    for (int i = 0; i < CROSSING_EDGE_LIMIT; i++) begin
      if (!edges[i]) continue;
      text = text == "" ? $sformatf("%0d", i) : $sformatf("%s or %0d", text, i);
    end
    return text == "" ? "none" : text;
  endfunction

  // Check each rise of pose_ready against the crossing's edges
  // The working variables sit outside the block, because Verilator's tracing build fails on block locals here.
  logic [CROSSING_EDGE_LIMIT-1:0] crossing_edges_now;
  bit crossing_resolved;
  int crossing_latest;
  int crossing_last_now;

  always @(negedge clk_pose) begin
    if (crossing_open) begin
      crossing_latest = crossing_pose_edges.size() - 1;
      crossing_resolved = crossing_rise_edges(crossing_edges_now, crossing_last_now);
      crossing_last_edge = crossing_resolved ? crossing_last_now : -1;
      if (crossing_disturbed) begin
        crossing_open = 1'b0;
        crossings_skipped = crossings_skipped + 1;
        $display("bench: cycle %0d: pose crossing not checked, %s in its window", cycle, crossing_cause);
      end else if (pose_ready === 1'b1) begin
        crossing_open = 1'b0;
        if (crossing_latest < CROSSING_EDGE_LIMIT && crossing_edges_now[crossing_latest])
          crossings_checked = crossings_checked + 1;
        else if (crossing_edges_now == '0)
          fail($sformatf("pose_ready rose at clk_pose edge %0d after the twelfth word, before the crossing allows",
                         crossing_latest));
        else
          fail($sformatf("pose_ready rose at clk_pose edge %0d after the twelfth word, expected edge %s",
                         crossing_latest, edge_list(crossing_edges_now)));
      end else if ((crossing_resolved && crossing_latest >= crossing_last_now) || crossing_latest >= CROSSING_EDGE_LIMIT) begin
        crossing_open = 1'b0;
        fail($sformatf("pose_ready still low at clk_pose edge %0d after the twelfth word, expected edge %s",
                       crossing_latest, edge_list(crossing_edges_now)));
      end
    end
  end

  // Report the crossings once, from the report or a failure
  task automatic report_crossings();
    if (crossings_reported) return;
    crossings_reported = 1'b1;
    $display("bench: pose crossing: %0d poses checked, %0d skipped", crossings_checked, crossings_skipped);
  endtask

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
  endtask

  task automatic pose_word_gap();
    if (pose_gap > 0) repeat (pose_gap) @(negedge clk_pose);
    else if (gap_mode != 0 && $urandom_range(3, 0) == 0) repeat ($urandom_range(4, 1)) @(negedge clk_pose);
  endtask

  // Count clk_pose edges with pose_valid low since the last word
  always @(posedge clk_pose) begin
    if (pose_valid) pose_idle_edges <= 0;
    else if (pose_idle_edges < 1000000) pose_idle_edges <= pose_idle_edges + 1;
  end

  initial begin
    pose_request_t request;
    #1.0;
    forever begin
      wait (pose_queue.size() > 0);
      request = pose_queue[0];

      // Start a pose behind a marker once that marker is accepted
      if (request.behind) wait (markers_accepted >= request.base);
      @(negedge clk_pose);
      if (request.behind && request.delay > 0) repeat (request.delay) @(negedge clk_pose);

      // Space the transfer from the previous word
      if (request.gap > 0) begin
        while (pose_idle_edges < request.gap) @(negedge clk_pose);
        $display("bench: cycle %0d: pose %0d starts after %0d idle clk_pose cycles", cycle, request.id,
                 pose_idle_edges);
      end else begin
        while (pose_idle_edges < POSE_APART) @(negedge clk_pose);
      end
      pose_accepted = 0;
      pose_active_id = request.id;
      for (int word = 0; word < request.count; word++) begin
        if (request.hold_last && word == 11) begin
          wait (pose_release_last);
          @(negedge clk_pose);
        end
        send_pose_word(request.words[word]);
        if (word == 11) pose_complete(request);
        pose_word_gap();
      end

      // Disturb the transfer
      if (request.disturbed) begin
        repeat (request.extra) @(negedge clk_pose);
        fork
          if (request.pose_reset) assert_pose_reset(request.reset_cycles);
          if (request.core_reset) assert_core_reset(4);
        join
        @(negedge clk_pose);
        if (request.send_rest) begin
          for (int word = request.count; word < 12; word++) begin
            send_pose_word(request.words[word]);
            pose_word_gap();
          end
        end
      end
      if (request.background) background_open = background_open - 1;
      void'(pose_queue.pop_front());
      pose_requests_done = pose_requests_done + 1;
    end
  end

  // Queue a pose from the three kind 1 lines at index
  task automatic queue_pose(input int index, input pose_request_t settings, output int id);
    pose_request_t request;
    request = settings;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 4; k++) request.words[4 * i + k] = stimulus[index + i][16 * k +: 16];
      if (stimulus[index + i][79:76] != 4'd1 || stimulus[index + i][65:64] != 2'(i))
        fail("pose lines out of order in the stimulus");
    end
    request.claim = int'(stimulus[index][71:68]);
    request.base = request.behind ? markers_accepted + 1 : markers_accepted;
    request.id = pose_requests_made;
    pose_requests_made = pose_requests_made + 1;
    if (request.background) background_open = background_open + 1;
    pose_release_last = 1'b0;
    pose_queue.push_back(request);
    id = request.id;
  endtask

  function automatic pose_request_t plain_request();
    pose_request_t request;
    request = '{default: 0};
    request.count = 12;
    request.reset_cycles = 4;
    return request;
  endfunction

  // Wait for a queued pose to finish
  task automatic wait_pose_done(input int id);
    wait (pose_requests_done > id);
  endtask

  // Hold the stream until 200 ns after the last pose word
  task automatic wait_pose_lead();
    if ($realtime < pose_last_time + POSE_LEAD_NS) #(pose_last_time + POSE_LEAD_NS - $realtime);
    @(negedge clk_core);
  endtask

  // Start a pose once the core is out of reset and the last marker has been processed
  // The pose could start as soon as the marker is accepted, but a marker that waits would hold its crossing back.
  task automatic wait_marker_settled();
    wait (!reset_ready_pending);
    wait (markers_processed == markers_accepted);
  endtask

  // Offer the next beat at the falling edge before the first rising edge at or after a time
  task automatic wait_edge_after(input real time_ns);
    while ($realtime + period_ns / 2.0 < time_ns - TIME_EPSILON_NS) @(negedge clk_core);
  endtask

  // Pose timing against the markers
  // A pose stated as applied at a marker must have its twelfth word 200 ns or more before that marker,
  // and one stated for the marker after it 200 ns or more before that one.
  function automatic real previous_rise(input int previous);
    if (previous >= reset_marker_base && marker_rise_time.exists(previous)) return marker_rise_time[previous];
    return reset_rise_time;
  endfunction

  function automatic string rise_relation(input int previous, input real word_time);
    real rise;
    rise = previous_rise(previous);
    if (previous < reset_marker_base)
      return $sformatf("%.1f ns after peak_ready rose behind the core reset", word_time - rise);
    if (word_time < rise) return $sformatf("%.1f ns before marker %0d was processed", rise - word_time, previous);
    return $sformatf("%.1f ns after marker %0d was processed", word_time - rise, previous);
  endfunction

  task automatic pose_complete(input pose_request_t request);
    pose_claim_t record;
    if (request.claim == CLAIM_NONE || request.pose_reset || request.core_reset) return;
    if (request.background) background_word_time = pose_last_time;
    record.id = request.id;
    record.claim = request.claim;
    record.base = request.base;
    record.word_time = pose_last_time;
    if (request.claim == CLAIM_NEXT) begin
      if (markers_accepted <= request.base)
        fail($sformatf("pose %0d complete before the marker that it should follow", request.id));
      else
        $display("bench: cycle %0d: pose %0d: twelfth word %.1f ns after marker %0d was accepted", cycle,
                 request.id, pose_last_time - marker_accept_time[request.base], request.base);
    end
    pose_claims.push_back(record);
  endtask

  task automatic check_claims(input int number);
    real accepted_at;
    accepted_at = marker_accept_time[number];

    // Every pose stated for this marker has arrived
    foreach (pose_queue[i]) begin
      if (pose_queue[i].claim inside {CLAIM_NOW, CLAIM_EITHER} && !pose_queue[i].pose_reset
          && !pose_queue[i].core_reset && pose_queue[i].base <= number
          && !(pose_active_id == pose_queue[i].id && pose_accepted >= 12))
        fail($sformatf("pose %0d not complete when marker %0d was accepted", pose_queue[i].id, number));
    end

    for (int i = pose_claims.size() - 1; i >= 0; i--) begin
      pose_claim_t record;
      int          target;
      record = pose_claims[i];
      target = record.claim == CLAIM_NEXT ? record.base + 1 : record.base;

      // A pose left for the next marker must be settled there
      if (record.claim == CLAIM_EITHER && record.base + 1 == number) begin
        pose_claims.delete(i);
        if (accepted_at - record.word_time < POSE_LEAD_NS - TIME_EPSILON_NS)
          fail($sformatf("marker %0d too close to pose %0d for the pose to be settled", number, record.id));
        continue;
      end
      if (target != number) continue;
      $display("bench: cycle %0d: pose %0d for marker %0d: twelfth word %.1f ns before it, %s", cycle, record.id,
               number, accepted_at - record.word_time, rise_relation(number - 1, record.word_time));
      if (record.claim == CLAIM_EITHER) begin
        if (record.word_time >= accepted_at)
          fail($sformatf("pose %0d came after marker %0d, for which it is stated", record.id, number));
      end else begin
        pose_claims.delete(i);
        if (accepted_at - record.word_time < POSE_LEAD_NS - TIME_EPSILON_NS)
          fail($sformatf("pose %0d is stated as applied at marker %0d, but its timing leaves the outcome open",
                         record.id, number));
      end
    end
  endtask

  // Marker acceptance, called at the edge that takes it, with the cycle count of the falling edge after it
  task automatic marker_accepted(input longint accepted_cycle);
    int number;
    number = markers_accepted;
    marker_accept_time[number] = $realtime;
    markers_accepted = markers_accepted + 1;
    marker_watching = 1'b1;
    marker_low_cycles = 0;
    crossing_marker();

    // Count the budget once the rows before the marker have finished
    // Rows accepted before the last marker or core reset have finished by the time peak_ready rose behind it.
    // Later rows are given MARKER_QUIET cycles to finish, or their own slot at the sensor rate.
    if (last_row_cycle <= marker_clear_cycle || pace_cycles >= SENSOR_ROW_CYCLES)
      marker_grace = 0;
    else
      marker_grace = int'(last_row_cycle + MARKER_QUIET - accepted_cycle);
    if (marker_grace < 0) marker_grace = 0;
    marker_armed = last_ready_low < last_row_cycle;
    check_claims(number);
  endtask

  // Time peak_ready after each marker
  int marker_counted;

  always @(negedge clk_core) begin
    if (marker_watching && !core_in_reset) begin
      if (peak_ready) begin
        marker_watching = 1'b0;
        marker_rise_time[markers_accepted - 1] = $realtime - period_ns / 2.0;
        marker_clear_cycle = cycle;
        markers_processed = markers_accepted;
        marker_counted = marker_low_cycles - marker_grace;

        // Leave out a marker processed before its rows were known to be done
        if (marker_armed && last_ready_low < last_row_cycle && (marker_grace == 0 || marker_counted > 0)) begin
          budget_markers = budget_markers + 1;
          if (marker_counted > budget_worst) budget_worst = marker_counted;
          if (marker_grace == 0)
            $display("bench: cycle %0d: marker %0d: peak_ready low for %0d cycles after its acceptance", cycle,
                     markers_accepted - 1, marker_low_cycles);
          else
            $display("bench: cycle %0d: marker %0d: peak_ready low for %0d cycles after its acceptance, %0d %s",
                     cycle, markers_accepted - 1, marker_low_cycles, marker_counted, "after its rows were done");
        end else if (marker_low_cycles > MARKER_BUDGET) begin
          $display("bench: cycle %0d: marker %0d: peak_ready low for %0d cycles after its acceptance, behind work",
                   cycle, markers_accepted - 1, marker_low_cycles);
        end
      end else begin
        marker_low_cycles = marker_low_cycles + 1;
        if (marker_armed && last_ready_low < last_row_cycle && marker_low_cycles - marker_grace > MARKER_BUDGET)
          fail($sformatf("peak_ready low for more than %0d cycles after marker %0d was accepted and its rows were done",
                         MARKER_BUDGET, markers_accepted - 1));
      end
    end
  end

  // Play beats, idle and label_ready lines inside a timed pose
  task automatic play_lines(input int index, input int count);
    logic [79:0] line;
    for (int i = 0; i < count; i++) begin
      line = stimulus[index + i];
      case (int'(line[79:76]))
        0: send_beat(line);
        2: repeat (int'(line[31:0])) @(negedge clk_core);
        13: begin
          label_hold = int'(line[31:0]);
          $display("bench: cycle %0d: label_ready held low for %0d cycles", cycle, label_hold);
        end
        default: fail("only beats, idle and label_ready lines go inside a timed pose");
      endcase
    end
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
    pose_request_t request;
    int          pose_id;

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
    shadow_setup = '0;
    active_setup = '0;
    accepted_setups.delete();
    reacquire_labels = 0;
    acquired_labels = 0;
    identity_reads = 0;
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
    pose_queue.delete();
    pose_claims.delete();
    pose_requests_made = 0;
    pose_requests_done = 0;
    pose_active_id = -1;
    pose_idle_edges = POSE_APART;
    background_open = 0;
    background_word_time = -1.0e9;
    pose_release_last = 1'b0;
    pose_accepted = 0;
    pose_last_time = -1.0e9;
    beat_accept_time = 0.0;
    markers_accepted = 0;
    markers_processed = 0;
    reset_marker_base = 0;
    reset_ready_pending = 1'b0;
    reset_rise_time = 0.0;
    last_row_cycle = 0;
    marker_clear_cycle = 0;
    marker_watching = 1'b0;
    marker_armed = 1'b0;
    marker_low_cycles = 0;
    marker_grace = 0;
    beat_wait_cycles = 0;
    budget_markers = 0;
    budget_worst = 0;
    label_hold = 0;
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
          // Keep a marker 200 ns behind the last background pose
          if (line[73:72] == 2'd1 && background_open > 0) wait (background_open == 0);
          if (line[73:72] == 2'd1 && $realtime < background_word_time + POSE_LEAD_NS) begin
            #(background_word_time + POSE_LEAD_NS - $realtime);
            @(negedge clk_core);
          end
          send_beat(line);
          stimulus_index = stimulus_index + 1;
        end
        1: begin
          wait_marker_settled();
          queue_pose(stimulus_index, plain_request(), pose_id);
          wait_pose_done(pose_id);
          wait_pose_lead();
          stimulus_index = stimulus_index + 3;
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
          request = plain_request();
          request.count = int'(line[7:0]);
          request.disturbed = 1'b1;
          request.extra = int'(line[15:8]);
          request.pose_reset = line[16];
          request.core_reset = line[17];
          request.send_rest = line[20];
          wait_marker_settled();
          queue_pose(stimulus_index + 1, request, pose_id);
          wait_pose_done(pose_id);
          wait_pose_lead();
          core_reset_hit = 1'b0;
          stimulus_index = stimulus_index + 4;
        end
        7: begin
          int between;
          int marker_index;
          between = int'(line[47:40]);
          marker_index = stimulus_index + 4 + between;
          if (stimulus[marker_index][79:76] != 4'd0 || stimulus[marker_index][73:72] != 2'd1)
            fail("timed pose not followed by a frame marker");
          request = plain_request();
          request.gap = int'(line[55:48]);
          if (!line[32]) begin
            // Twelfth word first, the marker a set time later
            queue_pose(stimulus_index + 1, request, pose_id);
            wait (pose_active_id == pose_id);
            @(negedge clk_core);
            play_lines(stimulus_index + 4, between);
            wait (pose_accepted == 12);
            @(negedge clk_core);
            wait_edge_after(pose_last_time + real'(line[31:0]));
            send_beat(stimulus[marker_index]);
            $display("bench: cycle %0d: marker accepted %.1f ns after the twelfth pose word", cycle,
                     beat_accept_time - pose_last_time);
          end else begin
            // Marker first, the twelfth word a set time later
            request.hold_last = 1'b1;
            queue_pose(stimulus_index + 1, request, pose_id);
            wait (pose_active_id == pose_id);
            @(negedge clk_core);
            play_lines(stimulus_index + 4, between);
            wait (pose_accepted == 11);
            @(negedge clk_core);
            send_beat(stimulus[marker_index]);
            #(real'(line[31:0]));
            pose_release_last = 1'b1;
            wait (pose_accepted == 12);
            $display("bench: cycle %0d: twelfth pose word accepted %.1f ns after the marker", cycle,
                     pose_last_time - beat_accept_time);
            @(negedge clk_core);
          end
          stimulus_index = marker_index + 1;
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
          request = plain_request();
          request.background = 1'b1;
          queue_pose(stimulus_index + 1, request, pose_id);
          $display("bench: cycle %0d: background pose %0d queued", cycle, pose_id);
          stimulus_index = stimulus_index + 4;
        end
        12: begin
          request = plain_request();
          request.count = int'(line[7:0]);
          request.gap = int'(line[15:8]);
          request.background = line[16];
          request.pose_reset = line[17];
          request.disturbed = line[17];
          if (line[21:18] != 4'd0) request.reset_cycles = int'(line[21:18]);
          request.send_rest = line[22];
          queue_pose(stimulus_index + 1, request, pose_id);
          if (!request.background) begin
            wait_pose_done(pose_id);
            wait_pose_lead();
          end
          stimulus_index = stimulus_index + 4;
        end
        13: begin
          label_hold = int'(line[31:0]);
          $display("bench: cycle %0d: label_ready held low for %0d cycles", cycle, label_hold);
          stimulus_index = stimulus_index + 1;
        end
        14: begin
          int poses;
          int marker_index;
          int previous;
          poses = int'(line[19:16]);
          marker_index = stimulus_index + 2 + 3 * poses;
          if (poses < 1 || stimulus[stimulus_index + 1][79:76] != 4'd0 || stimulus[stimulus_index + 1][73:72] != 2'd1
              || stimulus[marker_index][79:76] != 4'd0 || stimulus[marker_index][73:72] != 2'd1)
            fail("poses behind a marker not framed by two markers");

          // Queue the poses to start behind the first marker
          for (int i = 0; i < poses; i++) begin
            request = plain_request();
            request.behind = 1'b1;
            if (i == 0) request.delay = int'(line[15:0]);
            else request.gap = int'(line[31:24]);
            queue_pose(stimulus_index + 2 + 3 * i, request, pose_id);
          end
          previous = markers_accepted;
          send_beat(stimulus[stimulus_index + 1]);

          // Offer the next marker behind the last twelfth word, as early as the lead allows
          wait (pose_active_id == pose_id && pose_accepted == 12);
          $display("bench: cycle %0d: pose %0d: twelfth word %.1f ns after marker %0d was accepted", cycle, pose_id,
                   pose_last_time - marker_accept_time[previous], previous);
          @(negedge clk_core);
          wait_edge_after(pose_last_time + POSE_LEAD_NS);
          send_beat(stimulus[marker_index]);
          $display("bench: cycle %0d: marker accepted %.1f ns after the twelfth pose word, offered %0d cycles before",
                   cycle, beat_accept_time - pose_last_time, beat_wait_cycles);
          stimulus_index = marker_index + 1;
        end
        default: fail($sformatf("unknown stimulus kind %0d", kind));
      endcase
    end
    wait (pose_queue.size() == 0);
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
    $display("bench: %0d labels from acquisition windows, %0d of them in REACQUIRE frames, %0d ID reads",
             acquired_labels, reacquire_labels, identity_reads);
    if ((test_name == "reacquire" || test_name == "config") && (reacquire_labels == 0 || identity_reads == 0))
      fail("no label in a REACQUIRE frame or no ID read");
    $display("bench: reset lengths: rst_core_n %0d pulses over %0d to %0d clk_core edges (%.3f to %.3f ns)",
             reset_pulses[0], reset_fewest_edges[0], reset_most_edges[0], reset_shortest_ns[0], reset_longest_ns[0]);
    $display("bench: reset lengths: rst_pose_n %0d pulses over %0d to %0d clk_pose edges (%.3f to %.3f ns)",
             reset_pulses[1], reset_fewest_edges[1], reset_most_edges[1], reset_shortest_ns[1], reset_longest_ns[1]);
    if (measured_rows > 0)
      $display("FIGURE row_cycles %0d", (measured_cycles + measured_rows / 2) / measured_rows);
    if (latency_rows > 0)
      $display("FIGURE row_latency %0d", row_latency_max);
    $display("bench: marker budget: worst %0d cycles over %0d markers", budget_worst, budget_markers);

    // Close the pose crossing checks
    if (crossing_open && !crossing_disturbed)
      fail("pose crossing still under way at the end of the run");
    if (crossing_open) crossings_skipped = crossings_skipped + 1;
    report_crossings();
    if (twelfth_words > 0 && crossings_checked == 0)
      fail($sformatf("%0d poses sent, but no pose crossing was checked", twelfth_words));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
