// Normalization, pivot-floored Cholesky factorization and whitening matrix.
// The whole computation runs on a fixed schedule counted from the start:
// the diagonal and off-diagonal terms sit in two shift registers that are
// normalized in place and then consumed in column order, one root unit makes
// d and g for each pivot, and one pipelined 35 x 22 multiplier with an
// accumulator does every product. Work that does not feed the next pivot is
// placed in the cycles in which the root unit is busy.
module jdm_prewhitener_factor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [319:0]       cov,
  input  logic [35:0]        energy,      // stable from step ENERGY_STEP on
  input  logic               square,
  input  logic [63:0]        square_tap,
  output logic signed [4:0]  shift,
  output logic signed [17:0] matrix [10], // m00 m10 m11 m20 m21 m22 m30 m31 m32 m33
  output logic               done
);

  // schedule, in cycles after the start
  localparam logic [6:0] TRACE_STEP = 7'd1;
  localparam logic [6:0] ENERGY_STEP = 7'd12;
  localparam logic [6:0] DIAGONAL_STEP = 7'd13;
  localparam logic [6:0] TRACE_NORMAL_STEP = 7'd14;
  localparam logic [6:0] OFF_FIRST_STEP = 7'd14;
  localparam logic [6:0] OFF_LAST_STEP = 7'd19;
  localparam logic [6:0] FIRST_PIVOT_STEP = 7'd15;
  // last root step of each pivot, 18 cycles after its pivot is loaded
  localparam logic [6:0] E0 = 7'd33;
  localparam logic [6:0] E1 = 7'd55;
  localparam logic [6:0] E2 = 7'd77;
  localparam logic [6:0] E3 = 7'd99;
  // The last entry of W is written at the end of DONE_STEP. Done rises a
  // cycle earlier, because the first whitening product comes a cycle after
  // the whitening starts.
  localparam logic [6:0] DONE_STEP = E3 + 7'd4;

  typedef enum logic [3:0] {
    A_ZERO, A_OFF, A_PENDING0, A_PENDING1, A_PENDING2,
    A_L10, A_L20, A_L30, A_L21, A_L31, A_L32, A_BYPASS
  } a_source_t;

  typedef enum logic [3:0] {
    B_ZERO, B_ROOT, B_G, B_L10, B_L20, B_L30, B_L21, B_L31, B_BYPASS,
    B_W00, B_W10, B_W11, B_W20, B_W21, B_W22
  } b_source_t;

  // what the second multiplier stage does with the product
  typedef enum logic [2:0] {
    OP_NONE,
    OP_SCALE_L,    // l = sat20(product >> 30)
    OP_SCALE_W,    // W = sat18(product >> 30)
    OP_DOT,        // accumulator = base - product
    OP_PENDING,    // pending = base - product, clamped when it is scaled
    OP_PIVOT       // pivot = max(base - product, F << 8), starts the root unit
  } op_t;

  typedef enum logic [1:0] {
    BASE_ZERO, BASE_ACC, BASE_DIAG, BASE_OFF
  } base_t;

  typedef struct packed {
    op_t        op;
    base_t      base;
    logic [2:0] dest;
  } tag_t;

  typedef struct packed {
    a_source_t a;
    b_source_t b;
    tag_t      tag;
  } command_t;

  // register enables of the second stage, decoded a cycle ahead
  typedef struct packed {
    logic [5:0] l;
    logic [5:0] w;
    logic [2:0] pending;
    logic       accumulator;
    logic       pivot;
  } write_t;

  // l and off-diagonal W in column order
  localparam logic [2:0] L10 = 3'd0, L20 = 3'd1, L30 = 3'd2, L21 = 3'd3, L31 = 3'd4, L32 = 3'd5;
  localparam logic [2:0] W10 = 3'd0, W20 = 3'd1, W21 = 3'd2, W30 = 3'd3, W31 = 3'd4, W32 = 3'd5;

  logic        running;
  logic [6:0]  step;
  logic [1:0]  pivot_index;

  logic signed [31:0] diagonal [4];
  logic signed [31:0] off [6];
  logic signed [33:0] trace;
  logic [3:0]         shift_code;
  logic [19:0]        energy_term;
  logic [25:0]        trace_normal;
  logic [19:0]        floor_level;
  logic [19:0]        floor_now;
  logic [19:0]        trace_floor;
  logic [19:0]        energy_floor;
  logic               trace_above;
  logic               diagonal_above_trace;
  logic               diagonal_above_energy;
  logic               diagonal_above;

  logic signed [34:0] operand_a;
  logic signed [21:0] operand_b;
  tag_t               operand_tag;
  logic [56:0]        partial_sum;
  logic [56:0]        partial_carry;
  base_t              product_base;
  write_t             product_write;

  logic signed [41:0] accumulator;
  logic signed [41:0] pending [3];
  logic signed [19:0] l [6];
  logic signed [17:0] w_off [6];
  logic signed [17:0] w_diag [4];
  logic [20:0]        g;

  command_t           command;
  a_source_t          a_source;
  b_source_t          b_source;
  tag_t               issue_tag;
  logic signed [56:0] product;
  logic signed [41:0] base_value;
  logic signed [41:0] dot_value;
  logic [83:0]        dot_rows;
  logic [83:0]        margin_rows;
  logic               margin_negative;
  logic signed [19:0] bypass;
  logic               root_start;
  logic [29:0]        root_pivot;
  logic               root_last;
  logic [20:0]        root_reciprocal;

  assign shift = 5'(signed'({1'b0, shift_code})) - 5'sd4;
  assign done = step >= DONE_STEP - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      pivot_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= 7'd1;
      pivot_index <= '0;
    end else if (running) begin
      step <= step + 7'd1;
      if (step == DONE_STEP - 7'd1) begin
        running <= 1'b0;
      end
      if (root_last) begin
        pivot_index <= pivot_index + 2'd1;
      end
    end
  end

  // normalization
  // The energy term and the trace set the shift. Every term of C is then
  // shifted by an even amount and saturated, the diagonal all at once so the
  // floor is known early, the off-diagonal terms one a cycle.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int m = 0; m < 4; m++) begin
        diagonal[m] <= cov[32*diagonal_term(m) +: 32];
      end
      for (int m = 0; m < 6; m++) begin
        off[m] <= cov[32*off_term(m) +: 32];
      end
    end else begin
      if (running && step == DIAGONAL_STEP) begin
        for (int m = 0; m < 4; m++) begin
          diagonal[m] <= 32'(normalize(diagonal[m], shift_code));
        end
      end
      if (diagonal_shift()) begin
        for (int m = 0; m < 3; m++) begin
          diagonal[m] <= diagonal[m + 1];
        end
      end
      if (running && step >= OFF_FIRST_STEP && step <= OFF_LAST_STEP) begin
        for (int m = 0; m < 5; m++) begin
          off[m] <= off[m + 1];
        end
        off[5] <= 32'(normalize(off[0], shift_code));
      end else if (off_shift()) begin
        for (int m = 0; m < 5; m++) begin
          off[m] <= off[m + 1];
        end
      end
    end
    if (running && step == TRACE_STEP) begin
      trace <= 34'(diagonal[0]) + 34'(diagonal[1]) + 34'(diagonal[2]) + 34'(diagonal[3]);
    end
    if (running && step == ENERGY_STEP) begin
      shift_code <= shift_for(trace, energy);
    end
    if (running && step == DIAGONAL_STEP) begin
      energy_term <= 20'(energy >> (2 * shift_code + 4));
    end
    if (running && step == TRACE_NORMAL_STEP) begin
      trace_normal <= 26'(diagonal[0]) + 26'(diagonal[1]) + 26'(diagonal[2]) + 26'(diagonal[3]);
    end
    if (running && step == FIRST_PIVOT_STEP) begin
      floor_level <= floor_now;
    end
  end

  // C terms in column order: c00 c11 c22 c33, then c10 c20 c30 c21 c31 c32
  function automatic int diagonal_term(int m);
    return (m + 1) * (m + 2) / 2 - 1;
  endfunction

  function automatic int off_term(int m);
    case (m)
      0: return 1;
      1: return 3;
      2: return 6;
      3: return 4;
      4: return 7;
      default: return 8;
    endcase
  endfunction

  // The length of the larger value is the larger length, which needs no wide
  // compare. A negative trace counts as length 0, as the shifted energy never is.
  function automatic logic [3:0] shift_for(logic signed [33:0] trace_value, logic [35:0] energy_value);
    logic [25:0] energy_scaled;
    int trace_length;
    int energy_length;
    int length;
    energy_scaled = 26'(energy_value >> 10);
    trace_length = 0;
    energy_length = 0;
    for (int i = 0; i < 33; i++) begin
      if (trace_value[i]) begin
        trace_length = i + 1;
      end
    end
    for (int i = 0; i < 26; i++) begin
      if (energy_scaled[i]) begin
        energy_length = i + 1;
      end
    end
    if (trace_value[33]) begin
      trace_length = 0;
    end
    length = trace_length > energy_length ? trace_length : energy_length;
    // max(-4, floor((length - 21) / 2)) + 4
    return length > 13 ? 4'((length - 13) / 2) : 4'd0;
  endfunction

  function automatic logic signed [23:0] normalize(logic signed [31:0] value, logic [3:0] code);
    logic signed [39:0] wide;
    wide = (40'(value) <<< 8) >>> (2 * code);
    if (wide[39:23] == '0 || wide[39:23] == '1) begin
      return 24'(wide);
    end
    return {wide[39], {23{~wide[39]}}};
  endfunction

  // The floor is the largest of 4096, Tn >> 8 and the energy term. The first
  // diagonal is compared with both candidates at once, beside the compare
  // that picks the floor, so that the three compares are not chained.
  assign trace_floor = 20'(trace_normal >> 8);
  assign energy_floor = energy_term > 20'd4096 ? energy_term : 20'd4096;

  jdm_trellis_msb #(.WIDTH(21)) u_trace_above (
    .a({1'b0, energy_floor}),
    .b(~{1'b0, trace_floor}),
    .carry_in(1'b1),
    .msb(trace_above)
  );

  jdm_trellis_msb #(.WIDTH(33)) u_diagonal_above_trace (
    .a({13'd0, trace_floor}),
    .b(~{diagonal[0][31], diagonal[0]}),
    .carry_in(1'b1),
    .msb(diagonal_above_trace)
  );

  jdm_trellis_msb #(.WIDTH(33)) u_diagonal_above_energy (
    .a({13'd0, energy_floor}),
    .b(~{diagonal[0][31], diagonal[0]}),
    .carry_in(1'b1),
    .msb(diagonal_above_energy)
  );

  assign floor_now = trace_above ? trace_floor : energy_floor;
  assign diagonal_above = trace_above ? diagonal_above_trace : diagonal_above_energy;

  // schedule of the multiplier
  always_comb begin
    command = issue(A_ZERO, B_ZERO, OP_NONE, BASE_ZERO, 3'd0);
    if (running) begin
      case (step)
        // first column, with g0 from the root unit
        E0:          command = issue(A_OFF, B_ROOT, OP_SCALE_L, BASE_ZERO, L10);
        E0 + 7'd1:   command = issue(A_OFF, B_G, OP_SCALE_L, BASE_ZERO, L20);
        E0 + 7'd2:   command = issue(A_BYPASS, B_BYPASS, OP_PIVOT, BASE_DIAG, 3'd0);
        E0 + 7'd3:   command = issue(A_OFF, B_G, OP_SCALE_L, BASE_ZERO, L30);
        E0 + 7'd4:   command = issue(A_L20, B_L10, OP_PENDING, BASE_OFF, 3'd0);
        E0 + 7'd6:   command = issue(A_L30, B_L10, OP_PENDING, BASE_OFF, 3'd1);
        // second column
        E1 - 7'd1:   command = issue(A_L20, B_L20, OP_DOT, BASE_DIAG, 3'd0);
        E1:          command = issue(A_PENDING0, B_ROOT, OP_SCALE_L, BASE_ZERO, L21);
        E1 + 7'd1:   command = issue(A_PENDING1, B_G, OP_SCALE_L, BASE_ZERO, L31);
        E1 + 7'd2:   command = issue(A_BYPASS, B_BYPASS, OP_PIVOT, BASE_ACC, 3'd0);
        E1 + 7'd3:   command = issue(A_L30, B_L20, OP_DOT, BASE_OFF, 3'd0);
        E1 + 7'd4:   command = issue(A_L31, B_L21, OP_PENDING, BASE_ACC, 3'd0);
        // W row 1 and the sums of row 2
        E1 + 7'd5:   command = issue(A_L10, B_W00, OP_PENDING, BASE_ZERO, 3'd1);
        E1 + 7'd8:   command = issue(A_PENDING1, B_G, OP_SCALE_W, BASE_ZERO, W10);
        E1 + 7'd9:   command = issue(A_L21, B_W11, OP_PENDING, BASE_ZERO, 3'd1);
        E1 + 7'd11:  command = issue(A_L20, B_W00, OP_DOT, BASE_ZERO, 3'd0);
        E1 + 7'd12:  command = issue(A_L21, B_W10, OP_PENDING, BASE_ACC, 3'd2);
        // third column and W row 2
        E2 - 7'd2:   command = issue(A_L30, B_L30, OP_DOT, BASE_DIAG, 3'd0);
        E2 - 7'd1:   command = issue(A_L31, B_L31, OP_DOT, BASE_ACC, 3'd0);
        E2:          command = issue(A_PENDING0, B_ROOT, OP_SCALE_L, BASE_ZERO, L32);
        E2 + 7'd1:   command = issue(A_PENDING1, B_G, OP_SCALE_W, BASE_ZERO, W21);
        E2 + 7'd2:   command = issue(A_BYPASS, B_BYPASS, OP_PIVOT, BASE_ACC, 3'd0);
        E2 + 7'd3:   command = issue(A_PENDING2, B_G, OP_SCALE_W, BASE_ZERO, W20);
        // sums of W row 3
        E2 + 7'd4:   command = issue(A_L30, B_W00, OP_DOT, BASE_ZERO, 3'd0);
        E2 + 7'd5:   command = issue(A_L31, B_W10, OP_DOT, BASE_ACC, 3'd0);
        E2 + 7'd6:   command = issue(A_L32, B_W20, OP_PENDING, BASE_ACC, 3'd0);
        E2 + 7'd7:   command = issue(A_L31, B_W11, OP_DOT, BASE_ZERO, 3'd0);
        E2 + 7'd8:   command = issue(A_L32, B_W21, OP_PENDING, BASE_ACC, 3'd1);
        E2 + 7'd9:   command = issue(A_L32, B_W22, OP_PENDING, BASE_ZERO, 3'd2);
        // W row 3 with g3
        E3:          command = issue(A_PENDING0, B_ROOT, OP_SCALE_W, BASE_ZERO, W30);
        E3 + 7'd1:   command = issue(A_PENDING1, B_G, OP_SCALE_W, BASE_ZERO, W31);
        E3 + 7'd2:   command = issue(A_PENDING2, B_G, OP_SCALE_W, BASE_ZERO, W32);
        default: ;
      endcase
    end
  end

  assign a_source = command.a;
  assign b_source = command.b;
  assign issue_tag = command.tag;

  function automatic command_t issue(a_source_t a, b_source_t b, op_t op, base_t base, logic [2:0] dest);
    return '{a: a, b: b, tag: '{op: op, base: base, dest: dest}};
  endfunction

  // the off-diagonal register shifts when its head is taken, at issue for a
  // scaled product and in the second stage for the base of a sum
  function automatic logic off_shift();
    return (running && a_source == A_OFF)
        || product_base == BASE_OFF;
  endfunction

  function automatic logic diagonal_shift();
    return (running && step == FIRST_PIVOT_STEP)
        || product_base == BASE_DIAG;
  endfunction

  // operands
  always_ff @(posedge clk) begin
    case (a_source)
      A_OFF:      operand_a <= 35'(off[0]) <<< 8;
      A_PENDING0: operand_a <= clamp_35(pending[0]);
      A_PENDING1: operand_a <= clamp_35(pending[1]);
      A_PENDING2: operand_a <= clamp_35(pending[2]);
      A_L10:      operand_a <= 35'(l[L10]);
      A_L20:      operand_a <= 35'(l[L20]);
      A_L30:      operand_a <= 35'(l[L30]);
      A_L21:      operand_a <= 35'(l[L21]);
      A_L31:      operand_a <= 35'(l[L31]);
      A_L32:      operand_a <= 35'(l[L32]);
      A_BYPASS:   operand_a <= 35'(bypass);
      default:    operand_a <= '0;
    endcase
    case (b_source)
      B_ROOT:   operand_b <= 22'(root_reciprocal);
      B_G:      operand_b <= 22'(g);
      B_L10:    operand_b <= 22'(l[L10]);
      B_L20:    operand_b <= 22'(l[L20]);
      B_L30:    operand_b <= 22'(l[L30]);
      B_L21:    operand_b <= 22'(l[L21]);
      B_L31:    operand_b <= 22'(l[L31]);
      B_BYPASS: operand_b <= 22'(bypass);
      B_W00:    operand_b <= 22'(w_diag[0]);
      B_W10:    operand_b <= 22'(w_off[W10]);
      B_W11:    operand_b <= 22'(w_diag[1]);
      B_W20:    operand_b <= 22'(w_off[W20]);
      B_W21:    operand_b <= 22'(w_off[W21]);
      B_W22:    operand_b <= 22'(w_diag[2]);
      default:  operand_b <= '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '{op: OP_NONE, base: BASE_ZERO, dest: '0};
      product_base <= BASE_ZERO;
    end else begin
      operand_tag <= issue_tag;
      product_base <= operand_tag.base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= '0;
    end else begin
      product_write <= '0;
      case (operand_tag.op)
        OP_SCALE_L: product_write.l[operand_tag.dest] <= 1'b1;
        OP_SCALE_W: product_write.w[operand_tag.dest] <= 1'b1;
        OP_DOT:     product_write.accumulator <= 1'b1;
        OP_PENDING: product_write.pending[2'(operand_tag.dest)] <= 1'b1;
        OP_PIVOT:   product_write.pivot <= 1'b1;
        default: ;
      endcase
    end
  end

  // first stage: radix-4 Booth partial products reduced to sum and carry
  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= booth_product(operand_a, operand_b);
  end

  function automatic logic [113:0] booth_product(logic signed [34:0] a, logic signed [21:0] b);
    logic [56:0] row [12];
    logic [22:0] b_bits;
    logic [113:0] level1 [4];
    logic [113:0] level2 [2];
    logic [113:0] level3 [2];
    logic [113:0] level4;
    b_bits = {b, 1'b0};
    row[11] = '0;
    for (int i = 0; i < 11; i++) begin
      logic [2:0]  digit;
      logic [35:0] magnitude;
      digit = b_bits[2*i +: 3];
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = 36'(a);
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = 36'(a) <<< 1;
      end else begin
        magnitude = '0;
      end
      // negative digits add the complement here and the one in the last row
      row[i] = 57'(signed'(magnitude ^ {36{digit[2]}})) << (2 * i);
      row[11][2*i] = digit[2];
    end
    // 12 rows to 8, 6, 4, 3 and 2
    for (int i = 0; i < 4; i++) begin
      level1[i] = carry_save(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    level2[0] = carry_save(level1[0][56:0], level1[0][113:57], level1[1][56:0]);
    level2[1] = carry_save(level1[1][113:57], level1[2][56:0], level1[2][113:57]);
    level3[0] = carry_save(level2[0][56:0], level2[0][113:57], level2[1][56:0]);
    level3[1] = carry_save(level2[1][113:57], level1[3][56:0], level1[3][113:57]);
    level4 = carry_save(level3[0][56:0], level3[0][113:57], level3[1][56:0]);
    return carry_save(level4[56:0], level4[113:57], level3[1][113:57]);
  endfunction

  // three rows to sum (low half) and carry (high half)
  function automatic logic [113:0] carry_save(logic [56:0] x, logic [56:0] y, logic [56:0] z);
    logic [56:0] sum;
    logic [56:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // second stage
  // The sums use the prefix adder with kept carry levels. base - (sum + carry)
  // is base + ~sum + ~carry + 2, with the two ones in the free low bit of the
  // carry row and in the carry-in, and the floor margin takes a third one
  // the same way. Only the sign of the margin is needed.
  jdm_trellis_adder #(.WIDTH(57)) u_product (
    .a(partial_sum),
    .b(partial_carry),
    .carry_in(1'b0),
    .sum(product)
  );

  assign bypass = saturate_20(product);

  always_comb begin
    case (product_base)
      BASE_ACC:  base_value = accumulator;
      BASE_DIAG: base_value = 42'(diagonal[0]) <<< 8;
      BASE_OFF:  base_value = 42'(off[0]) <<< 8;
      default:   base_value = '0;
    endcase
    dot_rows = carry_save_42(base_value, ~partial_sum[41:0], ~partial_carry[41:0]);
    margin_rows = carry_save_42(dot_rows[41:0], dot_rows[83:42] | 42'd1, ~42'({floor_level, 8'd0}));
  end

  jdm_trellis_adder #(.WIDTH(42)) u_dot (
    .a(dot_rows[41:0]),
    .b(dot_rows[83:42] | 42'd1),
    .carry_in(1'b1),
    .sum(dot_value)
  );

  jdm_trellis_msb #(.WIDTH(42)) u_margin (
    .a(margin_rows[41:0]),
    .b(margin_rows[83:42] | 42'd1),
    .carry_in(1'b1),
    .msb(margin_negative)
  );

  function automatic logic [83:0] carry_save_42(logic [41:0] x, logic [41:0] y, logic [41:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  function automatic logic signed [19:0] saturate_20(logic signed [56:0] value);
    logic signed [26:0] scaled;
    scaled = 27'(value >>> 30);
    if (scaled[26:19] == '0 || scaled[26:19] == '1) begin
      return 20'(scaled);
    end
    return {scaled[26], {19{~scaled[26]}}};
  endfunction

  function automatic logic signed [17:0] saturate_18(logic signed [56:0] value);
    logic signed [26:0] scaled;
    scaled = 27'(value >>> 30);
    if (scaled[26:17] == '0 || scaled[26:17] == '1) begin
      return 18'(scaled);
    end
    return {scaled[26], {17{~scaled[26]}}};
  endfunction

  // Sums are clamped to 35 bits when they are scaled. A clamped value times
  // g (at least 2^15) still saturates l and W, so no result changes.
  function automatic logic signed [34:0] clamp_35(logic signed [41:0] value);
    if (value[41:34] == '0 || value[41:34] == '1) begin
      return 35'(value);
    end
    return {value[41], {34{~value[41]}}};
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (product_write.l[i]) begin
        l[i] <= bypass;
      end
      if (product_write.w[i]) begin
        w_off[i] <= saturate_18(product);
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (product_write.pending[i]) begin
        pending[i] <= dot_value;
      end
    end
    if (product_write.accumulator) begin
      accumulator <= dot_value;
    end
    // Until the first pivot the diagonal of W is free, and it holds the tap
    // that the whitening multipliers square for the energy sum.
    if (square) begin
      for (int d = 0; d < 4; d++) begin
        w_diag[d] <= 18'(signed'(square_tap[16*d +: 16]));
      end
    end
    if (root_last) begin
      g <= root_reciprocal;
      w_diag[pivot_index] <= 18'(root_reciprocal >> 4);
    end
  end

  // pivots
  assign root_start = (running && step == FIRST_PIVOT_STEP) || product_write.pivot;

  always_comb begin
    if (product_write.pivot) begin
      root_pivot = !margin_negative ? 30'(dot_value) : {2'b00, floor_level, 8'd0};
    end else begin
      root_pivot = diagonal_above ? {diagonal[0][21:0], 8'd0} : {2'b00, floor_now, 8'd0};
    end
  end

  jdm_prewhitener_root u_root (
    .clk,
    .rst_n,
    .start(root_start),
    .pivot(root_pivot),
    .last(root_last),
    .reciprocal(root_reciprocal)
  );

  always_comb begin
    matrix[0] = w_diag[0];
    matrix[1] = w_off[W10];
    matrix[2] = w_diag[1];
    matrix[3] = w_off[W20];
    matrix[4] = w_off[W21];
    matrix[5] = w_diag[2];
    matrix[6] = w_off[W30];
    matrix[7] = w_off[W31];
    matrix[8] = w_off[W32];
    matrix[9] = w_diag[3];
  end

endmodule
