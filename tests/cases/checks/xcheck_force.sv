// the bench's view of link_tx_valid made unknown once the scenario's own window begins
module xcheck_force;
  initial begin
    wait (xcheck_tb.checking === 1'b1);
    force xcheck_tb.link_tx_valid = 1'bx;
  end
endmodule
