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
  logic [3:0]         plane;
  logic [6:0]         twiddle_index;
  logic               step_end;
  logic               plane_end;
  logic               bin_end;
  logic [6:0]         bin_next;
  logic [7:0]         primary;
  logic [7:0]         secondary;
  logic signed [8:0]  pair;
  logic [6:0]         cosine_index;
  logic [5:0]         cosine_offset;
  logic [5:0]         folded_index;
  logic [10:0]        cosine_magnitude;
  logic               term_negative;
  logic               term_present;
  logic [8:0]         term_sample;
  logic               term_load;
  logic               term_double;
  logic               term_end;
  logic               term_last;
  logic signed [26:0] accumulator_base;
  logic signed [26:0] accumulator_new;
  logic signed [26:0] accumulator_old;
  logic               accumulator_end;
  logic               accumulator_last;

  // bins b = -31 to -1 and 1 to 31; the products are built one bit of the twiddle magnitude per
  // ring rotation over the sample pairs n and n + 64, most significant bit first, so that no
  // multiplier is needed
  assign step_end  = running && quarter == 2'd3;
  assign plane_end = step_end && phase[5:0] == 6'd0;
  assign bin_end   = plane_end && plane == 4'd0;
  assign bin_next  = (bin == 7'd127) ? 7'd1 : bin + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning      <= 1'b0;
      running       <= 1'b0;
      phase         <= '0;
      quarter       <= '0;
      bin           <= '0;
      plane         <= '0;
      twiddle_index <= '0;
    end else if (clear) begin
      aligning <= 1'b0;
      running  <= 1'b0;
      quarter  <= '0;
    end else if (start) begin
      aligning <= 1'b1;
      phase    <= block_phase;
      bin      <= 7'd97;
      plane    <= 4'd10;
      quarter  <= '0;
    end else if (aligning) begin
      // each rotation then runs from the pair n = 63 down to n = 0, with i = b n mod 128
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
      if (plane_end) begin
        plane         <= plane - 4'd1;
        twiddle_index <= {bin[0], 6'd0} - bin;
      end
      if (bin_end) begin
        bin           <= bin_next;
        plane         <= 4'd10;
        twiddle_index <= {bin_next[0], 6'd0} - bin_next;
        if (bin == 7'd31) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign block_step = (aligning && phase[5:0] != 6'd63) || step_end;

  // y = x(n) + (-1)^b x(n + 64), with n below 64 at the primary tap; I in quarters 0 and 1
  assign primary   = quarter[1] ? (phase[6] ? block_lower[7:0] : block_upper[7:0])
                                : (phase[6] ? block_lower[15:8] : block_upper[15:8]);
  assign secondary = quarter[1] ? (phase[6] ? block_upper[7:0] : block_lower[7:0])
                                : (phase[6] ? block_upper[15:8] : block_lower[15:8]);
  assign pair      = bin[0] ? 9'($signed(primary)) - 9'($signed(secondary))
                            : 9'($signed(primary)) + 9'($signed(secondary));

  // g(i) = cos(i) - j sin(i) = cos(i) + j cos(i + 32); quarters give yr gr, yr gi, -yi gi, yi gr
  assign cosine_index     = twiddle_index + {1'b0, quarter[0] ^ quarter[1], 5'd0};
  assign cosine_offset    = cosine_index[5:0];
  assign folded_index     = (cosine_offset > 6'd32) ? 6'd0 - cosine_offset : cosine_offset;
  assign cosine_magnitude = folded_index[5] ? 11'd0 : QUARTER_COSINE[folded_index[4:0]];

  always_ff @(posedge clk) begin
    term_sample   <= pair;
    term_present  <= 1'(cosine_magnitude >> plane);
    term_negative <= cosine_index[6] ^ (cosine_offset > 6'd32) ^ (quarter == 2'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_load        <= 1'b0;
      term_double      <= 1'b0;
      term_end         <= 1'b0;
      term_last        <= 1'b0;
      accumulator_end  <= 1'b0;
      accumulator_last <= 1'b0;
    end else begin
      term_load        <= running && phase[5:0] == 6'd63 && !quarter[1] && plane == 4'd10;
      term_double      <= running && phase[5:0] == 6'd63 && !quarter[1];
      term_end         <= bin_end && !clear;
      term_last        <= bin_end && bin == 7'd31;
      accumulator_end  <= term_end && !clear;
      accumulator_last <= term_last;
    end
  end

  // the real and imaginary sums alternate between the two registers; each plane starts by
  // doubling them, so that after the last plane they hold the whole sums of products
  always_comb begin
    if (term_load) begin
      accumulator_base = '0;
    end else if (term_double) begin
      accumulator_base = accumulator_old <<< 1;
    end else begin
      accumulator_base = accumulator_old;
    end
  end

  always_ff @(posedge clk) begin
    accumulator_new <= accumulator_base
                     + (27'($signed(term_sample ^ {9{term_negative}})) & {27{term_present}})
                     + 27'(term_present && term_negative);
    accumulator_old <= accumulator_new;
  end

  // X(b) = floor(sum / 2^11)
  assign bin_valid = accumulator_end;
  assign bin_real  = accumulator_old[26:11];
  assign bin_imag  = accumulator_new[26:11];
  assign done      = accumulator_end && accumulator_last;

endmodule
