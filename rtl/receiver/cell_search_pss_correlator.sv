module cell_search_pss_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        window,
  input  logic [6:0]  index,
  input  logic [15:0] sample_lower,
  input  logic [15:0] sample_upper,
  output logic        metric_valid,
  output logic [1:0]  metric_sector,
  output logic [15:0] metric
);

  // sign bits of q_u(n) for u = 25, 29, 34, bit n set for -1
  localparam logic [127:0] REPLICA_REAL [3] = '{
    128'h71ffc667000e7303819ce001ccc7ff1c,
    128'h80f0e7e6027e3b9c73b8fc80cfce1e03,
    128'h80f0e7e6027e3b9c73b8fc80cfce1e03
  };
  localparam logic [127:0] REPLICA_IMAG [3] = '{
    128'h981c0c63e07c73c0079c7c0f8c607033,
    128'h631fc1c70e101f8fe3f010e1c707f18c,
    128'h9ce03e38f1efe0701c0fef1e38f80e73
  };

  logic [15:0]               tap_lower;
  logic [15:0]               tap_upper;
  logic [2:0]                real_lower;
  logic [2:0]                imag_lower;
  logic [2:0]                real_upper;
  logic [2:0]                imag_upper;
  logic                      tap_first;
  logic                      tap_last;
  logic signed [8:0]         sum_lower;
  logic signed [8:0]         difference_lower;
  logic signed [8:0]         sum_upper;
  logic signed [8:0]         difference_upper;
  logic signed [10:0]        increment_real [3];
  logic signed [10:0]        increment_imag [3];
  logic                      increment_first;
  logic                      increment_last;
  logic signed [16:0]        correlation_real [3];
  logic signed [16:0]        correlation_imag [3];
  logic                      correlation_done;
  logic [15:0]               window_metric [3];
  logic [15:0]               metric_next;
  logic [15:0]               metric_last;
  logic [1:0]                pending;

  // x conj(q) from s = I + Q and d = I - Q: the signs pick s or d for each part
  function automatic logic signed [9:0] real_term(
    input logic signed [8:0] sum,
    input logic signed [8:0] difference,
    input logic              sign_real,
    input logic              sign_imag
  );
    logic signed [9:0] magnitude;
    magnitude = (sign_real == sign_imag) ? 10'(sum) : 10'(difference);
    return sign_real ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [9:0] imag_term(
    input logic signed [8:0] sum,
    input logic signed [8:0] difference,
    input logic              sign_real,
    input logic              sign_imag
  );
    logic signed [9:0] magnitude;
    magnitude = (sign_real == sign_imag) ? 10'(difference) : 10'(sum);
    return (sign_real ^ (sign_real == sign_imag)) ? -magnitude : magnitude;
  endfunction

  // each sample adds at most 256 to |Re C| + |Im C|, so the metric stays within 32,768
  function automatic logic [15:0] magnitude_sum(
    input logic signed [16:0] real_part,
    input logic signed [16:0] imag_part
  );
    logic [15:0] real_magnitude;
    logic [15:0] imag_magnitude;
    real_magnitude = real_part[16] ? 16'(-real_part) : 16'(real_part);
    imag_magnitude = imag_part[16] ? 16'(-imag_part) : 16'(imag_part);
    return real_magnitude + imag_magnitude;
  endfunction

  // taps and replica signs
  always_ff @(posedge clk) begin
    tap_lower <= sample_lower;
    tap_upper <= sample_upper;
    for (int u = 0; u < 3; u++) begin
      real_lower[u] <= REPLICA_REAL[u][index];
      imag_lower[u] <= REPLICA_IMAG[u][index];
      real_upper[u] <= REPLICA_REAL[u][index ^ 7'd64];
      imag_upper[u] <= REPLICA_IMAG[u][index ^ 7'd64];
    end
  end

  // pair increments
  assign sum_lower        = 9'($signed(tap_lower[15:8])) + 9'($signed(tap_lower[7:0]));
  assign difference_lower = 9'($signed(tap_lower[15:8])) - 9'($signed(tap_lower[7:0]));
  assign sum_upper        = 9'($signed(tap_upper[15:8])) + 9'($signed(tap_upper[7:0]));
  assign difference_upper = 9'($signed(tap_upper[15:8])) - 9'($signed(tap_upper[7:0]));

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      increment_real[u] <= 11'(real_term(sum_lower, difference_lower, real_lower[u], imag_lower[u]))
                         + 11'(real_term(sum_upper, difference_upper, real_upper[u], imag_upper[u]));
      increment_imag[u] <= 11'(imag_term(sum_lower, difference_lower, real_lower[u], imag_lower[u]))
                         + 11'(imag_term(sum_upper, difference_upper, real_upper[u], imag_upper[u]));
    end
  end

  // accumulation over the 64 steps of a sample period
  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      correlation_real[u] <= (increment_first ? 17'sd0 : correlation_real[u]) + 17'(increment_real[u]);
      correlation_imag[u] <= (increment_first ? 17'sd0 : correlation_imag[u]) + 17'(increment_imag[u]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_first        <= 1'b0;
      tap_last         <= 1'b0;
      increment_first  <= 1'b0;
      increment_last   <= 1'b0;
      correlation_done <= 1'b0;
    end else begin
      tap_first        <= step && step_first;
      tap_last         <= step && step_last && window && !clear;
      increment_first  <= tap_first;
      increment_last   <= tap_last && !clear;
      correlation_done <= increment_last && !clear;
    end
  end

  // metrics of the three sectors, handed out one per cycle
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      window_metric[u] = magnitude_sum(correlation_real[u], correlation_imag[u]);
    end
  end

  always_ff @(posedge clk) begin
    metric_last <= window_metric[2];
    metric_next <= correlation_done ? window_metric[1] : metric_last;
    metric      <= correlation_done ? window_metric[0] : metric_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      metric_valid  <= 1'b0;
      metric_sector <= '0;
    end else if (clear) begin
      pending       <= '0;
      metric_valid  <= 1'b0;
      metric_sector <= '0;
    end else if (correlation_done) begin
      pending       <= 2'd2;
      metric_valid  <= 1'b1;
      metric_sector <= 2'd0;
    end else begin
      pending       <= pending - 2'(pending != 0);
      metric_valid  <= pending != 0;
      metric_sector <= (pending != 0) ? metric_sector + 2'd1 : 2'd0;
    end
  end

endmodule
