// Joint 16-state trellis of both users. For each burst pair we build the
// tables from the whitened taps, then run the left and the right half and
// write a decision word and a reliability word per step to the decision bank.
// The lanes take one half-group (two states with the same four predecessors)
// per cycle, so a step is 8 / LANES issue cycles and two more. The half-groups
// are ordered so that the first slot of a step never needs a state from the
// last slot of the step before, which leaves four pipeline stages for the loop.
module jdm_trellis #(
  parameter int STATES_PER_CYCLE = 4    // 2 or 4
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        busy,
  output logic        clock_request,
  input  logic        white_valid,
  output logic        white_ready,
  input  logic        white_bank,
  output logic        wb_read_enable,
  output logic        wb_read_bank,
  output logic [7:0]  wb_read_address,
  input  logic [47:0] wb0_read_data,
  input  logic [47:0] wb1_read_data,
  output logic        ds_write_enable,
  output logic        ds_write_bank,
  output logic [7:0]  ds_write_address,
  output logic [31:0] ds_write_data,
  output logic [1:0]  ds_left_done,
  output logic [1:0]  ds_all_done,
  input  logic        ds_release,
  input  logic        ds_release_bank,
  output logic        mid_pulse
);

  localparam int LANES = STATES_PER_CYCLE / 2;
  localparam int SLOTS = 8 / LANES;
  localparam int STEP_CYCLES = SLOTS + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int CYCLE_BITS = $clog2(STEP_CYCLES);
  localparam int LAST_STEP = 62;
  localparam int LAST_INDEX = 125;
  localparam logic [19:0] METRIC_START = 20'h20000;

  // Set-up reads, in the order the table builder consumes them: wB3, wB4,
  // wA3, wA4, header, SNR, training A, training B, wB1, wB2, wA1, wA2, wA0, wB0
  localparam int SETUP_READS = 14;
  localparam logic [7:0] SETUP_ADDRESS [SETUP_READS] = '{
    8'd168, 8'd169, 8'd163, 8'd164, 8'd171, 8'd170, 8'd172,
    8'd173, 8'd166, 8'd167, 8'd161, 8'd162, 8'd160, 8'd165
  };

  // Half-group q = slot * LANES + lane holds the states {k, u, k ^ h, v} for
  // member k, with u = q[0], v = q[1] ^ q[0] and h = q[2]. Its predecessors
  // {u, x, v, y} form the source group {u, v}.
  function automatic logic [2:0] half_group(input int slot, input int lane);
    return 3'(slot * LANES + lane);
  endfunction

  function automatic logic [1:0] source_of(input int slot, input int lane);
    logic [1:0] group;
    group = 2'(half_group(slot, lane));
    return {group[0], group[1] ^ group[0]};
  endfunction

  function automatic logic [3:0] source_state(input logic [1:0] source, input logic [1:0] c);
    return {source[1], c[1], source[0], c[0]};
  endfunction

  function automatic logic [2:0] owner_group(input logic [3:0] state);
    return {state[3] ^ state[1], state[0] ^ state[2], state[2]};
  endfunction

  // With two states per cycle a state can be overwritten before its last
  // reader in the same step issues. Those states are held at the start of
  // the step and the late readers take the held copy.
  function automatic bit late_reader(input logic [3:0] state, input int slot);
    int writer;
    writer = int'(owner_group(state)) / LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      if (source_of(slot, lane) == {state[3], state[1]} && slot >= writer + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // whether a lane ever writes states with bit 2 (user A) or bit 0 (user B) equal to side
  function automatic bit reaches(input int lane, input bit side, input bit user_b);
    logic [1:0] group;
    for (int slot = 0; slot < SLOTS; slot++) begin
      group = 2'(half_group(slot, lane));
      if ((user_b ? group[1] ^ group[0] : group[0]) == side) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit needs_hold(input logic [3:0] state);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (late_reader(state, slot)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } phase_t;

  phase_t phase;
  logic   burst_bank;
  logic   white_select;
  logic   bank_free;
  logic   accept;

  // Acceptance

  assign bank_free = ~ds_left_done[burst_bank] & ~ds_all_done[burst_bank];
  assign accept = (phase == IDLE) & white_valid & bank_free;
  assign white_ready = accept;
  assign busy = phase != IDLE;
  assign clock_request = busy | white_valid | ds_release;

  // Sequencing

  logic [4:0]            setup_count;
  logic                  init_cycle;
  logic                  right_half;
  logic [5:0]            step_count;
  logic [CYCLE_BITS-1:0] step_cycle;
  logic                  init_next;
  logic                  right_next;
  logic [5:0]            count_next;
  logic [CYCLE_BITS-1:0] cycle_next;
  logic                  issue;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic [SLOT_BITS-1:0]  prepare_slot_ahead;  // slot prepared in the next cycle
  logic [SLOT_BITS-1:0]  prepare_slot;        // slot prepared in this cycle
  logic                  sample_read;
  logic [7:0]            sample_address;
  logic [7:0]            code;
  logic                  setup_done;
  logic                  error_done;
  logic                  write_reliability;
  logic [6:0]            reliability_index;
  logic                  last_left_write;
  logic                  last_right_write;
  logic                  left_finished;
  logic                  all_finished;

  assign issue = (phase == RUN) & ~init_cycle & (step_count <= 6'(LAST_STEP))
               & (step_cycle < CYCLE_BITS'(SLOTS));
  assign issue_slot = SLOT_BITS'(step_cycle);

  // Step counters. The last left step is one cycle longer, its final cycle
  // sets up the right half.
  always_comb begin
    init_next = init_cycle;
    right_next = right_half;
    count_next = step_count;
    cycle_next = step_cycle;
    if (phase == IDLE) begin
      right_next = 1'b0;
    end else if (phase == SETUP) begin
      init_next = setup_done & ~error_done;
      count_next = '0;
      cycle_next = CYCLE_BITS'(STEP_CYCLES - 1);
    end else if (init_cycle) begin
      init_next = 1'b0;
      cycle_next = '0;
    end else if (step_cycle == CYCLE_BITS'(STEP_CYCLES - 1)) begin
      if (!right_half && step_count == 6'(LAST_STEP)) begin
        init_next = 1'b1;
        right_next = 1'b1;
        count_next = '0;
      end else begin
        cycle_next = '0;
        if (step_count <= 6'(LAST_STEP)) begin
          count_next = step_count + 1'b1;
        end
      end
    end else begin
      cycle_next = step_cycle + 1'b1;
    end
  end

  // a half-group is prepared in the cycle before its issue
  assign prepare_slot_ahead = (init_next || cycle_next == CYCLE_BITS'(STEP_CYCLES - 1))
                            ? '0 : SLOT_BITS'(cycle_next + 1'b1);

  always_ff @(posedge clk) begin
    prepare_slot <= prepare_slot_ahead;
  end

  // Sample of the next step. The request leaves a register, so it is set up
  // five cycles before the step ends and the data arrives for its last cycle.
  assign sample_read = (phase == RUN) & ~init_cycle
                     & (step_cycle == CYCLE_BITS'(STEP_CYCLES - 5))
                     & ~(right_half & (step_count >= 6'(LAST_STEP)));
  always_comb begin
    if (right_half) begin
      sample_address = 8'd86 + 8'(step_count);
    end else if (step_count == 6'(LAST_STEP)) begin
      sample_address = 8'd85;
    end else begin
      sample_address = 8'd4 + 8'(step_count);
    end
  end

  assign setup_done = (phase == SETUP) & (setup_count == 5'd16);
  assign error_done = setup_done & (code != 8'd0);
  // the flags rise after the last write has been taken
  assign left_finished = last_left_write;
  assign all_finished = last_right_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      burst_bank <= 1'b0;
      white_select <= 1'b0;
      setup_count <= '0;
      init_cycle <= 1'b0;
      right_half <= 1'b0;
      step_count <= '0;
      step_cycle <= '0;
    end else begin
      init_cycle <= init_next;
      right_half <= right_next;
      step_count <= count_next;
      step_cycle <= cycle_next;
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= SETUP;
            white_select <= white_bank;
            setup_count <= '0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 1'b1;
          // an error burst stays busy one cycle more so that mid_pulse clears
          if (setup_count == 5'd17) begin
            phase <= IDLE;
            burst_bank <= ~burst_bank;
          end else if (setup_done && !error_done) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (all_finished) begin
            phase <= IDLE;
            burst_bank <= ~burst_bank;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Whitened bank reads

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read_enable <= 1'b0;
      wb_read_bank <= 1'b0;
      wb_read_address <= '0;
    end else begin
      wb_read_enable <= 1'b0;
      if (accept) begin
        wb_read_enable <= 1'b1;
        wb_read_bank <= white_bank;
        wb_read_address <= SETUP_ADDRESS[0];
      end else if (phase == SETUP && setup_count < 5'(SETUP_READS - 1)) begin
        wb_read_enable <= 1'b1;
        wb_read_address <= SETUP_ADDRESS[4'(setup_count + 1'b1)];
      end else if (phase == SETUP && setup_count == 5'(SETUP_READS - 1) && code == 8'd0) begin
        wb_read_enable <= 1'b1;
        wb_read_address <= 8'd3;
      end else if (sample_read) begin
        wb_read_enable <= 1'b1;
        wb_read_address <= sample_address;
      end
    end
  end

  // The read word is registered here, which keeps the bank select and the
  // wiring from the macros out of the table and preparation paths. Data of a
  // request in cycle t is used in cycle t + 3.
  logic [47:0]      read_word;
  logic [3:0][11:0] read_sample;

  always_ff @(posedge clk) begin
    read_word <= white_select ? wb1_read_data : wb0_read_data;
  end

  assign read_sample = read_word;

  // Tables
  // Set-up data index i arrives at setup_count i + 3. One adder pair per
  // dimension forms x + y and x - y. The pairs wA3 +/- wA4 and wB3 +/- wB4
  // wait in pair_a and pair_b until the feedback entries are built from them.

  logic [3:0][11:0]      tap_hold;
  logic [1:0][3:0][12:0] pair_a;
  logic [1:0][3:0][12:0] pair_b;
  logic [1:0][3:0][12:0] zero_pair;
  logic [7:0][3:0][13:0] feedback;
  logic [3:0]            train_a_start;    // tA[23:20]
  logic [3:0]            train_b_start;
  logic [1:0]            train_a_end;      // tA[4:3]
  logic [1:0]            train_b_end;
  logic [3:0]            data_index;
  logic                  data_valid;
  logic                  hold_strobe;
  logic                  pair_a_strobe;
  logic                  pair_b_strobe;
  logic                  zero_strobe;
  logic [7:0]            feedback_strobe;
  logic [3:0][13:0]      first_operand;
  logic [3:0][13:0]      second_operand;
  logic [3:0][13:0]      plus;
  logic [3:0][13:0]      minus;

  // Decoded a cycle ahead, as the strobes reach every table bit. Data index
  // i + 1 is next: 0, 2, 8, 10 and 12 are held, 1 and 9 go to pair_b, 3 and
  // 11 to pair_a, 13 to zero_pair and 4 to 7 build the feedback entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_index <= '0;
      hold_strobe <= 1'b0;
      pair_a_strobe <= 1'b0;
      pair_b_strobe <= 1'b0;
      zero_strobe <= 1'b0;
      feedback_strobe <= '0;
    end else begin
      logic       next_valid;
      logic [3:0] next_index;
      next_valid = (phase == SETUP) & (setup_count >= 5'd2) & (setup_count <= 5'd15);
      next_index = 4'(setup_count - 5'd2);
      data_valid <= next_valid;
      data_index <= next_index;
      hold_strobe <= next_valid & (next_index inside {4'd0, 4'd2, 4'd8, 4'd10, 4'd12});
      pair_a_strobe <= next_valid & (next_index inside {4'd3, 4'd11});
      pair_b_strobe <= next_valid & (next_index inside {4'd1, 4'd9});
      zero_strobe <= next_valid & (next_index == 4'd13);
      for (int e = 0; e < 8; e++) begin
        // entry {a4, b3, b4} is written by update {a4, b4 ^ b3}
        feedback_strobe[e] <= next_valid & (next_index == 4'(4 + 2 * (e >> 2) + ((e & 1) ^ ((e >> 1) & 1))));
      end
    end
  end

  // update (a4, j): F[a4, 0, j] = FA[a4] + FB[j] and F[a4, 1, ~j] = FA[a4] - FB[j]
  for (genvar d = 0; d < 4; d++) begin : table_adder
    logic feedback_update;
    logic update_a4;
    logic update_j;

    // Operand selects, decoded a cycle ahead and kept per dimension for
    // fan-out. Data index i + 1 is next, so update i - 3 is setup_count - 6.
    (* keep *) always_ff @(posedge clk) begin
      feedback_update <= (phase == SETUP) & (setup_count >= 5'd6) & (setup_count <= 5'd9);
      {update_a4, update_j} <= 2'(setup_count - 5'd6);
    end

    always_comb begin
      if (feedback_update) begin
        first_operand[d] = {pair_a[update_a4][d][12], pair_a[update_a4][d]};
      end else begin
        first_operand[d] = {{2{tap_hold[d][11]}}, tap_hold[d]};
      end
      if (feedback_update) begin
        second_operand[d] = {pair_b[update_j][d][12], pair_b[update_j][d]};
      end else begin
        second_operand[d] = {{2{read_sample[d][11]}}, read_sample[d]};
      end
    end

    jdm_trellis_adder #(.WIDTH(14)) u_plus (
      .a(first_operand[d]),
      .b(second_operand[d]),
      .carry_in(1'b0),
      .sum(plus[d])
    );

    jdm_trellis_adder #(.WIDTH(14)) u_minus (
      .a(first_operand[d]),
      .b(~second_operand[d]),
      .carry_in(1'b1),
      .sum(minus[d])
    );

    always_ff @(posedge clk) begin
      if (hold_strobe) begin
        tap_hold[d] <= read_sample[d];
      end
      if (pair_a_strobe) begin
        pair_a[0][d] <= plus[d][12:0];
        pair_a[1][d] <= minus[d][12:0];
      end
      if (pair_b_strobe) begin
        pair_b[0][d] <= plus[d][12:0];
        pair_b[1][d] <= minus[d][12:0];
      end
      if (zero_strobe) begin
        zero_pair[0][d] <= plus[d][12:0];
        zero_pair[1][d] <= minus[d][12:0];
      end
      for (int e = 0; e < 8; e++) begin
        if (feedback_strobe[e]) begin
          feedback[e][d] <= e[1] ? minus[d] : plus[d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_index == 4'd6) begin
      train_a_start <= read_word[23:20];
      train_a_end <= read_word[4:3];
    end
    if (data_valid && data_index == 4'd7) begin
      train_b_start <= read_word[23:20];
      train_b_end <= read_word[4:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (data_valid && data_index == 4'd4) begin
      code <= read_word[31:24];
    end
  end

  // Path metrics and survivor tails

  // Every state holds its path metric, the last decision (a3, b3 of its
  // tail) and -F of its tail, looked up when the state was written, as a
  // ones' complement and its missing one.
  logic [15:0][19:0]       path_metric;
  logic [15:0][3:0][13:0]  state_feedback;
  logic [15:0]             state_carry;
  logic [15:0][1:0]        state_decision;
  logic [15:0][19:0]       metric_view;
  logic [15:0][1:0]        decision_view;
  logic [15:0][3:0][13:0]  feedback_held;
  logic [15:0]             carry_held;
  logic [3:0]              start_state;
  logic [3:0]              start_bits;        // {a3, a4, b3, b4}
  logic [2:0]              start_index;
  logic [3:0][13:0]        start_feedback;

  assign start_state = right_half ? {train_a_start[3:2], train_b_start[3:2]} : 4'd0;
  assign start_bits = right_half ? {train_a_start[1], train_a_start[0],
                                    train_b_start[1], train_b_start[0]} : 4'd0;
  assign start_index = start_bits[2:0] ^ {3{start_bits[3]}};

  for (genvar d = 0; d < 4; d++) begin : start_lookup
    assign start_feedback[d] = feedback[start_index][d] ^ {14{~start_bits[3]}};
  end

  // Pipeline control

  logic                 valid_b;
  logic                 valid_c;
  logic                 valid_d;
  logic [SLOT_BITS-1:0] slot_b;
  logic [SLOT_BITS-1:0] slot_c;
  logic [SLOT_BITS-1:0] slot_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_b <= issue;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    slot_b <= issue_slot;
    slot_c <= slot_b;
    slot_d <= slot_c;
  end

  // Lanes

  logic [LANES-1:0][1:0][19:0]       lane_metric;
  logic [LANES-1:0][1:0][3:0][13:0]  lane_feedback;
  logic [LANES-1:0][1:0]             lane_carry;
  logic [LANES-1:0][1:0][1:0]        lane_decision;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_unit
    logic                   prepare_half;      // h of the half-group prepared now
    logic [3:0]             prepare_bit_a;
    logic [3:0]             prepare_bit_b;
    logic [3:0][12:0]       zero_sum;
    logic [3:0][19:0]       pred_metric;
    logic [3:0][3:0][13:0]  pred_feedback;
    logic [3:0]             pred_carry;
    logic [3:0][1:0]        pred_decision;

    // Registered per lane, with a kept copy of the state bits per candidate,
    // as the preparation selects fan out widely.
    always_ff @(posedge clk) begin
      prepare_half <= half_group(int'(prepare_slot_ahead), lane) >= 3'd4;
    end

    for (genvar c = 0; c < 4; c++) begin : prepare_copy
      (* keep *) always_ff @(posedge clk) begin
        {prepare_bit_a[c], prepare_bit_b[c]} <= source_of(int'(prepare_slot_ahead), lane);
      end
    end

    // wA0 +/- wB0 of the half-group, picked in the preparation cycle
    always_ff @(posedge clk) begin
      zero_sum <= zero_pair[prepare_half];
    end

    // predecessors {u, x, v, y}
    for (genvar c = 0; c < 4; c++) begin : predecessor
      logic [1:0] metric_source;

      // kept per candidate, as the issue slot would drive every copy
      (* keep *) always_ff @(posedge clk) begin
        metric_source <= source_of(int'(prepare_slot), lane);
      end

      assign pred_metric[c] = metric_view[source_state(metric_source, 2'(c))];
      assign pred_decision[c] = decision_view[source_state(metric_source, 2'(c))];

      // The feedback operands start the most critical path. Their selects
      // are decoded one-hot in the preparation cycle, with the held copies as
      // extra sources, and copied per dimension and kept apart in synthesis,
      // so no single register drives the whole predecessor mux.
      logic [3:0] carry_live;
      logic [3:0] carry_late;

      (* keep *) always_ff @(posedge clk) begin
        carry_live <= '0;
        carry_late <= '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (prepare_slot == SLOT_BITS'(slot)) begin
            if (late_reader(source_state(source_of(slot, lane), 2'(c)), slot)) begin
              carry_late[source_of(slot, lane)] <= 1'b1;
            end else begin
              carry_live[source_of(slot, lane)] <= 1'b1;
            end
          end
        end
      end

      always_comb begin
        pred_carry[c] = 1'b0;
        for (int source = 0; source < 4; source++) begin
          pred_carry[c] = pred_carry[c]
                        | (carry_live[source] & state_carry[source_state(2'(source), 2'(c))])
                        | (carry_late[source] & carry_held[source_state(2'(source), 2'(c))]);
        end
      end

      for (genvar d = 0; d < 4; d++) begin : dimension
        logic [3:0] feedback_live;
        logic [3:0] feedback_late;

        (* keep *) always_ff @(posedge clk) begin
          feedback_live <= '0;
          feedback_late <= '0;
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (prepare_slot == SLOT_BITS'(slot)) begin
              if (late_reader(source_state(source_of(slot, lane), 2'(c)), slot)) begin
                feedback_late[source_of(slot, lane)] <= 1'b1;
              end else begin
                feedback_live[source_of(slot, lane)] <= 1'b1;
              end
            end
          end
        end

        always_comb begin
          pred_feedback[c][d] = '0;
          for (int source = 0; source < 4; source++) begin
            pred_feedback[c][d] = pred_feedback[c][d]
                                | ({14{feedback_live[source]}} & state_feedback[source_state(2'(source), 2'(c))][d])
                                | ({14{feedback_late[source]}} & feedback_held[source_state(2'(source), 2'(c))][d]);
          end
        end
      end
    end

    jdm_trellis_lane u_lane (
      .clk(clk),
      .sample(read_sample),
      .pair_a(pair_a),
      .pair_b(pair_b),
      .prepare_bit_a(prepare_bit_a),
      .prepare_bit_b(prepare_bit_b),
      .pred_metric(pred_metric),
      .pred_feedback(pred_feedback),
      .pred_carry(pred_carry),
      .pred_decision(pred_decision),
      .zero_sum(zero_sum),
      .feedback(feedback),
      .new_metric(lane_metric[lane]),
      .new_feedback(lane_feedback[lane]),
      .new_carry(lane_carry[lane]),
      .decision(lane_decision[lane])
    );
  end

  // State registers, written by the lane that owns each state in stage D

  for (genvar s = 0; s < 16; s++) begin : state_register
    localparam logic [2:0] OWNER = owner_group(4'(s));
    localparam int OWNER_SLOT = int'(OWNER) / LANES;
    localparam int OWNER_LANE = int'(OWNER) % LANES;
    localparam int MEMBER = s >> 3;

    always_ff @(posedge clk) begin
      if (init_cycle) begin
        path_metric[s] <= (4'(s) == start_state) ? 20'd0 : METRIC_START;
        state_feedback[s] <= start_feedback;
        state_carry[s] <= ~start_bits[3];
        state_decision[s] <= {start_bits[3], start_bits[1]};
      end else if (valid_d && slot_d == SLOT_BITS'(OWNER_SLOT)) begin
        path_metric[s] <= lane_metric[OWNER_LANE][MEMBER];
        state_feedback[s] <= lane_feedback[OWNER_LANE][MEMBER];
        state_carry[s] <= lane_carry[OWNER_LANE][MEMBER];
        state_decision[s] <= lane_decision[OWNER_LANE][MEMBER];
      end
    end

    if (needs_hold(4'(s))) begin : held
      logic [19:0]       metric_hold;
      logic [3:0][13:0]  feedback_hold;
      logic              carry_hold;
      logic [1:0]        decision_hold;
      logic              late;

      always_ff @(posedge clk) begin
        if (issue && issue_slot == '0) begin
          metric_hold <= path_metric[s];
          feedback_hold <= state_feedback[s];
          carry_hold <= state_carry[s];
          decision_hold <= state_decision[s];
        end
      end

      // decoded in the preparation cycle
      (* keep *) always_ff @(posedge clk) begin
        late <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (late_reader(4'(s), slot) && prepare_slot == SLOT_BITS'(slot)) begin
            late <= 1'b1;
          end
        end
      end

      assign metric_view[s] = late ? metric_hold : path_metric[s];
      assign decision_view[s] = late ? decision_hold : state_decision[s];
      assign feedback_held[s] = feedback_hold;
      assign carry_held[s] = carry_hold;
    end else begin : direct
      assign metric_view[s] = path_metric[s];
      assign decision_view[s] = state_decision[s];
      assign feedback_held[s] = state_feedback[s];
      assign carry_held[s] = state_carry[s];
    end
  end

  // Decision word

  logic [31:0] decision_word;
  logic        step_complete;
  logic        write_decision;
  logic [6:0]  decision_index;

  assign step_complete = valid_d & (slot_d == SLOT_BITS'(SLOTS - 1));

  for (genvar s = 0; s < 16; s++) begin : decision_field
    localparam logic [2:0] OWNER = owner_group(4'(s));
    localparam int OWNER_SLOT = int'(OWNER) / LANES;
    localparam int OWNER_LANE = int'(OWNER) % LANES;
    localparam int MEMBER = s >> 3;

    always_ff @(posedge clk) begin
      if (valid_d && slot_d == SLOT_BITS'(OWNER_SLOT)) begin
        decision_word[2*s+1:2*s] <= lane_decision[OWNER_LANE][MEMBER];
      end
    end
  end

  // Reliability: per-lane minimum of the two new metrics, running minima over
  // state bit 2 (user A) and bit 0 (user B), then the gaps and magnitudes

  logic [LANES-1:0][1:0][19:0] fresh_metric;
  logic                        fresh_valid;
  logic [SLOT_BITS-1:0]        fresh_slot;
  logic [LANES-1:0][19:0]      lane_minimum;
  logic                        minimum_valid;
  logic [SLOT_BITS-1:0]        minimum_slot;
  logic [1:0][19:0]            best_a;
  logic [1:0][19:0]            best_b;
  logic                        gap_load;
  logic [19:0]                 gap_a;
  logic [19:0]                 gap_b;
  logic [19:0]                 gap_a_next;
  logic [19:0]                 gap_b_next;
  logic                        magnitude_load;
  logic [15:0]                 absolute_a;        // |gap| >> 4
  logic [15:0]                 absolute_b;
  logic [6:0]                  magnitude_a;
  logic [6:0]                  magnitude_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
      minimum_valid <= 1'b0;
      gap_load <= 1'b0;
      magnitude_load <= 1'b0;
    end else begin
      fresh_valid <= valid_d;
      minimum_valid <= fresh_valid;
      gap_load <= minimum_valid & (minimum_slot == SLOT_BITS'(SLOTS - 1));
      magnitude_load <= gap_load;
    end
  end

  always_ff @(posedge clk) begin
    fresh_metric <= lane_metric;
    fresh_slot <= slot_d;
    minimum_slot <= fresh_slot;
  end

  logic [LANES-1:0] take_a;
  logic [LANES-1:0] take_b;
  logic [LANES-1:0] side_a;
  logic [LANES-1:0] side_b;

  // a less than b when (a - b) mod 2^20 has its top bit set
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_best
    logic [2:0] group;
    logic       first;
    logic       second_less;
    logic [1:0] below_a;
    logic [1:0] below_b;

    jdm_trellis_msb #(.WIDTH(20)) u_pair (
      .a(fresh_metric[lane][1]),
      .b(~fresh_metric[lane][0]),
      .carry_in(1'b1),
      .msb(second_less)
    );

    always_ff @(posedge clk) begin
      lane_minimum[lane] <= second_less ? fresh_metric[lane][1] : fresh_metric[lane][0];
    end

    assign group = half_group(int'(minimum_slot), lane);
    assign first = group < 3'd2;
    assign side_a[lane] = group[0];
    assign side_b[lane] = group[1] ^ group[0];

    // compared with every side the lane can reach, the side picks the result
    for (genvar side = 0; side < 2; side++) begin : side_compare
      if (reaches(lane, side[0], 1'b0)) begin : user_a
        jdm_trellis_msb #(.WIDTH(20)) u_side (
          .a(lane_minimum[lane]),
          .b(~best_a[side]),
          .carry_in(1'b1),
          .msb(below_a[side])
        );
      end else begin : unused_a
        assign below_a[side] = 1'b0;
      end

      if (reaches(lane, side[0], 1'b1)) begin : user_b
        jdm_trellis_msb #(.WIDTH(20)) u_side (
          .a(lane_minimum[lane]),
          .b(~best_b[side]),
          .carry_in(1'b1),
          .msb(below_b[side])
        );
      end else begin : unused_b
        assign below_b[side] = 1'b0;
      end
    end

    assign take_a[lane] = minimum_valid & (first | below_a[side_a[lane]]);
    assign take_b[lane] = minimum_valid & (first | below_b[side_b[lane]]);
  end

  // every side is taken by at most one lane in a cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_a[lane]) begin
        best_a[side_a[lane]] <= lane_minimum[lane];
      end
      if (take_b[lane]) begin
        best_b[side_b[lane]] <= lane_minimum[lane];
      end
    end
  end

  jdm_trellis_adder #(.WIDTH(20)) u_gap_a (
    .a(best_a[1]),
    .b(~best_a[0]),
    .carry_in(1'b1),
    .sum(gap_a_next)
  );

  jdm_trellis_adder #(.WIDTH(20)) u_gap_b (
    .a(best_b[1]),
    .b(~best_b[0]),
    .carry_in(1'b1),
    .sum(gap_b_next)
  );

  // (-gap) >> 4 is (~gap >> 4) plus one when the low four bits of gap are zero
  jdm_trellis_adder #(.WIDTH(16)) u_absolute_a (
    .a(gap_a[19:4] ^ {16{gap_a[19]}}),
    .b(16'd0),
    .carry_in(gap_a[19] & (gap_a[3:0] == 4'd0)),
    .sum(absolute_a)
  );

  jdm_trellis_adder #(.WIDTH(16)) u_absolute_b (
    .a(gap_b[19:4] ^ {16{gap_b[19]}}),
    .b(16'd0),
    .carry_in(gap_b[19] & (gap_b[3:0] == 4'd0)),
    .sum(absolute_b)
  );

  // limited to 127
  assign magnitude_a = (absolute_a[15:7] != '0) ? 7'h7f : absolute_a[6:0];
  assign magnitude_b = (absolute_b[15:7] != '0) ? 7'h7f : absolute_b[6:0];

  always_ff @(posedge clk) begin
    gap_a <= gap_a_next;
    gap_b <= gap_b_next;
  end

  // Decision bank writes: headers during set-up, then per step the decision
  // word two cycles after its last slot and the reliability word three later

  logic write_header;
  logic write_snr;
  logic write_states;

  assign write_header = data_valid & (data_index == 4'd4);
  assign write_snr = data_valid & (data_index == 4'd5);
  assign write_states = data_valid & (data_index == 4'd8);
  assign write_reliability = magnitude_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_left_write <= 1'b0;
      last_right_write <= 1'b0;
      write_decision <= 1'b0;
      decision_index <= '0;
      reliability_index <= '0;
      ds_write_enable <= 1'b0;
      ds_write_bank <= 1'b0;
      ds_write_address <= '0;
    end else begin
      last_left_write <= write_reliability & (reliability_index == 7'(LAST_STEP));
      last_right_write <= write_reliability & (reliability_index == 7'(LAST_INDEX));
      write_decision <= step_complete;
      ds_write_enable <= write_header | write_snr | write_states | write_decision | write_reliability;
      ds_write_bank <= burst_bank;
      if (write_header) begin
        ds_write_address <= 8'd126;
        decision_index <= '0;
        reliability_index <= '0;
      end else if (write_snr) begin
        ds_write_address <= 8'd127;
      end else if (write_states) begin
        ds_write_address <= 8'd254;
      end else if (write_decision) begin
        ds_write_address <= {1'b0, decision_index};
        decision_index <= decision_index + 1'b1;
      end else if (write_reliability) begin
        ds_write_address <= {1'b1, reliability_index};
        reliability_index <= reliability_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_header) begin
      ds_write_data <= read_word[31:0];
    end else if (write_snr) begin
      ds_write_data <= (code == 8'd0) ? read_word[31:0] : 32'd0;
    end else if (write_states) begin
      ds_write_data <= {24'd0, train_a_start[3:2], train_b_start[3:2], train_a_end, train_b_end};
    end else if (write_decision) begin
      ds_write_data <= decision_word;
    end else if (write_reliability) begin
      ds_write_data <= {17'd0, magnitude_b, 1'b0, magnitude_a};
    end
  end

  // Hand-over flags

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_left_done <= '0;
      ds_all_done <= '0;
      mid_pulse <= 1'b0;
    end else begin
      mid_pulse <= error_done | left_finished;
      for (int b = 0; b < 2; b++) begin
        if (ds_release && ds_release_bank == b[0]) begin
          ds_left_done[b] <= 1'b0;
          ds_all_done[b] <= 1'b0;
        end
        if (burst_bank == b[0] && (error_done || left_finished)) begin
          ds_left_done[b] <= 1'b1;
        end
        if (burst_bank == b[0] && (error_done || all_finished)) begin
          ds_all_done[b] <= 1'b1;
        end
      end
    end
  end

endmodule
