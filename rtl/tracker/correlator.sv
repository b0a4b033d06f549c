module correlator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        pilot_now,
  input  logic [1:0]  pilot_sequence,
  input  logic signed [11:0] rotation_i,
  input  logic signed [11:0] rotation_q,
  input  logic [31:0] estimate,
  input  logic        pilot_accumulate,
  input  logic        pilot_high,
  output logic [31:0] despread,

  input  logic        update_valid,
  input  logic        update_power,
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

  logic               pilot_1;
  logic               pilot_2;
  logic               pilot_3;
  logic signed [17:0] unspread_i;
  logic signed [17:0] unspread_q;
  logic signed [11:0] held_rotation_i;
  logic signed [11:0] held_rotation_q;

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

  always_ff @(posedge clk) begin
    if (pilot_now) begin
      unspread_i      <= real_i + imaginary_q;
      unspread_q      <= real_q - imaginary_i;
      held_rotation_i <= rotation_i;
      held_rotation_q <= rotation_q;
    end
  end

  // z = y conj(r~) w / 2^12
  logic signed [29:0] product_ii;
  logic signed [29:0] product_qq;
  logic signed [29:0] product_iq;
  logic signed [29:0] product_qi;
  logic signed [30:0] despread_i;
  logic signed [30:0] despread_q;

  assign product_ii = unspread_i * held_rotation_i;
  assign product_qq = unspread_q * held_rotation_q;
  assign product_iq = unspread_i * held_rotation_q;
  assign product_qi = unspread_q * held_rotation_i;
  assign despread_i = 31'(product_ii) - 31'(product_qq);
  assign despread_q = 31'(product_iq) + 31'(product_qi);

  always_ff @(posedge clk) begin
    if (pilot_1) begin
      despread <= {16'(despread_i >>> 12), 16'(despread_q >>> 12)};
    end
  end

  // z conj(h)
  logic signed [15:0] despread_real;
  logic signed [15:0] despread_imaginary;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [31:0] term_ii;
  logic signed [31:0] term_qq;
  logic signed [31:0] term_qi;
  logic signed [31:0] term_iq;
  logic               term_accumulate;
  logic               term_high;

  assign despread_real      = despread[31:16];
  assign despread_imaginary = despread[15:0];
  assign estimate_i         = estimate[31:16];
  assign estimate_q         = estimate[15:0];

  always_ff @(posedge clk) begin
    if (pilot_2) begin
      term_ii         <= despread_real * estimate_i;
      term_qq         <= despread_imaginary * estimate_q;
      term_qi         <= despread_imaginary * estimate_i;
      term_iq         <= despread_real * estimate_q;
      term_accumulate <= pilot_accumulate;
      term_high       <= pilot_high;
    end
  end

  // B_low below subcarrier 600, B_high from 600 up
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imaginary;

  assign sum_real      = 33'(term_ii) + 33'(term_qq);
  assign sum_imaginary = 33'(term_qi) - 33'(term_iq);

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
        high_real      <= high_real + 41'(sum_real);
        high_imaginary <= high_imaginary + 41'(sum_imaginary);
      end else begin
        low_real      <= low_real + 41'(sum_real);
        low_imaginary <= low_imaginary + 41'(sum_imaginary);
      end
    end
  end

  // pilot power of the updated estimates
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic               square_valid;
  logic [31:0]        square_i;
  logic [31:0]        square_q;

  assign updated_i = update_estimate[31:16];
  assign updated_q = update_estimate[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= update_valid && update_power;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_power) begin
      square_i <= updated_i * updated_i;
      square_q <= updated_q * updated_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
    end else if (clear) begin
      power_sum <= '0;
    end else if (square_valid) begin
      power_sum <= power_sum + 41'(square_i) + 41'(square_q);
    end
  end

endmodule
