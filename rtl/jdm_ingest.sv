// Channelizer intake. Accepted beats are registered on clk_chan, cross to the
// core through an eight-entry asynchronous FIFO and are parsed there into
// burst-buffer writes, table writes and burst hand-overs. A toggle handshake
// keeps s_axis_tready low after either reset until the core has drained the
// beats taken before it and acknowledged.
module jdm_ingest (
  input  logic        clk_chan,
  input  logic        chan_ctrl_rst_n,
  input  logic        chan_fifo_rst_n,
  input  logic [47:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bb_write_enable,
  output logic        bb_write_bank,
  output logic [7:0]  bb_write_address,
  output logic [47:0] bb_write_data,
  output logic        pi_write_enable,
  output logic        pi_write_user,
  output logic [7:0]  pi_write_address,
  output logic [63:0] pi_write_data,
  output logic        burst_valid,
  input  logic        burst_ready,
  output logic        burst_bank,
  output logic [23:0] burst_tag,
  output logic [2:0]  burst_pair,
  output logic [7:0]  burst_code,
  input  logic        estimator_busy,
  input  logic        bb_release,
  input  logic        bb_release_bank,
  input  logic        mid_pulse
);

  typedef enum logic [1:0] {
    PARSE_IDLE   = 2'd0,
    PARSE_BURST  = 2'd1,
    PARSE_CONFIG = 2'd2
  } parse_state_t;

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_LENGTH = 3'd1;
  localparam logic [2:0] CODE_CUT = 3'd2;
  localparam logic [2:0] CODE_PAIR = 3'd3;
  localparam logic [2:0] CODE_START = 3'd4;

  // ---------------------------------------------------------------------
  // Channelizer side
  // ---------------------------------------------------------------------

  logic [47:0] input_data;
  logic [1:0]  input_user;
  logic        input_last;
  logic        input_valid;
  logic        input_ready;
  logic        fifo_write;
  logic [3:0]  fifo_level;
  logic [4:0]  fifo_claimed;
  logic        chan_active;
  logic        need_request;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        acknowledge_toggle;
  logic        request_outstanding;

  // input register
  always_ff @(posedge clk_chan) begin
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
  end

  // A channelizer reset must not lose the beat taken in the cycle before it,
  // so the valid and ready copies clear only with the core reset.
  always_ff @(posedge clk_chan or negedge chan_fifo_rst_n) begin
    if (!chan_fifo_rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
      input_ready <= s_axis_tready;
    end
  end

  assign fifo_write = input_valid & input_ready;

  // reset handshake, request side
  assign request_outstanding = request_toggle != acknowledge_seen;

  always_ff @(posedge clk_chan or negedge chan_ctrl_rst_n) begin
    if (!chan_ctrl_rst_n) begin
      chan_active <= 1'b0;
      need_request <= 1'b1;
    end else begin
      chan_active <= 1'b1;
      if (chan_active && request_outstanding) begin
        need_request <= 1'b0;
      end
    end
  end

  // The two channelizer resets are released by separate synchronizers and
  // may leave reset one edge apart. The request stays needed until a toggle
  // is seen outstanding, so a toggle held in reset is raised again later.
  always_ff @(posedge clk_chan or negedge chan_fifo_rst_n) begin
    if (!chan_fifo_rst_n) begin
      request_toggle <= 1'b0;
    end else if (chan_active && need_request && !request_outstanding) begin
      request_toggle <= !request_toggle;
    end
  end

  jdm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(clk_chan),
    .clear_n(chan_fifo_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
  );

  // Ready assumes a beat is taken in this cycle, so the entries claimed
  // count the FIFO, the input register and the current beat.
  assign fifo_claimed = {1'b0, fifo_level} + {4'd0, fifo_write} + {4'd0, s_axis_tready};

  always_ff @(posedge clk_chan or negedge chan_ctrl_rst_n) begin
    if (!chan_ctrl_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !need_request && !request_outstanding && (fifo_claimed < 5'd8);
    end
  end

  // ---------------------------------------------------------------------
  // Clock-domain crossing
  // ---------------------------------------------------------------------

  logic [50:0] head;
  logic        fifo_empty;
  logic        take_beat;

  jdm_async_fifo u_fifo (
    .write_clk(clk_chan),
    .write_rst_n(chan_fifo_rst_n),
    .write_enable(fifo_write),
    .write_data({input_last, input_user, input_data}),
    .write_level(fifo_level),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(take_beat),
    .read_data(head),
    .read_empty(fifo_empty)
  );

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  logic         request_seen;
  logic         request_pending;

  jdm_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  assign request_pending = request_seen != acknowledge_toggle;

  logic         head_last;
  logic [1:0]   head_user;
  logic [47:0]  head_data;
  logic         head_start;
  logic         head_config;

  assign head_last = head[50];
  assign head_user = head[49:48];
  assign head_data = head[47:0];
  assign head_start = head_user != 2'b00;
  assign head_config = head_user == 2'b10;

  parse_state_t parse_state;
  logic         fill_bank;
  logic [1:0]   bank_full;
  logic [1:0]   admitted_count;
  logic [7:0]   loaded;
  logic         handover_recent;

  logic         open_bank;
  logic [23:0]  open_tag;
  logic [2:0]   open_pair;
  logic [2:0]   open_code;
  logic [7:0]   sample_index;
  logic         sample_final;

  logic         config_enabled;
  logic [2:0]   config_pair;
  logic [7:0]   config_base;
  logic [6:0]   config_index;
  logic [4:0]   config_word;
  logic [31:0]  config_low;
  logic         payload_final;

  logic [2:0]   start_code;
  logic         admission_open;
  logic         config_open;
  logic         begin_burst;
  logic         begin_config;
  logic         store_sample;
  logic         store_payload;
  logic         close_burst;
  logic         end_config;
  logic         acknowledge;
  logic [2:0]   close_cause;
  logic         exact_end;
  logic         single_beat;
  logic [2:0]   handover_code;

  assign sample_final = sample_index == 8'd155;
  assign payload_final = config_index == 7'd112;

  // code found on the first beat
  always_comb begin
    if (head_user == 2'b11) begin
      start_code = CODE_START;
    end else if (head_data[27] || !loaded[head_data[26:24]]) begin
      start_code = CODE_PAIR;
    end else begin
      start_code = CODE_OK;
    end
  end

  assign admission_open = (admitted_count < 2'd2) && !bank_full[fill_bank];

  // Tables are written only once every earlier burst has left the estimator.
  // The extra cycle after a hand-over covers the estimator raising busy.
  assign config_open = !burst_valid && !handover_recent && !estimator_busy;

  // beat decision
  always_comb begin
    take_beat = 1'b0;
    begin_burst = 1'b0;
    begin_config = 1'b0;
    store_sample = 1'b0;
    store_payload = 1'b0;
    close_burst = 1'b0;
    end_config = 1'b0;
    acknowledge = 1'b0;
    close_cause = CODE_LENGTH;
    case (parse_state)
      PARSE_BURST: begin
        if (!fifo_empty) begin
          if (head_start) begin
            close_burst = !burst_valid;
          end else if (!(head_last || sample_final) || !burst_valid) begin
            take_beat = 1'b1;
            store_sample = 1'b1;
            close_burst = head_last || sample_final;
          end
        end else if (request_pending && !burst_valid) begin
          close_burst = 1'b1;
          close_cause = CODE_CUT;
        end
      end
      PARSE_CONFIG: begin
        if (!fifo_empty) begin
          if (head_start) begin
            end_config = 1'b1;
          end else begin
            take_beat = 1'b1;
            store_payload = 1'b1;
            end_config = head_last || payload_final;
          end
        end else if (request_pending) begin
          end_config = 1'b1;
        end
      end
      default: begin
        if (!fifo_empty) begin
          if (!head_start) begin
            take_beat = 1'b1;
          end else if (head_config) begin
            take_beat = config_open;
            begin_config = config_open;
          end else if (admission_open && (!head_last || !burst_valid)) begin
            take_beat = 1'b1;
            begin_burst = 1'b1;
          end
        end else begin
          acknowledge = request_pending;
        end
      end
    endcase
  end

  // code of the hand-over, first error kept
  assign exact_end = store_sample && head_last && sample_final;
  assign single_beat = begin_burst && head_last;

  always_comb begin
    if (single_beat) begin
      handover_code = (start_code != CODE_OK) ? start_code : CODE_LENGTH;
    end else if (open_code != CODE_OK || exact_end) begin
      handover_code = open_code;
    end else begin
      handover_code = close_cause;
    end
  end

  // parser control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_IDLE;
      acknowledge_toggle <= 1'b0;
      burst_valid <= 1'b0;
      handover_recent <= 1'b0;
      fill_bank <= 1'b0;
      bank_full <= 2'b00;
      admitted_count <= 2'd0;
      loaded <= 8'd0;
      sample_index <= 8'd0;
      config_index <= 7'd0;
      config_word <= 5'd0;
      config_enabled <= 1'b0;
      config_pair <= 3'd0;
      bb_write_enable <= 1'b0;
      pi_write_enable <= 1'b0;
    end else begin
      if (acknowledge) begin
        acknowledge_toggle <= request_seen;
      end

      if (begin_burst && !head_last) begin
        parse_state <= PARSE_BURST;
      end else if (begin_config && !head_last) begin
        parse_state <= PARSE_CONFIG;
      end else if (close_burst || end_config) begin
        parse_state <= PARSE_IDLE;
      end

      // hand-over
      if (single_beat || close_burst) begin
        burst_valid <= 1'b1;
      end else if (burst_ready) begin
        burst_valid <= 1'b0;
      end
      handover_recent <= burst_valid && burst_ready;

      // banks and admission
      if (begin_burst) begin
        fill_bank <= !fill_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (begin_burst && fill_bank == b[0]) begin
          bank_full[b] <= 1'b1;
        end else if (bb_release && bb_release_bank == b[0]) begin
          bank_full[b] <= 1'b0;
        end
      end
      admitted_count <= admitted_count + {1'b0, begin_burst} - {1'b0, mid_pulse};

      // samples
      if (begin_burst) begin
        sample_index <= 8'd0;
      end else if (store_sample) begin
        sample_index <= sample_index + 8'd1;
      end
      bb_write_enable <= store_sample;

      // tables and loaded flags
      if (begin_config) begin
        config_enabled <= !head_data[3];
        config_pair <= head_data[2:0];
        config_index <= 7'd1;
        config_word <= 5'd0;
        if (!head_data[3]) begin
          loaded[head_data[2:0]] <= 1'b0;
        end
      end else if (store_payload) begin
        config_index <= config_index + 7'd1;
        if (config_index[0] == 1'b0) begin
          config_word <= (config_word == 5'd27) ? 5'd0 : config_word + 5'd1;
        end
        if (config_enabled && head_last && payload_final) begin
          loaded[config_pair] <= 1'b1;
        end
      end
      pi_write_enable <= store_payload && config_enabled && config_index[0] == 1'b0;
    end
  end

  // parser data
  always_ff @(posedge clk) begin
    if (begin_burst) begin
      open_bank <= fill_bank;
      open_tag <= head_data[23:0];
      open_pair <= head_data[26:24];
      open_code <= start_code;
    end

    if (single_beat) begin
      burst_bank <= fill_bank;
      burst_tag <= head_data[23:0];
      burst_pair <= head_data[26:24];
    end else if (close_burst) begin
      burst_bank <= open_bank;
      burst_tag <= open_tag;
      burst_pair <= open_pair;
    end
    if (single_beat || close_burst) begin
      burst_code <= {5'd0, handover_code};
    end

    if (store_sample) begin
      bb_write_bank <= open_bank;
      bb_write_address <= sample_index;
      bb_write_data <= head_data;
    end

    if (begin_config) begin
      config_base <= {1'b0, head_data[2:0], 4'd0} + {2'b0, head_data[2:0], 3'd0} + {3'b0, head_data[2:0], 2'd0};
    end
    if (store_payload && config_index[0]) begin
      config_low <= head_data[31:0];
    end
    if (store_payload) begin
      pi_write_user <= config_index > 7'd56;
      pi_write_address <= config_base + {3'd0, config_word};
      pi_write_data <= {head_data[31:0], config_low};
    end
  end

endmodule
