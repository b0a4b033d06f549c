`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 400;

  logic clk_sys = 1'b0;
  logic clk_nav = 1'b0;
  logic rst_sys_n = 1'bx;
  logic rst_nav_n = 1'bx;
  logic in_reset = 1'b0;
  logic checking = 1'b0;

  always #4.069 clk_sys = ~clk_sys;
  always #5.0 clk_nav = ~clk_nav;

  logic        fft_ready;
  logic        link_rx_ready;
  logic        link_tx_valid;
  logic [31:0] link_tx_data;
  logic [7:0]  scan_out;

  // inputs idle and known, the link's far side ready
  receiver dut (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .fft_valid     (1'b0),
    .fft_ready     (fft_ready),
    .fft_data      (32'd0),
    .fft_tag       (12'd0),
    .smp_valid     (1'b0),
    .smp_data      (32'd0),
    .clk_nav       (clk_nav),
    .rst_nav_n     (rst_nav_n),
    .link_rx_valid (1'b0),
    .link_rx_ready (link_rx_ready),
    .link_rx_data  (32'd0),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (1'b1),
    .link_tx_data  (link_tx_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int sys_checks;
  int nav_checks;
  int unknowns;

  task automatic known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10)
        $error("%s is %0b at %0.1f ns, %s", name, value, $realtime, in_reset ? "in reset" : "after reset");
    end
  endtask

  // each output is sampled in the middle of its own clock's cycle
  always @(negedge clk_sys) begin
    if (in_reset || checking) begin
      sys_checks++;
      known("fft_ready", fft_ready);
      known("scan_out", scan_out);
    end
  end

  always @(negedge clk_nav) begin
    if (in_reset || checking) begin
      nav_checks++;
      known("link_rx_ready", link_rx_ready);
      known("link_tx_valid", link_tx_valid);
      if (link_tx_valid === 1'b1) known("link_tx_data", link_tx_data);
    end
  end

  // from X into reset, checked once the reset has reached every register
  initial begin
    #1;
    rst_sys_n = 1'b0;
    rst_nav_n = 1'b0;
    repeat (4) @(posedge clk_nav);
    in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_sys);
    #1;
    rst_sys_n = 1'b1;
    repeat (7) @(posedge clk_nav);
    #2;
    rst_nav_n = 1'b1;
    @(posedge clk_sys);
    in_reset = 1'b0;
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge clk_sys);
    checking = 1'b0;
    if (sys_checks == 0 || nav_checks == 0) $error("no cycle was checked");
    $display("xcheck: %0d clk_sys and %0d clk_nav cycles checked, %0d unknown values on control outputs",
             sys_checks, nav_checks, unknowns);
    $display("xcheck: at the end fft_ready %b, link_rx_ready %b, link_tx_valid %b",
             fft_ready, link_rx_ready, link_tx_valid);
    if (unknowns > 0) $error("control outputs were unknown");
    $finish;
  end

endmodule
