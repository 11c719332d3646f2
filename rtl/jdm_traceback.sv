// Traceback and soft-value output. When the left half of a decision bank is
// done we send the header, trace the left half back from the end state the
// trellis left in word 254 and stream its 29 beats, all while the trellis
// works on the right half. Once the bank is complete the right half is traced
// back from state 0 and streamed. Reads are issued in every granted cycle and
// their data is applied in issue order two cycles after the grant.
module jdm_traceback (
  input  logic        clk,
  input  logic        rst_n,
  output logic        busy,
  output logic        clock_request,
  input  logic [1:0]  ds_left_done,
  input  logic [1:0]  ds_all_done,
  output logic        ds_release,
  output logic        ds_release_bank,
  output logic        ds_read_enable,
  output logic        ds_read_bank,
  output logic [7:0]  ds_read_address,
  input  logic        ds_read_grant,
  input  logic [31:0] ds0_read_data,
  input  logic [31:0] ds1_read_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_user,
  output logic        out_last
);

  typedef enum logic [2:0] {
    PHASE_IDLE       = 3'd0,
    PHASE_HEADER     = 3'd1,
    PHASE_CHECK      = 3'd2,
    PHASE_TRACE      = 3'd3,
    PHASE_STREAM     = 3'd4,
    PHASE_WAIT_RIGHT = 3'd5,
    PHASE_HOLD       = 3'd6,
    PHASE_FINISH     = 3'd7
  } phase_t;

  typedef enum logic [2:0] {
    READ_HEADER0   = 3'd0,
    READ_HEADER1   = 3'd1,
    READ_END_STATE = 3'd2,
    READ_DECISION  = 3'd3,
    READ_FIRST     = 3'd4,
    READ_SECOND    = 3'd5,
    READ_LAST      = 3'd6
  } read_kind_t;

  // decision bank words
  localparam logic [7:0] WORD_HEADER0 = 8'd126;
  localparam logic [7:0] WORD_HEADER1 = 8'd127;
  localparam logic [7:0] WORD_STATES = 8'd254;
  localparam logic [7:0] LEFT_TRACE_FIRST = 8'd62;
  localparam logic [7:0] LEFT_TRACE_LAST = 8'd2;
  localparam logic [7:0] LEFT_STREAM_FIRST = 8'd129;
  localparam logic [7:0] LEFT_STREAM_LAST = 8'd186;
  localparam logic [7:0] RIGHT_TRACE_FIRST = 8'd125;
  localparam logic [7:0] RIGHT_TRACE_LAST = 8'd67;
  localparam logic [7:0] RIGHT_STREAM_FIRST = 8'd194;
  localparam logic [7:0] RIGHT_STREAM_LAST = 8'd251;

  // ---------------------------------------------------------------------
  // Read program
  // ---------------------------------------------------------------------

  phase_t     phase;
  phase_t     phase_next;
  logic       bank;
  logic       right_half;
  logic       right_half_next;
  logic [7:0] cursor;
  logic [7:0] cursor_next;
  logic       release_next;

  read_kind_t request_kind;
  logic       stage1_valid;
  read_kind_t stage1_kind;
  logic       stage2_valid;
  logic       stage2_header0;
  logic       stage2_header1;
  logic       stage2_end_state;
  logic       stage2_decision;
  logic       stage2_first;
  logic       stage2_second;
  logic       stage2_last;
  logic       pipeline_empty;

  logic       program_read;
  read_kind_t program_kind;
  logic       beat_read;
  logic       slot_free;
  logic       issue;
  logic       pop;
  logic [1:0] committed;
  logic       code_nonzero;

  assign pop = out_valid && out_ready;
  assign slot_free = !ds_read_enable || ds_read_grant;
  assign pipeline_empty = !ds_read_enable && !stage1_valid && !stage2_valid;

  // next read of the program
  always_comb begin
    program_read = 1'b0;
    program_kind = READ_DECISION;
    beat_read = 1'b0;
    case (phase)
      PHASE_HEADER: begin
        program_read = 1'b1;
        if (cursor == WORD_HEADER0) begin
          program_kind = READ_HEADER0;
          beat_read = 1'b1;
        end else if (cursor == WORD_HEADER1) begin
          program_kind = READ_HEADER1;
          beat_read = 1'b1;
        end else begin
          program_kind = READ_END_STATE;
        end
      end
      PHASE_TRACE: begin
        program_read = 1'b1;
      end
      PHASE_STREAM: begin
        program_read = 1'b1;
        // a beat's first word is odd in the left half, even in the right
        if (cursor[0] != right_half) begin
          program_kind = READ_FIRST;
          beat_read = 1'b1;
        end else if (right_half && cursor == RIGHT_STREAM_LAST) begin
          program_kind = READ_LAST;
        end else begin
          program_kind = READ_SECOND;
        end
      end
      default: begin
      end
    endcase
  end

  // Three beats can be on their way between the request and the output
  // register, so a beat's first read waits for one of three credits.
  assign issue = slot_free && program_read && (!beat_read || committed != 2'd3 || pop);

  always_comb begin
    phase_next = phase;
    cursor_next = cursor;
    right_half_next = right_half;
    release_next = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (ds_left_done[bank]) begin
          phase_next = PHASE_HEADER;
          cursor_next = WORD_HEADER0;
          right_half_next = 1'b0;
        end
      end
      PHASE_HEADER: begin
        if (issue) begin
          if (cursor == WORD_STATES) begin
            phase_next = PHASE_CHECK;
          end else if (cursor == WORD_HEADER1) begin
            cursor_next = WORD_STATES;
          end else begin
            cursor_next = WORD_HEADER1;
          end
        end
      end
      PHASE_CHECK: begin
        if (pipeline_empty) begin
          if (code_nonzero) begin
            phase_next = PHASE_HOLD;
          end else begin
            phase_next = PHASE_TRACE;
            cursor_next = LEFT_TRACE_FIRST;
          end
        end
      end
      PHASE_TRACE: begin
        if (issue) begin
          if (cursor == (right_half ? RIGHT_TRACE_LAST : LEFT_TRACE_LAST)) begin
            phase_next = PHASE_STREAM;
            cursor_next = right_half ? RIGHT_STREAM_FIRST : LEFT_STREAM_FIRST;
          end else begin
            cursor_next = cursor - 8'd1;
          end
        end
      end
      PHASE_STREAM: begin
        if (issue) begin
          if (cursor == (right_half ? RIGHT_STREAM_LAST : LEFT_STREAM_LAST)) begin
            phase_next = right_half ? PHASE_FINISH : PHASE_WAIT_RIGHT;
          end else begin
            cursor_next = cursor + 8'd1;
          end
        end
      end
      PHASE_WAIT_RIGHT: begin
        if (ds_all_done[bank]) begin
          phase_next = PHASE_TRACE;
          cursor_next = RIGHT_TRACE_FIRST;
          right_half_next = 1'b1;
        end
      end
      PHASE_HOLD: begin
        if (ds_all_done[bank]) begin
          phase_next = PHASE_FINISH;
        end
      end
      default: begin
        if (pipeline_empty) begin
          phase_next = PHASE_IDLE;
          release_next = 1'b1;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // Read results
  // ---------------------------------------------------------------------

  logic [31:0] read_word;
  logic [1:0]  decision;
  logic [3:0]  state;
  logic [57:0] symbol_a;
  logic [57:0] symbol_b;
  logic [7:0]  first_magnitude_a;
  logic [7:0]  first_magnitude_b;
  logic        push;
  logic [31:0] push_data;
  logic        push_user;
  logic        push_last;

  assign read_word = bank ? ds1_read_data : ds0_read_data;
  assign decision = read_word[{state, 1'b0} +: 2];

  function automatic logic [7:0] soft_value(input logic bit_value, input logic [7:0] magnitude);
    soft_value = bit_value ? 8'd0 - magnitude : magnitude;
  endfunction

  always_comb begin
    push = 1'b0;
    push_data = read_word;
    push_user = 1'b1;
    push_last = 1'b0;
    if (stage2_header0) begin
      push = 1'b1;
    end else if (stage2_header1) begin
      push = 1'b1;
      push_last = code_nonzero;
    end else if (stage2_second) begin
      push = 1'b1;
      push_user = 1'b0;
      push_last = stage2_last;
      push_data = {soft_value(symbol_b[1], read_word[15:8]),
                   soft_value(symbol_a[1], read_word[7:0]),
                   soft_value(symbol_b[0], first_magnitude_b),
                   soft_value(symbol_a[0], first_magnitude_a)};
    end
  end

  // Decisions arrive from the end of the half backwards, so each new symbol
  // enters at the bottom and symbol D[0] of the half ends up in bit 0.
  always_ff @(posedge clk) begin
    if (stage2_end_state) begin
      state <= read_word[3:0];
    end else if (stage2_decision) begin
      state <= {state[2], decision[1], state[0], decision[0]};
    end else if (phase == PHASE_WAIT_RIGHT) begin
      state <= 4'd0;
    end

    if (stage2_decision) begin
      symbol_a <= {symbol_a[56:0], decision[1]};
      symbol_b <= {symbol_b[56:0], decision[0]};
    end else if (stage2_second) begin
      symbol_a <= symbol_a >> 2;
      symbol_b <= symbol_b >> 2;
    end

    if (stage2_first) begin
      first_magnitude_a <= read_word[7:0];
      first_magnitude_b <= read_word[15:8];
    end
  end

  // ---------------------------------------------------------------------
  // Output queue, head is the output register
  // ---------------------------------------------------------------------

  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic [1:0]  queue_kept;
  logic [31:0] queue_data [3];
  logic [2:0]  queue_user;
  logic [2:0]  queue_last;

  assign queue_kept = queue_count - {1'b0, pop};
  assign queue_count_next = queue_kept + {1'b0, push};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && queue_kept == i[1:0]) begin
        queue_data[i] <= push_data;
        queue_user[i] <= push_user;
        queue_last[i] <= push_last;
      end else if (pop) begin
        queue_data[i] <= queue_data[i + 1];
        queue_user[i] <= queue_user[i + 1];
        queue_last[i] <= queue_last[i + 1];
      end
    end
    if (push && queue_kept == 2'd2) begin
      queue_data[2] <= push_data;
      queue_user[2] <= push_user;
      queue_last[2] <= push_last;
    end
  end

  assign out_data = queue_data[0];
  assign out_user = queue_user[0];
  assign out_last = queue_last[0];

  // ---------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      bank <= 1'b0;
      right_half <= 1'b0;
      cursor <= 8'd0;
      ds_read_enable <= 1'b0;
      request_kind <= READ_DECISION;
      stage1_valid <= 1'b0;
      stage1_kind <= READ_DECISION;
      stage2_valid <= 1'b0;
      stage2_header0 <= 1'b0;
      stage2_header1 <= 1'b0;
      stage2_end_state <= 1'b0;
      stage2_decision <= 1'b0;
      stage2_first <= 1'b0;
      stage2_second <= 1'b0;
      stage2_last <= 1'b0;
      committed <= 2'd0;
      code_nonzero <= 1'b0;
      queue_count <= 2'd0;
      out_valid <= 1'b0;
      ds_release <= 1'b0;
      ds_release_bank <= 1'b0;
      busy <= 1'b0;
    end else begin
      phase <= phase_next;
      cursor <= cursor_next;
      right_half <= right_half_next;

      // request and its way back
      if (slot_free) begin
        ds_read_enable <= issue;
        request_kind <= program_kind;
      end
      stage1_valid <= ds_read_enable && ds_read_grant;
      stage1_kind <= request_kind;
      // one flag per kind, so the results need no decoding
      stage2_valid <= stage1_valid;
      stage2_header0 <= stage1_valid && stage1_kind == READ_HEADER0;
      stage2_header1 <= stage1_valid && stage1_kind == READ_HEADER1;
      stage2_end_state <= stage1_valid && stage1_kind == READ_END_STATE;
      stage2_decision <= stage1_valid && stage1_kind == READ_DECISION;
      stage2_first <= stage1_valid && stage1_kind == READ_FIRST;
      stage2_second <= stage1_valid && (stage1_kind == READ_SECOND || stage1_kind == READ_LAST);
      stage2_last <= stage1_valid && stage1_kind == READ_LAST;

      committed <= committed + {1'b0, issue && beat_read} - {1'b0, pop};
      if (stage2_header0) begin
        code_nonzero <= read_word[31:24] != 8'd0;
      end

      queue_count <= queue_count_next;
      out_valid <= queue_count_next != 2'd0;

      // bank hand-back
      ds_release <= release_next;
      if (release_next) begin
        ds_release_bank <= bank;
        bank <= !bank;
      end

      // The release pulse must clear before the gated clock stops.
      busy <= phase_next != PHASE_IDLE || queue_count_next != 2'd0 || release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ds_read_address <= cursor;
    end
  end

  assign ds_read_bank = bank;
  assign clock_request = busy || ds_left_done[bank];

endmodule
