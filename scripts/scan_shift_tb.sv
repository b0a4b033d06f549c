`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = 4000;
  localparam int LONGEST = 3000;

  logic       clk_sys = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;
  logic       res_out_valid;
  logic [31:0] res_out_data;
  logic [15:0] res_out_tag;

  tracker dut (
    .clk_sys       (clk_sys),
    .rst_sys_n     (1'b1),
    .inst_id       (2'd0),
    .res_in_valid  (1'b0),
    .res_in_data   (32'd0),
    .res_in_tag    (16'd0),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_tag   (res_out_tag),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #20 clk_sys = ~clk_sys;

  logic [1:0] sent [CYCLES];
  logic [1:0] seen [CYCLES];
  int expected [2];

  // each chain must return the random stream after exactly as many cycles as it has flops
  initial begin : shift
    automatic int length;
    automatic bit follows;
    if (!$value$plusargs("chain0=%d", expected[0]) || !$value$plusargs("chain1=%d", expected[1])) begin
      $fatal(1, "give the stitched lengths as +chain0=N +chain1=N");
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = 2'($urandom);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_sys);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < 2; chain++) begin
      length = 0;
      for (int flops = 1; flops <= LONGEST && length == 0; flops++) begin
        follows = 1'b1;
        for (int cycle = flops; cycle < CYCLES; cycle++) begin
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
