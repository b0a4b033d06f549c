module cell_search_sss_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        clear,
  input  logic [1:0]  sector,
  input  logic [15:0] bins_lower,
  input  logic [15:0] bins_upper,
  output logic        bins_step,
  output logic        done,
  output logic [7:0]  best_group,
  output logic        best_half,
  output logic [21:0] best_metric
);

  logic               running;
  logic [5:0]         step_index;
  logic               part;
  logic [7:0]         group;
  logic               half;
  logic               result_due;
  logic               last_hypothesis;
  logic               hypothesis_end;
  logic               negative;
  logic [15:0]        bin_value;
  logic [15:0]        term;
  logic               term_carry;
  logic               term_first;
  logic signed [21:0] accumulator_new;
  logic signed [21:0] accumulator_old;
  logic [21:0]        hypothesis_metric;

  function automatic logic [21:0] magnitude(input logic signed [21:0] value);
    return value[21] ? 22'(-value) : 22'(value);
  endfunction

  // 336 hypotheses of 64 ring steps, two cycles each; bins 0 to 61 arrive at steps 2 to 63 and
  // are summed a cycle later, so a hypothesis is compared in step 1 of the next
  assign last_hypothesis = group == 8'd167 && half;
  assign hypothesis_end  = result_due && step_index == 6'd1 && !part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      step_index  <= '0;
      part        <= 1'b0;
      group       <= '0;
      half        <= 1'b0;
      result_due  <= 1'b0;
      best_group  <= '0;
      best_half   <= 1'b0;
      best_metric <= '0;
    end else if (clear) begin
      running    <= 1'b0;
      result_due <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      step_index  <= '0;
      part        <= 1'b0;
      group       <= '0;
      half        <= 1'b0;
      result_due  <= 1'b0;
      best_group  <= '0;
      best_half   <= 1'b0;
      best_metric <= '0;
    end else if (running) begin
      part <= !part;
      if (part) begin
        step_index <= step_index + 6'd1;
      end
      if (part && step_index == 6'd63) begin
        result_due <= 1'b1;
      end
      if (hypothesis_end) begin
        result_due <= 1'b0;
        if (hypothesis_metric > best_metric) begin
          best_metric <= hypothesis_metric;
          best_group  <= group;
          best_half   <= half;
        end
        half <= !half;
        if (half) begin
          group <= group + 8'd1;
        end
        if (last_hypothesis) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign bins_step = running && part;

  // one cycle after the last comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && hypothesis_end && last_hypothesis && !clear && !start;
    end
  end

  cell_search_sss_sequence u_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_group (start),
    .next_group  (hypothesis_end && half),
    .load        (step_index == 6'd1),
    .half        (half),
    .sector      (sector),
    .advance     (part && step_index[0] && step_index != 6'd1),
    .odd         (step_index[0]),
    .negative    (negative)
  );

  // real parts enter on the first cycle of a step, and the ring swaps halves every hypothesis
  assign bin_value = (part ^ half) ? bins_upper : bins_lower;

  always_ff @(posedge clk) begin
    term       <= bin_value ^ {16{negative}};
    term_carry <= negative;
    term_first <= step_index == 6'd2;
  end

  // the real and imaginary sums alternate between the two registers
  always_ff @(posedge clk) begin
    accumulator_new <= (term_first ? 22'sd0 : accumulator_old) + 22'($signed(term)) + 22'(term_carry);
    accumulator_old <= accumulator_new;
  end

  // both sums are final in the second cycle of step 0
  always_ff @(posedge clk) begin
    hypothesis_metric <= magnitude(accumulator_new) + magnitude(accumulator_old);
  end

endmodule
