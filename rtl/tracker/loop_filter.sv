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
  output logic        limb_load,
  output logic signed [17:0] limb_x_real,
  output logic signed [17:0] limb_x_imaginary,
  output logic signed [16:0] limb_y_real,
  output logic signed [16:0] limb_y_imaginary,
  input  logic signed [35:0] product_real,
  input  logic signed [35:0] product_imaginary,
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
  localparam int LIMB_PAIRS        = 9;
  localparam int STEP_CLEAR        = STEP_CAPTURE + LIMB_PAIRS + 1;
  localparam int STEP_TIMING_START = STEP_CLEAR + 1;
  localparam int ANGLE_LATENCY     = 33;
  localparam int STEP_UPDATE       = STEP_TIMING_START + ANGLE_LATENCY;

  logic       running;
  logic [5:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      step           <= '0;
      update_slot    <= 1'b0;
      update_loops   <= 1'b0;
      update_grid    <= 1'b0;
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

  logic capture;

  assign capture      = running && step == 6'(STEP_CAPTURE);
  assign clear        = running && step == 6'(STEP_CLEAR);
  assign update_write = running && step == 6'(STEP_UPDATE);

  logic datapath_clock;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // A = B_low + B_high, and the pilot power before the sums are cleared
  logic signed [41:0] sum_real;
  logic signed [41:0] sum_imaginary;

  always_ff @(posedge datapath_clock) begin
    if (capture) begin
      sum_real      <= 42'(low_real) + 42'(high_real);
      sum_imaginary <= 42'(low_imaginary) + 42'(high_imaginary);
    end
    if (clear) begin
      update_power <= 32'(power_sum >> 10);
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

  // B_high conj(B_low) on the correlator's multiplier, in 16-bit limbs with the top one signed,
  // summed by anti-diagonals from the top so that each new diagonal shifts the sum by 16 bits
  logic [3:0] pair;
  logic [1:0] high_limb;
  logic [1:0] low_limb;
  logic       diagonal_start;

  always_comb begin
    case (pair)
      4'd0:    {high_limb, low_limb, diagonal_start} = {2'd2, 2'd2, 1'b0};
      4'd1:    {high_limb, low_limb, diagonal_start} = {2'd1, 2'd2, 1'b1};
      4'd2:    {high_limb, low_limb, diagonal_start} = {2'd2, 2'd1, 1'b0};
      4'd3:    {high_limb, low_limb, diagonal_start} = {2'd0, 2'd2, 1'b1};
      4'd4:    {high_limb, low_limb, diagonal_start} = {2'd1, 2'd1, 1'b0};
      4'd5:    {high_limb, low_limb, diagonal_start} = {2'd2, 2'd0, 1'b0};
      4'd6:    {high_limb, low_limb, diagonal_start} = {2'd0, 2'd1, 1'b1};
      4'd7:    {high_limb, low_limb, diagonal_start} = {2'd1, 2'd0, 1'b0};
      default: {high_limb, low_limb, diagonal_start} = {2'd0, 2'd0, 1'b1};
    endcase
  end

  function automatic logic signed [17:0] limb(input logic signed [40:0] value, input logic [1:0] index);
    case (index)
      2'd0:    return {2'b00, value[15:0]};
      2'd1:    return {2'b00, value[31:16]};
      default: return 18'($signed(value[40:32]));
    endcase
  endfunction

  logic signed [17:0] low_limb_imaginary;

  assign limb_load        = running && step >= 6'(STEP_CAPTURE) && step < 6'(STEP_CAPTURE + LIMB_PAIRS);
  assign limb_x_real      = limb(high_real, high_limb);
  assign limb_x_imaginary = limb(high_imaginary, high_limb);
  assign limb_y_real      = 17'(limb(low_real, low_limb));
  assign low_limb_imaginary = limb(low_imaginary, low_limb);
  assign limb_y_imaginary = 17'(-low_limb_imaginary);

  logic               multiplying;
  logic               partial_valid;
  logic               partial_shift;
  logic               partial_shift_next;
  logic signed [35:0] partial_real;
  logic signed [35:0] partial_imaginary;

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair          <= '0;
      multiplying   <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      multiplying   <= limb_load;
      partial_valid <= multiplying;
      pair          <= limb_load ? pair + 4'd1 : 4'd0;
    end
  end

  always_ff @(posedge datapath_clock) begin
    partial_shift_next <= diagonal_start;
    if (multiplying) begin
      partial_real      <= product_real;
      partial_imaginary <= product_imaginary;
      partial_shift     <= partial_shift_next;
    end
  end

  logic signed [81:0] product_sum_real;
  logic signed [81:0] product_sum_imaginary;

  always_ff @(posedge datapath_clock) begin
    if (capture) begin
      product_sum_real      <= '0;
      product_sum_imaginary <= '0;
    end else if (partial_valid) begin
      product_sum_real      <= (partial_shift ? product_sum_real <<< 16 : product_sum_real) + 82'(partial_real);
      product_sum_imaginary <= (partial_shift ? product_sum_imaginary <<< 16 : product_sum_imaginary)
                               + 82'(partial_imaginary);
    end
  end

  // timing error t = q(B_high conj(B_low)) / 512
  logic [31:0] timing_angle;

  pseudo_angle #(.WIDTH(82)) u_timing_angle (
    .clk            (datapath_clock),
    .rst_n          (rst_n),
    .start          (step == 6'(STEP_TIMING_START)),
    .real_part      (product_sum_real),
    .imaginary_part (product_sum_imaginary),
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
