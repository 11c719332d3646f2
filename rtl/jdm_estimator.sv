// Least-squares taps of both users and the covariance of the training
// residual. We read one table word every four cycles and one training row
// every cycle, and run one coefficient of each user through eight 16 x 12
// multipliers (user by dimension) for 110 cycles. Then the rows are read
// again every third cycle, the residual of each row is formed from the taps,
// and the same multipliers make the ten covariance products in three cycles,
// with the residual on the 12-bit side split into a low and a high byte.
// Results stay in the output registers until the prewhitener takes them.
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
  localparam logic [7:0] COV_FIRST_STEP = 8'd115;
  localparam logic [7:0] COV_LAST_STEP = COV_FIRST_STEP + 8'(3 * (ROWS - 1));
  // accumulator of user u, dimension d during the tap pass
  localparam int TAP_REGISTER [2][4] = '{'{0, 1, 3, 6}, '{5, 2, 4, 7}};

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t      state;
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

  // covariance cycles of a row: low bytes, high bytes, then e2 and e3
  logic        cov_low;
  logic        cov_first;
  logic        cov_last;
  logic        cov_high;
  logic        cov_last_pair;
  logic        product_tap;
  logic        product_first;
  logic        product_last;
  logic [2:0]  product_index;
  logic        product_low;
  logic        product_high;
  logic        product_last_pair;
  logic        accumulate_tap;
  logic        accumulate_first;
  logic        accumulate_last;
  logic [2:0]  accumulate_index;
  logic        accumulate_low;
  logic        accumulate_high;
  logic        accumulate_last_pair;
  logic        round_tap;
  logic [2:0]  round_index;

  logic signed [15:0] operand_user [2];
  logic signed [11:0] operand_dim [4];
  logic signed [27:0] product [2][4];
  logic signed [35:0] accumulator [10];
  logic signed [15:0] taps [10][4];
  logic signed [19:0] fit [4];
  logic signed [15:0] residual [4];
  logic signed [15:0] residual_saved [4];
  logic [47:0]        row_data;

  assign busy = state != IDLE;
  assign clock_request = busy | burst_valid;
  assign burst_ready = state == IDLE;
  assign est_valid = state == DONE;
  assign bb_read_bank = est_bank;

  // sequencing

  assign tap_read = state == RUN && step >= 8'd1 && step <= 8'(TAP_READS);
  assign cov_read = state == RUN && step >= COV_FIRST_STEP && step <= COV_LAST_STEP && cov_wait == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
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
          if (accumulate_last_pair && accumulate_last) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (est_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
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

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_read_enable <= 1'b0;
      pi_read_enable <= 1'b0;
      request_tap <= 1'b0;
      request_cov <= 1'b0;
    end else begin
      bb_read_enable <= tap_read || cov_read;
      pi_read_enable <= tap_read && coef_select == 2'd0;
      request_tap <= tap_read;
      request_cov <= cov_read;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      // one word before the pair's first, the first read steps onto it
      pi_read_address <= ({5'd0, burst_pair} << 5) - ({5'd0, burst_pair} << 2) - 8'd1;
    end else if (tap_read && coef_select == 2'd0) begin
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
      cov_low <= 1'b0;
      cov_high <= 1'b0;
      cov_last_pair <= 1'b0;
      product_tap <= 1'b0;
      product_low <= 1'b0;
      product_high <= 1'b0;
      product_last_pair <= 1'b0;
      accumulate_tap <= 1'b0;
      accumulate_low <= 1'b0;
      accumulate_high <= 1'b0;
      accumulate_last_pair <= 1'b0;
      round_tap <= 1'b0;
    end else begin
      macro_tap <= request_tap;
      macro_cov <= request_cov;
      data_tap <= macro_tap;
      data_cov <= macro_cov;
      cov_low <= data_cov;
      cov_high <= cov_low;
      cov_last_pair <= cov_high;
      product_tap <= data_tap;
      product_low <= cov_low;
      product_high <= cov_high;
      product_last_pair <= cov_last_pair;
      accumulate_tap <= product_tap;
      accumulate_low <= product_low;
      accumulate_high <= product_high;
      accumulate_last_pair <= product_last_pair;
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
    cov_first <= data_row == '0;
    cov_last <= data_row == 5'(ROWS - 1);
    if (data_tap) begin
      product_first <= data_row == '0;
      product_last <= data_row == 5'(ROWS - 1);
      product_index <= data_index;
    end else if (cov_low) begin
      product_first <= cov_first;
      product_last <= cov_last;
    end
    accumulate_first <= product_first;
    accumulate_last <= product_last;
    accumulate_index <= product_index;
    round_index <= accumulate_index;
  end

  // training bits come with the last table word
  always_ff @(posedge clk) begin
    if (state == IDLE && burst_valid && burst_code != '0) begin
      est_train_a <= '0;
      est_train_b <= '0;
    end else if (data_tap && data_index == 3'd4 && data_row == 5'd20) begin
      est_train_a <= pi0_read_data[57:32];
      est_train_b <= pi1_read_data[57:32];
    end
  end

  // residual of a training row
  // The fitted training signal of a row is summed over three cycles while
  // its read is on the way, so that only the subtraction is left for the
  // cycle after the samples arrive. A tap with symbol -1 is added as its
  // complement, and the carry-ins of all complements are added once as a
  // count in the first cycle.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (request_cov) begin
        fit[d] <= 20'(symbol_count(request_symbols_a) + symbol_count(request_symbols_b))
                + signed_tap(taps[0][d], request_symbols_a[4])
                + signed_tap(taps[1][d], request_symbols_a[3])
                + signed_tap(taps[2][d], request_symbols_a[2]);
      end else if (macro_cov) begin
        fit[d] <= fit[d]
                + signed_tap(taps[3][d], macro_symbols_a[1])
                + signed_tap(taps[4][d], macro_symbols_a[0])
                + signed_tap(taps[5][d], macro_symbols_b[4])
                + signed_tap(taps[6][d], macro_symbols_b[3]);
      end else if (data_cov) begin
        fit[d] <= fit[d]
                + signed_tap(taps[7][d], data_symbols_b[2])
                + signed_tap(taps[8][d], data_symbols_b[1])
                + signed_tap(taps[9][d], data_symbols_b[0]);
      end
    end
  end

  function automatic logic [19:0] signed_tap(logic signed [15:0] tap, logic symbol);
    return 20'(tap) ^ {20{symbol}};
  endfunction

  function automatic logic [3:0] symbol_count(logic [4:0] symbols);
    return 4'(symbols[0]) + 4'(symbols[1]) + 4'(symbols[2]) + 4'(symbols[3]) + 4'(symbols[4]);
  endfunction

  assign row_data = est_bank ? bb1_read_data : bb0_read_data;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic signed [19:0] difference;
      difference = (20'(signed'(row_data[12*d +: 12])) <<< 2) - fit[d];
      if (difference > 20'sd32767) begin
        residual[d] = 16'sh7fff;
      end else if (difference < -20'sd32768) begin
        residual[d] = -16'sh8000;
      end else begin
        residual[d] = 16'(difference);
      end
    end
  end

  // multiplier operands
  // The fit of the next row starts in the cycle after the residual is
  // formed, so the residual is kept for the high-byte and third cycles.
  always_ff @(posedge clk) begin
    if (data_tap) begin
      operand_user[0] <= 16'(pi0_read_data >> (16 * data_select));
      operand_user[1] <= 16'(pi1_read_data >> (16 * data_select));
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= signed'(row_data[12*d +: 12]);
      end
    end else if (cov_low) begin
      operand_user[0] <= residual[0];
      operand_user[1] <= residual[1];
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= {4'd0, residual[d][7:0]};
        residual_saved[d] <= residual[d];
      end
    end else if (cov_high) begin
      for (int d = 0; d < 4; d++) begin
        operand_dim[d] <= 12'(signed'(residual_saved[d][15:8]));
      end
    end else if (cov_last_pair) begin
      operand_user[0] <= residual_saved[2];
      operand_user[1] <= residual_saved[3];
      operand_dim[0] <= operand_dim[2];
      operand_dim[1] <= operand_dim[3];
      operand_dim[2] <= {4'd0, residual_saved[2][7:0]};
      operand_dim[3] <= {4'd0, residual_saved[3][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int d = 0; d < 4; d++) begin
        product[u][d] <= operand_dim[d] * operand_user[u];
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
  always_ff @(posedge clk) begin
    if (accumulate_tap) begin
      for (int u = 0; u < 2; u++) begin
        for (int d = 0; d < 4; d++) begin
          accumulator[TAP_REGISTER[u][d]] <= (accumulate_first ? 36'sd0 : accumulator[TAP_REGISTER[u][d]])
                                           + 36'(product[u][d]);
        end
      end
    end
    if (accumulate_low || accumulate_high) begin
      for (int d = 0; d < 4; d++) begin
        accumulator[TAP_REGISTER[0][d]] <= add_product(accumulator[TAP_REGISTER[0][d]], product[0][d]);
      end
      for (int d = 1; d < 4; d++) begin
        accumulator[TAP_REGISTER[1][d]] <= add_product(accumulator[TAP_REGISTER[1][d]], product[1][d]);
      end
    end
    if (accumulate_last_pair) begin
      accumulator[5] <= (accumulate_first ? 36'sd0 : accumulator[5])
                      + 36'(product[0][2]) + (36'(product[0][0]) <<< 8);
      accumulator[8] <= (accumulate_first ? 36'sd0 : accumulator[8])
                      + 36'(product[0][3]) + (36'(product[0][1]) <<< 8);
      accumulator[9] <= (accumulate_first ? 36'sd0 : accumulator[9])
                      + 36'(product[1][3]) + (36'(product[1][1]) <<< 8);
    end
  end

  // the low byte starts a sum on the first row, the high byte is weighted 256
  function automatic logic signed [35:0] add_product(logic signed [35:0] sum, logic signed [27:0] term);
    if (accumulate_high) begin
      return sum + (36'(term) <<< 8);
    end
    return (accumulate_first ? 36'sd0 : sum) + 36'(term);
  endfunction

  // taps, rounded to quarter samples when their last product is in
  always_ff @(posedge clk) begin
    if (round_tap) begin
      for (int u = 0; u < 2; u++) begin
        for (int d = 0; d < 4; d++) begin
          taps[5*u + int'(round_index)][d] <= round_tap_value(accumulator[TAP_REGISTER[u][d]]);
        end
      end
    end
  end

  function automatic logic signed [15:0] round_tap_value(logic signed [35:0] sum);
    logic signed [24:0] rounded;
    rounded = 25'((37'(sum) + 37'sd2048) >>> 12);
    if (rounded > 25'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -25'sd32768) begin
      return -16'sh8000;
    end
    return 16'(rounded);
  endfunction

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      for (int d = 0; d < 4; d++) begin
        est_taps[64*t + 16*d +: 16] = taps[t][d];
      end
    end
    for (int m = 0; m < 10; m++) begin
      est_cov[32*m +: 32] = accumulator[m][35:4];
    end
  end

endmodule
