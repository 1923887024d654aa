// Triangulation hold proof

module triangulation_hold_proof (
  input logic              clk,
  input logic              rst_n,
  input logic              peak_valid,
  input logic [63:0]       peak_data,
  input logic [1:0]        peak_tag,
  input logic              peak_last,
  input logic              window_ready,
  input logic              match_bank,
  input logic [7:0]        tracked,
  input logic              gate_read_request,
  input logic [7:0]        gate_read_address,
  input logic              matcher_done,
  input logic              row_free,
  input logic              label_row_active,
  input logic              label_read_bank,
  input logic              emit_label,
  input logic [7:0]        emit_select,
  input logic [2:0]        emit_line,
  input logic [15:0]       emit_column,
  input logic              row_done,
  input logic              packet_space,
  input logic [15:0]       cx,
  input logic [15:0]       cy,
  input logic [15:0]       fx,
  input logic [15:0]       kx,
  input logic [15:0]       ky,
  input logic [7:0][15:0]  plane_nx,
  input logic [7:0][15:0]  plane_ny,
  input logic [7:0][15:0]  plane_nz,
  input logic [7:0][15:0]  plane_d,
  input logic [7:0][12:0]  gate_half,
  input logic              pose_arrived,
  input logic [11:0][15:0] held_pose,
  input logic [3:0][47:0]  point_read_data
);

  logic                   peak_ready;
  logic                   accept_enable;
  logic                   pace_hold;
  logic                   fill_locked;
  logic                   packet_enable;
  logic                   marker_enable;
  logic                   swap;
  logic                   insert;
  logic [63:0]            insert_data;
  logic                   clear_fill;
  logic                   row_complete;
  logic                   row_pending;
  logic [9:0]             window_row;
  logic                   marker_go;
  logic [31:0]            marker_tag;
  logic                   config_go;
  logic                   config_write;
  logic [7:0]             config_address;
  logic [31:0]            config_data;
  logic                   gate_flush;
  logic                   gate_load_enable;
  logic                   gate_read_grant;
  logic                   cost_start;
  logic                   row_load;
  logic [9:0]             load_row;
  logic [7:0]             load_tracked;
  logic                   load_bank;
  logic                   marker_push;
  logic [63:0]            marker_data;
  logic                   config_apply;
  logic                   op_valid;
  logic                   op_ready;
  logic [1:0]             op_code;
  logic [9:0]             op_tag;
  logic [23:0][15:0]      op_operand;
  logic                   op_abort;
  logic                   res_valid;
  logic [1:0]             res_code;
  logic [9:0]             res_tag;
  logic [7:0][15:0]       res_word;
  logic [3:0]             point_enable;
  logic [3:0]             point_write;
  logic [7:0]             point_address;
  logic [47:0]            point_write_data;
  logic [3:0]             gate_enable;
  logic [3:0]             gate_write;
  logic [7:0]             gate_address;
  logic [31:0]            gate_write_data;

  // Parser, sequencer and geometry pipeline
  // The other units are left out and their outputs are free inputs here, so the proof covers whatever they do.
  peak_parser u_peak_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .peak_valid     (peak_valid),
    .peak_ready     (peak_ready),
    .peak_data      (peak_data),
    .peak_tag       (peak_tag),
    .peak_last      (peak_last),
    .accept_enable  (accept_enable),
    .pace_hold      (pace_hold),
    .fill_locked    (fill_locked),
    .window_ready   (window_ready),
    .packet_enable  (packet_enable),
    .marker_enable  (marker_enable),
    .swap           (swap),
    .insert         (insert),
    .insert_data    (insert_data),
    .clear_fill     (clear_fill),
    .row_complete   (row_complete),
    .row_pending    (row_pending),
    .window_row     (window_row),
    .marker_go      (marker_go),
    .marker_tag     (marker_tag),
    .config_go      (config_go),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data)
  );

  geometry_pipe u_geometry_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_tag     (op_tag),
    .op_operand (op_operand),
    .op_abort   (op_abort),
    .res_valid  (res_valid),
    .res_code   (res_code),
    .res_tag    (res_tag),
    .res_word   (res_word)
  );

  track_sequencer u_track_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .accept_enable     (accept_enable),
    .pace_hold         (pace_hold),
    .fill_locked       (fill_locked),
    .packet_enable     (packet_enable),
    .marker_enable     (marker_enable),
    .row_complete      (row_complete),
    .row_pending       (row_pending),
    .window_row        (window_row),
    .swap              (swap),
    .marker_go         (marker_go),
    .marker_tag        (marker_tag),
    .match_bank        (match_bank),
    .window_ready      (window_ready),
    .tracked           (tracked),
    .gate_flush        (gate_flush),
    .gate_load_enable  (gate_load_enable),
    .gate_read_request (gate_read_request),
    .gate_read_address (gate_read_address),
    .gate_read_grant   (gate_read_grant),
    .cost_start        (cost_start),
    .matcher_done      (matcher_done),
    .row_load          (row_load),
    .load_row          (load_row),
    .load_tracked      (load_tracked),
    .load_bank         (load_bank),
    .row_free          (row_free),
    .label_row_active  (label_row_active),
    .label_read_bank   (label_read_bank),
    .emit_label        (emit_label),
    .emit_select       (emit_select),
    .emit_line         (emit_line),
    .emit_column       (emit_column),
    .row_done          (row_done),
    .marker_push       (marker_push),
    .marker_data       (marker_data),
    .packet_space      (packet_space),
    .config_apply      (config_apply),
    .cx                (cx),
    .cy                (cy),
    .fx                (fx),
    .kx                (kx),
    .ky                (ky),
    .plane_nx          (plane_nx),
    .plane_ny          (plane_ny),
    .plane_nz          (plane_nz),
    .plane_d           (plane_d),
    .gate_half         (gate_half),
    .pose_arrived      (pose_arrived),
    .held_pose         (held_pose),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_code           (op_code),
    .op_tag            (op_tag),
    .op_operand        (op_operand),
    .op_abort          (op_abort),
    .res_valid         (res_valid),
    .res_code          (res_code),
    .res_tag           (res_tag),
    .res_word          (res_word),
    .point_enable      (point_enable),
    .point_write       (point_write),
    .point_address     (point_address),
    .point_write_data  (point_write_data),
    .point_read_data   (point_read_data),
    .gate_enable       (gate_enable),
    .gate_write        (gate_write),
    .gate_address      (gate_address),
    .gate_write_data   (gate_write_data)
  );

  // Start inside a reset
  // The reset is left free after the first cycle, so resets in mid-traffic are covered.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Count the triangulations in flight
  // Each is counted once, in the stage that holds it, from its accept to the sequencer's result register.
  // Front steps end at 12, depth_due covers steps 13 and 14, and the reciprocal is busy for the 8 cycles
  // after it. The middle registers load at step 12, so both of those stages read middle_triangulate.
  // Back steps 1 and 2 read middle_triangulate too, because back_triangulate is loaded only at step 2.
  logic       triangulate_front;
  logic       triangulate_depth;
  logic       triangulate_middle;
  logic       triangulate_back;
  logic       triangulate_result;
  logic       triangulate_written;
  logic [3:0] triangulations_in_flight;

  assign triangulate_front = u_geometry_pipe.front_code == 2'd2
                           & u_geometry_pipe.front_step != 6'd0 & u_geometry_pipe.front_step <= 6'd12;
  assign triangulate_depth = |u_geometry_pipe.depth_due & u_geometry_pipe.middle_triangulate;
  assign triangulate_middle = u_geometry_pipe.u_reciprocal.busy & u_geometry_pipe.middle_triangulate;
  assign triangulate_back = (|u_geometry_pipe.back_stage[2:1] & u_geometry_pipe.middle_triangulate)
                          | (|u_geometry_pipe.back_stage[8:3] & u_geometry_pipe.back_triangulate);
  assign triangulate_result = res_valid & res_code == 2'd2;
  assign triangulate_written = u_track_sequencer.result_valid & u_track_sequencer.result_code == 2'd2;
  assign triangulations_in_flight = 4'(triangulate_front) + 4'(triangulate_depth) + 4'(triangulate_middle)
                                  + 4'(triangulate_back) + 4'(triangulate_result) + 4'(triangulate_written);

  always_comb begin
    // Check the term that mutant 23 removes
    // The mutant changes nothing while the term is 0 whenever the rest of row_load is 1.
    assert (!(u_track_sequencer.match_busy & (u_track_sequencer.match_finished | matcher_done) & row_free
              & (u_track_sequencer.match_row[2:0] == 3'd0) & u_track_sequencer.triangulation_busy));

    // Match the sequencer's count to the pipeline
    assert (u_track_sequencer.triangulation_outstanding == triangulations_in_flight);
  end

endmodule
