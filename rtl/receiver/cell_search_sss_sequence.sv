module cell_search_sss_sequence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_group,
  input  logic       next_group,
  input  logic       load,
  input  logic       half,
  input  logic [1:0] sector,
  input  logic       advance,
  input  logic       odd,
  output logic       negative
);

  // x(i + 5) is the sum modulo 2 of the x(i + k) with bit k of the feedback set; x(31) = x(0)
  function automatic logic [31:0] m_sequence(input logic [4:0] feedback);
    logic [36:0] x;
    x = 37'b10000;
    for (int i = 0; i < 32; i++) begin
      x[i+5] = ^(x[i+:5] & feedback);
    end
    return x[31:0];
  endfunction

  localparam logic [31:0] S_SEQUENCE       = m_sequence(5'b00101);
  localparam logic [31:0] C_SEQUENCE       = m_sequence(5'b01001);
  localparam logic [31:0] Z_SEQUENCE       = m_sequence(5'b10111);
  localparam logic [31:0] C_SEQUENCE_SHIFT = {C_SEQUENCE[3:0], C_SEQUENCE[30:3]};

  logic [4:0] m0;
  logic [4:0] m1;
  logic [4:0] even_shift;
  logic [4:0] odd_shift;
  logic [4:0] even_index;
  logic [4:0] odd_index;
  logic [4:0] z_index;
  logic [4:0] c_index;

  function automatic logic [4:0] next_index(input logic [4:0] index);
    return (index == 5'd30) ? 5'd0 : index + 5'd1;
  endfunction

  // m0 and m1 of the group: m1 - m0 grows by one each time m1 reaches 30
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0 <= 5'd0;
      m1 <= 5'd1;
    end else if (first_group) begin
      m0 <= 5'd0;
      m1 <= 5'd1;
    end else if (next_group) begin
      if (m1 == 5'd30) begin
        m0 <= 5'd0;
        m1 <= m1 - m0 + 5'd1;
      end else begin
        m0 <= m0 + 5'd1;
        m1 <= m1 + 5'd1;
      end
    end
  end

  // the second half-frame swaps m0 and m1
  assign even_shift = half ? m1 : m0;
  assign odd_shift  = half ? m0 : m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_index <= '0;
      odd_index  <= '0;
      z_index    <= '0;
      c_index    <= '0;
    end else if (load) begin
      even_index <= even_shift;
      odd_index  <= odd_shift;
      z_index    <= {2'b00, even_shift[2:0]};
      c_index    <= {3'b000, sector};
    end else if (advance) begin
      even_index <= next_index(even_index);
      odd_index  <= next_index(odd_index);
      z_index    <= next_index(z_index);
      c_index    <= next_index(c_index);
    end
  end

  // d(2n) = s(n + m0) c0(n), d(2n + 1) = s(n + m1) c1(n) z(n + m0 mod 8) in the first half-frame
  assign negative = odd ? S_SEQUENCE[odd_index] ^ C_SEQUENCE_SHIFT[c_index] ^ Z_SEQUENCE[z_index]
                        : S_SEQUENCE[even_index] ^ C_SEQUENCE[c_index];

endmodule
