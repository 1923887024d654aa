// Geometry pipeline

module geometry_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              op_valid,
  output logic              op_ready,     // every second cycle from 12 cycles after an accept, 62 after a compose
  input  logic [1:0]        op_code,      // 0 compose, 1 project, 2 triangulate, 3 ignored
  input  logic [9:0]        op_tag,
  input  logic [23:0][15:0] op_operand,
  input  logic              op_abort,     // drops a compose in flight
  output logic              res_valid,    // 27 cycles after a project accept, 31 after a triangulate, 63 after a compose
  output logic [1:0]        res_code,
  output logic [9:0]        res_tag,
  output logic [7:0][15:0]  res_word
);

  localparam logic [1:0] OP_COMPOSE = 2'd0;
  localparam logic [1:0] OP_PROJECT = 2'd1;
  localparam logic [1:0] OP_TRIANGULATE = 2'd2;

  typedef enum logic [3:0] {
    A_WORD0, A_WORD2, A_WORD3, A_WORD4, A_WORD5, A_WORD6, A_WORD7, A_WORD8,
    A_DIVIDEND, A_DOUBLED, A_SCALED, A_HELD
  } a_source_t;

  typedef enum logic [4:0] {
    B_WORD0, B_WORD1, B_WORD2, B_WORD3, B_ROW, B_TO, B_TN, B_RO,
    B_RAY_X, B_RAY_Y, B_INVERSE, B_FACTOR, B_LAST, B_ONE
  } b_source_t;

  typedef enum logic [2:0] {
    BASE_NONE, BASE_SUM, BASE_T0, BASE_T2, BASE_NZ, BASE_CX
  } base_source_t;

  typedef struct packed {
    a_source_t    a_source;
    logic         a_signed;
    b_source_t    b_source;
    logic         b_signed;
    logic         negate;
    base_source_t base;
  } micro_t;

  localparam micro_t IDLE = '{A_WORD0, 1'b1, B_WORD0, 1'b1, 1'b0, BASE_NONE};

  logic                accept;
  logic                phase;
  logic [4:0]          wait_pairs;
  logic [8:0][15:0]    operand;
  logic [15:0]         tn_ring [0:2];
  logic [15:0]         to_ring [0:2];
  logic [15:0]         ro_ring [0:8];
  logic [9:0]          tag_hold;
  logic [1:0]          front_code;
  logic [5:0]          front_step;
  logic [5:0]          front_last;
  logic [1:0]          depth_due;
  logic [4:0]          pair;
  logic [3:0]          group;
  logic [1:0]          term;
  logic                front_issue;
  micro_t              micro;

  logic [16:0]         issue_a;
  logic [16:0]         issue_b;
  logic [16:0]         multiplier_a;
  logic [18:0]         recoded_b;
  base_source_t        base_1;
  logic                accumulate_1;
  logic                accumulate_2;
  logic [33:0]         base_row;
  logic [8:0]          row_negative;
  logic [10:0][33:0]   partial;
  logic [33:0]         carry_save [0:17];
  logic signed [33:0]  product;
  logic signed [33:0]  sum;

  logic                ray_step;
  logic signed [19:0]  dot_wide;
  logic                dot_fits;
  logic [15:0]         dot_word;
  logic [15:0]         front_x;
  logic [15:0]         front_y;
  logic                front_fault;

  logic [15:0]         magnitude;
  logic [3:0]          lead;
  logic                depth_fault;
  logic                plane_fault;
  logic                divide_start;
  logic                inverse_done;
  logic [15:0]         inverse;

  logic                middle_triangulate;
  logic [9:0]          middle_tag;
  logic [15:0]         middle_a;
  logic [15:0]         middle_b;
  logic [15:0]         middle_c;
  logic [3:0]          middle_shift;
  logic                middle_negative;
  logic                middle_fault;

  logic [8:1]          back_stage;
  logic                back_triangulate;
  logic                back_negative;
  logic [9:0]          back_tag;
  logic [15:0]         back_c;
  logic                back_fault;
  logic [15:0]         scaled_hold;

  logic signed [25:0]  scaled;
  logic                scaled_bad;
  logic signed [19:0]  coordinate;
  logic                column_bad;
  logic                coordinate_bad;
  logic                project_fault;
  logic                triangulate_fault;

  // Extend a word to a multiplier operand
  function automatic logic [16:0] extend(input logic [15:0] word, input logic is_signed);
    return {is_signed & word[15], word};
  endfunction

  // Add three rows without carries
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // Project microcode
  // Xp then Zp, each with its translation added at the first product.
  function automatic micro_t project_micro(input logic [2:0] index);
    case (index)
      3'd0:    return '{A_WORD3, 1'b1, B_WORD0, 1'b1, 1'b0, BASE_T0};
      3'd1:    return '{A_WORD4, 1'b1, B_WORD1, 1'b1, 1'b0, BASE_SUM};
      3'd2:    return '{A_WORD5, 1'b1, B_WORD2, 1'b1, 1'b0, BASE_SUM};
      3'd3:    return '{A_WORD6, 1'b1, B_WORD0, 1'b1, 1'b0, BASE_T2};
      3'd4:    return '{A_WORD7, 1'b1, B_WORD1, 1'b1, 1'b0, BASE_SUM};
      default: return '{A_WORD8, 1'b1, B_WORD2, 1'b1, 1'b0, BASE_SUM};
    endcase
  endfunction

  // Triangulate microcode
  // Each ray is u * kx - cx * kx, which equals (u - cx) * kx without a subtractor in front of the multiplier.
  function automatic micro_t triangulate_micro(input logic [2:0] index);
    case (index)
      3'd0:    return '{A_WORD4, 1'b0, B_WORD0, 1'b0, 1'b0, BASE_NONE};
      3'd1:    return '{A_WORD4, 1'b0, B_WORD2, 1'b0, 1'b1, BASE_SUM};
      3'd2:    return '{A_WORD5, 1'b0, B_ROW, 1'b0, 1'b0, BASE_NONE};
      3'd3:    return '{A_WORD5, 1'b0, B_WORD3, 1'b0, 1'b1, BASE_SUM};
      3'd4:    return '{A_WORD6, 1'b1, B_RAY_X, 1'b1, 1'b0, BASE_NZ};
      default: return '{A_WORD7, 1'b1, B_RAY_Y, 1'b1, 1'b0, BASE_SUM};
    endcase
  endfunction

  // Compose microcode
  // Ten groups of three products: T0 by to and by tn, T2 likewise, then M0[0..2] and M2[0..2].
  function automatic micro_t compose_micro(input logic [3:0] index, input logic [1:0] k);
    micro_t entry;
    entry = '{A_WORD0, 1'b1, B_WORD0, 1'b1, 1'b0, (k == 2'd0) ? BASE_NONE : BASE_SUM};
    case ({(index == 4'd2 || index == 4'd3 || index >= 4'd7), k})
      3'b000:  entry.a_source = A_WORD0;
      3'b001:  entry.a_source = A_WORD3;
      3'b010:  entry.a_source = A_WORD6;
      3'b100:  entry.a_source = A_WORD2;
      3'b101:  entry.a_source = A_WORD5;
      default: entry.a_source = A_WORD8;
    endcase
    case (index)
      4'd0, 4'd2: entry.b_source = B_TO;
      4'd1, 4'd3: entry.b_source = B_TN;
      default:    entry.b_source = B_RO;
    endcase
    if (index == 4'd1 || index == 4'd3) begin
      entry.negate = 1'b1;
      entry.base = BASE_SUM;
    end
    return entry;
  endfunction

  // Pace the accepts
  // Accepts fall on even cycles only, so the front products of one operation take the odd multiplier
  // slots and the back products of the one before it the even slots.
  assign accept = op_valid && op_ready;

  // Drop a compose in flight
  // A compose has no back products, so stopping its front steps frees the multiplier at the next even cycle. Its
  // result words that have loaded are overwritten by the next result, and res_valid never rises for it.
  logic compose_abort;

  assign compose_abort = op_abort && front_code == OP_COMPOSE && front_step != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      wait_pairs <= 5'd0;
      op_ready <= 1'b0;
    end else begin
      phase <= !phase;
      if (accept) begin
        wait_pairs <= (op_code == OP_COMPOSE) ? 5'd30 : 5'd5;
      end else if (compose_abort) begin
        wait_pairs <= 5'd0;
      end else if (phase && wait_pairs != 5'd0) begin
        wait_pairs <= wait_pairs - 5'd1;
      end
      op_ready <= phase && wait_pairs == 5'd0;
    end
  end

  // Hold the operands
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= op_operand[8:0];
    tag_hold <= op_tag;
    front_code <= op_code;
  end

  // Turn the rings
  // Words 9 to 23 turn by one place a cycle, so each ring offers its words at position 0 in the order that
  // the compose reads them at its odd steps: to and tn in k order from steps 1 and 7, the columns of Ro from
  // step 25. The other readers take the place where their word is at that step.
  // The rings turn only from an accept to the last front step. Every read falls on a front step (T0 and T2
  // through base_1 at steps 2 and 8, the middle registers at step 12), and the ring has turned in every cycle
  // since the accept, so each word is found at the same place as on a free clock.
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (accept || front_step != 6'd0),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      tn_ring[0] <= op_operand[9];
      tn_ring[1] <= op_operand[11];
      tn_ring[2] <= op_operand[10];
      to_ring[0] <= op_operand[21];
      to_ring[1] <= op_operand[23];
      to_ring[2] <= op_operand[22];
      ro_ring[0] <= op_operand[14];
      ro_ring[1] <= op_operand[18];
      ro_ring[2] <= op_operand[17];
      ro_ring[3] <= op_operand[13];
      ro_ring[4] <= op_operand[20];
      ro_ring[5] <= op_operand[16];
      ro_ring[6] <= op_operand[12];
      ro_ring[7] <= op_operand[19];
      ro_ring[8] <= op_operand[15];
    end else begin
      for (int i = 0; i < 3; i++) begin
        tn_ring[i] <= tn_ring[(i + 1) % 3];
        to_ring[i] <= to_ring[(i + 1) % 3];
      end
      for (int i = 0; i < 9; i++) begin
        ro_ring[i] <= ro_ring[(i + 1) % 9];
      end
    end
  end

  // Count the front steps
  assign front_last = (front_code == OP_COMPOSE) ? 6'd62 : 6'd12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_step <= 6'd0;
    end else if (accept) begin
      front_step <= 6'd1;
    end else if (compose_abort || front_step == front_last) begin
      front_step <= 6'd0;
    end else if (front_step != 6'd0) begin
      front_step <= front_step + 6'd1;
    end
  end

  // Decode the front product
  assign pair = front_step[5:1];
  assign group = 4'(pair / 5'd3);
  assign term = 2'(pair % 5'd3);

  always_comb begin
    front_issue = 1'b0;
    micro = IDLE;
    if (front_step[0]) begin
      case (front_code)
        OP_PROJECT: begin
          front_issue = pair < 5'd6;
          micro = project_micro(pair[2:0]);
        end
        OP_TRIANGULATE: begin
          front_issue = pair < 5'd6;
          micro = triangulate_micro(pair[2:0]);
        end
        OP_COMPOSE: begin
          front_issue = pair < 5'd30;
          micro = compose_micro(group, term);
        end
        default: begin
          front_issue = 1'b0;
        end
      endcase
    end

    // Take the even slots for the back products
    // The dividend goes by the reciprocal, then q doubled by fx with cx added, or the signed quotient by
    // rx, ry and one in 2^-14.
    if (inverse_done) begin
      micro = '{A_DIVIDEND, 1'b1, B_INVERSE, 1'b0, 1'b0, BASE_NONE};
    end else if (back_stage[2] && !middle_triangulate) begin
      micro = '{A_DOUBLED, 1'b1, B_FACTOR, 1'b0, 1'b0, BASE_CX};
    end else if (back_stage[2]) begin
      micro = '{A_SCALED, 1'b1, B_FACTOR, 1'b1, middle_negative, BASE_NONE};
    end else if (back_stage[4] && back_triangulate) begin
      micro = '{A_HELD, 1'b1, B_LAST, 1'b1, back_negative, BASE_NONE};
    end else if (back_stage[6] && back_triangulate) begin
      micro = '{A_HELD, 1'b1, B_ONE, 1'b1, back_negative, BASE_NONE};
    end
  end

  // Select the multiplier operands
  always_comb begin
    case (micro.a_source)
      A_WORD0:    issue_a = extend(operand[0], 1'b1);
      A_WORD2:    issue_a = extend(operand[2], 1'b1);
      A_WORD3:    issue_a = extend(operand[3], 1'b1);
      A_WORD4:    issue_a = extend(operand[4], micro.a_signed);
      A_WORD5:    issue_a = extend(operand[5], micro.a_signed);
      A_WORD6:    issue_a = extend(operand[6], 1'b1);
      A_WORD7:    issue_a = extend(operand[7], 1'b1);
      A_WORD8:    issue_a = extend(operand[8], 1'b1);
      A_DIVIDEND: issue_a = extend(middle_a, 1'b1);
      A_DOUBLED:  issue_a = {scaled[15:0], 1'b0};
      A_SCALED:   issue_a = extend(scaled[15:0], 1'b1);
      default:    issue_a = extend(scaled_hold, 1'b1);
    endcase

    case (micro.b_source)
      B_WORD0:   issue_b = extend(operand[0], micro.b_signed);
      B_WORD1:   issue_b = extend(operand[1], 1'b1);
      B_WORD2:   issue_b = extend(operand[2], micro.b_signed);
      B_WORD3:   issue_b = extend(operand[3], 1'b0);
      B_ROW:     issue_b = {1'b0, operand[1][10:0], 5'd0};
      B_TO:      issue_b = extend(to_ring[0], 1'b1);
      B_TN:      issue_b = extend(tn_ring[0], 1'b1);
      B_RO:      issue_b = extend(ro_ring[0], 1'b1);
      B_RAY_X:   issue_b = extend(front_x, 1'b1);
      B_RAY_Y:   issue_b = extend(front_y, 1'b1);
      B_INVERSE: issue_b = extend(inverse, 1'b0);
      B_FACTOR:  issue_b = extend(middle_b, micro.b_signed);
      B_LAST:    issue_b = extend(back_c, 1'b1);
      default:   issue_b = 17'd16384;
    endcase
  end

  // Clock the multiplier while an operation is in flight
  // An issue loads the operand registers in its own cycle and the product in the next, and the product is
  // used in the cycle after that (by the sum, as scaled at back stage 2, as the coordinate at back stages 4, 6
  // and 8). Front issues fall on steps 1 to 59 and back issues from inverse_done to back stage 6, so both
  // loads of every issue fall inside this window and the two stages can share the gate.
  logic multiply_clk;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (front_step != 6'd0 || back_stage[7:1] != 7'd0 || inverse_done),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // Recode the second operand on its way in
  // Inverting every recoded bit negates every Booth digit, which gives the negated product at no cost in the
  // multiply cycle.
  always_ff @(posedge multiply_clk) begin
    multiplier_a <= issue_a;
    recoded_b <= {issue_b[16], issue_b, 1'b0} ^ {19{micro.negate}};
    base_1 <= micro.base;
  end

  // Pick the row added to the product
  // A translation or nz enters scaled by 2^14 before the shift, which equals adding it after. T0 is read in
  // cycle 2 and T2 in cycle 8, where the tn ring holds them at places 2 and 1.
  always_comb begin
    case (base_1)
      BASE_SUM: base_row = sum;
      BASE_T0:  base_row = 34'($signed(tn_ring[2])) << 14;
      BASE_T2:  base_row = 34'($signed(tn_ring[1])) << 14;
      BASE_NZ:  base_row = 34'($signed(operand[8])) << 14;
      BASE_CX:  base_row = {4'd0, back_c, 14'd0};
      default:  base_row = 34'd0;
    endcase
  end

  // Multiply and add
  // Radix-4 Booth rows with inverted sign bits and a sign correction in row 9. Each row's negation bit goes
  // into the free bits of the next row.
  always_comb begin
    partial = '0;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  digit;
      logic [17:0] multiple;
      digit = recoded_b[2 * i +: 3];
      row_negative[i] = digit[2] && !(digit[1] && digit[0]);
      multiple = ({18{digit[1] ^ digit[0]}} & {multiplier_a[16], multiplier_a})
               | ({18{(digit[2] ^ digit[1]) && !(digit[1] ^ digit[0])}} & {multiplier_a, 1'b0});
      multiple = multiple ^ {18{row_negative[i]}};
      partial[i] = partial[i] | (34'({~multiple[17], multiple[16:0]}) << (2 * i));
      if (i < 8) begin
        partial[i + 1][2 * i] = row_negative[i];
      end
      partial[9] = partial[9] - (34'd1 << (17 + 2 * i));
    end
    partial[9][16] = row_negative[8];
    partial[10] = base_row;

    // Reduce eleven rows to two
    {carry_save[0], carry_save[1]} = compress(partial[0], partial[1], partial[2]);
    {carry_save[2], carry_save[3]} = compress(partial[3], partial[4], partial[5]);
    {carry_save[4], carry_save[5]} = compress(partial[6], partial[7], partial[8]);
    {carry_save[6], carry_save[7]} = compress(carry_save[0], carry_save[1], carry_save[2]);
    {carry_save[8], carry_save[9]} = compress(carry_save[3], carry_save[4], carry_save[5]);
    {carry_save[10], carry_save[11]} = compress(carry_save[6], carry_save[7], partial[9]);
    {carry_save[12], carry_save[13]} = compress(carry_save[8], carry_save[9], partial[10]);
    {carry_save[14], carry_save[15]} = compress(carry_save[10], carry_save[11], carry_save[12]);
    {carry_save[16], carry_save[17]} = compress(carry_save[13], carry_save[14], carry_save[15]);
  end

  always_ff @(posedge multiply_clk) begin
    product <= $signed(carry_save[16] + carry_save[17]);
  end

  // Keep the running sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_1 <= 1'b0;
      accumulate_2 <= 1'b0;
    end else begin
      accumulate_1 <= front_issue;
      accumulate_2 <= accumulate_1;
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate_2),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= product;
  end

  // Scale the sum
  assign ray_step = front_code == OP_TRIANGULATE && (front_step == 6'd6 || front_step == 6'd10);
  assign dot_wide = ray_step ? 20'(sum >>> 15) : 20'(sum >>> 14);
  assign dot_fits = dot_wide[19:15] == '0 || dot_wide[19:15] == '1;
  assign dot_word = dot_fits ? dot_wide[15:0] : {dot_wide[19], {15{!dot_wide[19]}}};

  // Keep Xp, the rays and T0
  logic front_x_load;
  logic front_x_clk;
  logic front_y_clk;

  assign front_x_load = (front_step == 6'd8 && front_code == OP_PROJECT)
                     || (front_step == 6'd6 && front_code == OP_TRIANGULATE)
                     || (front_step == 6'd14 && front_code == OP_COMPOSE);

  clock_gate u_front_x_gate (
    .clk         (clk),
    .enable      (front_x_load),
    .test_enable (scan_en),
    .gated_clk   (front_x_clk)
  );

  always_ff @(posedge front_x_clk) begin
    front_x <= dot_word;
  end

  clock_gate u_front_y_gate (
    .clk         (clk),
    .enable      (front_step == 6'd10 && front_code == OP_TRIANGULATE),
    .test_enable (scan_en),
    .gated_clk   (front_y_clk)
  );

  always_ff @(posedge front_y_clk) begin
    front_y <= dot_word;
  end

  always_ff @(posedge clk) begin
    if (front_step == 6'd8 && front_code == OP_PROJECT) begin
      front_fault <= !dot_fits || operand[2] == 16'd0;
    end
  end

  // Follow the depth past the last front step
  // The next operation can be accepted at step 12, which restarts the step count, so steps 13 and 14 of a
  // projection or triangulation are counted here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_due <= 2'd0;
    end else begin
      depth_due <= {depth_due[0], front_step == 6'd12 && (front_code == OP_PROJECT || front_code == OP_TRIANGULATE)};
    end
  end

  // Take the magnitude of the depth or the plane denominator
  // Zp and den are in the sum at steps 14 and 15, before the next operation's first product lands.
  always_comb begin
    magnitude = dot_word[15] ? 16'd0 - dot_word : dot_word;
    lead = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        lead = 4'(15 - i);
      end
    end
    depth_fault = !dot_fits || dot_word[15] || dot_word[14:6] == '0;
    plane_fault = magnitude[15:10] == '0;
  end

  assign divide_start = depth_due[1];

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .divisor  (magnitude),
    .done     (inverse_done),
    .quotient (inverse)
  );

  // Hand the operation to the back
  // A projection carries Xp, fx and cx, a triangulation d, rx and ry. The operands stay held until step 12,
  // the earliest next accept, where the rings hold d at tn place 1, cx at tn place 2 and fx at Ro place 4.
  // The operation before it reads these registers for the last time at its back stage 2, which falls on
  // step 12 at the earliest.
  logic middle_clk;

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (front_step == 6'd12 && (front_code == OP_PROJECT || front_code == OP_TRIANGULATE)),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_triangulate <= front_code == OP_TRIANGULATE;
    middle_tag <= tag_hold;
    if (front_code == OP_TRIANGULATE) begin
      middle_a <= tn_ring[1];
      middle_b <= front_x;
      middle_c <= front_y;
    end else begin
      middle_a <= front_x;
      middle_b <= ro_ring[4];
      middle_c <= tn_ring[2];
    end
  end

  // Hand over the depth's shift, sign and faults at step 14
  logic depth_clk;

  clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (depth_due[1]),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    middle_shift <= 4'd9 - lead;
    middle_negative <= dot_word[15];
    middle_fault <= middle_triangulate ? plane_fault : front_fault || depth_fault;
  end

  // Track the back steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_stage <= '0;
    end else begin
      back_stage <= {back_stage[7:1], inverse_done};
    end
  end

  // Divide by the depth
  // The product is shifted right by k + 1, which is 17 - lead, so it is cut at bit 8 and shifted by 9 - lead.
  assign scaled = $signed(product[33:8]) >>> middle_shift;

  // Check q for 16 bits, or t for ZMIN to 32767 with the sign of den
  always_comb begin
    if (!middle_triangulate) begin
      scaled_bad = scaled[25:15] != '0 && scaled[25:15] != '1;
    end else if (middle_negative) begin
      scaled_bad = scaled[25:15] != '1 || (scaled[14:6] == '1 && scaled[5:0] != '0) || scaled[14:0] == '0;
    end else begin
      scaled_bad = scaled[25:15] != '0 || scaled[14:6] == '0;
    end
  end

  // Hold the operation for the back products
  logic back_clk;

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_triangulate <= middle_triangulate;
    back_negative <= middle_negative;
    back_tag <= middle_tag;
    back_c <= middle_c;
    scaled_hold <= scaled[15:0];
  end

  // Collect the faults
  always_ff @(posedge clk) begin
    if (back_stage[2]) begin
      back_fault <= middle_fault || scaled_bad;
    end else if ((back_stage[4] || back_stage[6]) && back_triangulate) begin
      back_fault <= back_fault || coordinate_bad;
    end
  end

  // Scale to the column or the point
  assign coordinate = 20'(product >>> 14);
  assign column_bad = coordinate[19:16] != '0;
  assign coordinate_bad = coordinate[19:15] != '0 && coordinate[19:15] != '1;
  assign project_fault = back_fault || column_bad;
  assign triangulate_fault = back_fault;

  // Write the result words
  // A compose writes T0 and T2 at step 26, after the result of the operation before it has left, then each
  // row of M as it completes.
  logic             project_write;
  logic             triangulate_write;
  logic [5:0]       word_load;
  logic [5:0][15:0] word_next;
  logic [1:0][15:0] translation;
  logic             result_clk;

  assign project_write = back_stage[4] && !back_triangulate;
  assign triangulate_write = back_stage[8] && back_triangulate;

  // Decode the word loads
  // A good triangulation keeps words 0 and 1 from back stages 4 and 6, so its end loads them only on a fault.
  always_comb begin
    word_load[0] = (front_code == OP_COMPOSE && front_step == 6'd32) || project_write
                || (back_stage[4] && back_triangulate) || (triangulate_write && triangulate_fault);
    word_load[1] = (front_code == OP_COMPOSE && front_step == 6'd38) || project_write
                || (back_stage[6] && back_triangulate) || (triangulate_write && triangulate_fault);
    word_load[2] = (front_code == OP_COMPOSE && front_step == 6'd44) || project_write || triangulate_write;
    word_load[3] = (front_code == OP_COMPOSE && front_step == 6'd50) || project_write || triangulate_write;
    word_load[4] = (front_code == OP_COMPOSE && front_step == 6'd56) || project_write || triangulate_write;
    word_load[5] = (front_code == OP_COMPOSE && front_step == 6'd62) || project_write || triangulate_write;
  end

  // Select the word values
  always_comb begin
    word_next = '0;
    if (triangulate_write) begin
      word_next[2] = triangulate_fault ? 16'd0 : coordinate[15:0];
    end else if (back_triangulate && (back_stage[4] || back_stage[6])) begin
      word_next[0] = coordinate[15:0];
      word_next[1] = coordinate[15:0];
    end else if (project_write) begin
      word_next[0] = project_fault ? 16'd0 : coordinate[15:0];
      word_next[1] = {15'd0, !project_fault};
    end else begin
      word_next = {6{dot_word}};
    end
  end

  for (genvar w = 0; w < 6; w++) begin : g_word
    logic        word_clk;
    logic [15:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= word_next[w];
    end

    assign res_word[w] = stored;
  end

  // Write T0, T2, the tag and the code
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((front_code == OP_COMPOSE && front_step == 6'd26) || project_write || triangulate_write),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (project_write || triangulate_write) begin
      translation <= '0;
      res_tag <= back_tag;
      res_code <= triangulate_write ? OP_TRIANGULATE : OP_PROJECT;
    end else begin
      translation[0] <= front_x;
      translation[1] <= dot_word;
      res_tag <= tag_hold;
      res_code <= OP_COMPOSE;
    end
  end

  assign res_word[6] = translation[0];
  assign res_word[7] = translation[1];

  // Signal the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (back_stage[4] && !back_triangulate)
                || (back_stage[8] && back_triangulate)
                || (front_step == 6'd62 && front_code == OP_COMPOSE && !compose_abort);
    end
  end

endmodule
