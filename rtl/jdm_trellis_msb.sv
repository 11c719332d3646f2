// Top bit of a + b + carry_in, from a carry tree without the lower sum bits
module jdm_trellis_msb #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic             msb
);

  localparam int LEVELS = $clog2(WIDTH);

  function automatic int groups(input int level);
    return (WIDTH + (1 << level) - 1) >> level;
  endfunction

  // Position 0 holds the carry-in and position i + 1 holds bit i. The levels
  // are kept so that synthesis does not fold the tree into a chain. Node 0
  // always reaches the carry-in, so it has no propagate term.
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    (* keep *) logic [groups(level)-1:0] group_generate;

    if (level < LEVELS) begin : chain
      (* keep *) logic [groups(level)-1:1] group_propagate;
    end

    if (level == 0) begin : leaf
      assign group_generate = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
      assign chain.group_propagate = a[WIDTH-2:0] ^ b[WIDTH-2:0];
    end else begin : merge
      for (genvar node = 0; node < groups(level); node++) begin : pair
        if (2 * node + 1 < groups(level - 1)) begin : combine
          assign group_generate[node] = stage[level-1].group_generate[2*node+1]
                                      | (stage[level-1].chain.group_propagate[2*node+1]
                                         & stage[level-1].group_generate[2*node]);
          if (level < LEVELS && node > 0) begin : open
            assign chain.group_propagate[node] = stage[level-1].chain.group_propagate[2*node+1]
                                               & stage[level-1].chain.group_propagate[2*node];
          end
        end else begin : pass
          assign group_generate[node] = stage[level-1].group_generate[2*node];
          if (level < LEVELS && node > 0) begin : kept
            assign chain.group_propagate[node] = stage[level-1].chain.group_propagate[2*node];
          end
        end
      end
    end
  end

  assign msb = a[WIDTH-1] ^ b[WIDTH-1] ^ stage[LEVELS].group_generate[0];

endmodule
