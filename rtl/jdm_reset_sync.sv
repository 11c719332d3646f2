// Reset synchronizer: asserts at once, releases after two clock edges
module jdm_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  jdm_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .clear_n(raw_rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan test drives the reset straight from the pin
  assign rst_n = test_mode ? raw_rst_n : released;

endmodule
