// Multi-line laser tracker

module mlt_tracker #(
  parameter int PEAKS = 10
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic [63:0] peak_data,
  input  logic [1:0]  peak_tag,
  input  logic        peak_last,
  output logic        label_valid,
  input  logic        label_ready,
  output logic [63:0] label_data,
  output logic [1:0]  label_tag,
  output logic        label_last,
  input  logic        clk_pose,
  input  logic        rst_pose_n,
  input  logic        pose_valid,
  output logic        pose_ready,
  input  logic [15:0] pose_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic pose_rst_n;

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n_port (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_rst_n)
  );

  reset_sync u_reset_pose (
    .clk        (clk_pose),
    .rst_n_port (rst_pose_n),
    .scan_mode  (scan_mode),
    .rst_n      (pose_rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Stream parser and register file
  logic                   accept_enable;
  logic                   pace_hold;
  logic                   fill_locked;
  logic                   window_ready;
  logic                   packet_enable;
  logic                   marker_enable;
  logic                   swap;
  logic                   insert;
  logic [63:0]            insert_data;
  logic                   clear_fill;
  logic                   row_complete;
  logic                   row_pending;
  logic [9:0]             window_row;
  logic                   marker_held;
  logic                   marker_go;
  logic [31:0]            marker_tag;
  logic                   config_go;
  logic                   config_write;
  logic [7:0]             config_address;
  logic [31:0]            config_data;
  logic                   match_bank;
  logic [PEAKS-1:0]       match_valid;
  logic [PEAKS-1:0][15:0] match_column;
  logic                   read_bank;
  logic [3:0]             read_rank;
  logic [31:0]            read_peak;

  peak_parser u_peak_parser (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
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
    .marker_held    (marker_held),
    .marker_go      (marker_go),
    .marker_tag     (marker_tag),
    .config_go      (config_go),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data)
  );

  peak_regfile #(
    .PEAKS (PEAKS)
  ) u_peak_regfile (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .insert       (insert),
    .insert_data  (insert_data),
    .clear_fill   (clear_fill),
    .swap         (swap),
    .match_bank   (match_bank),
    .match_valid  (match_valid),
    .match_column (match_column),
    .read_bank    (read_bank),
    .read_rank    (read_rank),
    .read_peak    (read_peak)
  );

  // Configuration
  logic                   config_apply;
  logic                   response_valid;
  logic [63:0]            response_data;
  logic [15:0]            cx;
  logic [15:0]            cy;
  logic [15:0]            fx;
  logic [15:0]            kx;
  logic [15:0]            ky;
  logic [7:0]             line_enable;
  logic                   reacquire_shadow;
  logic                   reacquire;
  logic [7:0][15:0]       plane_nx;
  logic [7:0][15:0]       plane_ny;
  logic [7:0][15:0]       plane_nz;
  logic [7:0][15:0]       plane_d;
  logic [7:0][12:0]       gate_half;
  logic [7:0][15:0]       acquire_centre;
  logic [7:0][12:0]       acquire_half;

  config_regs u_config_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (config_go),
    .request_write   (config_write),
    .request_address (config_address),
    .request_data    (config_data),
    .apply           (config_apply),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .cx              (cx),
    .cy              (cy),
    .fx              (fx),
    .kx              (kx),
    .ky              (ky),
    .line_enable     (line_enable),
    .reacquire_shadow (reacquire_shadow),
    .reacquire       (reacquire),
    .plane_nx        (plane_nx),
    .plane_ny        (plane_ny),
    .plane_nz        (plane_nz),
    .plane_d         (plane_d),
    .gate_half       (gate_half),
    .acquire_centre  (acquire_centre),
    .acquire_half    (acquire_half)
  );

  // Pose port and crossing
  logic                   pose_request;
  logic                   pose_acknowledge;
  logic [11:0][15:0]      pose_bank;
  logic                   pose_arrived;
  logic [11:0][15:0]      held_pose;

  pose_port u_pose_port (
    .clk         (clk_pose),
    .rst_n       (pose_rst_n),
    .scan_en     (scan_en),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .acknowledge (pose_acknowledge),
    .request     (pose_request),
    .bank        (pose_bank)
  );

  pose_sync u_pose_sync (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .marker_held  (marker_held),
    .request      (pose_request),
    .bank         (pose_bank),
    .acknowledge  (pose_acknowledge),
    .pose_arrived (pose_arrived),
    .held_pose    (held_pose)
  );

  // Geometry pipeline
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

  geometry_pipe u_geometry_pipe (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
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

  // Windows
  logic                   gate_flush;
  logic                   gate_load_enable;
  logic                   gate_read_request;
  logic [7:0]             gate_read_address;
  logic                   gate_read_grant;
  logic [3:0][31:0]       gate_read_data;
  logic [7:0][15:0]       win_centre;
  logic [7:0][12:0]       win_half;
  logic [7:0]             tracked;

  gate_interp u_gate_interp (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .row            (window_row),
    .flush          (gate_flush),
    .load_enable    (gate_load_enable),
    .read_request   (gate_read_request),
    .read_address   (gate_read_address),
    .read_grant     (gate_read_grant),
    .read_data      (gate_read_data),
    .acquire_centre (acquire_centre),
    .acquire_half   (acquire_half),
    .reacquire      (reacquire),
    .window_ready   (window_ready),
    .win_centre     (win_centre),
    .win_half       (win_half),
    .tracked        (tracked)
  );

  // Cost array and matcher
  logic                   cost_start;
  logic                   cost_valid;
  logic [PEAKS-1:0][7:0]  bid;
  logic [PEAKS-1:0][7:0][12:0] cost;
  logic                   matcher_done;
  logic [7:0]             line_matched;
  logic [7:0][3:0]        line_peak;
  logic [7:0][12:0]       line_cost;

  cost_array #(
    .PEAKS (PEAKS)
  ) u_cost_array (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (cost_start),
    .peak_valid  (match_valid),
    .peak_column (match_column),
    .line_enable (line_enable),
    .win_centre  (win_centre),
    .win_half    (win_half),
    .cost_valid  (cost_valid),
    .bid         (bid),
    .cost        (cost)
  );

  greedy_matcher #(
    .PEAKS (PEAKS)
  ) u_greedy_matcher (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (cost_valid),
    .bid          (bid),
    .cost         (cost),
    .busy         (),
    .done         (matcher_done),
    .line_matched (line_matched),
    .line_peak    (line_peak),
    .line_cost    (line_cost)
  );

  // Label output
  logic                   row_load;
  logic [9:0]             load_row;
  logic [7:0]             load_tracked;
  logic                   load_bank;
  logic                   row_free;
  logic                   label_row_active;
  logic                   marker_push;
  logic [63:0]            marker_data;
  logic                   packet_space;
  logic                   emit_label;
  logic [7:0]             emit_select;
  logic [2:0]             emit_line;
  logic [15:0]            emit_column;
  logic                   row_done;

  // Revise the response at the packet entry
  // Revision 2 reads ID as 0x4D4C5402 and bit 8 of LINE_ENABLE here, one cycle after the response register,
  // because the response mux has no timing margin for them. The shadow reacquire bit loads on the same edge as
  // the response, so it already holds the value after the access. Only addresses 0x00 and 0x04 answer without
  // error and with address bits 5, 4, 1 and 0 clear, an ID response always holds 0x4D4C5401 and a LINE_ENABLE
  // response has bit 8 clear, so the decode and the bit changes below are exact.
  logic        response_known;
  logic        response_identity;
  logic        response_enable;
  logic [63:0] response_revised;

  assign response_known = ~response_data[62] & ~response_data[45] & ~response_data[44] & ~response_data[41]
                        & ~response_data[40];
  assign response_identity = response_known & ~response_data[42];
  assign response_enable = response_known & response_data[42];

  always_comb begin
    response_revised = response_data;
    response_revised[0] = response_data[0] & ~response_identity;
    response_revised[1] = response_data[1] | response_identity;
    response_revised[8] = response_enable ? reacquire_shadow : response_data[8];
  end

  label_output u_label_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_load     (row_load),
    .row_number   (load_row),
    .row_tracked  (load_tracked),
    .row_bank     (load_bank),
    .line_matched (line_matched),
    .line_peak    (line_peak),
    .line_cost    (line_cost),
    .row_free     (row_free),
    .row_active   (label_row_active),
    .read_bank    (read_bank),
    .read_rank    (read_rank),
    .read_peak    (read_peak),
    .packet_push  (marker_push | response_valid),
    .packet_tag   (marker_push ? 2'd1 : 2'd2),
    .packet_data  (marker_push ? marker_data : response_revised),
    .packet_space (packet_space),
    .emit_label   (emit_label),
    .emit_select  (emit_select),
    .emit_line    (emit_line),
    .emit_column  (emit_column),
    .row_done     (row_done),
    .label_valid  (label_valid),
    .label_ready  (label_ready),
    .label_data   (label_data),
    .label_tag    (label_tag),
    .label_last   (label_last)
  );

  // Sequencer
  logic [3:0]             point_enable;
  logic [3:0]             point_write;
  logic [7:0]             point_address;
  logic [47:0]            point_write_data;
  logic [3:0][47:0]       point_read_data;
  logic [3:0]             gate_enable;
  logic [3:0]             gate_write;
  logic [7:0]             gate_address;
  logic [31:0]            gate_write_data;

  track_sequencer u_track_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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
    .label_read_bank   (read_bank),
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

  // Point memories, lines 2m and 2m+1 in macro m
  point_sram u_point_sram_0 (
    .clk        (clk_core),
    .enable     (point_enable[0]),
    .write      (point_write[0]),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[0])
  );

  point_sram u_point_sram_1 (
    .clk        (clk_core),
    .enable     (point_enable[1]),
    .write      (point_write[1]),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[1])
  );

  point_sram u_point_sram_2 (
    .clk        (clk_core),
    .enable     (point_enable[2]),
    .write      (point_write[2]),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[2])
  );

  point_sram u_point_sram_3 (
    .clk        (clk_core),
    .enable     (point_enable[3]),
    .write      (point_write[3]),
    .address    (point_address),
    .write_data (point_write_data),
    .read_data  (point_read_data[3])
  );

  // Window memories, same line split
  gate_sram u_gate_sram_0 (
    .clk        (clk_core),
    .enable     (gate_enable[0]),
    .write      (gate_write[0]),
    .address    (gate_address),
    .write_data (gate_write_data),
    .read_data  (gate_read_data[0])
  );

  gate_sram u_gate_sram_1 (
    .clk        (clk_core),
    .enable     (gate_enable[1]),
    .write      (gate_write[1]),
    .address    (gate_address),
    .write_data (gate_write_data),
    .read_data  (gate_read_data[1])
  );

  gate_sram u_gate_sram_2 (
    .clk        (clk_core),
    .enable     (gate_enable[2]),
    .write      (gate_write[2]),
    .address    (gate_address),
    .write_data (gate_write_data),
    .read_data  (gate_read_data[2])
  );

  gate_sram u_gate_sram_3 (
    .clk        (clk_core),
    .enable     (gate_enable[3]),
    .write      (gate_write[3]),
    .address    (gate_address),
    .write_data (gate_write_data),
    .read_data  (gate_read_data[3])
  );

endmodule
