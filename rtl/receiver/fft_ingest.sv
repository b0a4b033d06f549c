module fft_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,
  input  logic [11:0] fft_tag,

  input  logic        cfg_align_valid,
  input  logic [15:0] cfg_align_counter,
  input  logic [7:0]  cfg_align_symbol,
  input  logic        cfg_mask_valid,
  input  logic [13:0] cfg_mask,

  output logic        symbol_waiting,
  output logic        symbol_bank,
  output logic [15:0] symbol_counter,
  output logic [3:0]  symbol_subframe,
  output logic [3:0]  symbol_index,
  input  logic        symbol_claim,
  input  logic [1:0]  bank_release,

  output logic        fill_write,
  output logic        fill_bank,
  output logic [10:0] fill_word,
  output logic [63:0] fill_data,

  output logic [15:0] status_dropped,
  output logic [15:0] status_symbol_counter,
  output logic        status_aligned,
  output logic [13:0] status_mask
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_FULL,
    BANK_PASSES
  } bank_state_t;

  localparam logic [11:0] LAST_TAG = {1'b1, 11'd1199};

  bank_state_t bank_state [2];
  logic        older_bank;
  logic [15:0] bank_counter [2];
  logic [3:0]  bank_subframe [2];
  logic [3:0]  bank_index [2];

  logic [15:0] counter;
  logic [3:0]  counter_subframe;
  logic [3:0]  counter_index;
  logic        aligned;
  logic        align_pending;
  logic        completed;
  logic [13:0] applied_mask;
  logic [3:0]  offset_subframe;
  logic [3:0]  offset_index;
  logic [13:0] mask;

  logic        in_symbol;
  logic [11:0] expected_tag;
  logic        expect_last;
  logic [10:0] word;
  logic [31:0] even_data;
  logic        current_buffered;
  logic        current_bank;
  logic [15:0] current_counter;
  logic [3:0]  current_subframe;
  logic [3:0]  current_index;

  // alignment divider
  logic        align_busy;
  logic [3:0]  align_step;
  logic [17:0] align_remainder;
  logic [2:0]  align_quotient;
  logic [17:0] align_divisor;
  logic        align_subtract;
  logic        align_done;
  logic        align_apply;
  logic [3:0]  align_subframe;
  logic [3:0]  align_index;

  always_comb begin
    if (align_step < 4'd10) begin
      align_divisor = 18'd140 << (4'd9 - align_step);
    end else begin
      align_divisor = 18'd14 << (4'd13 - align_step);
    end
  end

  assign align_subtract = align_remainder >= align_divisor;
  assign align_done     = align_busy && align_step == 4'd13;

  // the remainder starts at S + 131040 - C, which is S - C modulo 140 and never negative
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_busy      <= 1'b0;
      align_step      <= '0;
      align_remainder <= '0;
      align_quotient  <= '0;
    end else if (cfg_align_valid) begin
      align_busy      <= 1'b1;
      align_step      <= '0;
      align_remainder <= {10'd0, cfg_align_symbol} + 18'd131040 - {2'd0, cfg_align_counter};
      align_quotient  <= '0;
    end else if (align_busy) begin
      align_step <= align_step + 4'd1;
      if (align_subtract) begin
        align_remainder <= align_remainder - align_divisor;
      end
      if (align_step >= 4'd10) begin
        align_quotient <= {align_quotient[1:0], align_subtract};
      end
      if (align_done) begin
        align_busy <= 1'b0;
      end
    end
  end

  // the offset takes effect a cycle after the division ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_apply    <= 1'b0;
      align_subframe <= '0;
      align_index    <= '0;
    end else begin
      align_apply <= align_done;
      if (align_done) begin
        align_subframe <= {align_quotient, align_subtract};
        align_index    <= 4'(align_subtract ? align_remainder - align_divisor : align_remainder);
      end
    end
  end

  // word decode
  logic take;
  logic is_start;
  logic in_order;
  logic breaks;
  logic overruns;
  logic completes;
  logic odd_word;
  logic starts;

  assign take      = fft_valid && fft_ready;
  assign is_start  = fft_tag == 12'd0;
  assign in_order  = in_symbol && fft_tag == expected_tag;
  assign overruns  = take && completed && !is_start;
  assign breaks    = take && in_symbol && !is_start && !in_order;
  assign completes = take && !is_start && in_order && expect_last;
  assign odd_word  = fft_tag[0];
  assign starts    = take && is_start;

  // an ALIGN takes effect at the next symbol start, even where that start or an earlier word
  // broke a symbol; a word after a whole symbol other than a start breaks the order too
  logic        aligned_next;
  logic        align_pending_next;
  logic        start_aligned;
  logic [3:0]  offset_subframe_next;
  logic [3:0]  offset_index_next;
  logic [13:0] mask_next;
  logic        unaligns;

  assign unaligns             = breaks || overruns || (take && is_start && in_symbol);
  assign start_aligned        = align_pending || (aligned && !in_symbol);
  assign align_pending_next   = align_apply || (align_pending && !starts);
  assign offset_subframe_next = align_apply ? align_subframe : offset_subframe;
  assign offset_index_next    = align_apply ? align_index : offset_index;
  assign mask_next            = cfg_mask_valid ? cfg_mask : mask;

  always_comb begin
    if (starts) begin
      aligned_next = start_aligned;
    end else if (unaligns) begin
      aligned_next = 1'b0;
    end else begin
      aligned_next = aligned;
    end
  end

  // number of the next symbol from the counter and the alignment offset
  logic [4:0] index_sum;
  logic       index_carry;
  logic [3:0] next_index;
  logic [4:0] subframe_sum;
  logic [3:0] next_subframe;
  logic       next_buffered;

  assign index_sum     = {1'b0, counter_index} + {1'b0, offset_index};
  assign index_carry   = index_sum >= 5'd14;
  assign next_index    = index_carry ? 4'(index_sum - 5'd14) : index_sum[3:0];
  assign subframe_sum  = {1'b0, counter_subframe} + {1'b0, offset_subframe} + {4'd0, index_carry};
  assign next_subframe = subframe_sum >= 5'd10 ? 4'(subframe_sum - 5'd10) : subframe_sum[3:0];

  // the mask padded to 16 entries, so that every index reads a defined bit
  logic [15:0] mask_entries;
  logic [15:0] mask_next_entries;

  assign mask_entries      = {2'b00, mask};
  assign mask_next_entries = {2'b00, mask_next};
  assign next_buffered     = start_aligned && mask_entries[next_index];

  // whether the symbol after this cycle would be buffered; only read when no symbol starts in it
  logic [4:0] ahead_index_sum;
  logic [3:0] ahead_index;
  logic       ahead_buffered;

  assign ahead_index_sum = {1'b0, counter_index} + {1'b0, offset_index_next};
  assign ahead_index     = ahead_index_sum >= 5'd14 ? 4'(ahead_index_sum - 5'd14) : ahead_index_sum[3:0];
  assign ahead_buffered  = (align_pending_next || aligned_next) && mask_next_entries[ahead_index];

  // bank choice
  logic free_available;
  logic free_bank;

  assign free_available = bank_state[0] == BANK_FREE || bank_state[1] == BANK_FREE;
  assign free_bank      = bank_state[0] == BANK_FREE ? 1'b0 : 1'b1;

  // symbol state
  logic in_symbol_next;
  logic buffered_next;
  logic free_next;

  always_comb begin
    in_symbol_next = in_symbol;
    buffered_next  = current_buffered;
    if (starts) begin
      in_symbol_next = 1'b1;
      buffered_next  = next_buffered;
    end else if (breaks || completes) begin
      in_symbol_next = 1'b0;
      buffered_next  = 1'b0;
    end
  end

  // fft_ready falls between symbols when the next one would be buffered and no bank is free; it
  // is computed from the state of the cycle in which it holds, so a buffered start always finds a bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_ready        <= 1'b0;
      in_symbol        <= 1'b0;
      current_buffered <= 1'b0;
      current_bank     <= 1'b0;
    end else begin
      fft_ready        <= in_symbol_next || !(ahead_buffered && !free_next);
      in_symbol        <= in_symbol_next;
      current_buffered <= buffered_next;
      if (starts) begin
        current_bank <= free_bank;
      end
    end
  end

  // order check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_tag <= '0;
      expect_last  <= 1'b0;
      word         <= '0;
    end else if (take && (is_start || in_order)) begin
      if (fft_tag[10:0] == 11'd1199) begin
        expected_tag <= {1'b1, 11'd0};
      end else begin
        expected_tag <= fft_tag + 12'd1;
      end
      expect_last <= fft_tag == LAST_TAG - 12'd1;
      if (is_start) begin
        word <= '0;
      end else if (odd_word) begin
        word <= word + 11'd1;
      end
    end
  end

  // symbol counter, its value modulo 140 and the alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter          <= '0;
      counter_subframe <= '0;
      counter_index    <= '0;
      current_counter  <= '0;
      current_subframe <= '0;
      current_index    <= '0;
    end else if (starts) begin
      counter          <= counter + 16'd1;
      current_counter  <= counter;
      current_subframe <= next_subframe;
      current_index    <= next_index;
      if (counter == 16'hffff) begin
        counter_subframe <= '0;
        counter_index    <= '0;
      end else if (counter_index == 4'd13) begin
        counter_index    <= '0;
        counter_subframe <= counter_subframe == 4'd9 ? 4'd0 : counter_subframe + 4'd1;
      end else begin
        counter_index <= counter_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned         <= 1'b0;
      align_pending   <= 1'b0;
      offset_subframe <= '0;
      offset_index    <= '0;
    end else begin
      aligned         <= aligned_next;
      align_pending   <= align_pending_next;
      offset_subframe <= offset_subframe_next;
      offset_index    <= offset_index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask         <= 14'h0891;
      applied_mask <= 14'h0891;
      completed    <= 1'b0;
    end else begin
      mask <= mask_next;
      if (starts) begin
        applied_mask <= mask;
      end
      completed <= completes || (completed && !take);
    end
  end

  // dropped symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_dropped <= '0;
    end else if (unaligns && status_dropped != 16'hffff) begin
      status_dropped <= status_dropped + 16'd1;
    end
  end

  // bank fill
  always_ff @(posedge clk) begin
    if (take && !odd_word) begin
      even_data <= fft_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= take && in_order && odd_word && current_buffered;
    end
  end

  always_ff @(posedge clk) begin
    if (take && odd_word) begin
      fill_bank <= current_bank;
      fill_word <= word;
      fill_data <= {fft_data, even_data};
    end
  end

  // bank states
  logic [1:0] fill_claims;
  logic [1:0] fill_ends;
  logic [1:0] fill_completes;
  logic       waiting_bank;
  logic       both_full;

  assign both_full      = bank_state[0] == BANK_FULL && bank_state[1] == BANK_FULL;
  assign waiting_bank   = both_full ? older_bank : bank_state[1] == BANK_FULL;
  assign symbol_waiting = bank_state[0] == BANK_FULL || bank_state[1] == BANK_FULL;
  assign symbol_bank    = waiting_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_claims[b]    = starts && next_buffered && free_bank == b[0];
      fill_ends[b]      = current_buffered && current_bank == b[0] && (starts || breaks);
      fill_completes[b] = current_buffered && current_bank == b[0] && completes;
    end
  end

  bank_state_t bank_state_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      if (fill_claims[b]) begin
        bank_state_next[b] = BANK_FILL;
      end else if (fill_ends[b]) begin
        bank_state_next[b] = BANK_FREE;
      end else if (fill_completes[b]) begin
        bank_state_next[b] = BANK_FULL;
      end else if (symbol_claim && waiting_bank == b[0]) begin
        bank_state_next[b] = BANK_PASSES;
      end else if (bank_release[b]) begin
        bank_state_next[b] = BANK_FREE;
      end
    end
  end

  assign free_next = bank_state_next[0] == BANK_FREE || bank_state_next[1] == BANK_FREE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      older_bank    <= 1'b0;
    end else begin
      bank_state <= bank_state_next;
      if (completes && current_buffered) begin
        older_bank <= bank_state[!current_bank] == BANK_FULL ? !current_bank : current_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completes && current_buffered) begin
      bank_counter[current_bank]  <= current_counter;
      bank_subframe[current_bank] <= current_subframe;
      bank_index[current_bank]    <= current_index;
    end
  end

  assign symbol_counter  = bank_counter[waiting_bank];
  assign symbol_subframe = bank_subframe[waiting_bank];
  assign symbol_index    = bank_index[waiting_bank];

  // status
  assign status_symbol_counter = counter;
  assign status_aligned        = aligned;
  assign status_mask           = applied_mask;

  // checks
  buffered_start_finds_bank: assert property (@(posedge clk)
    starts && next_buffered |-> free_available);

  for (genvar b = 0; b < 2; b++) begin : g_check
    release_after_passes: assert property (@(posedge clk)
      bank_release[b] |-> bank_state[b] == BANK_PASSES);
  end

  claim_when_waiting: assert property (@(posedge clk)
    symbol_claim |-> symbol_waiting);

endmodule
