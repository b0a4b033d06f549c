module carrier_nco #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_slot,
  input  logic        mode_ready,
  input  logic        mode_active,
  input  logic [7:0]  advance_count,
  input  logic [31:0] carrier_phase     [TRACKED_CELLS],
  input  logic [31:0] carrier_frequency [TRACKED_CELLS],
  output logic        phase_advance_write,
  output logic [31:0] phase_advanced,

  input  logic        lead_valid,
  input  logic [31:0] timing_phase,
  output logic signed [11:0] rotation_i,
  output logic signed [11:0] rotation_q
);

  // round(2047 sin(2 pi n / 1024)) for the first quarter cycle, n = 0 to 256
  localparam logic [10:0] SINE [257] = '{
    0, 13, 25, 38, 50, 63, 75, 88, 100, 113, 126, 138, 151, 163, 176, 188,
    201, 213, 226, 238, 251, 263, 275, 288, 300, 313, 325, 338, 350, 362, 375, 387,
    399, 412, 424, 436, 449, 461, 473, 485, 497, 510, 522, 534, 546, 558, 570, 582,
    594, 606, 618, 630, 642, 654, 666, 678, 690, 701, 713, 725, 737, 748, 760, 772,
    783, 795, 807, 818, 830, 841, 852, 864, 875, 887, 898, 909, 920, 932, 943, 954,
    965, 976, 987, 998, 1009, 1020, 1031, 1042, 1052, 1063, 1074, 1085, 1095, 1106, 1116, 1127,
    1137, 1148, 1158, 1168, 1179, 1189, 1199, 1209, 1219, 1229, 1239, 1249, 1259, 1269, 1279, 1289,
    1299, 1308, 1318, 1328, 1337, 1347, 1356, 1365, 1375, 1384, 1393, 1402, 1411, 1421, 1430, 1439,
    1447, 1456, 1465, 1474, 1483, 1491, 1500, 1508, 1517, 1525, 1533, 1542, 1550, 1558, 1566, 1574,
    1582, 1590, 1598, 1606, 1614, 1621, 1629, 1637, 1644, 1652, 1659, 1666, 1674, 1681, 1688, 1695,
    1702, 1709, 1716, 1723, 1729, 1736, 1743, 1749, 1756, 1762, 1769, 1775, 1781, 1787, 1793, 1799,
    1805, 1811, 1817, 1823, 1828, 1834, 1840, 1845, 1850, 1856, 1861, 1866, 1871, 1876, 1881, 1886,
    1891, 1896, 1901, 1905, 1910, 1914, 1919, 1923, 1927, 1932, 1936, 1940, 1944, 1948, 1951, 1955,
    1959, 1962, 1966, 1969, 1973, 1976, 1979, 1983, 1986, 1989, 1992, 1994, 1997, 2000, 2003, 2005,
    2008, 2010, 2012, 2015, 2017, 2019, 2021, 2023, 2025, 2027, 2028, 2030, 2032, 2033, 2035, 2036,
    2037, 2038, 2039, 2040, 2041, 2042, 2043, 2044, 2045, 2045, 2046, 2046, 2046, 2047, 2047, 2047,
    2047
  };

  // theta += f d, one bit of d per cycle
  logic [31:0] frequency_shift;
  logic [7:0]  count;

  assign phase_advance_write = count[0];
  assign phase_advanced      = carrier_phase[pass_slot] + frequency_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (mode_ready) begin
      count <= mode_active ? advance_count : 8'd0;
    end else begin
      count <= count >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_ready) begin
      frequency_shift <= carrier_frequency[pass_slot];
    end else if (count != 8'd0) begin
      frequency_shift <= frequency_shift << 1;
    end
  end

  // phi(k) = theta + sigma k, two cycles ahead of the RE, and w one cycle ahead
  logic        phase_valid;
  logic [31:0] phase;
  logic [9:0]  phase_address;

  assign phase = carrier_phase[pass_slot] + timing_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      phase_address <= phase[31:22];
    end
  end

  // w = 2047 exp(-j 2 pi phi / 2^32) by quarter-wave symmetry
  logic [1:0]  quadrant;
  logic [7:0]  angle;
  logic [10:0] sine;
  logic [10:0] cosine;
  logic signed [11:0] cosine_signed;
  logic signed [11:0] sine_signed;

  assign quadrant = phase_address[9:8];
  assign angle    = phase_address[7:0];
  assign sine     = SINE[{1'b0, angle}];
  assign cosine   = SINE[9'd256 - 9'(angle)];

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_signed = 12'(cosine);
        sine_signed   = 12'(sine);
      end
      2'd1: begin
        cosine_signed = -12'(sine);
        sine_signed   = 12'(cosine);
      end
      2'd2: begin
        cosine_signed = -12'(cosine);
        sine_signed   = -12'(sine);
      end
      default: begin
        cosine_signed = 12'(sine);
        sine_signed   = -12'(cosine);
      end
    endcase
  end

  assign rotation_i = cosine_signed;
  assign rotation_q = -sine_signed;

endmodule
