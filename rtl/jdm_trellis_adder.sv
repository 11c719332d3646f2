// Sklansky prefix adder, carry levels kept as built
module jdm_trellis_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Position 0 is the carry-in and position i + 1 is bit i. The prefix
  // levels are kept because area recovery in synthesis otherwise folds the
  // tree back into a ripple chain that is twice as slow. The carry-in stays
  // out of the kept nets, as it is often a constant.

  // at level l, position p merges the group ending at lower(l, p)
  function automatic int lower(input int level, input int position);
    int span;
    span = 1 << (level - 1);
    return ((position / span) % 2 == 1) ? (position / span) * span - 1 : -1;
  endfunction

  // A propagate term is built only where a later level reads it: to merge
  // at the next level, to pass on, or as the lower group of a merge.
  function automatic bit needed(input int level, input int position);
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] here;
    above = '0;
    here = '0;
    for (int l = LEVELS - 1; l >= level; l--) begin
      here = '0;
      for (int p = 1; p < WIDTH; p++) begin
        if (lower(l + 1, p) >= 0 || above[p]) begin
          here[p] = 1'b1;
        end
      end
      for (int q = 1; q < WIDTH; q++) begin
        if (lower(l + 1, q) > 0 && above[q]) begin
          here[lower(l + 1, q)] = 1'b1;
        end
      end
      above = here;
    end
    for (int p = 1; p < WIDTH; p++) begin
      if (p == position) begin
        return here[p];
      end
    end
    return 1'b0;
  endfunction

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    (* keep *) logic [WIDTH-1:1] group_generate;

    for (genvar position = 1; position < WIDTH; position++) begin : node
      if (level < LEVELS && needed(level, position)) begin : chain
        (* keep *) logic group_propagate;
      end

      if (level == 0) begin : leaf
        assign group_generate[position] = a[position-1] & b[position-1];
        if (needed(level, position)) begin : open
          assign chain.group_propagate = half_sum[position-1];
        end
      end else if (lower(level, position) == 0) begin : with_carry_in
        assign group_generate[position] = stage[level-1].group_generate[position]
                                        | (stage[level-1].node[position].chain.group_propagate
                                           & carry_in);
      end else if (lower(level, position) > 0) begin : combine
        assign group_generate[position] = stage[level-1].group_generate[position]
                                        | (stage[level-1].node[position].chain.group_propagate
                                           & stage[level-1].group_generate[lower(level, position)]);
        if (level < LEVELS && needed(level, position)) begin : open
          assign chain.group_propagate = stage[level-1].node[position].chain.group_propagate
                                       & stage[level-1].node[lower(level, position)].chain.group_propagate;
        end
      end else begin : pass
        assign group_generate[position] = stage[level-1].group_generate[position];
        if (level < LEVELS && needed(level, position)) begin : open
          assign chain.group_propagate = stage[level-1].node[position].chain.group_propagate;
        end
      end
    end
  end

  assign carry = {stage[LEVELS].group_generate, carry_in};
  assign sum = half_sum ^ carry;

endmodule
