diff --git a/model/gen_cases.py b/model/gen_cases.py
index 50ba39f..0e0000f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -753,6 +753,10 @@ def case_config():
     for row in range(41, 60):
         case.row(scene.row_peaks(row, pose, fill_to=PEAKS))
         case.read(0x04)
+
+    # Repeat the reacquire case here, because the sign-off bench takes at most twelve runs
+    case.reset()
+    reacquire_section(case)
     case.idle(100)
     case.end()
     return case
@@ -1058,8 +1062,136 @@ def case_latency_tail():
     return case
 
 
+# Reacquisition
+DECOY_PX = 56.0
+
+
+def decoy_row(scene, row, pose, lines):
+    """Each line's peak and a weaker one DECOY_PX to its right."""
+    peaks = scene.row_peaks(row, pose, spurious=0, lines=lines)
+    for line in lines:
+        column = scene.column(line, row, pose)
+        if column is not None:
+            peaks.append(peak(round((column + DECOY_PX) * 32), scene.rng.randint(100, 290)))
+    return peaks
+
+
+def reacquire_section(case):
+    rng = case.rng
+    case.settings(ready=0, gaps=0)
+    scene = standard_scene(rng, depth_mm=400.0)
+    trajectory = Trajectory(yaw_deg=1.0, position=(4.0, -2.0, 0.0), yaw_rate_deg=0.05, velocity=(0.3, 0.2, 0.1))
+    lines = (0, 1, 3, 4, 6)
+    enable = 0x5B
+    reacquire = 0x100
+    rows = 40
+
+    # Acquisition windows on the lines, then windows that favour the decoys
+    middle = trajectory.pose(2)
+    on_lines = {}
+    on_decoys = {}
+    for line in lines:
+        column = scene.column(line, rows // 2, middle)
+        on_lines[0x13 + 4 * line] = acquire_register(round(column * 32), 40 * 32)
+        if line < 4:
+            on_decoys[0x13 + 4 * line] = acquire_register(round((column + DECOY_PX) * 32), 24 * 32)
+        else:
+            on_decoys[0x13 + 4 * line] = acquire_register(round((column + 40.0) * 32), 80 * 32)
+    registers = scene.registers(enable=enable)
+    registers.update(on_lines)
+
+    def frame(number, changes=None, at_row=12):
+        pose = trajectory.pose(number)
+        case.pose(pose_words(*pose))
+        case.marker()
+        for row in range(rows):
+            case.row(decoy_row(scene, row, pose, lines))
+            if row == at_row and changes is not None:
+                changes()
+
+    # ID and the used bits of LINE_ENABLE
+    case.read(0x00)
+    case.read(0x04)
+    case.write(0x04, 0xFFFFFFFF)
+    case.read(0x04)
+    case.write(0x04, reacquire)
+    case.read(0x04)
+
+    # Acquire, then track the lines
+    case.configure(registers)
+    frame(0)
+
+    def start_reacquire():
+        case.write(0x04, reacquire | enable)
+        case.read(0x04)
+        case.configure(on_decoys)
+
+    frame(1, start_reacquire)
+
+    # Reacquire on the decoys, then track them
+    def stop_reacquire():
+        case.write(0x04, enable)
+        case.read(0x04)
+
+    frame(2, stop_reacquire)
+    frame(3, lambda: case.write(0x04, reacquire | enable), at_row=20)
+
+    # Core reset in a reacquire frame clears the bit
+    pose = trajectory.pose(4)
+
+    def burst():
+        case.marker()
+        for row in range(rows):
+            case.row(decoy_row(scene, row, pose, lines))
+
+    case.reset(delay=rng.randint(500, 900), overlap=burst)
+    case.read(0x04)
+    case.read(0x00)
+    case.configure(registers)
+    frame(5)
+    frame(6)
+
+    # Writes on consecutive beats with label_ready high, then with backpressure
+    def pairs():
+        case.write(0x04, reacquire | enable)
+        case.write(0x04, enable)
+        case.read(0x04)
+        case.write(0x04, enable)
+        case.write(0x04, reacquire | enable)
+        case.read(0x04)
+
+    frame(7, pairs)
+    case.settings(ready=3, gaps=0)
+    pose = trajectory.pose(8)
+    case.pose(pose_words(*pose))
+    case.marker()
+    for row in range(rows):
+        peaks = decoy_row(scene, row, pose, lines)
+        if row == 9:
+            case.beat(0, 0, (peaks[1] << 32) | peaks[0])
+            pairs()
+            case.row(peaks[2:])
+        else:
+            case.row(peaks)
+        if row == 10:
+            pairs()
+        if row == 30:
+            pairs()
+            case.write(0x04, enable)
+    case.settings(ready=1, gaps=0)
+    frame(9)
+
+
+def case_reacquire():
+    case = Case("reacquire", 1313)
+    reacquire_section(case)
+    case.idle(100)
+    case.end()
+    return case
+
+
 CASES = [case_workload, case_review, case_rows, case_frame, case_config, case_random, case_backpressure,
-         case_core_reset, case_pose_reset, case_both_resets, case_pose_timing, case_latency_tail]
+         case_core_reset, case_pose_reset, case_both_resets, case_pose_timing, case_latency_tail, case_reacquire]
 
 
 def main():
@@ -1088,6 +1220,11 @@ def main():
                 if share < 0.9:
                     print(f"gen_cases: {case.name}: tracking lost in frame {number}")
                     failed = True
+
+        # Show which frames ran on predictions
+        if case.name == "reacquire":
+            for number, (labels, predicted) in enumerate(tracking_by_frame(expected)):
+                print(f"gen_cases: {case.name}: frame {number}: {labels} labels, {predicted} predicted")
     return 1 if failed else 0
 
 
diff --git a/model/mlt_model/tracker.py b/model/mlt_model/tracker.py
index a14be59..2e53a82 100644
--- a/model/mlt_model/tracker.py
+++ b/model/mlt_model/tracker.py
@@ -8,7 +8,7 @@ PEAKS = 10
 LINES = 8
 ROWS = 1024
 SAMPLES = 128
-ID_VALUE = 0x4D4C5401
+ID_VALUE = 0x4D4C5402
 
 TAG_PEAKS = 0
 TAG_MARKER = 1
@@ -28,7 +28,7 @@ def signed16(value):
 
 def register_mask(address):
     """Bits a register keeps, or None for an address that holds nothing."""
-    fixed = {0x01: 0xFFFFFFFF, 0x02: 0xFFFF, 0x03: 0xFFFFFFFF, 0x04: 0xFF}
+    fixed = {0x01: 0xFFFFFFFF, 0x02: 0xFFFF, 0x03: 0xFFFFFFFF, 0x04: 0x1FF}
     if address in fixed:
         return fixed[address]
     if 0x10 <= address <= 0x2F:
@@ -49,6 +49,7 @@ class Config:
         self.kx = reg(0x03) & 0xFFFF
         self.ky = reg(0x03) >> 16
         self.enable = reg(0x04) & 0xFF
+        self.reacquire = (reg(0x04) >> 8) & 1
         self.plane = []
         self.gate = []
         self.acquire = []
@@ -174,6 +175,10 @@ class Tracker:
         for line in range(LINES):
             w0 = self.windows[line][band]
             w1 = self.windows[line][band + 1] if band < SAMPLES - 1 else w0
+
+            # Reacquire as if neither sample row had a prediction
+            if self.active.reacquire:
+                w0 = w1 = (False, 0, 0)
             windows.append(arith.interpolate(w0, w1, step, self.active.acquire[line]))
         return windows
 
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 7e774ff..9482233 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -17,6 +17,8 @@ module config_regs (
   output logic [15:0]      kx,
   output logic [15:0]      ky,
   output logic [7:0]       line_enable,
+  output logic             reacquire_shadow,
+  output logic             reacquire,
   output logic [7:0][15:0] plane_nx,
   output logic [7:0][15:0] plane_ny,
   output logic [7:0][15:0] plane_nz,
@@ -125,6 +127,25 @@ module config_regs (
     end
   end
 
+  // Hold the reacquire bit of LINE_ENABLE
+  // Revision 2 adds bit 8 on an ungated clock with its own load enables, because the register's shadow gate has
+  // no room for another sink. Its readback joins the response at the packet entry.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reacquire_shadow <= 1'b0;
+    end else if (select[3]) begin
+      reacquire_shadow <= request_data[8];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reacquire <= 1'b0;
+    end else if (apply) begin
+      reacquire <= reacquire_shadow;
+    end
+  end
+
   // Form the response
   always_comb begin
     read_value = 32'd0;
diff --git a/rtl/gate_interp.sv b/rtl/gate_interp.sv
index fe4a70d..58d21f0 100644
--- a/rtl/gate_interp.sv
+++ b/rtl/gate_interp.sv
@@ -13,6 +13,7 @@ module gate_interp (
   input  logic [3:0][31:0] read_data,
   input  logic [7:0][15:0] acquire_centre,
   input  logic [7:0][12:0] acquire_half,
+  input  logic             reacquire,
   output logic             window_ready,
   output logic [7:0][15:0] win_centre,
   output logic [7:0][12:0] win_half,
@@ -194,7 +195,7 @@ module gate_interp (
     half_difference = $signed({1'b0, high_half[line_index]}) - $signed({1'b0, low_half[line_index]});
     centre_product = centre_difference * $signed({1'b0, compute_row[2:0]});
     half_product = half_difference * $signed({1'b0, compute_row[2:0]});
-    step_case <= {low_valid[line_index], high_valid[line_index]};
+    step_case <= {low_valid[line_index], high_valid[line_index]} & {2{~reacquire}};
     step_low_centre <= low_centre[line_index];
     step_low_half <= low_half[line_index];
     step_high_centre <= high_centre[line_index];
diff --git a/rtl/mlt_tracker.sv b/rtl/mlt_tracker.sv
index ce277e8..749a91f 100644
--- a/rtl/mlt_tracker.sv
+++ b/rtl/mlt_tracker.sv
@@ -131,6 +131,8 @@ module mlt_tracker #(
   logic [15:0]            kx;
   logic [15:0]            ky;
   logic [7:0]             line_enable;
+  logic                   reacquire_shadow;
+  logic                   reacquire;
   logic [7:0][15:0]       plane_nx;
   logic [7:0][15:0]       plane_ny;
   logic [7:0][15:0]       plane_nz;
@@ -156,6 +158,8 @@ module mlt_tracker #(
     .kx              (kx),
     .ky              (ky),
     .line_enable     (line_enable),
+    .reacquire_shadow (reacquire_shadow),
+    .reacquire       (reacquire),
     .plane_nx        (plane_nx),
     .plane_ny        (plane_ny),
     .plane_nz        (plane_nz),
@@ -245,6 +249,7 @@ module mlt_tracker #(
     .read_data      (gate_read_data),
     .acquire_centre (acquire_centre),
     .acquire_half   (acquire_half),
+    .reacquire      (reacquire),
     .window_ready   (window_ready),
     .win_centre     (win_centre),
     .win_half       (win_half),
@@ -310,6 +315,29 @@ module mlt_tracker #(
   logic [15:0]            emit_column;
   logic                   row_done;
 
+  // Revise the response at the packet entry
+  // Revision 2 reads ID as 0x4D4C5402 and bit 8 of LINE_ENABLE here, one cycle after the response register,
+  // because the response mux has no timing margin for them. The shadow reacquire bit loads on the same edge as
+  // the response, so it already holds the value after the access. Only addresses 0x00 and 0x04 answer without
+  // error and with address bits 5, 4, 1 and 0 clear, an ID response always holds 0x4D4C5401 and a LINE_ENABLE
+  // response has bit 8 clear, so the decode and the bit changes below are exact.
+  logic        response_known;
+  logic        response_identity;
+  logic        response_enable;
+  logic [63:0] response_revised;
+
+  assign response_known = ~response_data[62] & ~response_data[45] & ~response_data[44] & ~response_data[41]
+                        & ~response_data[40];
+  assign response_identity = response_known & ~response_data[42];
+  assign response_enable = response_known & response_data[42];
+
+  always_comb begin
+    response_revised = response_data;
+    response_revised[0] = response_data[0] & ~response_identity;
+    response_revised[1] = response_data[1] | response_identity;
+    response_revised[8] = response_enable ? reacquire_shadow : response_data[8];
+  end
+
   label_output u_label_output (
     .clk          (clk_core),
     .rst_n        (core_rst_n),
@@ -328,7 +356,7 @@ module mlt_tracker #(
     .read_peak    (read_peak),
     .packet_push  (marker_push | response_valid),
     .packet_tag   (marker_push ? 2'd1 : 2'd2),
-    .packet_data  (marker_push ? marker_data : response_data),
+    .packet_data  (marker_push ? marker_data : response_revised),
     .packet_space (packet_space),
     .emit_label   (emit_label),
     .emit_select  (emit_select),
diff --git a/tb/mlt_tracker_tb.sv b/tb/mlt_tracker_tb.sv
index 026a0c2..5c6e85b 100644
--- a/tb/mlt_tracker_tb.sv
+++ b/tb/mlt_tracker_tb.sv
@@ -9,6 +9,7 @@ module mlt_tracker_tb;
   localparam int READY_SETTLE = 64;
   localparam int CORE_READY_EDGE = 259;
   localparam int POSE_READY_EDGE = 5;
+  localparam logic [31:0] IDENTITY = 32'h4D4C_5402;
 
   // Design ports
   logic        clk_core;
@@ -115,6 +116,19 @@ module mlt_tracker_tb;
   longint      labels_received;
   longint      rows_sent;
 
+  // Registers that the label checks need, as written and as applied to each frame
+  typedef struct packed {
+    logic             reacquire;
+    logic [7:0][28:0] acquire;
+  } frame_setup_t;
+
+  frame_setup_t shadow_setup;
+  frame_setup_t active_setup;
+  frame_setup_t accepted_setups [$];
+  longint      reacquire_labels;
+  longint      acquired_labels;
+  longint      identity_reads;
+
   // Row latency queue
   longint      row_accept_cycle [0:ROW_QUEUE-1];
   int          row_head;
@@ -270,6 +284,59 @@ module mlt_tracker_tb;
     end
   end
 
+  // Follow REACQUIRE and ACQUIRE through the shadow and active sets
+  task automatic note_accepted(input logic [1:0] tag, input logic [63:0] data);
+    logic [7:0] address;
+    address = data[47:40];
+    if (tag == 2'd1) begin
+      accepted_setups.push_back(shadow_setup);
+    end else if (tag == 2'd2 && data[63]) begin
+      if (address == 8'h04) shadow_setup.reacquire = data[8];
+      if (address >= 8'h10 && address <= 8'h2F && address[1:0] == 2'd3)
+        shadow_setup.acquire[3'((address - 8'h10) >> 2)] = data[28:0];
+    end
+  endtask
+
+  // Check labels and responses against the registers
+  task automatic check_rules(input logic [66:0] beat);
+    logic [63:0] data;
+    logic [2:0]  line;
+    int          distance;
+    int          half;
+    data = beat[63:0];
+    case (beat[65:64])
+      2'd0: begin
+        line = data[21:19];
+        distance = int'(data[63:48]) - int'(active_setup.acquire[line][15:0]);
+        if (distance < 0) distance = -distance;
+        half = int'(active_setup.acquire[line][28:16]);
+        if (active_setup.reacquire) begin
+          reacquire_labels = reacquire_labels + 1;
+          if (data[18]) fail($sformatf("label %016h marked tracked in a REACQUIRE frame", data));
+        end
+        if (!data[18]) begin
+          acquired_labels = acquired_labels + 1;
+          if (distance != int'(data[12:0]) || distance > half)
+            fail($sformatf("label %016h not in line %0d's acquisition window (centre %0d, half-width %0d)",
+                           data, line, active_setup.acquire[line][15:0], half));
+        end
+      end
+      2'd1: begin
+        if (accepted_setups.size() == 0) fail("frame marker beat with no accepted marker");
+        else active_setup = accepted_setups.pop_front();
+      end
+      2'd2: begin
+        if (!data[63] && !data[62] && data[47:40] == 8'h00) begin
+          identity_reads = identity_reads + 1;
+          if (data[31:0] != IDENTITY) fail($sformatf("ID reads %08h, expected %08h", data[31:0], IDENTITY));
+        end
+        if (!data[62] && data[47:40] == 8'h04 && data[31:9] != 23'd0)
+          fail($sformatf("LINE_ENABLE returns %08h, with bits 31:9 set", data[31:0]));
+      end
+      default: ;
+    endcase
+  endtask
+
   // Label transfers
   always @(posedge clk_core) begin
     if (checking && rst_core_n && !core_in_reset) begin
@@ -278,6 +345,7 @@ module mlt_tracker_tb;
       label_waiting_beat = label_sampled;
       if (label_valid_sampled && label_ready) begin
         check_beat(label_sampled);
+        check_rules(label_sampled);
         labels_received = labels_received + 1;
         last_progress = cycle;
         if (label_sampled[66] && (label_sampled[65:64] == 2'd0 || label_sampled[65:64] == 2'd3))
@@ -348,6 +416,7 @@ module mlt_tracker_tb;
     peak_valid = 1'b0;
     if (!accepted || core_reset_hit) return;
     last_progress = cycle;
+    note_accepted(line[73:72], line[63:0]);
     if (line[73:72] == 2'd0) begin
       row_open = !line[64];
       if (line[64]) row_accepted(line[75]);
@@ -368,6 +437,9 @@ module mlt_tracker_tb;
     row_tail = 0;
     row_open = 1'b0;
     label_waiting = 1'b0;
+    shadow_setup = '0;
+    active_setup = '0;
+    accepted_setups.delete();
     $display("bench: cycle %0d: rst_core_n asserted for %0d cycles", cycle, cycles);
     repeat (cycles) @(posedge clk_core);
     #0.5;
@@ -649,6 +721,12 @@ module mlt_tracker_tb;
     ready_burst = 0;
     labels_received = 0;
     rows_sent = 0;
+    shadow_setup = '0;
+    active_setup = '0;
+    accepted_setups.delete();
+    reacquire_labels = 0;
+    acquired_labels = 0;
+    identity_reads = 0;
     row_head = 0;
     row_tail = 0;
     row_latency_max = 0;
@@ -888,6 +966,10 @@ module mlt_tracker_tb;
 
     // Report
     $display("bench: %0d label beats checked, %0d rows timed", labels_received, latency_rows);
+    $display("bench: %0d labels from acquisition windows, %0d of them in REACQUIRE frames, %0d ID reads",
+             acquired_labels, reacquire_labels, identity_reads);
+    if ((test_name == "reacquire" || test_name == "config") && (reacquire_labels == 0 || identity_reads == 0))
+      fail("no label in a REACQUIRE frame or no ID read");
     $display("bench: reset lengths: rst_core_n %0d pulses over %0d to %0d clk_core edges (%.3f to %.3f ns)",
              reset_pulses[0], reset_fewest_edges[0], reset_most_edges[0], reset_shortest_ns[0], reset_longest_ns[0]);
     $display("bench: reset lengths: rst_pose_n %0d pulses over %0d to %0d clk_pose edges (%.3f to %.3f ns)",
diff --git a/tb/run.sh b/tb/run.sh
index 8744a9f..c621f77 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -13,7 +13,8 @@ seed=${SEED:-1}
 reset_mode=${RANDOM_START:-0}
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-    tests=(workload review rows frame config random backpressure core_reset pose_reset both_resets pose_timing latency_tail)
+    tests=(workload review rows frame config random backpressure core_reset pose_reset both_resets pose_timing latency_tail
+           reacquire)
 fi
 
 # Check the tools and models
