// Fruitane-JDM joint demodulator: reset synchronizers, clock gates, the eight
// memories with their request multiplexers, and the units in stream order.
module fruitane_jdm #(
  parameter int STATES_PER_CYCLE = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_chan,
  input  logic        rst_chan_n,
  input  logic [47:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  logic rst_n;
  logic chan_ctrl_rst_n;
  logic chan_fifo_rst_n;

  jdm_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .raw_rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  jdm_reset_sync u_chan_ctrl_reset_sync (
    .clk(clk_chan),
    .raw_rst_n(rst_chan_n & rst_core_n),
    .test_mode(test_mode),
    .rst_n(chan_ctrl_rst_n)
  );

  jdm_reset_sync u_chan_fifo_reset_sync (
    .clk(clk_chan),
    .raw_rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(chan_fifo_rst_n)
  );

  // ---------------------------------------------------------------------
  // Unit signals
  // ---------------------------------------------------------------------

  // ingest
  logic        ingest_bb_write_enable;
  logic        ingest_bb_write_bank;
  logic [7:0]  ingest_bb_write_address;
  logic [47:0] ingest_bb_write_data;
  logic        pi_write_enable;
  logic        pi_write_user;
  logic [7:0]  pi_write_address;
  logic [63:0] pi_write_data;
  logic        burst_valid;
  logic        burst_ready;
  logic        burst_bank;
  logic [23:0] burst_tag;
  logic [2:0]  burst_pair;
  logic [7:0]  burst_code;

  // estimator
  logic         estimator_clk;
  logic         estimator_busy;
  logic         estimator_clock_request;
  logic         estimator_bb_read_enable;
  logic         estimator_bb_read_bank;
  logic [7:0]   estimator_bb_read_address;
  logic         pi_read_enable;
  logic [7:0]   pi_read_address;
  logic         est_valid;
  logic         est_ready;
  logic         est_bank;
  logic [23:0]  est_tag;
  logic [2:0]   est_pair;
  logic [7:0]   est_code;
  logic [25:0]  est_train_a;
  logic [25:0]  est_train_b;
  logic [639:0] est_taps;
  logic [319:0] est_cov;

  // prewhitener
  logic        prewhitener_clk;
  logic        prewhitener_clock_request;
  logic        prewhitener_bb_read_enable;
  logic        prewhitener_bb_read_bank;
  logic [7:0]  prewhitener_bb_read_address;
  logic        bb_release;
  logic        bb_release_bank;
  logic        wb_write_enable;
  logic        wb_write_bank;
  logic [7:0]  wb_write_address;
  logic [47:0] wb_write_data;
  logic        white_valid;
  logic        white_ready;
  logic        white_bank;

  // trellis
  logic        trellis_clk;
  logic        trellis_clock_request;
  logic        wb_read_enable;
  logic        wb_read_bank;
  logic [7:0]  wb_read_address;
  logic        ds_write_enable;
  logic        ds_write_bank;
  logic [7:0]  ds_write_address;
  logic [31:0] ds_write_data;
  logic [1:0]  ds_left_done;
  logic [1:0]  ds_all_done;
  logic        mid_pulse;

  // traceback
  logic        traceback_clk;
  logic        traceback_clock_request;
  logic        ds_release;
  logic        ds_release_bank;
  logic        ds_read_enable;
  logic        ds_read_bank;
  logic [7:0]  ds_read_address;
  logic        ds_read_grant;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_user;
  logic        out_last;

  // memory read data
  logic [47:0] bb0_read_data;
  logic [47:0] bb1_read_data;
  logic [63:0] pi0_read_data;
  logic [63:0] pi1_read_data;
  logic [47:0] wb0_read_data;
  logic [47:0] wb1_read_data;
  logic [31:0] ds0_read_data;
  logic [31:0] ds1_read_data;

  // ---------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------

  jdm_clock_gate u_estimator_clock_gate (
    .clk(clk_core),
    .enable(estimator_clock_request),
    .test_enable(scan_en),
    .gated_clk(estimator_clk)
  );

  jdm_clock_gate u_prewhitener_clock_gate (
    .clk(clk_core),
    .enable(prewhitener_clock_request),
    .test_enable(scan_en),
    .gated_clk(prewhitener_clk)
  );

  jdm_clock_gate u_trellis_clock_gate (
    .clk(clk_core),
    .enable(trellis_clock_request),
    .test_enable(scan_en),
    .gated_clk(trellis_clk)
  );

  jdm_clock_gate u_traceback_clock_gate (
    .clk(clk_core),
    .enable(traceback_clock_request),
    .test_enable(scan_en),
    .gated_clk(traceback_clk)
  );

  // ---------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------

  jdm_ingest u_ingest (
    .clk_chan(clk_chan),
    .chan_ctrl_rst_n(chan_ctrl_rst_n),
    .chan_fifo_rst_n(chan_fifo_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bb_write_enable(ingest_bb_write_enable),
    .bb_write_bank(ingest_bb_write_bank),
    .bb_write_address(ingest_bb_write_address),
    .bb_write_data(ingest_bb_write_data),
    .pi_write_enable(pi_write_enable),
    .pi_write_user(pi_write_user),
    .pi_write_address(pi_write_address),
    .pi_write_data(pi_write_data),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_bank(burst_bank),
    .burst_tag(burst_tag),
    .burst_pair(burst_pair),
    .burst_code(burst_code),
    .estimator_busy(estimator_busy),
    .bb_release(bb_release),
    .bb_release_bank(bb_release_bank),
    .mid_pulse(mid_pulse)
  );

  jdm_estimator u_estimator (
    .clk(estimator_clk),
    .rst_n(rst_n),
    .busy(estimator_busy),
    .clock_request(estimator_clock_request),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_bank(burst_bank),
    .burst_tag(burst_tag),
    .burst_pair(burst_pair),
    .burst_code(burst_code),
    .bb_read_enable(estimator_bb_read_enable),
    .bb_read_bank(estimator_bb_read_bank),
    .bb_read_address(estimator_bb_read_address),
    .bb0_read_data(bb0_read_data),
    .bb1_read_data(bb1_read_data),
    .pi_read_enable(pi_read_enable),
    .pi_read_address(pi_read_address),
    .pi0_read_data(pi0_read_data),
    .pi1_read_data(pi1_read_data),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_bank(est_bank),
    .est_tag(est_tag),
    .est_pair(est_pair),
    .est_code(est_code),
    .est_train_a(est_train_a),
    .est_train_b(est_train_b),
    .est_taps(est_taps),
    .est_cov(est_cov)
  );

  jdm_prewhitener u_prewhitener (
    .clk(prewhitener_clk),
    .rst_n(rst_n),
    .busy(),
    .clock_request(prewhitener_clock_request),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_bank(est_bank),
    .est_tag(est_tag),
    .est_pair(est_pair),
    .est_code(est_code),
    .est_train_a(est_train_a),
    .est_train_b(est_train_b),
    .est_taps(est_taps),
    .est_cov(est_cov),
    .bb_read_enable(prewhitener_bb_read_enable),
    .bb_read_bank(prewhitener_bb_read_bank),
    .bb_read_address(prewhitener_bb_read_address),
    .bb0_read_data(bb0_read_data),
    .bb1_read_data(bb1_read_data),
    .bb_release(bb_release),
    .bb_release_bank(bb_release_bank),
    .wb_write_enable(wb_write_enable),
    .wb_write_bank(wb_write_bank),
    .wb_write_address(wb_write_address),
    .wb_write_data(wb_write_data),
    .white_valid(white_valid),
    .white_ready(white_ready),
    .white_bank(white_bank)
  );

  jdm_trellis #(
    .STATES_PER_CYCLE(STATES_PER_CYCLE)
  ) u_trellis (
    .clk(trellis_clk),
    .rst_n(rst_n),
    .busy(),
    .clock_request(trellis_clock_request),
    .white_valid(white_valid),
    .white_ready(white_ready),
    .white_bank(white_bank),
    .wb_read_enable(wb_read_enable),
    .wb_read_bank(wb_read_bank),
    .wb_read_address(wb_read_address),
    .wb0_read_data(wb0_read_data),
    .wb1_read_data(wb1_read_data),
    .ds_write_enable(ds_write_enable),
    .ds_write_bank(ds_write_bank),
    .ds_write_address(ds_write_address),
    .ds_write_data(ds_write_data),
    .ds_left_done(ds_left_done),
    .ds_all_done(ds_all_done),
    .ds_release(ds_release),
    .ds_release_bank(ds_release_bank),
    .mid_pulse(mid_pulse)
  );

  // the trellis write wins the decision bank
  assign ds_read_grant = !ds_write_enable;

  jdm_traceback u_traceback (
    .clk(traceback_clk),
    .rst_n(rst_n),
    .busy(),
    .clock_request(traceback_clock_request),
    .ds_left_done(ds_left_done),
    .ds_all_done(ds_all_done),
    .ds_release(ds_release),
    .ds_release_bank(ds_release_bank),
    .ds_read_enable(ds_read_enable),
    .ds_read_bank(ds_read_bank),
    .ds_read_address(ds_read_address),
    .ds_read_grant(ds_read_grant),
    .ds0_read_data(ds0_read_data),
    .ds1_read_data(ds1_read_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last)
  );

  jdm_output_buffer u_output_buffer (
    .clk(clk_core),
    .rst_n(rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_user(out_user),
    .out_last(out_last),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // ---------------------------------------------------------------------
  // Memories, each passed the one request that names it
  // ---------------------------------------------------------------------

  logic        bb_enable [2];
  logic        bb_write_enable [2];
  logic [7:0]  bb_address [2];
  logic        wb_enable [2];
  logic        wb_write_enable_bank [2];
  logic [7:0]  wb_address [2];
  logic        ds_enable [2];
  logic        ds_write_enable_bank [2];
  logic [7:0]  ds_address [2];
  logic        pi_enable [2];
  logic        pi_write_enable_user [2];
  logic [7:0]  pi_address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // burst buffers
      bb_write_enable[b] = ingest_bb_write_enable && ingest_bb_write_bank == b[0];
      if (bb_write_enable[b]) begin
        bb_enable[b] = 1'b1;
        bb_address[b] = ingest_bb_write_address;
      end else if (estimator_bb_read_enable && estimator_bb_read_bank == b[0]) begin
        bb_enable[b] = 1'b1;
        bb_address[b] = estimator_bb_read_address;
      end else begin
        bb_enable[b] = prewhitener_bb_read_enable && prewhitener_bb_read_bank == b[0];
        bb_address[b] = prewhitener_bb_read_address;
      end

      // pseudo-inverse tables, one per user
      pi_write_enable_user[b] = pi_write_enable && pi_write_user == b[0];
      pi_enable[b] = pi_write_enable_user[b] || pi_read_enable;
      pi_address[b] = pi_write_enable_user[b] ? pi_write_address : pi_read_address;

      // whitened banks
      wb_write_enable_bank[b] = wb_write_enable && wb_write_bank == b[0];
      wb_enable[b] = wb_write_enable_bank[b] || (wb_read_enable && wb_read_bank == b[0]);
      wb_address[b] = wb_write_enable_bank[b] ? wb_write_address : wb_read_address;

      // decision banks
      ds_write_enable_bank[b] = ds_write_enable && ds_write_bank == b[0];
      ds_enable[b] = ds_write_enable_bank[b] || (ds_read_enable && ds_read_bank == b[0] && ds_read_grant);
      ds_address[b] = ds_write_enable_bank[b] ? ds_write_address : ds_read_address;
    end
  end

  jdm_sram_256x48 u_burst_buf0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(bb_enable[0]),
    .write_enable(bb_write_enable[0]),
    .address(bb_address[0]),
    .write_data(ingest_bb_write_data),
    .read_data(bb0_read_data)
  );

  jdm_sram_256x48 u_burst_buf1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(bb_enable[1]),
    .write_enable(bb_write_enable[1]),
    .address(bb_address[1]),
    .write_data(ingest_bb_write_data),
    .read_data(bb1_read_data)
  );

  jdm_sram_256x64 u_pinv0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(pi_enable[0]),
    .write_enable(pi_write_enable_user[0]),
    .address(pi_address[0]),
    .write_data(pi_write_data),
    .read_data(pi0_read_data)
  );

  jdm_sram_256x64 u_pinv1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(pi_enable[1]),
    .write_enable(pi_write_enable_user[1]),
    .address(pi_address[1]),
    .write_data(pi_write_data),
    .read_data(pi1_read_data)
  );

  jdm_sram_256x48 u_white0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(wb_enable[0]),
    .write_enable(wb_write_enable_bank[0]),
    .address(wb_address[0]),
    .write_data(wb_write_data),
    .read_data(wb0_read_data)
  );

  jdm_sram_256x48 u_white1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(wb_enable[1]),
    .write_enable(wb_write_enable_bank[1]),
    .address(wb_address[1]),
    .write_data(wb_write_data),
    .read_data(wb1_read_data)
  );

  jdm_sram_256x32 u_decision0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(ds_enable[0]),
    .write_enable(ds_write_enable_bank[0]),
    .address(ds_address[0]),
    .write_data(ds_write_data),
    .read_data(ds0_read_data)
  );

  jdm_sram_256x32 u_decision1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .enable(ds_enable[1]),
    .write_enable(ds_write_enable_bank[1]),
    .address(ds_address[1]),
    .write_data(ds_write_data),
    .read_data(ds1_read_data)
  );

endmodule
