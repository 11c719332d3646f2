// Single-port 256x48 memory with the read data registered at the macro's pins
module jdm_sram_256x48 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write_enable,
  input  logic [7:0]    address,
  input  logic [47:0]   write_data,
  output logic [47:0]   read_data
);

  logic [47:0] macro_dout;
  logic        memory_enable;
  logic        read_enable;
  logic        write_strobe;

  // memory held off during scan shift
  assign memory_enable = enable & ~scan_en;
  assign read_enable = enable & ~write_enable;
  assign write_strobe = enable & write_enable;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write_strobe),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

  // read register at the pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
