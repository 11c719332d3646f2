// Least-squares taps of both users and the covariance of the training
// residual. We read one training row every cycle and one table word every
// four cycles, a cycle behind the rows, and run one coefficient of each user
// through eight 16 x 12 multipliers (user by dimension) for 110 cycles. Then
// the rows are read again every third cycle, the residual of each row is
// formed from the taps, and the same multipliers make the ten covariance
// products in three cycles, with the residual on the 12-bit side split into
// a low and a high byte. Products take two cycles, and the accumulators pass
// the carry between their halves a cycle late, so one cycle settles the
// carries before the results stay in the output registers until the
// prewhitener takes them.
module jdm_estimator (
  input  logic         clk,
  input  logic         rst_n,
  output logic         busy,
  output logic         clock_request,
  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic         burst_bank,
  input  logic [23:0]  burst_tag,
  input  logic [2:0]   burst_pair,
  input  logic [7:0]   burst_code,
  output logic         bb_read_enable,
  output logic         bb_read_bank,
  output logic [7:0]   bb_read_address,
  input  logic [47:0]  bb0_read_data,
  input  logic [47:0]  bb1_read_data,
  output logic         pi_read_enable,
  output logic [7:0]   pi_read_address,
  input  logic [63:0]  pi0_read_data,
  input  logic [63:0]  pi1_read_data,
  output logic         est_valid,
  input  logic         est_ready,
  output logic         est_bank,
  output logic [23:0]  est_tag,
  output logic [2:0]   est_pair,
  output logic [7:0]   est_code,
  output logic [25:0]  est_train_a,
  output logic [25:0]  est_train_b,
  output logic [639:0] est_taps,
  output logic [319:0] est_cov
);

  localparam int ROWS = 22;
  localparam int TAP_READS = 110;
  localparam logic [7:0] FIRST_ROW = 8'd65;
  // Row reads of the covariance pass start late enough that the last tap
  // is in its register when the fit of the first row is formed.
  localparam logic [7:0] COV_FIRST_STEP = 8'd117;
  localparam logic [7:0] COV_LAST_STEP = COV_FIRST_STEP + 8'(3 * (ROWS - 1));
  // accumulator of user u, dimension d during the tap pass
  localparam int TAP_REGISTER [2][4] = '{'{0, 1, 3, 6}, '{5, 2, 4, 7}};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic        idle;             // state == IDLE, kept as a flop for the ingest
  logic        row_bank;         // copy of est_bank beside the row registers
  logic [7:0]  step;
  logic [4:0]  row;
  logic [1:0]  coef_select;
  logic [2:0]  tap_index;
  logic [1:0]  cov_wait;
  logic        tap_read;
  logic        cov_read;

  // request stage, one cycle in the macro, then the data stage
  logic        request_tap;
  logic        request_cov;
  logic [1:0]  request_select;
  logic [4:0]  request_row;
  logic [2:0]  request_index;
  logic [4:0]  request_symbols_a;
  logic [4:0]  request_symbols_b;
  logic        macro_tap;
  logic        macro_cov;
  logic [1:0]  macro_select;
  logic [4:0]  macro_row;
  logic [2:0]  macro_index;
  logic [1:0]  macro_symbols_a;
  logic [4:0]  macro_symbols_b;
  logic [2:0]  data_symbols_b;
  logic        data_tap;
  logic        data_cov;
  logic [1:0]  data_select;
  logic [4:0]  data_row;
  logic [2:0]  data_index;
  logic        pi_request;
  logic        held_tap;
  logic [1:0]  held_select;
  logic [4:0]  held_row;
  logic [2:0]  held_index;

  // covariance cycles of a row: low bytes, high bytes, then e2 and e3
  logic        cov_low;
  logic        row_first;
  logic        row_last;
  logic        cov_high;
  logic        cov_last_pair;
  logic        product_tap;
  logic        product_first;
  logic        product_last;
  logic [2:0]  product_index;
  logic        product_low;
  logic        product_high;
  logic        product_last_pair;
  logic        combine_tap;
  logic        combine_first;
  logic        combine_last;
  logic [2:0]  combine_index;
  logic        combine_low;
  logic        combine_high;
  logic        combine_last_pair;
  logic        accumulate_tap;
  logic        accumulate_last;
  logic [2:0]  accumulate_index;
  logic        accumulate_last_pair;
  logic        settle;
  logic        round_tap;
  logic [2:0]  round_index;

  logic signed [15:0] operand_user [2][4];
  logic signed [11:0] operand_dim [4];
  logic [27:0]        partial_sum [2][4];
  logic [27:0]        partial_carry [2][4];
  logic signed [27:0] product [2][4];
  logic [17:0]        accumulator_low [10];
  logic signed [17:0] accumulator_high [10];
  logic [9:0]         accumulator_carry;
  logic [17:0]        settled_high [10];
  logic signed [15:0] taps [10][4];
  logic signed [19:0] fit [4];
  logic signed [15:0] residual [4];
  logic signed [15:0] residual_saved [4];
  logic [47:0]        row_held0;
  logic [47:0]        row_held1;
  logic [47:0]        row_data;

  assign busy = !idle;
  assign clock_request = busy | burst_valid;
  assign burst_ready = idle;
  assign est_valid = state == DONE;
  assign bb_read_bank = est_bank;

  // sequencing

  assign tap_read = state == RUN && step >= 8'd1 && step <= 8'(TAP_READS);
  assign cov_read = state == RUN && step >= COV_FIRST_STEP && step <= COV_LAST_STEP && cov_wait == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      idle <= 1'b1;
      step <= '0;
      row <= '0;
      coef_select <= '0;
      tap_index <= '0;
      cov_wait <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (burst_valid) begin
            state <= burst_code == '0 ? RUN : DONE;
            idle <= 1'b0;
            step <= 8'd1;
            row <= '0;
            coef_select <= '0;
            tap_index <= '0;
            cov_wait <= '0;
          end
        end
        RUN: begin
          step <= step + 8'd1;
          if (tap_read || cov_read) begin
            row <= row == 5'(ROWS - 1) ? '0 : row + 5'd1;
          end
          if (tap_read) begin
            coef_select <= coef_select + 2'd1;
            if (row == 5'(ROWS - 1)) begin
              tap_index <= tap_index + 3'd1;
            end
          end
          if (step >= COV_FIRST_STEP) begin
            cov_wait <= cov_wait == 2'd2 ? '0 : cov_wait + 2'd1;
          end
          if (settle) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (est_ready) begin
            state <= IDLE;
            idle <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          idle <= 1'b1;
        end
      endcase
    end
  end

  // burst descriptor, held until the hand-over
  always_ff @(posedge clk) begin
    if (state == IDLE && burst_valid) begin
      est_bank <= burst_bank;
      est_tag <= burst_tag;
      est_pair <= burst_pair;
      est_code <= burst_code;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (state == IDLE && burst_valid) begin
      row_bank <= burst_bank;
    end
  end

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_read_enable <= 1'b0;
      pi_request <= 1'b0;
      pi_read_enable <= 1'b0;
      request_tap <= 1'b0;
      request_cov <= 1'b0;
    end else begin
      bb_read_enable <= tap_read || cov_read;
      pi_request <= tap_read && coef_select == 2'd0;
      pi_read_enable <= pi_request;
      request_tap <= tap_read;
      request_cov <= cov_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      // one word before the pair's first, the first read steps onto it
      pi_read_address <= ({5'd0, burst_pair} << 5) - ({5'd0, burst_pair} << 2) - 8'd1;
    end else if (pi_request) begin
      pi_read_address <= pi_read_address + 8'd1;
    end
    if (tap_read || cov_read) begin
      bb_read_address <= FIRST_ROW + {3'd0, row};
    end
    request_select <= coef_select;
    request_row <= row;
    request_index <= tap_index;
    request_symbols_a <= 5'(est_train_a >> row);
    request_symbols_b <= 5'(est_train_b >> row);
  end

  // tags follow the reads through the macro and the multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_tap <= 1'b0;
      macro_cov <= 1'b0;
      data_tap <= 1'b0;
      data_cov <= 1'b0;
      held_tap <= 1'b0;
      cov_low <= 1'b0;
      cov_high <= 1'b0;
      cov_last_pair <= 1'b0;
      product_tap <= 1'b0;
      product_low <= 1'b0;
      product_high <= 1'b0;
      product_last_pair <= 1'b0;
      combine_tap <= 1'b0;
      combine_low <= 1'b0;
      combine_high <= 1'b0;
      combine_last_pair <= 1'b0;
      accumulate_tap <= 1'b0;
      accumulate_last_pair <= 1'b0;
      settle <= 1'b0;
      round_tap <= 1'b0;
    end else begin
      macro_tap <= request_tap;
      macro_cov <= request_cov;
      data_tap <= macro_tap;
      data_cov <= macro_cov;
      held_tap <= data_tap;
      cov_low <= data_cov;
      cov_high <= cov_low;
      cov_last_pair <= cov_high;
      product_tap <= held_tap;
      product_low <= cov_low;
      product_high <= cov_high;
      product_last_pair <= cov_last_pair;
      combine_tap <= product_tap;
      combine_low <= product_low;
      combine_high <= product_high;
      combine_last_pair <= product_last_pair;
      accumulate_tap <= combine_tap;
      accumulate_last_pair <= combine_last_pair;
      settle <= accumulate_last_pair && accumulate_last;
      round_tap <= accumulate_tap && accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    macro_select <= request_select;
    macro_row <= request_row;
    macro_index <= request_index;
    macro_symbols_a <= request_symbols_a[1:0];
    macro_symbols_b <= request_symbols_b;
    data_select <= macro_select;
    data_row <= macro_row;
    data_index <= macro_index;
    data_symbols_b <= macro_symbols_b[2:0];
    held_select <= data_select;
    held_row <= data_row;
    held_index <= data_index;
    row_first <= data_row == '0;
    row_last <= data_row == 5'(ROWS - 1);
    if (held_tap || cov_low) begin
      product_first <= row_first;
      product_last <= row_last;
    end
    product_index <= held_index;
    combine_first <= product_first;
    combine_last <= product_last;
    combine_index <= product_index;
    accumulate_last <= combine_last;
    accumulate_index <= combine_index;
    round_index <= accumulate_index;
  end

  // training bits come with the last table word
  always_ff @(posedge clk) begin
    if (state == IDLE && burst_valid && burst_code != '0) begin
      est_train_a <= '0;
      est_train_b <= '0;
    end else if (held_tap && held_index == 3'd4 && held_row == 5'd20) begin
      est_train_a <= pi0_read_data[57:32];
      est_train_b <= pi1_read_data[57:32];
    end
  end

  // residual of a training row
  // The fitted training signal of a row is summed over three cycles while
  // its read is on the way, so that only the subtraction is left for the
  // cycle after the samples arrive. A tap with symbol -1 is added as its
  // complement, and the carry-ins of all complements are added once as a
  // count in the first cycle. The terms of a cycle meet in a carry-save tree
  // and one adder.
  for (genvar d = 0; d < 4; d++) begin : fit_sum
    logic [19:0] term [5];
    logic [39:0] level1;
    logic [39:0] level2;
    logic [39:0] level3;
    logic [19:0] total;

    always_comb begin
      if (request_cov) begin
        term[0] = 20'(symbol_count(request_symbols_a) + symbol_count(request_symbols_b));
        term[1] = signed_tap(taps[0][d], request_symbols_a[4]);
        term[2] = signed_tap(taps[1][d], request_symbols_a[3]);
        term[3] = signed_tap(taps[2][d], request_symbols_a[2]);
        term[4] = '0;
      end else if (macro_cov) begin
        term[0] = fit[d];
        term[1] = signed_tap(taps[3][d], macro_symbols_a[1]);
        term[2] = signed_tap(taps[4][d], macro_symbols_a[0]);
        term[3] = signed_tap(taps[5][d], macro_symbols_b[4]);
        term[4] = signed_tap(taps[6][d], macro_symbols_b[3]);
      end else begin
        term[0] = fit[d];
        term[1] = signed_tap(taps[7][d], data_symbols_b[2]);
        term[2] = signed_tap(taps[8][d], data_symbols_b[1]);
        term[3] = signed_tap(taps[9][d], data_symbols_b[0]);
        term[4] = '0;
      end
      level1 = carry_save(term[0], term[1], term[2]);
      level2 = carry_save(level1[19:0], level1[39:20], term[3]);
      level3 = carry_save(level2[19:0], level2[39:20], term[4]);
    end

    jdm_trellis_adder #(.WIDTH(20)) u_add (
      .a(level3[19:0]),
      .b(level3[39:20]),
      .carry_in(1'b0),
      .sum(total)
    );

    always_ff @(posedge clk) begin
      if (request_cov || macro_cov || data_cov) begin
        fit[d] <= signed'(total);
      end
    end
  end

  // three rows to sum (low half) and carry (high half)
  function automatic logic [39:0] carry_save(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [19:0] signed_tap(logic signed [15:0] tap, logic symbol);
    return 20'(tap) ^ {20{symbol}};
  endfunction

  function automatic logic [3:0] symbol_count(logic [4:0] symbols);
    return 4'(symbols[0]) + 4'(symbols[1]) + 4'(symbols[2]) + 4'(symbols[3]) + 4'(symbols[4]);
  endfunction

  // The burst buffers sit at the far corner of the die, so both read
  // registers are copied here as they are, and the bank is picked after the
  // copy. In the covariance pass the read data holds for three cycles, so
  // the copy is in place when the residual is formed.
  always_ff @(posedge clk) begin
    if (data_tap || data_cov) begin
      row_held0 <= bb0_read_data;
      row_held1 <= bb1_read_data;
    end
  end

  assign row_data = row_bank ? row_held1 : row_held0;

  for (genvar d = 0; d < 4; d++) begin : residual_sum
    logic [19:0] difference;

    jdm_trellis_adder #(.WIDTH(20)) u_subtract (
      .a(20'(signed'(row_data[12*d +: 12])) <<< 2),
      .b(~fit[d]),
      .carry_in(1'b1),
      .sum(difference)
    );

    always_comb begin
      if (difference[19:15] == '0 || difference[19:15] == '1) begin
        residual[d] = 16'(difference);
      end else begin
        residual[d] = {difference[19], {15{~difference[19]}}};
      end
    end
  end

  // multiplier operands
  // The fit of the next row starts in the cycle after the residual is
  // formed, so the residual is kept for the high-byte and third cycles.
  always_ff @(posedge clk) begin
    if (held_tap) begin
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= signed'(row_data[12*d +: 12]);
      end
    end else if (cov_low) begin
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= {4'd0, residual[d][7:0]};
        residual_saved[d] <= residual[d];
      end
    end else if (cov_high) begin
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= 12'(signed'(residual_saved[d][15:8]));
      end
    end else if (cov_last_pair) begin
      operand_dim[0] <= operand_dim[2];
      operand_dim[1] <= operand_dim[3];
      operand_dim[2] <= {4'd0, residual_saved[2][7:0]};
      operand_dim[3] <= {4'd0, residual_saved[3][7:0]};
    end
  end

  // Each user operand is held once per dimension, so that no register drives
  // all the half multipliers of its user across the estimator.
  for (genvar u = 0; u < 2; u++) begin : user_operand
    for (genvar d = 0; d < 4; d++) begin : copy
      (* keep *) always_ff @(posedge clk) begin
        if (held_tap) begin
          operand_user[u][d] <= 16'((u == 0 ? pi0_read_data : pi1_read_data) >> (16 * held_select));
        end else if (cov_low) begin
          operand_user[u][d] <= residual[u];
        end else if (cov_last_pair) begin
          operand_user[u][d] <= residual_saved[u + 2];
        end
      end
    end
  end

  // Products take two cycles: radix-4 Booth rows reduced to sum and carry,
  // then one adder. Modulo 2^28 the two rows add up to the product.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int d = 0; d < 4; d++) begin
        {partial_carry[u][d], partial_sum[u][d]} <= booth_product(operand_user[u][d], operand_dim[d]);
      end
    end
  end

  function automatic logic [55:0] booth_product(logic signed [15:0] value, logic signed [11:0] weight);
    logic [27:0] rows [7];
    logic [12:0] weight_bits;
    logic [55:0] level1 [2];
    logic [55:0] level2;
    logic [55:0] level3;
    weight_bits = {weight, 1'b0};
    rows[6] = '0;
    for (int i = 0; i < 6; i++) begin
      logic [2:0]  digit;
      logic [16:0] magnitude;
      digit = weight_bits[2*i +: 3];
      if (digit == 3'b001 || digit == 3'b010 || digit == 3'b101 || digit == 3'b110) begin
        magnitude = 17'(value);
      end else if (digit == 3'b011 || digit == 3'b100) begin
        magnitude = 17'(value) <<< 1;
      end else begin
        magnitude = '0;
      end
      // negative digits add the complement here and the one in the last rows
      rows[i] = 28'(signed'(magnitude ^ {17{digit[2]}})) << (2 * i);
      rows[6][2*i] = digit[2];
    end
    level1[0] = carry_save_28(rows[0], rows[1], rows[2]);
    level1[1] = carry_save_28(rows[3], rows[4], rows[5]);
    level2 = carry_save_28(level1[0][27:0], level1[0][55:28], level1[1][27:0]);
    level3 = carry_save_28(level2[27:0], level2[55:28], level1[1][55:28]);
    return carry_save_28(level3[27:0], level3[55:28], rows[6]);
  endfunction

  function automatic logic [55:0] carry_save_28(logic [27:0] a, logic [27:0] b, logic [27:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  for (genvar u = 0; u < 2; u++) begin : product_user
    for (genvar d = 0; d < 4; d++) begin : product_dim
      logic [27:0] total;

      jdm_trellis_adder #(.WIDTH(28)) u_combine (
        .a(partial_sum[u][d]),
        .b(partial_carry[u][d]),
        .carry_in(1'b0),
        .sum(total)
      );

      always_ff @(posedge clk) begin
        product[u][d] <= signed'(total);
      end
    end
  end

  // accumulators
  // Term m of the covariance is accumulated in register m. For the taps the
  // same registers hold user u, dimension d, placed so that most registers
  // keep one product source in both passes:
  //   taps:              0:A0 1:A1 2:B1 3:A2 4:B2 5:B0 6:A3 7:B3
  //   low, high bytes:   c00 c10 c11 c20 c21 -   c30 c31     (e0, e1 times e)
  //   third cycle:       c22 c32 c33 in 5, 8, 9, high and low byte at once
  // Each register is split at bit 18, and the carry out of the low half
  // enters the high half one cycle later, which keeps the carry chains short.
  // A tap sum starts from 2^11, so that rounding it is a plain shift.
  for (genvar m = 0; m < 10; m++) begin : accumulate
    localparam int SOURCE_USER = m == 2 || m == 4 || m == 5 || m == 7 || m == 9 ? 1 : 0;
    localparam int SOURCE_DIM = m == 0 || m == 5 ? 0 : m == 1 || m == 2 ? 1 : m == 3 || m == 4 ? 2 : 3;
    localparam bit PAIR_TERM = m == 5 || m == 8 || m == 9;
    localparam int PAIR_USER = m == 9 ? 1 : 0;
    localparam int PAIR_DIM = m == 5 ? 2 : 3;

    logic               enable;
    logic               start;
    logic               bias;
    logic               shift;
    logic               pair_select;
    logic signed [35:0] term;
    logic signed [35:0] pair_term;
    logic [35:0]        base;
    logic [35:0]        save_sum;
    logic [35:0]        save_carry;
    logic [18:0]        low_sum;
    logic [17:0]        high_sum;
    logic [17:0]        high_settled;

    // Controls are copied per register, as one set would drive all ten.
    (* keep *) always_ff @(posedge clk) begin
      if (PAIR_TERM) begin
        enable <= combine_last_pair || (m == 5 && combine_tap);
      end else begin
        enable <= combine_tap || combine_low || combine_high;
      end
      start <= combine_first && !combine_high;
      bias <= combine_tap;
      shift <= combine_high;
      pair_select <= combine_last_pair;
    end

    always_comb begin
      if (PAIR_TERM && (pair_select || m != 5)) begin
        term = 36'(product[PAIR_USER][PAIR_DIM]);
        pair_term = 36'(product[PAIR_USER][PAIR_DIM - 2]) <<< 8;
      end else if (shift) begin
        term = 36'(product[SOURCE_USER][SOURCE_DIM]) <<< 8;
        pair_term = '0;
      end else begin
        term = 36'(product[SOURCE_USER][SOURCE_DIM]);
        pair_term = '0;
      end
      base = start ? {24'd0, bias, 11'd0} : {accumulator_high[m], accumulator_low[m]};
      save_sum = base ^ term ^ pair_term;
      save_carry = {(base[34:0] & term[34:0]) | (base[34:0] & pair_term[34:0]) | (term[34:0] & pair_term[34:0]),
                    1'b0};
    end

    jdm_trellis_adder #(.WIDTH(19)) u_low (
      .a({1'b0, save_sum[17:0]}),
      .b({1'b0, save_carry[17:0]}),
      .carry_in(1'b0),
      .sum(low_sum)
    );

    jdm_trellis_adder #(.WIDTH(18)) u_high (
      .a(save_sum[35:18]),
      .b(save_carry[35:18]),
      .carry_in(accumulator_carry[m] && !start),
      .sum(high_sum)
    );

    // the high half with its pending carry, for the settle and the taps
    jdm_trellis_adder #(.WIDTH(18)) u_settle (
      .a(accumulator_high[m]),
      .b(18'd0),
      .carry_in(accumulator_carry[m]),
      .sum(high_settled)
    );

    assign settled_high[m] = high_settled;

    always_ff @(posedge clk) begin
      if (enable) begin
        accumulator_low[m] <= low_sum[17:0];
        accumulator_carry[m] <= low_sum[18];
        accumulator_high[m] <= signed'(high_sum);
      end else if (settle) begin
        accumulator_carry[m] <= 1'b0;
        accumulator_high[m] <= signed'(high_settled);
      end
    end
  end

  // taps, rounded to quarter samples when their last product is in
  always_ff @(posedge clk) begin
    if (round_tap) begin
      for (int u = 0; u < 2; u++) begin
        for (int d = 0; d < 4; d++) begin
          taps[5*u + int'(round_index)][d] <= round_tap_value(settled_high[TAP_REGISTER[u][d]],
                                                              accumulator_low[TAP_REGISTER[u][d]][17:12]);
        end
      end
    end
  end

  function automatic logic signed [15:0] round_tap_value(logic signed [17:0] high, logic [5:0] low);
    if (high[17:9] == '0 || high[17:9] == '1) begin
      return {high[9:0], low};
    end
    return {high[17], {15{~high[17]}}};
  endfunction

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      for (int d = 0; d < 4; d++) begin
        est_taps[64*t + 16*d +: 16] = taps[t][d];
      end
    end
    for (int m = 0; m < 10; m++) begin
      est_cov[32*m +: 32] = {accumulator_high[m], accumulator_low[m][17:4]};
    end
  end

endmodule
