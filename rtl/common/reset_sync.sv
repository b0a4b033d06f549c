module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // in test mode the reset pin drives the flops directly so that scan controls them
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
