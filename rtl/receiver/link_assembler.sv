module link_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        link_live,

  output logic        fifo_write,
  output logic [33:0] fifo_data,
  input  logic [4:0]  fifo_used,

  output logic        meas_room,
  output logic        meas_lost,
  input  logic        meas_valid,
  input  logic        meas_first,
  input  logic        meas_last,
  input  logic [31:0] meas_data,

  input  logic        result_valid,
  input  logic        result_found,
  input  logic [8:0]  result_cell_id,
  input  logic        result_half,
  input  logic [1:0]  result_sector,
  input  logic [31:0] result_sample_count,
  input  logic [15:0] result_pss_metric,
  input  logic [15:0] result_sss_metric,

  input  logic [15:0] status_dropped,
  input  logic [15:0] status_skipped,
  input  logic [15:0] status_reorders,
  input  logic [15:0] status_symbol_counter,
  input  logic        status_aligned,
  input  logic [13:0] status_mask,
  input  logic [7:0]  status_enabled,
  input  logic [15:0] malformed_gray,
  input  logic        status_request,
  output logic        status_pending
);

  localparam logic [1:0] KIND_NONE          = 2'd0;
  localparam logic [1:0] KIND_MEAS          = 2'd1;
  localparam logic [1:0] KIND_SEARCH_RESULT = 2'd2;
  localparam logic [1:0] KIND_STATUS        = 2'd3;
  localparam int         FIFO_DEPTH         = 16;
  localparam int         MEAS_WORDS         = 7;
  localparam int         RESULT_WORDS       = 3;
  localparam int         STATUS_WORDS       = 4;

  logic        meas_start;
  logic        meas_open;
  logic        meas_open_next;
  logic        meas_keep;
  logic        meas_write;
  logic        meas_cut;
  logic        result_clk;
  logic        result_pending;
  logic        held_found;
  logic [8:0]  held_cell_id;
  logic        held_half;
  logic [1:0]  held_sector;
  logic [31:0] held_sample_count;
  logic [15:0] held_pss_metric;
  logic [15:0] held_sss_metric;
  logic        sending_result;
  logic        sending_status;
  logic        sending;
  logic        sending_result_next;
  logic        sending_status_next;
  logic [1:0]  word_index;
  logic        last_word;
  logic        packet_done;
  logic        packet_room;
  logic        start_other;
  logic [15:0] malformed_count;

  // measurement packets
  assign meas_start = meas_valid && meas_first;
  assign meas_write = meas_valid && link_live && (meas_start || (meas_open && meas_keep));
  assign meas_open_next = (meas_open || meas_start) && !(meas_valid && meas_last);

  // a packet that the link's reset keeps from being written whole is counted as skipped
  assign meas_cut = meas_valid && !link_live && (meas_start || (meas_open && meas_keep));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_open <= 1'b0;
      meas_keep <= 1'b0;
      meas_lost <= 1'b0;
    end else begin
      meas_open <= meas_open_next;
      meas_lost <= meas_cut;
      if (meas_start) begin
        meas_keep <= link_live;
      end else if (!link_live) begin
        meas_keep <= 1'b0;
      end
    end
  end

  // search result held until written; a result that arrives in the three cycles in
  // which the one before is written is not taken, as results come a search apart
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid && !sending_result),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    held_found        <= result_found;
    held_cell_id      <= result_cell_id;
    held_half         <= result_half;
    held_sector       <= result_sector;
    held_sample_count <= result_sample_count;
    held_pss_metric   <= result_pss_metric;
    held_sss_metric   <= result_sss_metric;
  end

  // search result and status packets
  assign sending = sending_result || sending_status;
  assign last_word = word_index == (sending_result ? 2'(RESULT_WORDS - 1) : 2'(STATUS_WORDS - 1));
  assign packet_done = sending && last_word && link_live;
  assign packet_room = fifo_used <= 5'(FIFO_DEPTH - STATUS_WORDS);
  assign start_other = !meas_open && !meas_start && !sending && link_live && packet_room;

  always_comb begin
    sending_result_next = sending_result;
    sending_status_next = sending_status;
    if (sending && (last_word || !link_live)) begin
      sending_result_next = 1'b0;
      sending_status_next = 1'b0;
    end else if (start_other) begin
      sending_result_next = result_pending;
      sending_status_next = !result_pending && status_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_result <= 1'b0;
      sending_status <= 1'b0;
      word_index     <= '0;
      result_pending <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      sending_result <= sending_result_next;
      sending_status <= sending_status_next;
      word_index     <= sending && !last_word && link_live ? word_index + 1'b1 : 2'd0;
      if (result_valid && !sending_result) begin
        result_pending <= 1'b1;
      end else if (packet_done && sending_result) begin
        result_pending <= 1'b0;
      end
      if (status_request) begin
        status_pending <= 1'b1;
      end else if (packet_done && sending_status) begin
        status_pending <= 1'b0;
      end
    end
  end

  // malformed count in binary
  for (genvar i = 0; i < 16; i++) begin : g_malformed
    assign malformed_count[i] = ^malformed_gray[15:i];
  end

  // transmit FIFO word
  assign fifo_write = meas_write || (sending && link_live);

  always_comb begin
    if (sending_result) begin
      case (word_index)
        2'd0:    fifo_data = {KIND_SEARCH_RESULT, held_found, 6'd0, held_cell_id, 7'd0, held_half, 6'd0, held_sector};
        2'd1:    fifo_data = {KIND_NONE, held_sample_count};
        default: fifo_data = {KIND_NONE, held_sss_metric, held_pss_metric};
      endcase
    end else if (sending_status) begin
      case (word_index)
        2'd0:    fifo_data = {KIND_STATUS, status_skipped, status_dropped};
        2'd1:    fifo_data = {KIND_NONE, status_reorders, malformed_count};
        2'd2:    fifo_data = {KIND_NONE, status_symbol_counter, status_aligned, 1'b0, status_mask};
        default: fifo_data = {KIND_NONE, 24'd0, status_enabled};
      endcase
    end else begin
      fifo_data = {meas_first ? KIND_MEAS : KIND_NONE, meas_data};
    end
  end

  // measurement room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_room <= 1'b0;
    end else begin
      meas_room <= link_live && !meas_open_next && !sending_result_next && !sending_status_next
                && 5'(fifo_used) + 5'(fifo_write) <= 5'(FIFO_DEPTH - MEAS_WORDS);
    end
  end

  meas_first_with_room: assert property (
    @(posedge clk) meas_start |-> $past(meas_room) && !meas_open
  );

endmodule
