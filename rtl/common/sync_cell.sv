module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
