module chain_port #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  inst_id,

  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  input  logic [15:0] res_in_tag,
  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  output logic [15:0] res_out_tag,

  output logic [31:0] in_data,
  output logic        re_scheduled,

  output logic        config_write,
  output logic        state_write,
  output logic        control_slot,
  output logic [5:0]  control_index,

  input  logic [31:0] read_word,
  input  logic        read_busy,

  output logic        pass_begin,
  output logic        pass_slot,
  output logic        pass_pilots,
  output logic [4:0]  pass_ns,
  output logic [2:0]  pass_symbol,
  output logic        pass_coast,
  output logic [15:0] pass_counter,

  output logic        lead_valid,
  output logic [8:0]  lead_group,
  output logic [2:0]  lead_phase,
  output logic        lead_last,

  output logic [31:0] stage_data,
  input  logic        residual_valid,
  input  logic [31:0] residual_data
);

  localparam logic [1:0] KIND_RE      = 2'b00;
  localparam logic [1:0] KIND_CONTROL = 2'b01;

  localparam logic [3:0] OP_PASS_START = 4'd0;
  localparam logic [3:0] OP_CONFIG     = 4'd1;
  localparam logic [3:0] OP_STATE_READ = 4'd2;
  localparam logic [3:0] OP_STATE_DATA = 4'd3;
  localparam logic [3:0] OP_BUSY       = 4'd4;
  localparam logic [3:0] OP_STATE_WRITE = 4'd5;
  localparam logic [3:0] OP_MEAS_READ  = 4'd6;
  localparam logic [3:0] OP_MEAS_DATA  = 4'd7;

  localparam int STATE_WORDS = 8;
  localparam int MEAS_WORDS  = 5;

  // the lead stream runs three cycles ahead of the input register
  localparam int FIRST_RE_DELAY = 20;
  localparam int LEAD           = 3;
  localparam int LEAD_WAIT      = FIRST_RE_DELAY - LEAD - 2;
  localparam int LAST_GROUP     = 399;
  localparam int LAST_SUBCARRIER = 1199;

  logic        in_valid;
  logic [15:0] in_tag;

  logic        stage_valid;
  logic [15:0] stage_tag;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_tag   <= '0;
    end else begin
      in_valid <= res_in_valid;
      in_data  <= res_in_data;
      in_tag   <= res_in_tag;
    end
  end

  // control decode
  logic       is_control;
  logic       pass_start;
  logic       addressed;
  logic [3:0] opcode;
  logic       slot_present;
  logic       pilots;

  assign is_control    = in_valid && in_tag[15:14] == KIND_CONTROL;
  assign addressed     = in_tag[10] || in_tag[13:12] == inst_id;
  assign opcode        = in_tag[9:6];
  assign control_slot  = in_tag[11];
  assign control_index = in_tag[5:0];
  assign slot_present  = 32'(control_slot) < TRACKED_CELLS;
  assign pilots        = in_data[7:5] == 3'd0 || in_data[7:5] == 3'd4;

  assign pass_start   = is_control && addressed && opcode == OP_PASS_START;
  assign config_write = is_control && addressed && slot_present && opcode == OP_CONFIG;
  assign state_write  = is_control && addressed && slot_present && opcode == OP_STATE_WRITE;

  logic state_read;
  logic meas_read;

  assign state_read = is_control && addressed && slot_present && opcode == OP_STATE_READ;
  assign meas_read  = is_control && addressed && slot_present && opcode == OP_MEAS_READ;

  // read answers
  logic        answer;
  logic [3:0]  answer_opcode;
  logic [31:0] answer_data;
  logic        in_range;

  assign answer   = state_read || meas_read;
  assign in_range = state_read ? 32'(control_index) < STATE_WORDS : 32'(control_index) < MEAS_WORDS;

  always_comb begin
    if (read_busy) begin
      answer_opcode = OP_BUSY;
      answer_data   = '0;
    end else begin
      answer_opcode = state_read ? OP_STATE_DATA : OP_MEAS_DATA;
      answer_data   = in_range ? read_word : '0;
    end
  end

  // internal stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_tag   <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_data  <= answer ? answer_data : in_data;
      stage_tag   <= answer ? {in_tag[15:10], answer_opcode, in_tag[5:0]} : in_tag;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
      res_out_data  <= '0;
      res_out_tag   <= '0;
    end else begin
      res_out_valid <= stage_valid;
      res_out_data  <= residual_valid ? residual_data : stage_data;
      res_out_tag   <= stage_tag;
    end
  end

  // pass fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begin <= 1'b0;
    end else begin
      pass_begin <= pass_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_slot    <= 1'b0;
      pass_pilots  <= 1'b0;
      pass_ns      <= '0;
      pass_symbol  <= '0;
      pass_coast   <= 1'b0;
      pass_counter <= '0;
    end else if (pass_start) begin
      pass_slot    <= in_data[8];
      pass_pilots  <= pilots;
      pass_ns      <= in_data[4:0];
      pass_symbol  <= in_data[7:5];
      pass_coast   <= in_data[9 + 32'(inst_id)];
      pass_counter <= in_data[31:16];
    end
  end

  // lead stream
  logic       lead_waiting;
  logic [3:0] lead_wait;

  assign lead_last = lead_valid && lead_group == 9'(LAST_GROUP) && lead_phase == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_waiting <= 1'b0;
      lead_wait    <= '0;
      lead_valid   <= 1'b0;
      lead_group   <= '0;
      lead_phase   <= '0;
    end else if (pass_start) begin
      lead_waiting <= pilots;
      lead_wait    <= 4'(LEAD_WAIT);
      lead_valid   <= 1'b0;
    end else if (lead_waiting) begin
      lead_wait <= lead_wait - 4'd1;
      if (lead_wait == 4'd0) begin
        lead_waiting <= 1'b0;
        lead_valid   <= 1'b1;
        lead_group   <= '0;
        lead_phase   <= '0;
      end
    end else if (lead_valid) begin
      if (lead_last) begin
        lead_valid <= 1'b0;
      end else if (lead_phase == 3'd5) begin
        lead_phase <= '0;
        lead_group <= lead_group + 9'd1;
      end else begin
        lead_phase <= lead_phase + 3'd1;
      end
    end
  end

  // expected RE in the input register
  logic [LEAD-1:0] expect_delay;
  logic            expect_valid;
  logic            expect_antenna;
  logic [10:0]     expect_subcarrier;

  assign expect_valid = expect_delay[LEAD-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_delay      <= '0;
      expect_antenna    <= 1'b0;
      expect_subcarrier <= '0;
    end else begin
      expect_delay <= {expect_delay[LEAD-2:0], lead_valid && !pass_start};
      if (pass_start) begin
        expect_delay      <= '0;
        expect_antenna    <= 1'b0;
        expect_subcarrier <= '0;
      end else if (expect_valid) begin
        if (expect_subcarrier == 11'(LAST_SUBCARRIER)) begin
          expect_antenna    <= 1'b1;
          expect_subcarrier <= '0;
        end else begin
          expect_subcarrier <= expect_subcarrier + 11'd1;
        end
      end
    end
  end

  assign re_scheduled = expect_valid && in_valid && in_tag[15:14] == KIND_RE
                        && in_tag[13] == expect_antenna && in_tag[12] == pass_slot
                        && !in_tag[11] && in_tag[10:0] == expect_subcarrier;

endmodule
