`timescale 1ns/1ps

module receiver_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 6000;
  localparam int LONGEST = 5000;

  // one tester clock drives both clocks in shift
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              fft_ready;
  logic              link_rx_ready;
  logic              link_tx_valid;
  logic [31:0]       link_tx_data;

  receiver dut (
    .clk_sys       (clock),
    .rst_sys_n     (1'b1),
    .fft_valid     (1'b0),
    .fft_ready     (fft_ready),
    .fft_data      (32'd0),
    .fft_tag       (12'd0),
    .smp_valid     (1'b0),
    .smp_data      (32'd0),
    .clk_nav       (clock),
    .rst_nav_n     (1'b1),
    .link_rx_valid (1'b0),
    .link_rx_ready (link_rx_ready),
    .link_rx_data  (32'd0),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (1'b0),
    .link_tx_data  (link_tx_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #20 clock = ~clock;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int expected [CHAINS];

  // each chain must return the random stream after exactly as many cycles as it has flops
  initial begin : shift
    automatic int length;
    automatic bit follows;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "give the stitched lengths as +chain0=N to +chain%0d=N", CHAINS - 1);
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int flops = 1; flops <= LONGEST && length == 0; flops++) begin
        follows = 1'b1;
        for (int cycle = flops; cycle < CYCLES && follows; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - flops][chain]) follows = 1'b0;
        end
        if (follows) length = flops;
      end
      if (length != expected[chain]) begin
        $error("chain %0d shifts through %0d flops, expected %0d", chain, length, expected[chain]);
      end else begin
        $display("chain %0d shifts through %0d flops", chain, length);
      end
    end
    $finish;
  end

endmodule
