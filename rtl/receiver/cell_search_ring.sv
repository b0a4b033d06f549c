module cell_search_ring (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        step,
  input  logic [15:0] lower_in,
  input  logic [15:0] upper_in,
  output logic [15:0] lower_out,
  output logic [15:0] upper_out
);

  logic        ring_clk;
  logic [15:0] lower [64];
  logic [15:0] upper [64];

  // the ring holds data only, so it has no reset and shifts on a gated clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    lower[0] <= lower_in;
    upper[0] <= upper_in;
    for (int i = 1; i < 64; i++) begin
      lower[i] <= lower[i-1];
      upper[i] <= upper[i-1];
    end
  end

  assign lower_out = lower[63];
  assign upper_out = upper[63];

endmodule
