// Sum over four dimensions of the squared magnitudes, left in carry-save form
module jdm_trellis_metric (
  input  logic [3:0][8:0] magnitude,
  input  logic [3:0]      negative,
  output logic [19:0]     sum_row,
  output logic [19:0]     carry_row
);

  localparam int COLUMNS = 20;

  // The square of m + n (n = negative, m the ones' complement magnitude) is
  // m^2 + n(2m + 1). Its bits are listed per column: the diagonal m[i] at
  // 2i, m[i] & m[j] at i + j + 1, then the correction term. Code 10i + j is
  // a product, 100 + i a diagonal bit, 200 the lone n and 200 + k is
  // n & m[k - 1].
  function automatic int term_code(input int column, input int row);
    int count;
    count = 0;
    if (column % 2 == 0 && column / 2 <= 8) begin
      if (count == row) begin
        return 100 + column / 2;
      end
      count++;
    end
    for (int i = 0; i < 9; i++) begin
      for (int j = i + 1; j < 9; j++) begin
        if (i + j + 1 == column) begin
          if (count == row) begin
            return 10 * i + j;
          end
          count++;
        end
      end
    end
    if (column <= 9 && count == row) begin
      return 200 + column;
    end
    return -1;
  endfunction

  function automatic int terms(input int column);
    int count;
    count = 0;
    while (term_code(column, count) >= 0) begin
      count++;
    end
    return count;
  endfunction

  // Dadda reduction: level l brings every column down to target(l), using
  // full adders and at most one half adder per column
  function automatic int dadda_limit(input int index);
    int limit;
    limit = 2;
    for (int i = 0; i < index; i++) begin
      limit = limit * 3 / 2;
    end
    return limit;
  endfunction

  function automatic int start_height();
    int tallest;
    tallest = 0;
    for (int k = 0; k < COLUMNS; k++) begin
      if (4 * terms(k) > tallest) begin
        tallest = 4 * terms(k);
      end
    end
    return tallest;
  endfunction

  function automatic int level_count();
    int count;
    count = 0;
    while (dadda_limit(count) < start_height()) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  // what = 0: height of the column at the level, 1: full adders, 2: half adders
  function automatic int reduction(input int level, input int column, input int what);
    int height [COLUMNS];
    int full [COLUMNS];
    int half [COLUMNS];
    int carry;
    int excess;
    for (int k = 0; k < COLUMNS; k++) begin
      height[k] = 4 * terms(k);
    end
    for (int l = 0; l <= level; l++) begin
      carry = 0;
      for (int k = 0; k < COLUMNS; k++) begin
        excess = height[k] + carry - ((l < LEVELS) ? dadda_limit(LEVELS - 1 - l) : height[k] + carry);
        full[k] = (excess > 0) ? excess / 2 : 0;
        half[k] = (excess > 0) ? excess % 2 : 0;
        carry = full[k] + half[k];
      end
      if (l < level) begin
        carry = 0;
        for (int k = 0; k < COLUMNS; k++) begin
          height[k] = height[k] - 2 * full[k] - half[k] + carry;
          carry = full[k] + half[k];
        end
      end
    end
    for (int k = 0; k < COLUMNS; k++) begin
      if (k == column) begin
        return (what == 0) ? height[k] : (what == 1) ? full[k] : half[k];
      end
    end
    return 0;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    for (genvar column = 0; column < COLUMNS; column++) begin : position
      localparam int HEIGHT = reduction(level, column, 0);
      localparam int FULL = reduction(level, column, 1);
      localparam int HALF = reduction(level, column, 2);
      localparam int OUTPUTS = FULL + HALF;

      if (OUTPUTS > 0) begin : adder
        logic [OUTPUTS-1:0] sum;
        logic [OUTPUTS-1:0] carry;
      end

      if (HEIGHT > 0) begin : live
        (* keep *) logic [HEIGHT-1:0] bits;
      end

      // partial products, dimension by dimension
      if (level == 0) begin : term
        for (genvar index = 0; index < HEIGHT; index++) begin : bit_term
          localparam int DIM = index / terms(column);
          localparam int CODE = term_code(column, index % terms(column));

          if (CODE == 200) begin : lone
            assign live.bits[index] = negative[DIM];
          end else if (CODE > 200) begin : correction
            assign live.bits[index] = negative[DIM] & magnitude[DIM][CODE-201];
          end else if (CODE >= 100) begin : diagonal
            assign live.bits[index] = magnitude[DIM][CODE-100];
          end else begin : product
            assign live.bits[index] = magnitude[DIM][CODE/10] & magnitude[DIM][CODE%10];
          end
        end
      end else begin : gather
        // sums of this column, untouched bits, then carries from the column below
        localparam int ABOVE_FULL = reduction(level - 1, column, 1);
        localparam int ABOVE_HALF = reduction(level - 1, column, 2);
        localparam int ABOVE_HEIGHT = reduction(level - 1, column, 0);
        localparam int USED = 3 * ABOVE_FULL + 2 * ABOVE_HALF;
        localparam int KEPT = ABOVE_HEIGHT - USED;
        localparam int OWN = ABOVE_FULL + ABOVE_HALF;

        for (genvar index = 0; index < OWN; index++) begin : own_sum
          assign live.bits[index] = stage[level-1].position[column].adder.sum[index];
        end
        for (genvar index = 0; index < KEPT; index++) begin : pass
          assign live.bits[OWN+index] = stage[level-1].position[column].live.bits[USED+index];
        end
        if (column > 0) begin : incoming
          localparam int BELOW = reduction(level - 1, column - 1, 1)
                               + reduction(level - 1, column - 1, 2);

          for (genvar index = 0; index < BELOW; index++) begin : carry_in
            assign live.bits[OWN+KEPT+index] = stage[level-1].position[column-1].adder.carry[index];
          end
        end
      end

      for (genvar index = 0; index < FULL; index++) begin : full_adder
        logic x;
        logic y;
        logic z;

        assign x = live.bits[3*index];
        assign y = live.bits[3*index+1];
        assign z = live.bits[3*index+2];
        assign adder.sum[index] = x ^ y ^ z;
        assign adder.carry[index] = (x & y) | (x & z) | (y & z);
      end

      for (genvar index = 0; index < HALF; index++) begin : half_adder
        assign adder.sum[FULL+index] = live.bits[3*FULL+2*index] ^ live.bits[3*FULL+2*index+1];
        assign adder.carry[FULL+index] = live.bits[3*FULL+2*index] & live.bits[3*FULL+2*index+1];
      end

      if (level == LEVELS && HEIGHT == 2) begin : result_pair
        assign sum_row[column] = live.bits[0];
        assign carry_row[column] = live.bits[1];
      end else if (level == LEVELS && HEIGHT == 1) begin : result_single
        assign sum_row[column] = live.bits[0];
        assign carry_row[column] = 1'b0;
      end else if (level == LEVELS) begin : result_empty
        assign sum_row[column] = 1'b0;
        assign carry_row[column] = 1'b0;
      end
    end
  end

endmodule
