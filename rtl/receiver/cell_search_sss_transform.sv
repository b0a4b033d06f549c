module cell_search_sss_transform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        clear,
  input  logic [6:0]  block_phase,
  input  logic [15:0] block_lower,
  input  logic [15:0] block_upper,
  output logic        block_step,
  output logic        bin_valid,
  output logic [15:0] bin_real,
  output logic [15:0] bin_imag,
  output logic        done
);

  // round(2047 cos(2 pi k / 128)) for k = 0 to 31; k = 32 gives 0
  localparam logic [10:0] QUARTER_COSINE [32] = '{
    11'd2047, 11'd2045, 11'd2037, 11'd2025, 11'd2008, 11'd1986, 11'd1959, 11'd1927,
    11'd1891, 11'd1850, 11'd1805, 11'd1756, 11'd1702, 11'd1644, 11'd1582, 11'd1517,
    11'd1447, 11'd1375, 11'd1299, 11'd1219, 11'd1137, 11'd1052, 11'd965,  11'd875,
    11'd783,  11'd690,  11'd594,  11'd497,  11'd399,  11'd300,  11'd201,  11'd100
  };

  logic               aligning;
  logic               running;
  logic [6:0]         phase;
  logic [1:0]         quarter;
  logic [6:0]         bin;
  logic [6:0]         twiddle_index;
  logic               step_end;
  logic               bin_end;
  logic [6:0]         bin_next;
  logic [15:0]        primary;
  logic [15:0]        secondary;
  logic signed [8:0]  pair_real;
  logic signed [8:0]  pair_imag;
  logic [6:0]         cosine_index;
  logic [5:0]         cosine_offset;
  logic [5:0]         folded_index;
  logic               cosine_negative;
  logic [10:0]        cosine_magnitude;
  logic signed [8:0]  factor_sample;
  logic signed [11:0] factor_twiddle;
  logic signed [20:0] product;
  logic               factor_load;
  logic               factor_end;
  logic               factor_last;
  logic signed [26:0] accumulator_new;
  logic signed [26:0] accumulator_old;
  logic               accumulator_end;
  logic               accumulator_last;

  // bins b = -31 to -1 and 1 to 31, each over the 64 sample pairs n and n + 64
  assign step_end = running && quarter == 2'd3;
  assign bin_end  = step_end && phase[5:0] == 6'd0;
  assign bin_next = (bin == 7'd127) ? 7'd1 : bin + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning      <= 1'b0;
      running       <= 1'b0;
      phase         <= '0;
      quarter       <= '0;
      bin           <= '0;
      twiddle_index <= '0;
    end else if (clear) begin
      aligning <= 1'b0;
      running  <= 1'b0;
      quarter  <= '0;
    end else if (start) begin
      aligning <= 1'b1;
      phase    <= block_phase;
      bin      <= 7'd97;
      quarter  <= '0;
    end else if (aligning) begin
      if (phase[5:0] == 6'd63) begin
        aligning      <= 1'b0;
        running       <= 1'b1;
        twiddle_index <= {bin[0], 6'd0} - bin;
      end else begin
        phase <= phase - 7'd1;
      end
    end else if (running) begin
      quarter <= quarter + 2'd1;
      if (step_end) begin
        phase         <= phase - 7'd1;
        twiddle_index <= twiddle_index - bin;
      end
      if (bin_end) begin
        bin           <= bin_next;
        twiddle_index <= {bin_next[0], 6'd0} - bin_next;
        if (bin == 7'd31) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign block_step = (aligning && phase[5:0] != 6'd63) || step_end;

  // x(n) + (-1)^b x(n + 64), with n below 64 at the primary tap
  assign primary   = phase[6] ? block_lower : block_upper;
  assign secondary = phase[6] ? block_upper : block_lower;
  assign pair_real = bin[0] ? 9'($signed(primary[15:8])) - 9'($signed(secondary[15:8]))
                            : 9'($signed(primary[15:8])) + 9'($signed(secondary[15:8]));
  assign pair_imag = bin[0] ? 9'($signed(primary[7:0])) - 9'($signed(secondary[7:0]))
                            : 9'($signed(primary[7:0])) + 9'($signed(secondary[7:0]));

  // g(i) = cos(i) - j sin(i) = cos(i) + j cos(i + 32), from a quarter-wave table
  assign cosine_index     = twiddle_index + {1'b0, quarter[0] ^ quarter[1], 5'd0};
  assign cosine_offset    = cosine_index[5:0];
  assign folded_index     = (cosine_offset > 6'd32) ? 6'd0 - cosine_offset : cosine_offset;
  assign cosine_negative  = cosine_index[6] ^ (cosine_offset > 6'd32) ^ (quarter == 2'd2);
  assign cosine_magnitude = folded_index[5] ? 11'd0 : QUARTER_COSINE[folded_index[4:0]];

  // four products per pair: re += yr gr - yi gi and im += yr gi + yi gr, interleaved
  always_ff @(posedge clk) begin
    factor_sample  <= quarter[1] ? pair_imag : pair_real;
    factor_twiddle <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_load      <= 1'b0;
      factor_end       <= 1'b0;
      factor_last      <= 1'b0;
      accumulator_end  <= 1'b0;
      accumulator_last <= 1'b0;
    end else begin
      factor_load      <= running && phase[5:0] == 6'd63 && !quarter[1];
      factor_end       <= bin_end && !clear;
      factor_last      <= bin_end && bin == 7'd31;
      accumulator_end  <= factor_end && !clear;
      accumulator_last <= factor_last;
    end
  end

  // the two sums alternate between the registers, so each is updated every other cycle
  assign product = factor_sample * factor_twiddle;

  always_ff @(posedge clk) begin
    accumulator_new <= (factor_load ? 27'sd0 : accumulator_old) + 27'(product);
    accumulator_old <= accumulator_new;
  end

  // X(b) = floor(sum / 2^11)
  assign bin_valid = accumulator_end;
  assign bin_real  = accumulator_old[26:11];
  assign bin_imag  = accumulator_new[26:11];
  assign done      = accumulator_end && accumulator_last;

endmodule
