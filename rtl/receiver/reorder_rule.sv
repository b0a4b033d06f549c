module reorder_rule (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  enabled,
  input  logic [31:0] power [8],

  output logic        done,
  output logic        found,
  output logic [2:0]  low,
  output logic [2:0]  high
);

  // one pair (p, q) per cycle: the lowest p with a q above it of more than twice its power,
  // and of those q the one with the most power, the lowest on a tie
  logic        running;
  logic [2:0]  p;
  logic [2:0]  q;
  logic        best_valid;
  logic [2:0]  best;
  logic [31:0] best_power;
  logic        stronger;

  assign stronger = enabled[p] && enabled[q] && {1'b0, power[q]} > {power[p], 1'b0}
                    && (!best_valid || power[q] > best_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      p          <= '0;
      q          <= '0;
      best_valid <= 1'b0;
      best       <= '0;
      best_power <= '0;
      done       <= 1'b0;
      found      <= 1'b0;
      low        <= '0;
      high       <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running    <= 1'b1;
        p          <= 3'd0;
        q          <= 3'd1;
        best_valid <= 1'b0;
      end else if (running) begin
        if (stronger) begin
          best_valid <= 1'b1;
          best       <= q;
          best_power <= power[q];
        end
        if (q == 3'd7) begin
          if (stronger || best_valid || p == 3'd6) begin
            running <= 1'b0;
            done    <= 1'b1;
            found   <= stronger || best_valid;
            low     <= p;
            high    <= stronger ? q : best;
          end else begin
            p <= p + 3'd1;
            q <= p + 3'd2;
          end
        end else begin
          q <= q + 3'd1;
        end
      end
    end
  end

endmodule
