// Integer square root of a pivot and the reciprocal 2^30 / root, both exact,
// by radix-4 digit recurrence: eight root digits, then ten quotient digits.
// Each step compares the shifted remainder with the three candidate
// subtrahends at once and keeps the largest that fits. The root runs on the
// pivot's bit pairs, the quotient on a dividend of 2^30 whose leading bits
// are the initial remainder 1024. A root of exactly 1024 gives a quotient of
// 2^20, one digit more than the ten, and is set directly.
module jdm_prewhitener_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [29:0] pivot,
  output logic        last,
  output logic [20:0] reciprocal
);

  localparam int ROOT_STEPS = 8;
  localparam int STEPS = ROOT_STEPS + 10;

  logic        running;
  logic        root_mode;
  logic [4:0]  count;
  logic [31:0] radicand;
  logic [19:0] remainder;
  logic [19:0] digits;
  logic [14:0] triple;
  logic [14:0] triple_plus_one;
  logic        exact_power;

  logic [21:0] shifted;
  logic [21:0] candidate [1:3];
  logic [22:0] difference [1:3];
  logic [1:0]  digit;
  logic [19:0] remainder_next;
  logic [19:0] digits_next;
  logic [16:0] triple_next;
  logic [14:0] triple_plus_one_next;
  logic [14:0] triple_plus_two;
  logic [14:0] divisor;
  logic [16:0] divisor_triple;

  // in reciprocal mode the radicand register holds the divisor and its triple
  assign divisor = radicand[14:0];
  assign divisor_triple = radicand[31:15];

  // The three trial subtractions set the step's critical path. They use the
  // prefix adder with kept carry levels, which synthesis would otherwise fold
  // into ripple chains.
  for (genvar i = 1; i <= 3; i++) begin : trial
    jdm_trellis_adder #(.WIDTH(23)) u_subtract (
      .a({1'b0, shifted}),
      .b(~{1'b0, candidate[i]}),
      .carry_in(1'b1),
      .sum(difference[i])
    );
  end

  always_comb begin
    if (root_mode) begin
      shifted = {remainder[17:0], radicand[31:28]};
      candidate[1] = 22'({digits, 3'b001});
      candidate[2] = 22'({digits, 4'b0100});
      candidate[3] = 22'({triple_plus_one, 3'b001});
    end else begin
      shifted = {remainder[19:0], 2'b00};
      candidate[1] = 22'(divisor);
      candidate[2] = 22'({divisor, 1'b0});
      candidate[3] = 22'(divisor_triple);
    end
  end

  always_comb begin
    if (!difference[3][22]) begin
      digit = 2'd3;
      remainder_next = difference[3][19:0];
    end else if (!difference[2][22]) begin
      digit = 2'd2;
      remainder_next = difference[2][19:0];
    end else if (!difference[1][22]) begin
      digit = 2'd1;
      remainder_next = difference[1][19:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[19:0];
    end
    digits_next = {digits[17:0], digit};
    // three times the new root is 4 * triple + 3 * digit, and one more
    triple_plus_two = triple + 15'd2;
    case (digit)
      2'd0: begin
        triple_next = {triple[14:0], 2'b00};
        triple_plus_one_next = {triple[12:0], 2'b01};
      end
      2'd1: begin
        triple_next = {triple[14:0], 2'b11};
        triple_plus_one_next = {triple_plus_one[12:0], 2'b00};
      end
      2'd2: begin
        triple_next = {triple_plus_one[14:0], 2'b10};
        triple_plus_one_next = {triple_plus_one[12:0], 2'b11};
      end
      default: begin
        triple_next = {triple_plus_two[14:0], 2'b01};
        triple_plus_one_next = {triple_plus_two[12:0], 2'b10};
      end
    endcase
  end

  assign last = running && count == 5'(STEPS - 1);
  assign reciprocal = exact_power ? 21'h10_0000 : {1'b0, digits_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      root_mode <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
      root_mode <= 1'b1;
    end else if (running) begin
      count <= count + 5'd1;
      if (count == 5'(ROOT_STEPS - 1)) begin
        root_mode <= 1'b0;
      end
      if (last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      radicand <= {2'b00, pivot};
      remainder <= '0;
      digits <= '0;
      triple <= '0;
      triple_plus_one <= 15'd1;
    end else if (running && root_mode && count == 5'(ROOT_STEPS - 1)) begin
      // the root is complete, switch to the reciprocal
      radicand <= {triple_next[16:0], digits_next[14:0]};
      remainder <= 20'd1024;
      digits <= '0;
      exact_power <= digits_next[14:0] == 15'd1024;
    end else if (running) begin
      if (root_mode) begin
        radicand <= {radicand[27:0], 4'b0000};
      end
      remainder <= remainder_next;
      digits <= digits_next;
      triple <= triple_next[14:0];
      triple_plus_one <= triple_plus_one_next;
    end
  end

endmodule
