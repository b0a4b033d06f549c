module chain_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

  input  logic        pass_request,
  input  logic        pass_bank,
  input  logic        pass_slot,
  input  logic [31:0] pass_word,
  output logic        pass_accept,
  output logic        pass_running,

  input  logic        control_valid,
  input  logic [31:0] control_data,
  input  logic [15:0] control_tag,
  output logic        control_ready,

  output logic        read_access,
  output logic        read_bank,
  output logic [10:0] read_word,

  input  logic [63:0] bank_data [2][3],

  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  output logic [15:0] res_out_tag
);

  localparam logic [15:0] PASS_START_TAG = 16'h4400;

  // pass steps, counted from the cycle in which PASS_START is in the chain output register
  localparam logic [11:0] FIRST_READ_STEP = 12'd16;
  localparam logic [11:0] LAST_READ_STEP  = 12'd2414;
  localparam logic [11:0] FIRST_RE_STEP   = 12'd19;
  localparam logic [11:0] PASS_STEPS      = 12'd2419;

  // pass schedule
  logic [11:0] step;
  logic        slot;
  logic        read_due;

  assign pass_accept   = pass_request && open && !pass_running;
  assign read_due      = pass_running && step >= FIRST_READ_STEP && step <= LAST_READ_STEP && !step[0];
  assign control_ready = open && !pass_accept && !(pass_running && step >= FIRST_RE_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      step         <= '0;
      slot         <= 1'b0;
      read_bank    <= 1'b0;
    end else if (pass_accept) begin
      pass_running <= 1'b1;
      step         <= '0;
      slot         <= pass_slot;
      read_bank    <= pass_bank;
    end else if (pass_running) begin
      step <= step + 12'd1;
      if (step == PASS_STEPS - 12'd1) begin
        pass_running <= 1'b0;
      end
    end
  end

  // bank reads, one word every other cycle
  logic        read_antenna;
  logic [9:0]  read_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access  <= 1'b0;
      read_word    <= '0;
      read_antenna <= 1'b0;
      read_pair    <= '0;
    end else begin
      read_access <= read_due;
      if (read_due) begin
        if (step == FIRST_READ_STEP) begin
          read_word    <= '0;
          read_antenna <= 1'b0;
          read_pair    <= '0;
        end else begin
          read_word <= read_word + 11'd1;
          if (read_pair == 10'd599) begin
            read_antenna <= 1'b1;
            read_pair    <= '0;
          end else begin
            read_pair <= read_pair + 10'd1;
          end
        end
      end
    end
  end

  // words in flight: the macro access, then the register beside the bank
  logic        access_valid;
  logic        access_bank;
  logic [1:0]  access_macro;
  logic        access_antenna;
  logic [9:0]  access_pair;
  logic        held_valid;
  logic        held_bank;
  logic [1:0]  held_macro;
  logic        held_antenna;
  logic [9:0]  held_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      access_valid <= read_access;
      held_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank    <= read_bank;
    access_macro   <= read_word[10:9];
    access_antenna <= read_antenna;
    access_pair    <= read_pair;
    held_bank      <= access_bank;
    held_macro     <= access_macro;
    held_antenna   <= access_antenna;
    held_pair      <= access_pair;
  end

  // word selection
  logic [63:0] selected;

  always_comb begin
    case (held_macro)
      2'd0:    selected = bank_data[held_bank][0];
      2'd1:    selected = bank_data[held_bank][1];
      default: selected = bank_data[held_bank][2];
    endcase
  end

  // chain output register, the second RE of a word from its hold register
  logic        odd_valid;
  logic [31:0] odd_data;
  logic [15:0] odd_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_valid     <= 1'b0;
      res_out_valid <= 1'b0;
    end else begin
      odd_valid     <= held_valid;
      res_out_valid <= held_valid || odd_valid || pass_accept || (control_valid && control_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      odd_data <= selected[63:32];
      odd_tag  <= {2'b00, held_antenna, slot, 1'b0, held_pair, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      res_out_data <= selected[31:0];
      res_out_tag  <= {2'b00, held_antenna, slot, 1'b0, held_pair, 1'b0};
    end else if (odd_valid) begin
      res_out_data <= odd_data;
      res_out_tag  <= odd_tag;
    end else if (pass_accept) begin
      res_out_data <= pass_word;
      res_out_tag  <= PASS_START_TAG;
    end else if (control_valid && control_ready) begin
      res_out_data <= control_data;
      res_out_tag  <= control_tag;
    end
  end

  // checks
  pass_start_alone: assert property (@(posedge clk)
    pass_accept |-> !held_valid && !odd_valid);

  control_alone: assert property (@(posedge clk)
    control_valid && control_ready |-> !held_valid && !odd_valid);

endmodule
