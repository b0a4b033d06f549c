module cell_search_pss_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        window,
  input  logic [6:0]  index_next,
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

  logic [2:0]         real_lower;
  logic [2:0]         imag_lower;
  logic [2:0]         real_upper;
  logic [2:0]         imag_upper;
  logic signed [15:0] sum_half [3];
  logic signed [15:0] difference_half [3];
  logic               correlation_done;
  logic signed [15:0] second_sum;
  logic signed [15:0] second_difference;
  logic signed [15:0] third_sum;
  logic signed [15:0] third_difference;
  logic signed [15:0] selected_sum;
  logic signed [15:0] selected_difference;
  logic [14:0]        sum_magnitude;
  logic [14:0]        difference_magnitude;
  logic [1:0]         sector;
  logic               sector_valid;

  // x conj(q) adds +-2 I or +-2 Q to Re C + Im C and the other component to Re C - Im C
  function automatic logic [8:0] sum_term(
    input logic [15:0] sample,
    input logic        sign_real,
    input logic        sign_imag
  );
    logic [7:0] component;
    component = (sign_real == sign_imag) ? sample[7:0] : sample[15:8];
    return {sign_real, component ^ {8{sign_real}}};
  endfunction

  function automatic logic [8:0] difference_term(
    input logic [15:0] sample,
    input logic        sign_real,
    input logic        sign_imag
  );
    logic [7:0] component;
    component = (sign_real == sign_imag) ? sample[15:8] : sample[7:0];
    return {sign_imag, component ^ {8{sign_imag}}};
  endfunction

  // one's complement terms, completed by the carry bits
  function automatic logic signed [15:0] accumulate(
    input logic signed [15:0] base,
    input logic [8:0]         lower,
    input logic [8:0]         upper
  );
    return base + 16'($signed(lower[7:0])) + 16'($signed(upper[7:0])) + 16'(lower[8]) + 16'(upper[8]);
  endfunction

  // replica signs, looked up a cycle ahead
  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      real_lower[u] <= REPLICA_REAL[u][index_next];
      imag_lower[u] <= REPLICA_IMAG[u][index_next];
      real_upper[u] <= REPLICA_REAL[u][index_next ^ 7'd64];
      imag_upper[u] <= REPLICA_IMAG[u][index_next ^ 7'd64];
    end
  end

  // (Re C + Im C) / 2 and (Re C - Im C) / 2 over the 64 steps of a sample period
  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      sum_half[u] <= accumulate(
        (step && step_first) ? 16'sd0 : sum_half[u],
        sum_term(sample_lower, real_lower[u], imag_lower[u]),
        sum_term(sample_upper, real_upper[u], imag_upper[u]));
      difference_half[u] <= accumulate(
        (step && step_first) ? 16'sd0 : difference_half[u],
        difference_term(sample_lower, real_lower[u], imag_lower[u]),
        difference_term(sample_upper, real_upper[u], imag_upper[u]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= step && step_last && window && !clear;
    end
  end

  // sectors 1 and 2 wait in a chain while the metric unit takes one sector per cycle
  always_ff @(posedge clk) begin
    third_sum         <= sum_half[2];
    third_difference  <= difference_half[2];
    second_sum        <= correlation_done ? sum_half[1] : third_sum;
    second_difference <= correlation_done ? difference_half[1] : third_difference;
  end

  assign selected_sum        = correlation_done ? sum_half[0] : second_sum;
  assign selected_difference = correlation_done ? difference_half[0] : second_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector       <= '0;
      sector_valid <= 1'b0;
    end else if (clear) begin
      sector       <= '0;
      sector_valid <= 1'b0;
    end else if (correlation_done) begin
      sector       <= 2'd1;
      sector_valid <= 1'b1;
    end else begin
      sector       <= (sector == 2'd2) ? 2'd0 : sector + 2'(sector_valid);
      sector_valid <= sector_valid && sector != 2'd2;
    end
  end

  // |Re C| + |Im C| = 2 max(|Re C + Im C| / 2, |Re C - Im C| / 2), at most 32,768
  assign sum_magnitude        = selected_sum[15] ? 15'(-selected_sum) : 15'(selected_sum);
  assign difference_magnitude = selected_difference[15] ? 15'(-selected_difference) : 15'(selected_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid  <= 1'b0;
      metric_sector <= '0;
      metric        <= '0;
    end else begin
      metric_valid  <= (correlation_done || sector_valid) && !clear;
      metric_sector <= correlation_done ? 2'd0 : sector;
      metric        <= {(sum_magnitude > difference_magnitude) ? sum_magnitude : difference_magnitude, 1'b0};
    end
  end

endmodule
