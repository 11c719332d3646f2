// Add-compare-select for one half-group: two states that share their four
// predecessors. Stage A forms the clamped residuals, B the squared norms in
// carry-save form, C the six pairwise compares of each state and the
// feedback of each candidate's new tail, and D selects the survivors. Every
// stage is one cycle and the caller writes the results of D at its end.
module jdm_trellis_lane (
  input  logic                  clk,

  // preparation, in the cycle before issue
  input  logic [3:0][11:0]      sample,
  input  logic [1:0][3:0][12:0] pair_a,          // wA1 + wA2, wA1 - wA2
  input  logic [1:0][3:0][12:0] pair_b,          // wB1 + wB2, wB1 - wB2
  input  logic [3:0]            prepare_bit_a,   // state bit 2 of the next half-group, per candidate
  input  logic [3:0]            prepare_bit_b,   // state bit 0 of the next half-group, per candidate

  // issue (stage A)
  input  logic [3:0][19:0]      pred_metric,
  input  logic [3:0][3:0][13:0] pred_feedback,   // -F of the tail, ones' complement
  input  logic [3:0]            pred_carry,      // and its missing one
  input  logic [3:0][1:0]       pred_decision,   // {a3, b3} of the tail
  input  logic [3:0][12:0]      zero_sum,        // wA0 +/- wB0 of this half-group
  input  logic [7:0][3:0][13:0] feedback,        // F for a3 = 0, indexed {a4, b3, b4}

  // survivors (end of stage D)
  output logic [1:0][19:0]      new_metric,
  output logic [1:0][3:0][13:0] new_feedback,
  output logic [1:0]            new_carry,
  output logic [1:0][1:0]       decision
);

  localparam int PAIR_LOW [6] = '{0, 0, 0, 1, 1, 2};

  function automatic logic carry_out(input logic [3:0] x, input logic [3:0] y);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      carry = (x[i] & y[i]) | ((x[i] | y[i]) & carry);
    end
    return carry;
  endfunction
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  // partial residual w - TA'(s2, x) - TB'(s0, y) of each candidate
  logic [3:0][3:0][14:0] partial;

  for (genvar c = 0; c < 4; c++) begin : prepare
    logic select_a;
    logic select_b;

    assign select_a = prepare_bit_a[c] ^ c[1];
    assign select_b = prepare_bit_b[c] ^ c[0];

    for (genvar d = 0; d < 4; d++) begin : dimension
      logic [14:0] sample_wide;
      logic [14:0] operand_a;
      logic [14:0] operand_b;
      logic [14:0] save_sum;
      logic [14:0] save_carry;
      logic [14:0] total;

      // -sg(bit) * pair as ones' complement, the missing one goes in as carry
      assign sample_wide = {{3{sample[d][11]}}, sample[d]};
      assign operand_a = {{2{pair_a[select_a][d][12]}}, pair_a[select_a][d]} ^ {15{~prepare_bit_a[c]}};
      assign operand_b = {{2{pair_b[select_b][d][12]}}, pair_b[select_b][d]} ^ {15{~prepare_bit_b[c]}};
      assign save_sum = sample_wide ^ operand_a ^ operand_b;
      assign save_carry = {(sample_wide[13:0] & operand_a[13:0])
                           | (sample_wide[13:0] & operand_b[13:0])
                           | (operand_a[13:0] & operand_b[13:0]),
                           ~prepare_bit_a[c]};

      jdm_trellis_adder #(.WIDTH(15)) u_add (
        .a(save_sum),
        .b(save_carry),
        .carry_in(~prepare_bit_b[c]),
        .sum(total)
      );

      always_ff @(posedge clk) begin
        partial[c][d] <= total;
      end
    end
  end

  // Stage A

  logic [1:0][3:0][15:0]     zero_operand;
  logic [1:0][3:0][3:0][8:0] magnitude_b;
  logic [1:0][3:0][3:0]      negative_b;
  logic [3:0][19:0]          metric_b;
  logic [3:0][1:0]           decision_b;

  // Z = sg(s3) (wA0 + sg(h) wB0) with s3 the member index
  for (genvar d = 0; d < 4; d++) begin : zero_term
    assign zero_operand[0][d] = ~{{3{zero_sum[d][12]}}, zero_sum[d]};
    assign zero_operand[1][d] = {{3{zero_sum[d][12]}}, zero_sum[d]};
  end

  for (genvar k = 0; k < 2; k++) begin : member_a
    for (genvar c = 0; c < 4; c++) begin : candidate
      for (genvar d = 0; d < 4; d++) begin : dimension
        logic [8:0] magnitude;
        logic       negative;

        jdm_trellis_residual u_residual (
          .partial(partial[c][d]),
          .zero_operand(zero_operand[k][d]),
          .zero_carry(k == 0),
          .feedback_operand({{2{pred_feedback[c][d][13]}}, pred_feedback[c][d]}),
          .feedback_carry(pred_carry[c]),
          .magnitude(magnitude),
          .negative(negative)
        );

        always_ff @(posedge clk) begin
          magnitude_b[k][c][d] <= magnitude;
          negative_b[k][c][d] <= negative;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    metric_b <= pred_metric;
    decision_b <= pred_decision;
  end

  // Stage B

  logic [1:0][3:0][19:0] sum_row_c;
  logic [1:0][3:0][19:0] carry_row_c;
  logic [3:0][19:0]      metric_c;
  logic [3:0][1:0]       decision_c;

  for (genvar k = 0; k < 2; k++) begin : member_b
    for (genvar c = 0; c < 4; c++) begin : candidate
      logic [19:0] sum_row;
      logic [19:0] carry_row;

      jdm_trellis_metric u_metric (
        .magnitude(magnitude_b[k][c]),
        .negative(negative_b[k][c]),
        .sum_row(sum_row),
        .carry_row(carry_row)
      );

      always_ff @(posedge clk) begin
        sum_row_c[k][c] <= sum_row;
        carry_row_c[k][c] <= carry_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    metric_c <= metric_b;
    decision_c <= decision_b;
  end

  // Stage C
  // Candidate value pm + (norm >> 4) is kept in carry-save form: the norm
  // rows from bit 4 up, plus the carry out of their low four bits, which
  // makes the shift exact. The pairwise differences then need no adder, and
  // the values themselves are resolved beside them.

  logic [1:0][3:0][19:0] candidate_d;
  logic [1:0][5:0]       beats_d;          // the higher candidate of the pair is smaller
  logic [3:0][3:0][13:0] tail_feedback_d;

  for (genvar k = 0; k < 2; k++) begin : member_c
    logic [3:0][19:0] value_sum;
    logic [3:0][19:0] value_carry;

    for (genvar c = 0; c < 4; c++) begin : candidate
      logic [19:0] value;
      logic [19:0] x;
      logic [19:0] y;
      logic [19:0] z;
      logic        low_carry;

      assign low_carry = carry_out(sum_row_c[k][c][3:0], carry_row_c[k][c][3:0]);
      assign x = metric_c[c];
      assign y = {4'h0, sum_row_c[k][c][19:4]};
      assign z = {4'h0, carry_row_c[k][c][19:4]};
      assign value_sum[c] = x ^ y ^ z;
      assign value_carry[c] = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]),
                               low_carry};

      jdm_trellis_adder #(.WIDTH(20)) u_value (
        .a(value_sum[c]),
        .b(value_carry[c]),
        .carry_in(1'b0),
        .sum(value)
      );

      always_ff @(posedge clk) begin
        candidate_d[k][c] <= value;
      end
    end

    // (value[high] - value[low]) mod 2^20, sign only
    for (genvar pair = 0; pair < 6; pair++) begin : compare
      logic [19:0] first_sum;
      logic [19:0] first_carry;
      logic [19:0] second_sum;
      logic [19:0] second_carry;
      logic [19:0] x;
      logic [19:0] y;
      logic [19:0] z;
      logic [19:0] w;
      logic        beats;

      assign x = value_sum[PAIR_HIGH[pair]];
      assign y = value_carry[PAIR_HIGH[pair]];
      assign z = ~value_sum[PAIR_LOW[pair]];
      assign w = ~value_carry[PAIR_LOW[pair]];
      assign first_sum = x ^ y ^ z;
      assign first_carry = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b1};
      assign second_sum = first_sum ^ first_carry ^ w;
      assign second_carry = {(first_sum[18:0] & first_carry[18:0]) | (first_sum[18:0] & w[18:0])
                             | (first_carry[18:0] & w[18:0]), 1'b1};

      jdm_trellis_msb #(.WIDTH(20)) u_sign (
        .a(second_sum),
        .b(second_carry),
        .carry_in(1'b0),
        .msb(beats)
      );

      always_ff @(posedge clk) begin
        beats_d[k][pair] <= beats;
      end
    end

  end

  // The new tail of candidate c = {x, y} is {x, a3 of its predecessor, y, b3
  // of its predecessor}, the same for both members. F(tail) = -F(~tail), so
  // a set a3 reads the complement entry. We look it up here, beside the
  // compares, so that stage D only picks one of four.
  for (genvar c = 0; c < 4; c++) begin : tail_lookup
    localparam logic FLIP = c >= 2;

    logic [2:0] index;

    assign index = {decision_c[c][1], 1'(c % 2), decision_c[c][0]} ^ {3{FLIP}};

    for (genvar d = 0; d < 4; d++) begin : dimension
      always_ff @(posedge clk) begin
        tail_feedback_d[c][d] <= feedback[index][d] ^ {14{~FLIP}};
      end
    end
  end

  // Stage D

  for (genvar k = 0; k < 2; k++) begin : member_d
    logic [5:0]  beats;
    logic [3:0]  winner;

    // lowest candidate wins a tie
    assign beats = beats_d[k];
    assign winner[0] = ~beats[0] & ~beats[1] & ~beats[2];
    assign winner[1] = beats[0] & ~beats[3] & ~beats[4];
    assign winner[2] = beats[1] & beats[3] & ~beats[5];
    assign winner[3] = beats[2] & beats[4] & beats[5];

    always_comb begin
      new_metric[k] = '0;
      new_feedback[k] = '0;
      for (int c = 0; c < 4; c++) begin
        new_metric[k] = new_metric[k] | ({20{winner[c]}} & candidate_d[k][c]);
        new_feedback[k] = new_feedback[k] | ({56{winner[c]}} & tail_feedback_d[c]);
      end
    end

    assign decision[k] = {winner[2] | winner[3], winner[1] | winner[3]};
    assign new_carry[k] = ~decision[k][1];
  end

endmodule
