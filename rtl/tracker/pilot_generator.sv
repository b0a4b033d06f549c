module pilot_generator (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [4:0] pass_ns,
  input  logic [2:0] pass_symbol,
  input  logic [8:0] mode_cell_id,

  input  logic       lead_valid,
  input  logic [8:0] lead_group,
  input  logic [2:0] lead_phase,

  output logic [1:0] pilot_offset,
  output logic       first_port,
  output logic [1:0] pilot_bits
);

  // c(n) is taken from n = Nc + 2m' on, with m' = m + 10 at pilot m = 0
  localparam int SEQUENCE_START = 1600 + 20;

  function automatic logic [30:0] x1_step(input logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] x1_jump();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < SEQUENCE_START; n++) begin
      state = x1_step(state);
    end
    return state;
  endfunction

  typedef logic [30:0] jump_table_t [31];

  function automatic jump_table_t x2_jump();
    jump_table_t columns;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      columns[bit_index] = 31'd1 << bit_index;
      for (int n = 0; n < SEQUENCE_START; n++) begin
        columns[bit_index] = x2_step(columns[bit_index]);
      end
    end
    return columns;
  endfunction

  localparam logic [30:0] X1_START = x1_jump();
  localparam jump_table_t X2_JUMP  = x2_jump();

  // pilot positions from v_shift = N mod 6, settled long before the first RE
  logic [2:0] frequency_shift;

  assign frequency_shift = 3'(mode_cell_id % 9'd6);

  always_ff @(posedge clk) begin
    pilot_offset <= 2'(mode_cell_id % 9'd3);
    first_port   <= (frequency_shift >= 3'd3) ^ (pass_symbol == 3'd4);
  end

  // c_init = 2^10 (7 (ns + 1) + l + 1)(2N + 1) + 2N + 1, the last term below 2^10
  logic [7:0]  symbol_factor;
  logic [9:0]  cell_factor;
  logic [17:0] product;
  logic [30:0] c_init;
  logic [30:0] x2_start;

  assign symbol_factor = 8'd7 * 8'(pass_ns) + 8'(pass_symbol) + 8'd8;
  assign cell_factor   = {mode_cell_id, 1'b1};
  assign product       = 18'(symbol_factor) * 18'(cell_factor);
  assign c_init        = {3'd0, product, cell_factor};

  always_comb begin
    x2_start = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (c_init[bit_index]) begin
        x2_start = x2_start ^ X2_JUMP[bit_index];
      end
    end
  end

  // two sequence bits per pilot group, restarting at each antenna
  logic        group_start;
  logic        antenna_start;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_current;
  logic [30:0] x2_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_start   <= 1'b0;
      antenna_start <= 1'b0;
    end else begin
      group_start   <= lead_valid && lead_phase == 3'd0;
      antenna_start <= lead_valid && lead_phase == 3'd0 && (lead_group == 9'd0 || lead_group == 9'd200);
    end
  end

  assign x1_current = antenna_start ? X1_START : x1;
  assign x2_current = antenna_start ? x2_start : x2;

  always_ff @(posedge clk) begin
    if (group_start) begin
      pilot_bits <= x1_current[1:0] ^ x2_current[1:0];
      x1         <= x1_step(x1_step(x1_current));
      x2         <= x2_step(x2_step(x2_current));
    end
  end

endmodule
