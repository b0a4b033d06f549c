module pseudo_angle #(
  parameter int WIDTH = 42
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] real_part,
  input  logic signed [WIDTH-1:0] imaginary_part,
  output logic [31:0]             angle
);

  localparam int QUOTIENT_BITS = 31;

  // |Re x| + |Im x|
  logic signed [WIDTH:0] real_wide;
  logic signed [WIDTH:0] imaginary_wide;
  logic [WIDTH:0]        real_magnitude;
  logic [WIDTH:0]        imaginary_magnitude;
  logic                  real_negative;
  logic                  imaginary_negative;

  assign real_wide           = {real_part[WIDTH-1], real_part};
  assign imaginary_wide      = {imaginary_part[WIDTH-1], imaginary_part};
  assign real_negative       = real_part[WIDTH-1];
  assign imaginary_negative  = imaginary_part[WIDTH-1];
  assign real_magnitude      = real_negative ? -real_wide : real_wide;
  assign imaginary_magnitude = imaginary_negative ? -imaginary_wide : imaginary_wide;

  logic [WIDTH:0]           divisor;
  logic [WIDTH+1:0]         remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     real_sign;
  logic                     imaginary_sign;
  logic [4:0]               steps;
  logic                     dividing;
  logic                     finishing;

  // one subtract and shift per cycle
  logic [WIDTH+2:0] difference;
  logic             fits;

  assign difference = (WIDTH+3)'(remainder) - (WIDTH+3)'(divisor);
  assign fits       = !difference[WIDTH+2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing  <= 1'b0;
      finishing <= 1'b0;
      steps     <= '0;
    end else begin
      finishing <= 1'b0;
      if (start) begin
        dividing <= 1'b1;
        steps    <= 5'(QUOTIENT_BITS - 1);
      end else if (dividing) begin
        steps <= steps - 5'd1;
        if (steps == 5'd0) begin
          dividing  <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor        <= real_magnitude + imaginary_magnitude;
      remainder      <= (WIDTH+2)'(imaginary_magnitude);
      real_sign      <= real_negative;
      imaginary_sign <= imaginary_negative;
    end else if (dividing) begin
      remainder <= (fits ? (WIDTH+2)'(difference) : remainder) << 1;
      quotient  <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

  // floor(2^30 Im / D), then the half cycle for Re < 0
  logic [31:0] floor_quotient;
  logic        inexact;

  assign inexact        = remainder != '0;
  assign floor_quotient = imaginary_sign ? -32'(quotient) - 32'(inexact) : 32'(quotient);

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (divisor == '0) begin
        angle <= '0;
      end else if (real_sign) begin
        angle <= 32'h8000_0000 - floor_quotient;
      end else begin
        angle <= floor_quotient;
      end
    end
  end

endmodule
