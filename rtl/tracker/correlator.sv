module correlator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pilot_ahead,
  input  logic signed [16:0] weighted_i,
  input  logic signed [16:0] weighted_q,
  input  logic signed [11:0] rotation_i,
  input  logic signed [11:0] rotation_q,

  input  logic [31:0] in_data,
  input  logic        pilot_now,
  input  logic [1:0]  pilot_sequence,
  input  logic [31:0] estimate,
  input  logic        pilot_accumulate,
  input  logic        pilot_high,
  output logic [31:0] despread,

  output logic signed [35:0] product_real,
  output logic signed [35:0] product_imaginary,

  input  logic        limb_load,
  input  logic signed [17:0] limb_x_real,
  input  logic signed [17:0] limb_x_imaginary,
  input  logic signed [16:0] limb_y_real,
  input  logic signed [16:0] limb_y_imaginary,

  input  logic        update_valid,
  input  logic        update_stored,
  input  logic [31:0] update_estimate,

  input  logic        clear,
  output logic signed [40:0] low_real,
  output logic signed [40:0] low_imaginary,
  output logic signed [40:0] high_real,
  output logic signed [40:0] high_imaginary,
  output logic [40:0] power_sum
);

  // y conj(r~), additions only
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [17:0] real_i;
  logic signed [17:0] real_q;
  logic signed [17:0] imaginary_i;
  logic signed [17:0] imaginary_q;

  assign sample_i = in_data[31:16];
  assign sample_q = in_data[15:0];

  always_comb begin
    real_i      = pilot_sequence[0] ? -18'(sample_i) : 18'(sample_i);
    real_q      = pilot_sequence[0] ? -18'(sample_q) : 18'(sample_q);
    imaginary_i = pilot_sequence[1] ? -18'(sample_i) : 18'(sample_i);
    imaginary_q = pilot_sequence[1] ? -18'(sample_q) : 18'(sample_q);
  end

  logic pilot_1;
  logic pilot_2;
  logic pilot_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_1 <= 1'b0;
      pilot_2 <= 1'b0;
      pilot_3 <= 1'b0;
    end else begin
      pilot_1 <= pilot_now;
      pilot_2 <= pilot_1;
      pilot_3 <= pilot_2;
    end
  end

  // one complex multiplier, taken in turn by the prediction h r~ conj(w) ahead of the pilot,
  // the despread y conj(r~) w and z conj(h) after it, and the loop filter after the pass
  logic signed [17:0] x_real;
  logic signed [17:0] x_imaginary;
  logic signed [16:0] y_real;
  logic signed [16:0] y_imaginary;

  // the stages never meet; z comes first as it leaves the multiplier late in its cycle
  always_ff @(posedge clk) begin
    if (pilot_1) begin
      x_real      <= 18'(product_real >>> 12);
      x_imaginary <= 18'(product_imaginary >>> 12);
      y_real      <= 17'($signed(estimate[31:16]));
      y_imaginary <= -17'($signed(estimate[15:0]));
    end else if (pilot_ahead) begin
      x_real      <= 18'(weighted_i);
      x_imaginary <= 18'(weighted_q);
      y_real      <= 17'(rotation_i);
      y_imaginary <= -17'(rotation_q);
    end else if (pilot_now) begin
      x_real      <= real_i + imaginary_q;
      x_imaginary <= real_q - imaginary_i;
      y_imaginary <= -y_imaginary;
    end else if (limb_load) begin
      x_real      <= limb_x_real;
      x_imaginary <= limb_x_imaginary;
      y_real      <= limb_y_real;
      y_imaginary <= limb_y_imaginary;
    end
  end

  logic signed [34:0] product_rr;
  logic signed [34:0] product_ii;
  logic signed [34:0] product_ir;
  logic signed [34:0] product_ri;

  assign product_rr        = x_real * y_real;
  assign product_ii        = x_imaginary * y_imaginary;
  assign product_ir        = x_imaginary * y_real;
  assign product_ri        = x_real * y_imaginary;
  assign product_real      = 36'(product_rr) - 36'(product_ii);
  assign product_imaginary = 36'(product_ir) + 36'(product_ri);

  // z = y conj(r~) w / 2^12 stays in the operand register for the estimate update
  assign despread = {x_real[15:0], x_imaginary[15:0]};

  // B_low below subcarrier 600, B_high from 600 up
  logic signed [32:0] term_real;
  logic signed [32:0] term_imaginary;
  logic               term_accumulate;
  logic               term_high;

  always_ff @(posedge clk) begin
    if (pilot_2) begin
      term_real       <= 33'(product_real);
      term_imaginary  <= 33'(product_imaginary);
      term_accumulate <= pilot_accumulate;
      term_high       <= pilot_high;
    end
  end

  logic signed [40:0] selected_real;
  logic signed [40:0] selected_imaginary;
  logic signed [40:0] sum_real;
  logic signed [40:0] sum_imaginary;

  assign selected_real      = term_high ? high_real : low_real;
  assign selected_imaginary = term_high ? high_imaginary : low_imaginary;
  assign sum_real           = selected_real + 41'(term_real);
  assign sum_imaginary      = selected_imaginary + 41'(term_imaginary);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_real       <= '0;
      low_imaginary  <= '0;
      high_real      <= '0;
      high_imaginary <= '0;
    end else if (clear) begin
      low_real       <= '0;
      low_imaginary  <= '0;
      high_real      <= '0;
      high_imaginary <= '0;
    end else if (pilot_3 && term_accumulate) begin
      if (term_high) begin
        high_real      <= sum_real;
        high_imaginary <= sum_imaginary;
      end else begin
        low_real      <= sum_real;
        low_imaginary <= sum_imaginary;
      end
    end
  end

  // pilot power of the updated estimates, I and Q squared in turn
  logic               square_first;
  logic               square_second;
  logic               square_valid;
  logic signed [15:0] square_operand;
  logic [31:0]        square;

  assign square_first   = update_valid && update_stored;
  assign square_operand = square_second ? update_estimate[15:0] : update_estimate[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_second <= 1'b0;
      square_valid  <= 1'b0;
    end else begin
      square_second <= square_first;
      square_valid  <= square_first || square_second;
    end
  end

  always_ff @(posedge clk) begin
    if (square_first || square_second) begin
      square <= square_operand * square_operand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
    end else if (clear) begin
      power_sum <= '0;
    end else if (square_valid) begin
      power_sum <= power_sum + 41'(square);
    end
  end

endmodule
