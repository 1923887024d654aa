// Configuration registers

module config_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             request_write,
  input  logic [7:0]       request_address,
  input  logic [31:0]      request_data,
  input  logic             apply,
  output logic             response_valid,
  output logic [63:0]      response_data,
  output logic [15:0]      cx,
  output logic [15:0]      cy,
  output logic [15:0]      fx,
  output logic [15:0]      kx,
  output logic [15:0]      ky,
  output logic [7:0]       line_enable,
  output logic             reacquire_shadow,
  output logic             reacquire,
  output logic [7:0][15:0] plane_nx,
  output logic [7:0][15:0] plane_ny,
  output logic [7:0][15:0] plane_nz,
  output logic [7:0][15:0] plane_d,
  output logic [7:0][12:0] gate_half,
  output logic [7:0][15:0] acquire_centre,
  output logic [7:0][12:0] acquire_half
);

  localparam logic [31:0] Identity = 32'h4D4C_5401;
  localparam int Globals = 4;
  localparam int Registers = Globals + 32;

  // Used bits of each register, globals first, then four per line
  localparam logic [31:0] MaskPrincipal = 32'hFFFF_FFFF;
  localparam logic [31:0] MaskFocal = 32'h0000_FFFF;
  localparam logic [31:0] MaskInverse = 32'hFFFF_FFFF;
  localparam logic [31:0] MaskEnable = 32'h0000_00FF;
  localparam logic [31:0] MaskPlaneA = 32'hFFFF_FFFF;
  localparam logic [31:0] MaskPlaneB = 32'hFFFF_FFFF;
  localparam logic [31:0] MaskGate = 32'h0000_1FFF;
  localparam logic [31:0] MaskAcquire = 32'h1FFF_FFFF;

  logic [Registers-1:0][31:0] shadow;
  logic [Registers-1:0][31:0] active;
  logic [Registers-1:0][31:0] mask;
  logic [Registers-1:0]       select;
  logic                       is_identity;
  logic                       is_global;
  logic                       is_line;
  logic [2:0]                 line;
  logic                       known;
  logic                       error;
  logic [31:0]                read_value;
  logic [31:0]                written_value;
  logic [31:0]                result;
  logic [5:0]                 index;

  // Decode the register address
  assign is_identity = (request_address == 8'h00);
  assign is_global = (request_address >= 8'h01) & (request_address <= 8'h04);
  assign is_line = (request_address >= 8'h10) & (request_address <= 8'h2F);
  assign line = request_address[4:2] ^ 3'b100;
  assign index = is_global ? 6'(request_address - 8'h01) : 6'(Globals + {line, request_address[1:0]});
  assign known = is_global | is_line;
  assign error = request_write ? ~known : ~(known | is_identity);

  always_comb begin
    mask[0] = MaskPrincipal;
    mask[1] = MaskFocal;
    mask[2] = MaskInverse;
    mask[3] = MaskEnable;
    for (int l = 0; l < 8; l++) begin
      mask[Globals + 4 * l] = MaskPlaneA;
      mask[Globals + 4 * l + 1] = MaskPlaneB;
      mask[Globals + 4 * l + 2] = MaskGate;
      mask[Globals + 4 * l + 3] = MaskAcquire;
    end
  end

  always_comb begin
    for (int r = 0; r < Registers; r++) begin
      select[r] = request & request_write & known & (index == r[5:0]);
    end
  end

  // Write the shadow set, one gated clock per register
  for (genvar r = 0; r < Registers; r++) begin : g_shadow
    logic shadow_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select[r]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 32'd0;
      end else begin
        stored <= request_data & mask[r];
      end
    end

    assign shadow[r] = stored;
  end

  // Copy the shadow set at the frame marker
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // Hold the reacquire bit of LINE_ENABLE
  // Revision 2 adds bit 8 on an ungated clock with its own load enables, because the register's shadow gate has
  // no room for another sink. Its readback joins the response at the packet entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reacquire_shadow <= 1'b0;
    end else if (select[3]) begin
      reacquire_shadow <= request_data[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reacquire <= 1'b0;
    end else if (apply) begin
      reacquire <= reacquire_shadow;
    end
  end

  // Form the response
  always_comb begin
    read_value = 32'd0;
    written_value = 32'd0;
    for (int r = 0; r < Registers; r++) begin
      if (index == r[5:0]) begin
        read_value = shadow[r];
        written_value = request_data & mask[r];
      end
    end
  end

  always_comb begin
    if (error) begin
      result = 32'd0;
    end else if (is_identity) begin
      result = Identity;
    end else if (request_write) begin
      result = written_value;
    end else begin
      result = read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= {request_write, error, 14'd0, request_address, 8'd0, result};
  end

  // Unpack the active set
  assign cx = active[0][15:0];
  assign cy = active[0][31:16];
  assign fx = active[1][15:0];
  assign kx = active[2][15:0];
  assign ky = active[2][31:16];
  assign line_enable = active[3][7:0];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      plane_nx[l] = active[Globals + 4 * l][15:0];
      plane_ny[l] = active[Globals + 4 * l][31:16];
      plane_nz[l] = active[Globals + 4 * l + 1][15:0];
      plane_d[l] = active[Globals + 4 * l + 1][31:16];
      gate_half[l] = active[Globals + 4 * l + 2][12:0];
      acquire_centre[l] = active[Globals + 4 * l + 3][15:0];
      acquire_half[l] = active[Globals + 4 * l + 3][28:16];
    end
  end

endmodule
