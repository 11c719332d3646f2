// Two-entry skid buffer in front of the decoder stream
module jdm_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [31:0] out_data,
  input  logic        out_user,
  input  logic        out_last,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        accept;
  logic        main_free;
  logic        skid_valid_next;

  // out_ready is low while the skid entry is full, so an accepted beat
  // always finds the main or the skid entry free
  assign accept = out_valid && out_ready;
  assign main_free = !m_axis_tvalid || m_axis_tready;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  // TUSER and TLAST are reset as well, so that no control output of the
  // block is unknown after reset, even while TVALID is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (main_free) begin
        m_axis_tvalid <= skid_valid || accept;
      end
      if (main_free && skid_valid) begin
        m_axis_tuser <= skid_user;
        m_axis_tlast <= skid_last;
      end else if (main_free && accept) begin
        m_axis_tuser <= out_user;
        m_axis_tlast <= out_last;
      end
      skid_valid <= skid_valid_next;
      out_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (main_free && accept) begin
      m_axis_tdata <= out_data;
    end

    if (!main_free && accept) begin
      skid_data <= out_data;
      skid_user <= out_user;
      skid_last <= out_last;
    end
  end

endmodule
