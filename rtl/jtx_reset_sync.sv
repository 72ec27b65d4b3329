module jtx_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic reset
);

  logic reset_n_synced;

  // assertion and release both go through the synchronizer, so the reset is a plain synchronous net
  jtx_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (async_reset_n),
    .data_out (reset_n_synced)
  );

  // scan controls the reset straight from the pin
  assign reset = test_mode ? ~async_reset_n : ~reset_n_synced;

endmodule
