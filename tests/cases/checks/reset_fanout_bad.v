module tracker (clk_sys, rst_sys_n, d, q);
  input clk_sys;
  input rst_sys_n;
  input d;
  output q;
  wire buffered;
  wire first;
  wire released;
  sg13g2_buf_2 input1 (.A(rst_sys_n), .X(buffered));
  sg13g2_dfrbpq_1 \u_reset_sync.u_sync.first$_DFF_PN0_  (.RESET_B(buffered), .D(1'b1), .Q(first), .CLK(clk_sys));
  sg13g2_dfrbpq_1 \u_reset_sync.u_sync.q$_DFF_PN0_  (.RESET_B(buffered), .D(first), .Q(released), .CLK(clk_sys));
  sg13g2_dfrbpq_1 \u_datapath.value$_DFF_PN0_  (.RESET_B(released), .D(buffered), .Q(q), .CLK(clk_sys));
endmodule
