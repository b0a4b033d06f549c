module loop_filter #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lead_last,
  input  logic        pass_slot,
  input  logic        pass_coast,
  input  logic [15:0] pass_counter,
  input  logic        mode_active,
  input  logic        mode_grid_valid,

  output logic        clear,
  input  logic signed [40:0] low_real,
  input  logic signed [40:0] low_imaginary,
  input  logic signed [40:0] high_real,
  input  logic signed [40:0] high_imaginary,
  input  logic [40:0] power_sum,

  input  logic [31:0] carrier_phase     [TRACKED_CELLS],
  input  logic [31:0] carrier_frequency [TRACKED_CELLS],
  input  logic [31:0] timing_slope      [TRACKED_CELLS],
  input  logic [31:0] timing_rate       [TRACKED_CELLS],
  input  logic [31:0] phase_error       [TRACKED_CELLS],

  output logic        update_write,
  output logic        update_slot,
  output logic        update_loops,
  output logic        update_grid,
  output logic [31:0] update_phase,
  output logic [31:0] update_frequency,
  output logic [31:0] update_slope,
  output logic [31:0] update_rate,
  output logic [31:0] update_phase_error,
  output logic [31:0] update_timing_error,
  output logic [31:0] update_power,
  output logic [15:0] update_counter
);

  // steps counted from the lead stream's last RE, which reaches the input register three cycles later
  localparam int STEP_CAPTURE      = 8;
  localparam int STEP_PHASE_START  = STEP_CAPTURE + 1;
  localparam int STEP_PRODUCT      = STEP_CAPTURE + 1;
  localparam int PRODUCT_CYCLES    = 12;
  localparam int STEP_TIMING_START = STEP_PRODUCT + PRODUCT_CYCLES + 1;
  localparam int ANGLE_LATENCY     = 33;
  localparam int STEP_UPDATE       = STEP_TIMING_START + ANGLE_LATENCY;

  logic       running;
  logic [5:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      step         <= '0;
      update_slot  <= 1'b0;
      update_loops <= 1'b0;
      update_grid  <= 1'b0;
      update_counter <= '0;
    end else if (lead_last && mode_active) begin
      running        <= 1'b1;
      step           <= 6'd1;
      update_slot    <= pass_slot;
      update_loops   <= mode_grid_valid && !pass_coast;
      update_grid    <= !pass_coast;
      update_counter <= pass_counter;
    end else if (running) begin
      step <= step + 6'd1;
      if (step == 6'(STEP_UPDATE)) begin
        running <= 1'b0;
      end
    end
  end

  assign clear        = running && step == 6'(STEP_CAPTURE);
  assign update_write = running && step == 6'(STEP_UPDATE);

  logic datapath_clock;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // A = B_low + B_high, magnitudes for B_high conj(B_low), pilot power
  logic signed [41:0] sum_real;
  logic signed [41:0] sum_imaginary;
  logic [39:0]        high_real_magnitude;
  logic [39:0]        high_imaginary_magnitude;
  logic [39:0]        low_real_magnitude;
  logic [39:0]        low_imaginary_magnitude;
  logic               high_real_negative;
  logic               high_imaginary_negative;
  logic               low_real_negative;
  logic               low_imaginary_negative;

  function automatic logic [39:0] magnitude(input logic signed [40:0] value);
    return 40'(value[40] ? -value : value);
  endfunction

  always_ff @(posedge datapath_clock) begin
    if (clear) begin
      sum_real                 <= 42'(low_real) + 42'(high_real);
      sum_imaginary            <= 42'(low_imaginary) + 42'(high_imaginary);
      high_real_magnitude      <= magnitude(high_real);
      high_imaginary_magnitude <= magnitude(high_imaginary);
      low_real_magnitude       <= magnitude(low_real);
      low_imaginary_magnitude  <= magnitude(low_imaginary);
      high_real_negative       <= high_real[40];
      high_imaginary_negative  <= high_imaginary[40];
      low_real_negative        <= low_real[40];
      low_imaginary_negative   <= low_imaginary[40];
      update_power             <= 32'(power_sum >> 10);
    end
  end

  // phase error e = q(A)
  logic [31:0] phase_angle;

  pseudo_angle #(.WIDTH(42)) u_phase_angle (
    .clk            (datapath_clock),
    .rst_n          (rst_n),
    .start          (step == 6'(STEP_PHASE_START)),
    .real_part      (sum_real),
    .imaginary_part (sum_imaginary),
    .angle          (phase_angle)
  );

  // B_high conj(B_low), one 40 x 14 partial product per cycle on magnitudes
  logic [1:0]  term;
  logic [1:0]  digit;
  logic        multiplying;
  logic [39:0] multiplicand;
  logic [41:0] multiplier;
  logic [13:0] multiplier_digit;
  logic        term_negative;

  always_comb begin
    multiplicand = (term == 2'd0 || term == 2'd3) ? high_real_magnitude : high_imaginary_magnitude;
    multiplier   = 42'((term == 2'd0 || term == 2'd2) ? low_real_magnitude : low_imaginary_magnitude);
    case (term)
      2'd0:    term_negative = high_real_negative ^ low_real_negative;
      2'd1:    term_negative = high_imaginary_negative ^ low_imaginary_negative;
      2'd2:    term_negative = high_imaginary_negative ^ low_real_negative;
      default: term_negative = !(high_real_negative ^ low_imaginary_negative);
    endcase
  end

  always_comb begin
    case (digit)
      2'd0:    multiplier_digit = multiplier[13:0];
      2'd1:    multiplier_digit = multiplier[27:14];
      default: multiplier_digit = multiplier[41:28];
    endcase
  end

  logic [53:0] partial;
  logic        partial_valid;
  logic [1:0]  partial_digit;
  logic        partial_imaginary;
  logic        partial_negative;

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplying   <= 1'b0;
      partial_valid <= 1'b0;
      term          <= 2'd0;
      digit         <= 2'd0;
    end else begin
      partial_valid <= multiplying;
      if (clear) begin
        multiplying <= 1'b1;
        term        <= 2'd0;
        digit       <= 2'd0;
      end else if (multiplying) begin
        if (digit == 2'd2) begin
          digit <= 2'd0;
          term  <= term + 2'd1;
          if (term == 2'd3) begin
            multiplying <= 1'b0;
          end
        end else begin
          digit <= digit + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (multiplying) begin
      partial           <= multiplicand * multiplier_digit;
      partial_digit     <= digit;
      partial_imaginary <= term[1];
      partial_negative  <= term_negative;
    end
  end

  logic signed [81:0] product_real;
  logic signed [81:0] product_imaginary;
  logic signed [81:0] shifted;

  assign shifted = 82'(partial) << (14 * partial_digit);

  always_ff @(posedge datapath_clock) begin
    if (clear) begin
      product_real      <= '0;
      product_imaginary <= '0;
    end else if (partial_valid) begin
      if (partial_imaginary) begin
        product_imaginary <= partial_negative ? product_imaginary - shifted : product_imaginary + shifted;
      end else begin
        product_real <= partial_negative ? product_real - shifted : product_real + shifted;
      end
    end
  end

  // timing error t = q(B_high conj(B_low)) / 512
  logic [31:0] timing_angle;

  pseudo_angle #(.WIDTH(82)) u_timing_angle (
    .clk            (datapath_clock),
    .rst_n          (rst_n),
    .start          (step == 6'(STEP_TIMING_START)),
    .real_part      (product_real),
    .imaginary_part (product_imaginary),
    .angle          (timing_angle)
  );

  // loop updates
  logic signed [31:0] error;
  logic signed [31:0] previous_error;
  logic signed [32:0] error_change;
  logic signed [31:0] timing;

  assign error          = phase_angle;
  assign previous_error = phase_error[update_slot];
  assign error_change   = 33'(error) - 33'(previous_error);
  assign timing         = $signed(timing_angle) >>> 9;

  assign update_phase        = carrier_phase[update_slot] + 32'(error >>> 1);
  assign update_frequency    = carrier_frequency[update_slot] + 32'(error >>> 5) + 32'(error_change >>> 3);
  assign update_slope        = timing_slope[update_slot] + 32'(timing >>> 1);
  assign update_rate         = timing_rate[update_slot] + 32'(timing >>> 6);
  assign update_phase_error  = error;
  assign update_timing_error = timing;

endmodule
