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

  // in test mode the reset pin drives the flops directly so that scan controls them; a kit
  // multiplexer keeps synthesis from building the select out of gates that could glitch a reset
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n_out),
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode)
  );

endmodule
