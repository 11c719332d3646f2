// Prewhitener. At the hand-over we copy the estimator's results, then sum
// the tap energy on the diagonal whitening multipliers while the taps
// rotate once, and the factor unit derives the whitening matrix W on its
// fixed schedule. Once the trellis has taken the previous burst, the taps
// and then the 156 samples pass through W at one vector a cycle into the
// whitened bank, followed by the header, training and SNR words. A burst
// with an error code writes only those four words.
module jdm_prewhitener (
  input  logic         clk,
  input  logic         rst_n,
  output logic         busy,
  output logic         clock_request,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_bank,
  input  logic [23:0]  est_tag,
  input  logic [2:0]   est_pair,
  input  logic [7:0]   est_code,
  input  logic [25:0]  est_train_a,
  input  logic [25:0]  est_train_b,
  input  logic [639:0] est_taps,
  input  logic [319:0] est_cov,
  output logic         bb_read_enable,
  output logic         bb_read_bank,
  output logic [7:0]   bb_read_address,
  input  logic [47:0]  bb0_read_data,
  input  logic [47:0]  bb1_read_data,
  output logic         bb_release,
  output logic         bb_release_bank,
  output logic         wb_write_enable,
  output logic         wb_write_bank,
  output logic [7:0]   wb_write_address,
  output logic [47:0]  wb_write_data,
  output logic         white_valid,
  input  logic         white_ready,
  output logic         white_bank
);

  // whitening steps: a word is loaded for writing at the end of each step
  // and written in the next one
  localparam logic [7:0] TRAIN_A_STEP = 8'd1;
  localparam logic [7:0] TRAIN_B_STEP = 8'd2;
  localparam logic [7:0] FIRST_TAP_STEP = 8'd3;       // taps 0 to 9 to words 160 to 169
  localparam logic [7:0] FIRST_SAMPLE_STEP = 8'd13;   // samples 0 to 155
  localparam logic [7:0] FIRST_READ_STEP = 8'd7;
  localparam logic [7:0] LAST_READ_STEP = FIRST_READ_STEP + 8'd155;
  // the cycle in which the last row is taken from the read register
  localparam logic [7:0] RELEASE_STEP = LAST_READ_STEP + 8'd3;
  localparam logic [7:0] SNR_STEP = 8'd169;
  localparam logic [7:0] LAST_STEP = 8'd170;
  localparam logic [3:0] ENERGY_STEPS = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    FACTOR,
    WHITEN
  } state_t;

  state_t      state;
  logic [7:0]  whiten_step;
  logic [3:0]  energy_step;
  logic        handover;
  logic        error_burst;

  logic        bank;
  logic [23:0] tag;
  logic [2:0]  pair;
  logic [7:0]  code;
  logic [25:0] train_a;
  logic [25:0] train_b;
  logic [63:0] taps [10];

  logic               factor_done;
  logic signed [4:0]  shift;
  logic signed [17:0] matrix [10];

  logic signed [15:0] x [4];
  logic [36:0]        product_sum [10];
  logic [36:0]        product_carry [10];
  logic [36:0]        energy_reduced_sum;
  logic [36:0]        energy_reduced_carry;
  logic [36:0]        energy_next;
  logic               energy_clear;
  logic [36:0]        rounding;
  logic [35:0]        energy;
  logic [36:0]        row_next [4];
  logic signed [36:0] row_sum [4];
  logic [11:0]        whitened [4];
  logic [47:0]        sample_data;

  logic [47:0] tap_word;
  logic [22:0] squares [4];
  logic [26:0] white_energy_a;
  logic [26:0] white_energy_b;
  logic        square_valid;
  logic        square_user_b;

  assign handover = est_valid && est_ready;
  assign est_ready = state == IDLE;
  assign busy = state != IDLE;
  assign clock_request = busy | est_valid | white_valid;
  assign error_burst = code != '0;
  assign bb_read_bank = bank;
  assign wb_write_bank = bank;

  // sequencing

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      whiten_step <= '0;
      energy_step <= '0;
      white_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (est_valid) begin
            state <= FACTOR;
            energy_step <= est_code == '0 ? 4'd1 : 4'd0;
          end
        end
        // The bank of this burst was last read by the trellis two bursts
        // ago. That burst is done once the trellis has taken the previous
        // one, which is when the previous white_valid has been accepted.
        FACTOR: begin
          if ((error_burst || factor_done) && !white_valid) begin
            state <= WHITEN;
            whiten_step <= '0;
          end
        end
        WHITEN: begin
          if (error_burst && whiten_step == TRAIN_B_STEP) begin
            whiten_step <= SNR_STEP;
          end else begin
            whiten_step <= whiten_step + 8'd1;
          end
          if (whiten_step == LAST_STEP) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      if (energy_step != '0) begin
        energy_step <= energy_step == ENERGY_STEPS + 4'd1 ? '0 : energy_step + 4'd1;
      end
      if (state == WHITEN && whiten_step == LAST_STEP) begin
        white_valid <= 1'b1;
      end else if (white_ready) begin
        white_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WHITEN && whiten_step == LAST_STEP) begin
      white_bank <= bank;
    end
  end

  // inputs, copied at the hand-over
  always_ff @(posedge clk) begin
    if (handover) begin
      bank <= est_bank;
      tag <= est_tag;
      pair <= est_pair;
      code <= est_code;
      train_a <= est_train_a;
      train_b <= est_train_b;
    end
  end

  // The taps rotate once for the energy sum, then step through the
  // multipliers ahead of the samples, which enter at the head.
  always_ff @(posedge clk) begin
    if (handover) begin
      for (int t = 0; t < 10; t++) begin
        taps[t] <= est_taps[64*t +: 64];
      end
    end else if (energy_step >= 4'd1 && energy_step <= ENERGY_STEPS) begin
      for (int t = 0; t < 9; t++) begin
        taps[t] <= taps[t + 1];
      end
      taps[9] <= taps[0];
    end else if (state == WHITEN && whiten_step >= 8'd1 && whiten_step < FIRST_READ_STEP + 8'd3) begin
      for (int t = 0; t < 9; t++) begin
        taps[t] <= taps[t + 1];
      end
    end else if (state == WHITEN && whiten_step >= FIRST_READ_STEP + 8'd3 && whiten_step <= RELEASE_STEP) begin
      for (int d = 0; d < 4; d++) begin
        taps[0][16*d +: 16] <= {{2{sample_data[12*d + 11]}}, sample_data[12*d +: 12], 2'b00};
      end
    end
  end

  assign sample_data = bank ? bb1_read_data : bb0_read_data;

  jdm_prewhitener_factor u_factor (
    .clk,
    .rst_n,
    .start(handover && est_code == '0),
    .cov(est_cov),
    .energy,
    .square(handover || (energy_step >= 4'd1 && energy_step < ENERGY_STEPS)),
    .square_tap(handover ? est_taps[63:0] : taps[1]),
    .shift,
    .matrix,
    .done(factor_done)
  );

  // whitening multipliers, the diagonal ones squaring the taps first
  // Products stay in carry-save form at the width of the row sums, where
  // the sum and carry of every product meet in one adder tree. Modulo 2^37
  // the two halves add up to the product, and every sum fits in 37 bits.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      x[d] = signed'(taps[0][16*d +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (energy_step != '0 || state == WHITEN) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j <= i; j++) begin
          {product_carry[i * (i + 1) / 2 + j], product_sum[i * (i + 1) / 2 + j]}
            <= booth_product(x[j], matrix[i * (i + 1) / 2 + j]);
        end
      end
    end
  end

  // radix-4 Booth rows of x times an entry of W, reduced to sum and carry
  function automatic logic [73:0] booth_product(logic signed [15:0] value, logic signed [17:0] weight);
    logic [36:0] row [10];
    logic [18:0] weight_bits;
    logic [73:0] level1 [3];
    logic [73:0] level2 [2];
    logic [73:0] level3;
    logic [73:0] level4;
    weight_bits = {weight, 1'b0};
    row[9] = '0;
    for (int i = 0; i < 9; i++) begin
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
      // negative digits add the complement here and the one in the last row
      row[i] = 37'(signed'(magnitude ^ {17{digit[2]}})) << (2 * i);
      row[9][2*i] = digit[2];
    end
    for (int i = 0; i < 3; i++) begin
      level1[i] = carry_save(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    level2[0] = carry_save(level1[0][36:0], level1[0][73:37], level1[1][36:0]);
    level2[1] = carry_save(level1[1][73:37], level1[2][36:0], level1[2][73:37]);
    level3 = carry_save(level2[0][36:0], level2[0][73:37], level2[1][36:0]);
    level4 = carry_save(level3[36:0], level3[73:37], level2[1][73:37]);
    return carry_save(level4[36:0], level4[73:37], row[9]);
  endfunction

  // nine rows to two
  function automatic logic [73:0] reduce_nine(logic [36:0] row [9]);
    logic [73:0] level1 [3];
    logic [73:0] level2 [2];
    logic [73:0] level3;
    for (int i = 0; i < 3; i++) begin
      level1[i] = carry_save(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    level2[0] = carry_save(level1[0][36:0], level1[0][73:37], level1[1][36:0]);
    level2[1] = carry_save(level1[1][73:37], level1[2][36:0], level1[2][73:37]);
    level3 = carry_save(level2[0][36:0], level2[0][73:37], level2[1][36:0]);
    return carry_save(level3[36:0], level3[73:37], level2[1][73:37]);
  endfunction

  // three rows to sum (low half) and carry (high half)
  function automatic logic [73:0] carry_save(logic [36:0] a, logic [36:0] b, logic [36:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // energy sum over the diagonal products
  always_comb begin
    logic [36:0] rows [9];
    logic [73:0] reduced;
    rows[0] = energy_clear ? 37'd0 : 37'(energy);
    rows[1] = product_sum[0];
    rows[2] = product_carry[0];
    rows[3] = product_sum[2];
    rows[4] = product_carry[2];
    rows[5] = product_sum[5];
    rows[6] = product_carry[5];
    rows[7] = product_sum[9];
    rows[8] = product_carry[9];
    reduced = reduce_nine(rows);
    energy_reduced_sum = reduced[36:0];
    energy_reduced_carry = reduced[73:37];
  end

  jdm_trellis_adder #(.WIDTH(37)) u_energy_add (
    .a(energy_reduced_sum),
    .b(energy_reduced_carry),
    .carry_in(1'b0),
    .sum(energy_next)
  );

  // decoded a cycle ahead: energy_step is 2 in the cycle after it is 1
  always_ff @(posedge clk) begin
    energy_clear <= energy_step == 4'd1;
    if (energy_step >= 4'd2) begin
      energy <= energy_next[35:0];
    end
  end

  // rows of W times x with the rounding constant, then shifted by 18 + s
  // and saturated
  for (genvar i = 0; i < 4; i++) begin : row_adder
    logic [36:0] row_reduced_sum;
    logic [36:0] row_reduced_carry;

    always_comb begin
      logic [36:0] rows [9];
      logic [73:0] reduced;
      rows = '{default: '0};
      rows[0] = rounding;
      for (int j = 0; j <= i; j++) begin
        rows[2*j + 1] = product_sum[i * (i + 1) / 2 + j];
        rows[2*j + 2] = product_carry[i * (i + 1) / 2 + j];
      end
      reduced = reduce_nine(rows);
      row_reduced_sum = reduced[36:0];
      row_reduced_carry = reduced[73:37];
    end

    jdm_trellis_adder #(.WIDTH(37)) u_add (
      .a(row_reduced_sum),
      .b(row_reduced_carry),
      .carry_in(1'b0),
      .sum(row_next[i])
    );
  end

  // The shift is set long before the whitening starts, so its rounding
  // constant can come from a register.
  always_ff @(posedge clk) begin
    rounding <= 37'sd1 <<< (17 + shift);
  end

  always_ff @(posedge clk) begin
    if (state == WHITEN) begin
      for (int i = 0; i < 4; i++) begin
        row_sum[i] <= signed'(row_next[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [36:0] shifted;
      shifted = row_sum[i] >>> (18 + shift);
      if (shifted[36:11] == '0 || shifted[36:11] == '1) begin
        whitened[i] = 12'(shifted);
      end else begin
        whitened[i] = {shifted[36], {11{~shifted[36]}}};
      end
    end
  end

  // memory requests and the whitened-bank words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_read_enable <= 1'b0;
      wb_write_enable <= 1'b0;
      bb_release <= 1'b0;
    end else begin
      bb_read_enable <= state == WHITEN && !error_burst
                     && whiten_step >= FIRST_READ_STEP && whiten_step <= LAST_READ_STEP;
      wb_write_enable <= state == WHITEN && whiten_step < LAST_STEP;
      bb_release <= (handover && est_code != '0)
                 || (state == WHITEN && !error_burst && whiten_step == RELEASE_STEP - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      bb_release_bank <= est_bank;
    end
    bb_read_address <= whiten_step - FIRST_READ_STEP;
    if (state == WHITEN) begin
      if (whiten_step == '0) begin
        wb_write_address <= 8'd171;
        wb_write_data <= {13'd0, pair, code, tag};
      end else if (whiten_step == TRAIN_A_STEP) begin
        wb_write_address <= 8'd172;
        wb_write_data <= {22'd0, train_a};
      end else if (whiten_step == TRAIN_B_STEP) begin
        wb_write_address <= 8'd173;
        wb_write_data <= {22'd0, train_b};
      end else if (whiten_step < FIRST_SAMPLE_STEP) begin
        wb_write_address <= 8'd160 + whiten_step - FIRST_TAP_STEP;
        wb_write_data <= {whitened[3], whitened[2], whitened[1], whitened[0]};
      end else if (whiten_step < SNR_STEP) begin
        wb_write_address <= whiten_step - FIRST_SAMPLE_STEP;
        wb_write_data <= {whitened[3], whitened[2], whitened[1], whitened[0]};
      end else begin
        wb_write_address <= 8'd170;
        wb_write_data <= {16'd0, snr(white_energy_b[26:4]), snr(white_energy_a[26:4])};
      end
    end
  end

  // SNR from the whitened taps as they are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= state == WHITEN && whiten_step >= FIRST_TAP_STEP + 8'd1
                   && whiten_step <= FIRST_TAP_STEP + 8'd10;
    end
  end

  // The squares take a local copy of each whitened tap word, as the write
  // data register sits at the far whitened banks.
  always_ff @(posedge clk) begin
    if (state == WHITEN && whiten_step >= FIRST_TAP_STEP && whiten_step < FIRST_SAMPLE_STEP) begin
      tap_word <= {whitened[3], whitened[2], whitened[1], whitened[0]};
    end
  end

  always_ff @(posedge clk) begin
    square_user_b <= whiten_step >= FIRST_TAP_STEP + 8'd6;
    if (state == WHITEN && whiten_step <= FIRST_TAP_STEP + 8'd10) begin
      for (int d = 0; d < 4; d++) begin
        squares[d] <= square(tap_word[12*d +: 12]);
      end
    end
    if (handover) begin
      white_energy_a <= '0;
      white_energy_b <= '0;
    end else if (square_valid && !square_user_b) begin
      white_energy_a <= white_energy_a + 27'(squares[0]) + 27'(squares[1]) + 27'(squares[2]) + 27'(squares[3]);
    end else if (square_valid) begin
      white_energy_b <= white_energy_b + 27'(squares[0]) + 27'(squares[1]) + 27'(squares[2]) + 27'(squares[3]);
    end
  end

  function automatic logic [22:0] square(logic signed [11:0] value);
    logic signed [23:0] wide;
    wide = 24'(value);
    return 23'(wide * wide);
  endfunction

  function automatic logic [15:0] snr(logic [22:0] sixteenths);
    return sixteenths > 23'd65535 ? 16'hffff : sixteenths[15:0];
  endfunction

endmodule
