// Tracking sequencer

module track_sequencer #(
  // Cycles after a swap before the next row may enter, so that a row behind a 24-cycle match still leaves within 40
  parameter int PACE_CYCLES = 26
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              accept_enable,
  output logic              pace_hold,
  output logic              fill_locked,
  output logic              packet_enable,
  output logic              marker_enable,
  input  logic              row_complete,
  input  logic              row_pending,
  input  logic [9:0]        window_row,
  output logic              swap,
  input  logic              marker_go,
  input  logic [31:0]       marker_tag,
  input  logic              match_bank,
  input  logic              window_ready,
  input  logic [7:0]        tracked,
  output logic              gate_flush,
  output logic              gate_load_enable,
  input  logic              gate_read_request,
  input  logic [7:0]        gate_read_address,
  output logic              gate_read_grant,
  output logic              cost_start,
  input  logic              matcher_done,
  output logic              row_load,
  output logic [9:0]        load_row,
  output logic [7:0]        load_tracked,
  output logic              load_bank,
  input  logic              row_free,
  input  logic              label_row_active,
  input  logic              label_read_bank,
  input  logic              emit_label,
  input  logic [7:0]        emit_select,
  input  logic [2:0]        emit_line,
  input  logic [15:0]       emit_column,
  input  logic              row_done,
  output logic              marker_push,
  output logic [63:0]       marker_data,
  input  logic              packet_space,
  output logic              config_apply,
  input  logic [15:0]       cx,
  input  logic [15:0]       cy,
  input  logic [15:0]       fx,
  input  logic [15:0]       kx,
  input  logic [15:0]       ky,
  input  logic [7:0][15:0]  plane_nx,
  input  logic [7:0][15:0]  plane_ny,
  input  logic [7:0][15:0]  plane_nz,
  input  logic [7:0][15:0]  plane_d,
  input  logic [7:0][12:0]  gate_half,
  input  logic              pose_arrived,
  input  logic [11:0][15:0] held_pose,
  output logic              op_valid,
  input  logic              op_ready,
  output logic [1:0]        op_code,
  output logic [9:0]        op_tag,
  output logic [23:0][15:0] op_operand,
  output logic              op_abort,
  input  logic              res_valid,
  input  logic [1:0]        res_code,
  input  logic [9:0]        res_tag,
  input  logic [7:0][15:0]  res_word,
  output logic [3:0]        point_enable,
  output logic [3:0]        point_write,
  output logic [7:0]        point_address,
  output logic [47:0]       point_write_data,
  input  logic [3:0][47:0]  point_read_data,
  output logic [3:0]        gate_enable,
  output logic [3:0]        gate_write,
  output logic [7:0]        gate_address,
  output logic [31:0]       gate_write_data
);

  localparam logic [1:0] OpCompose = 2'd0;
  localparam logic [1:0] OpProject = 2'd1;
  localparam logic [1:0] OpTriangulate = 2'd2;
  localparam logic [15:0] Unity = 16'd16384;
  localparam logic [6:0] LastTriggerBand = 7'd125;

  // Memory clear after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Row engine
  logic       match_busy;
  logic       match_finished;
  logic [9:0] match_row;
  logic [7:0] match_tracked;
  logic [5:0] pace_count;
  logic       triangulation_busy;
  logic       marker_busy;
  logic       projection_busy;
  logic       motion_pending;

  assign swap = (row_complete | row_pending) & window_ready & ~match_busy & ~clearing;
  assign row_load = match_busy & (match_finished | matcher_done) & row_free
                  & ~((match_row[2:0] == 3'd0) & triangulation_busy);
  assign load_row = match_row;
  assign load_tracked = match_tracked;
  assign load_bank = match_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_busy <= 1'b0;
      match_finished <= 1'b0;
      match_row <= 10'd0;
      match_tracked <= 8'd0;
      cost_start <= 1'b0;
      pace_count <= 6'd0;
    end else begin
      cost_start <= swap;
      if (swap) begin
        match_busy <= 1'b1;
        match_row <= window_row;
        match_tracked <= tracked;
      end else if (row_load) begin
        match_busy <= 1'b0;
      end
      if (swap || row_load) begin
        match_finished <= 1'b0;
      end else if (matcher_done) begin
        match_finished <= 1'b1;
      end
      if (swap) begin
        pace_count <= 6'(PACE_CYCLES);
      end else if (pace_count != 6'd0) begin
        pace_count <= pace_count - 6'd1;
      end
    end
  end

  // Hold the next row back while the matcher's worst case would push it past the latency bound.
  // Hold a sample row's beats while the previous sample row still triangulates, because its labels
  // cannot leave until the triangulation queue is free, and the wait must not count against its latency.
  assign pace_hold = (match_busy & (pace_count != 6'd0))
                   | ((window_row[2:0] == 3'd0) & triangulation_busy);
  assign fill_locked = label_row_active & (label_read_bank != match_bank);
  assign accept_enable = ~clearing & ~marker_busy;
  assign packet_enable = ~match_busy & ~row_pending & packet_space & ~clearing & ~marker_busy;
  assign marker_enable = packet_enable & ~label_row_active & ~triangulation_busy & ~projection_busy & ~motion_pending;

  // Pose, reference and motion
  // A marker waits until the motion of the pose taken before it is composed. No pose is taken while a marker
  // waits, so it waits for one composition at most.
  logic             held_valid;
  logic             motion_ready;
  logic             compose_needed;
  logic             compose_outstanding;
  logic [11:0][15:0] reference;
  logic [7:0][15:0] held_motion;
  logic [7:0][15:0] frame_motion;
  logic             op_accept;
  logic [1:0]       op_select;
  logic             reference_clk;
  logic             held_motion_clk;
  logic             frame_motion_clk;

  assign motion_pending = pose_arrived | compose_needed | compose_outstanding;
  assign motion_ready = held_valid & ~motion_pending;

  // Drop the composition of a pose that a newer one replaces
  assign op_abort = pose_arrived & compose_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      compose_needed <= 1'b0;
      compose_outstanding <= 1'b0;
    end else begin
      if (pose_arrived) begin
        held_valid <= 1'b1;
      end else if (marker_go && motion_ready) begin
        held_valid <= 1'b0;
      end
      // A compose accepted with pose_arrived high reads the new pose, which is held from that cycle
      if (op_accept && op_select == OpCompose) begin
        compose_needed <= 1'b0;
      end else if (pose_arrived) begin
        compose_needed <= 1'b1;
      end
      if (op_abort) begin
        compose_outstanding <= 1'b0;
      end else if (op_accept && op_select == OpCompose) begin
        compose_outstanding <= 1'b1;
      end else if (res_valid && res_code == OpCompose) begin
        compose_outstanding <= 1'b0;
      end
    end
  end

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (marker_go & motion_ready),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      reference[0] <= Unity;
      reference[4] <= Unity;
      reference[8] <= Unity;
    end else begin
      reference <= held_pose;
    end
  end

  clock_gate u_held_motion_gate (
    .clk         (clk),
    .enable      (res_valid & (res_code == OpCompose)),
    .test_enable (scan_en),
    .gated_clk   (held_motion_clk)
  );

  always_ff @(posedge held_motion_clk) begin
    held_motion <= res_word;
  end

  clock_gate u_frame_motion_gate (
    .clk         (clk),
    .enable      (marker_go),
    .test_enable (scan_en),
    .gated_clk   (frame_motion_clk)
  );

  // Apply the identity motion when the frame has no pose
  always_ff @(posedge frame_motion_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_motion <= '0;
    end else if (motion_ready) begin
      frame_motion <= held_motion;
    end else begin
      frame_motion <= '0;
      frame_motion[0] <= Unity;
      frame_motion[5] <= Unity;
    end
  end

  // Frame marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_busy <= 1'b0;
    end else if (marker_go) begin
      marker_busy <= 1'b1;
    end else if (!projection_busy) begin
      marker_busy <= 1'b0;
    end
  end

  assign config_apply = marker_go;
  assign gate_flush = marker_go;
  assign marker_push = marker_go;
  assign marker_data = {marker_tag, 31'd0, motion_ready};
  assign gate_load_enable = ~clearing & ~marker_busy & ~projection_busy;

  // Projection batches
  logic        projection_active;
  logic [6:0]  projection_base;
  logic [3:0]  projection_count;
  logic [3:0]  projection_last;
  logic        projection_queued;
  logic [6:0]  projection_queued_base;
  logic        projection_trigger;
  logic [1:0]  read_state;
  logic        read_go;
  logic [2:0]  read_line;
  logic [6:0]  read_sample;
  logic        operand_valid;
  logic [47:0] operand_point;
  logic [2:0]  operand_line;
  logic [6:0]  operand_sample;
  logic        writeback_pending;
  logic        writeback_go;
  logic        point_port_free;
  logic [3:0]  projection_outstanding;
  logic        result_valid;
  logic [1:0]  result_code;
  logic [9:0]  result_tag;
  logic [2:0][15:0] result_word;

  assign projection_trigger = row_complete & (window_row[2:0] == 3'd0) & (window_row[9:3] <= LastTriggerBand);
  assign point_port_free = ~clearing & ~(result_valid & (result_code == OpTriangulate));
  assign read_go = projection_active & (read_state == 2'd0) & ~writeback_pending
                 & (~operand_valid | (op_accept & (op_select == OpProject))) & point_port_free;
  assign writeback_go = writeback_pending & point_port_free;
  assign projection_busy = projection_active | projection_queued | operand_valid | writeback_pending | (projection_outstanding != 4'd0)
                   | (result_valid & (result_code == OpProject));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_active <= 1'b0;
      projection_base <= 7'd0;
      projection_count <= 4'd0;
      projection_last <= 4'd0;
      projection_queued <= 1'b0;
      projection_queued_base <= 7'd0;
      read_state <= 2'd0;
      read_line <= 3'd0;
      read_sample <= 7'd0;
      operand_valid <= 1'b0;
      operand_line <= 3'd0;
      operand_sample <= 7'd0;
      writeback_pending <= 1'b0;
      projection_outstanding <= 4'd0;
    end else begin
      // Start a batch, or queue one behind a running batch
      if (marker_go) begin
        projection_active <= 1'b1;
        projection_base <= 7'd0;
        projection_count <= 4'd0;
        projection_last <= 4'd15;
      end else if (projection_trigger && (projection_active || projection_queued)) begin
        projection_queued <= 1'b1;
        projection_queued_base <= window_row[9:3] + 7'd2;
      end else if (projection_trigger) begin
        projection_active <= 1'b1;
        projection_base <= window_row[9:3] + 7'd2;
        projection_count <= 4'd0;
        projection_last <= 4'd7;
      end else if (!projection_active && projection_queued) begin
        projection_active <= 1'b1;
        projection_queued <= 1'b0;
        projection_base <= projection_queued_base;
        projection_count <= 4'd0;
        projection_last <= 4'd7;
      end

      // Read each point, two cycles to the wrapper register
      if (read_go) begin
        read_state <= 2'd1;
        read_line <= projection_count[2:0];
        read_sample <= projection_base + {6'd0, projection_count[3]};
      end else if (read_state == 2'd1) begin
        read_state <= 2'd2;
      end else if (read_state == 2'd2) begin
        read_state <= 2'd0;
        projection_count <= projection_count + 4'd1;
        if (projection_count == projection_last) begin
          projection_active <= 1'b0;
        end
      end

      // Hold the point for the pipeline and write it back invalid
      if (read_state == 2'd2) begin
        operand_valid <= 1'b1;
        operand_line <= read_line;
        operand_sample <= read_sample;
        writeback_pending <= 1'b1;
      end else begin
        if (op_accept && op_select == OpProject) begin
          operand_valid <= 1'b0;
        end
        if (writeback_go) begin
          writeback_pending <= 1'b0;
        end
      end

      if ((op_accept && op_select == OpProject) && !(result_valid && result_code == OpProject)) begin
        projection_outstanding <= projection_outstanding + 4'd1;
      end else if (!(op_accept && op_select == OpProject) && (result_valid && result_code == OpProject)) begin
        projection_outstanding <= projection_outstanding - 4'd1;
      end
    end
  end

  // Capture the point from its wrapper register
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_state == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_point <= point_read_data[read_line[2:1]];
  end

  // Triangulation of a matched sample row
  logic            triangulation_collect;
  logic            triangulation_issue;
  logic [6:0]      triangulation_sample;
  logic [7:0]      triangulation_mask;
  logic [7:0][15:0] triangulation_column;
  logic [2:0]      triangulation_line;
  logic [3:0]      triangulation_outstanding;

  always_comb begin
    triangulation_line = 3'd0;
    for (int l = 7; l >= 0; l--) begin
      if (triangulation_mask[l]) begin
        triangulation_line = l[2:0];
      end
    end
  end

  assign triangulation_busy = triangulation_collect | triangulation_issue | (triangulation_outstanding != 4'd0)
                  | (result_valid & (result_code == OpTriangulate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangulation_collect <= 1'b0;
      triangulation_issue <= 1'b0;
      triangulation_sample <= 7'd0;
      triangulation_mask <= 8'd0;
      triangulation_outstanding <= 4'd0;
    end else begin
      if (row_load && match_row[2:0] == 3'd0) begin
        triangulation_collect <= 1'b1;
        triangulation_sample <= match_row[9:3];
        triangulation_mask <= 8'd0;
      end else if (triangulation_collect) begin
        if (emit_label) begin
          triangulation_mask[emit_line] <= 1'b1;
        end
        if (row_done) begin
          triangulation_collect <= 1'b0;
          triangulation_issue <= 1'b1;
        end
      end else if (triangulation_issue) begin
        if (triangulation_mask == 8'd0) begin
          triangulation_issue <= 1'b0;
        end else if (op_accept && op_select == OpTriangulate) begin
          triangulation_mask[triangulation_line] <= 1'b0;
        end
      end
      if ((op_accept && op_select == OpTriangulate) && !(result_valid && result_code == OpTriangulate)) begin
        triangulation_outstanding <= triangulation_outstanding + 4'd1;
      end else if (!(op_accept && op_select == OpTriangulate) && (result_valid && result_code == OpTriangulate)) begin
        triangulation_outstanding <= triangulation_outstanding - 4'd1;
      end
    end
  end

  // Keep each line's column as its label leaves
  // The gate opens while line l is the next to leave, whether or not label_ready takes it. The row's bank
  // and ranks are held while it is active and the bank lock stops inserts into it, so every extra load
  // writes the column that the load at the accepted beat writes.
  for (genvar l = 0; l < 8; l++) begin : g_column
    logic column_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (triangulation_collect & emit_select[l]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic [15:0] stored_column;

    always_ff @(posedge column_clk) begin
      stored_column <= emit_column;
    end

    assign triangulation_column[l] = stored_column;
  end

  // Choose the next geometry operation and keep it until taken
  logic       lock_valid;
  logic       lock_kept;
  logic [1:0] lock_select;
  logic       project_candidate;
  logic       triangulate_candidate;
  logic       compose_candidate;

  assign project_candidate = operand_valid;
  assign triangulate_candidate = triangulation_issue & (triangulation_mask != 8'd0);
  // Compose ahead of the rows' work, so that a waiting marker can go, but never during a marker's projections,
  // whose budget has room for one composition before them and none among them.
  assign compose_candidate = compose_needed & ~compose_outstanding & ~marker_busy;
  assign lock_kept = lock_valid & ((lock_select != OpCompose) | compose_candidate);

  always_comb begin
    if (lock_kept) begin
      op_select = lock_select;
    end else if (compose_candidate) begin
      op_select = OpCompose;
    end else if (project_candidate) begin
      op_select = OpProject;
    end else begin
      op_select = OpTriangulate;
    end
  end

  assign op_valid = lock_kept | project_candidate | triangulate_candidate | compose_candidate;
  assign op_accept = op_valid & op_ready;
  assign op_code = op_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_select <= OpCompose;
    end else begin
      lock_valid <= op_valid & ~op_ready;
      lock_select <= op_select;
    end
  end

  // Assemble operands
  always_comb begin
    op_operand = '0;
    op_tag = 10'd0;
    case (op_select)
      OpProject: begin
        op_tag = {operand_line, operand_sample};
        op_operand[0] = operand_point[15:0];
        op_operand[1] = operand_point[31:16];
        op_operand[2] = operand_point[47:32];
        for (int k = 0; k < 8; k++) begin
          op_operand[3 + k] = frame_motion[k];
        end
        op_operand[11] = cx;
        op_operand[12] = fx;
      end
      OpTriangulate: begin
        op_tag = {triangulation_line, triangulation_sample};
        op_operand[0] = triangulation_column[triangulation_line];
        op_operand[1] = {6'd0, triangulation_sample, 3'd0};
        op_operand[2] = cx;
        op_operand[3] = cy;
        op_operand[4] = kx;
        op_operand[5] = ky;
        op_operand[6] = plane_nx[triangulation_line];
        op_operand[7] = plane_ny[triangulation_line];
        op_operand[8] = plane_nz[triangulation_line];
        op_operand[9] = plane_d[triangulation_line];
      end
      default: begin
        for (int k = 0; k < 12; k++) begin
          op_operand[k] = held_pose[k];
          op_operand[12 + k] = reference[k];
        end
      end
    endcase
  end

  // Register each result for its memory write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_code <= OpCompose;
      result_tag <= 10'd0;
    end else begin
      result_valid <= res_valid & (res_code != OpCompose);
      result_code <= res_code;
      result_tag <= res_tag;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= res_word[2:0];
  end

  // Point memory port
  always_comb begin
    point_enable = 4'd0;
    point_write = 4'd0;
    point_address = 8'd0;
    point_write_data = 48'd0;
    if (clearing) begin
      point_enable = 4'hF;
      point_write = 4'hF;
      point_address = clear_address;
    end else if (result_valid && result_code == OpTriangulate) begin
      point_enable[result_tag[9:8]] = 1'b1;
      point_write[result_tag[9:8]] = 1'b1;
      point_address = result_tag[7:0];
      point_write_data = {result_word[2], result_word[1], result_word[0]};
    end else if (writeback_go) begin
      point_enable[read_line[2:1]] = 1'b1;
      point_write[read_line[2:1]] = 1'b1;
      point_address = {read_line[0], read_sample};
    end else if (read_go) begin
      point_enable[projection_count[2:1]] = 1'b1;
      point_address = {projection_count[0], projection_base + {6'd0, projection_count[3]}};
    end
  end

  // Window memory port
  assign gate_read_grant = gate_read_request & ~clearing & ~(result_valid & (result_code == OpProject));

  always_comb begin
    gate_enable = 4'd0;
    gate_write = 4'd0;
    gate_address = 8'd0;
    gate_write_data = 32'd0;
    if (clearing) begin
      gate_enable = 4'hF;
      gate_write = 4'hF;
      gate_address = clear_address;
    end else if (result_valid && result_code == OpProject) begin
      gate_enable[result_tag[9:8]] = 1'b1;
      gate_write[result_tag[9:8]] = 1'b1;
      gate_address = result_tag[7:0];
      gate_write_data = {2'd0, result_word[1][0], gate_half[result_tag[9:7]], result_word[0]};
    end else if (gate_read_request) begin
      gate_enable = 4'hF;
      gate_address = gate_read_address;
    end
  end

endmodule
