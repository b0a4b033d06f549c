module sequencer (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        scan_en,

  input  logic        cfg_cell_valid,
  input  logic [2:0]  cfg_cell_position,
  input  logic        cfg_cell_enable,
  input  logic [8:0]  cfg_cell_id,
  input  logic [31:0] cfg_cell_frequency,
  input  logic [31:0] cfg_cell_timing,
  input  logic [13:0] symbol_mask,

  input  logic        waiting_valid,
  input  logic [15:0] waiting_counter,
  input  logic [3:0]  waiting_subframe,
  input  logic [3:0]  waiting_index,

  output logic        pass_request,
  output logic        pass_slot,
  output logic [31:0] pass_word,
  input  logic        pass_accept,
  input  logic        pass_running,

  output logic        control_valid,
  output logic [31:0] control_data,
  output logic [15:0] control_tag,
  input  logic        control_ready,

  input  logic        return_valid,
  input  logic [3:0]  return_opcode,
  input  logic [2:0]  return_position,
  input  logic [2:0]  return_index,
  input  logic [31:0] return_data,

  input  logic        noise_valid,
  input  logic [31:0] noise_floor,

  input  logic        meas_room,
  input  logic        meas_lost,
  output logic        meas_valid,
  output logic        meas_first,
  output logic        meas_last,
  output logic [31:0] meas_data,

  output logic [15:0] status_skipped,
  output logic [15:0] status_reorders,
  output logic [7:0]  status_enabled
);

  localparam logic [3:0] OP_CONFIG    = 4'd1;
  localparam logic [3:0] OP_MEAS_DATA = 4'd7;

  // a slot's loop update is written within 64 cycles of its pass's last RE, which a
  // control word sent after that RE reaches no earlier
  localparam logic [6:0] QUIET_CYCLES = 7'd68;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CONFIG,
    STATE_EXCHANGE,
    STATE_FIRST_PASS,
    STATE_SECOND_PASS
  } state_t;

  state_t state;

  // positions as they stand after the last symbol started
  logic [7:0]  enabled;
  logic [7:0]  grid_valid;
  logic [7:0]  coasting;
  logic [8:0]  cell_id [8];
  logic [31:0] power [8];

  // CELL packets waiting for the next symbol
  logic [7:0]  pending;
  logic [7:0]  pending_enable;
  logic [8:0]  pending_id [8];
  logic [31:0] pending_frequency [8];
  logic [31:0] pending_timing [8];

  // coast flags: a position coasts behind any lower enabled position with an invalid grid
  logic [7:0] invalid;
  logic [7:0] coast;

  assign invalid = enabled & ~grid_valid;

  for (genvar p = 0; p < 8; p++) begin : g_coast
    assign coast[p] = |(invalid & 8'((9'd1 << p) - 9'd1));
  end

  // symbol under passes
  logic        symbol_pilots;
  logic        symbol_noise_used;
  logic [15:0] symbol_counter;
  logic [3:0]  symbol_subframe;
  logic [7:0]  symbol_number;
  logic [31:0] second_word;

  // the waiting symbol and its numbers, registered a cycle after the buffer shows them
  logic        next_valid;
  logic [15:0] next_counter;
  logic [3:0]  next_subframe;
  logic [3:0]  next_index;
  logic [4:0]  next_ns;
  logic [2:0]  next_l;
  logic        next_pilots;
  logic [7:0]  next_number;
  logic        next_in_new_subframe;
  logic        waiting_second_slot;
  logic [2:0]  waiting_l;

  assign waiting_second_slot = waiting_index >= 4'd7;
  assign waiting_l           = 3'(waiting_second_slot ? waiting_index - 4'd7 : waiting_index);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      next_valid           <= 1'b0;
      next_counter         <= '0;
      next_subframe        <= '0;
      next_index           <= '0;
      next_ns              <= '0;
      next_l               <= '0;
      next_pilots          <= 1'b0;
      next_number          <= '0;
      next_in_new_subframe <= 1'b0;
    end else begin
      next_valid           <= waiting_valid;
      next_counter         <= waiting_counter;
      next_subframe        <= waiting_subframe;
      next_index           <= waiting_index;
      next_ns              <= {waiting_subframe, waiting_second_slot};
      next_l               <= waiting_l;
      next_pilots          <= waiting_l == 3'd0 || waiting_l == 3'd4;
      next_number          <= 8'(waiting_subframe) * 8'd14 + 8'(waiting_index);
      next_in_new_subframe <= waiting_subframe != symbol_subframe || waiting_counter - symbol_counter >= 16'd14;
    end
  end

  // last buffered symbol of a subframe under the current mask
  logic [3:0] last_masked;

  always_comb begin
    last_masked = '0;
    for (int i = 0; i < 14; i++) begin
      if (symbol_mask[i]) begin
        last_masked = 4'(i);
      end
    end
  end

  // slots: pass in progress and quiet time after a pass with pilots
  logic       running_slot;
  logic       running_pilots;
  logic       pass_was_running;
  logic       pass_ends;
  logic [6:0] quiet_count [2];
  logic [1:0] quiet;

  assign pass_ends = pass_was_running && !pass_running;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign quiet[s] = quiet_count[s] == '0 && !((pass_running || pass_was_running) && running_slot == s[0] && running_pilots);

    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
      if (!rst_sys_n) begin
        quiet_count[s] <= '0;
      end else if (pass_ends && running_slot == s[0] && running_pilots) begin
        quiet_count[s] <= QUIET_CYCLES;
      end else if (quiet_count[s] != '0) begin
        quiet_count[s] <= quiet_count[s] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      pass_was_running <= 1'b0;
      running_slot     <= 1'b0;
      running_pilots   <= 1'b0;
    end else begin
      pass_was_running <= pass_running;
      if (pass_accept) begin
        running_slot   <= pass_slot;
        running_pilots <= pass_slot ? symbol_pilots : next_pilots;
      end
    end
  end

  // noise floor of the final residual
  logic        noise_expected;
  logic        noise_taken;
  logic [31:0] noise_latest;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      noise_expected <= 1'b0;
      noise_taken    <= 1'b0;
      noise_latest   <= '0;
    end else if (pass_accept && pass_slot) begin
      noise_expected <= 1'b1;
      noise_taken    <= symbol_noise_used;
    end else if (noise_valid) begin
      noise_expected <= 1'b0;
      if (noise_taken) begin
        noise_latest <= noise_floor;
      end
    end
  end

  // measurement report of a subframe
  logic        report_start;
  logic        report_owed;
  logic        report_active;
  logic        report_noise_wait;
  logic        report_second;
  logic [1:0]  report_final;
  logic [15:0] report_counter;
  logic [7:0]  report_number;
  logic [7:0]  report_positions;
  logic        opens_at_start;
  logic        opens_late;

  assign opens_at_start = state == STATE_FIRST_PASS && pass_accept && next_index >= last_masked;
  assign opens_late     = state == STATE_IDLE && report_owed && !report_active && next_valid && next_in_new_subframe;
  assign report_start   = opens_at_start || opens_late;

  // readout of measurements and state words
  logic        readout_busy;
  logic        report_done;
  logic        skipped;
  logic        exchange_start;
  logic        exchange_done;
  logic        exchange_allowed;
  logic        readout_valid;
  logic [31:0] readout_data;
  logic [15:0] readout_tag;

  logic        rank_start;
  logic        rank_done;
  logic        rank_found;
  logic [2:0]  rank_low;
  logic [2:0]  rank_high;
  logic        pair_valid;
  logic [2:0]  pair_low;
  logic [2:0]  pair_high;
  logic [8:0]  pair_low_id;
  logic [8:0]  pair_high_id;
  logic        exchange_due;
  logic [2:0]  exchange_low;
  logic [2:0]  exchange_high;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      report_owed       <= 1'b0;
      report_active     <= 1'b0;
      report_noise_wait <= 1'b0;
      report_second     <= 1'b0;
      report_final      <= '0;
      report_counter    <= '0;
      report_number     <= '0;
      report_positions  <= '0;
    end else begin
      if (report_start) begin
        report_owed       <= 1'b0;
        report_active     <= 1'b1;
        report_second     <= 1'b0;
        report_positions  <= enabled;
        if (opens_at_start) begin
          report_noise_wait <= next_pilots;
          report_final      <= {2{!next_pilots}};
          report_counter    <= next_counter;
          report_number     <= next_number;
        end else begin
          report_noise_wait <= 1'b0;
          report_final      <= 2'b11;
          report_counter    <= symbol_counter;
          report_number     <= symbol_number;
        end
      end else begin
        if (state == STATE_FIRST_PASS && pass_accept) begin
          report_owed <= 1'b1;
        end
        if (pass_ends) begin
          report_final[running_slot] <= 1'b1;
        end
        if (state == STATE_SECOND_PASS && pass_accept) begin
          report_second <= 1'b1;
        end
        if (noise_valid && report_second) begin
          report_noise_wait <= 1'b0;
        end
        if (rank_done) begin
          report_active <= 1'b0;
        end
      end
    end
  end

  assign rank_start = report_done;

  reorder_rule u_reorder_rule (
    .clk     (clk_sys),
    .rst_n   (rst_sys_n),
    .start   (rank_start),
    .enabled (report_positions),
    .power   (power),
    .done    (rank_done),
    .found   (rank_found),
    .low     (rank_low),
    .high    (rank_high)
  );

  // the same pair of cells at two subframe ends in a row is exchanged
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      pair_valid    <= 1'b0;
      pair_low      <= '0;
      pair_high     <= '0;
      pair_low_id   <= '0;
      pair_high_id  <= '0;
      exchange_due  <= 1'b0;
      exchange_low  <= '0;
      exchange_high <= '0;
    end else if (rank_done) begin
      if (!rank_found) begin
        pair_valid <= 1'b0;
      end else if (pair_valid && pair_low == rank_low && pair_high == rank_high
                   && pair_low_id == cell_id[rank_low] && pair_high_id == cell_id[rank_high]) begin
        pair_valid    <= 1'b0;
        exchange_due  <= 1'b1;
        exchange_low  <= rank_low;
        exchange_high <= rank_high;
      end else begin
        pair_valid   <= 1'b1;
        pair_low     <= rank_low;
        pair_high    <= rank_high;
        pair_low_id  <= cell_id[rank_low];
        pair_high_id <= cell_id[rank_high];
      end
    end else if (exchange_start) begin
      exchange_due <= 1'b0;
    end
  end

  assign exchange_start   = state == STATE_EXCHANGE && !readout_busy && exchange_due;
  assign exchange_allowed = !pass_running && quiet[exchange_low[2]] && quiet[exchange_high[2]];

  logic readout_ready;
  logic config_valid;

  assign readout_ready = control_ready && !config_valid;

  position_readout u_position_readout (
    .clk              (clk_sys),
    .rst_n            (rst_sys_n),
    .test_enable      (scan_en),
    .report_start     (report_start),
    .report_positions (enabled),
    .slot_readable    (report_final & quiet),
    .report_counter   (report_counter),
    .report_number    (report_number),
    .grid_valid       (grid_valid),
    .coasting         (coasting),
    .cell_id          (cell_id),
    .noise_ready      (!report_noise_wait),
    .noise_floor      (noise_latest),
    .report_done      (report_done),
    .skipped          (skipped),
    .meas_room        (meas_room),
    .meas_valid       (meas_valid),
    .meas_first       (meas_first),
    .meas_last        (meas_last),
    .meas_data        (meas_data),
    .exchange_start   (exchange_start),
    .exchange_low     (exchange_low),
    .exchange_high    (exchange_high),
    .exchange_allowed (exchange_allowed),
    .exchange_done    (exchange_done),
    .busy             (readout_busy),
    .control_valid    (readout_valid),
    .control_data     (readout_data),
    .control_tag      (readout_tag),
    .control_ready    (readout_ready),
    .return_valid     (return_valid),
    .return_opcode    (return_opcode),
    .return_position  (return_position),
    .return_index     (return_index),
    .return_data      (return_data)
  );

  // CONFIG words: frequency and timing slope first, then index 0, which restarts the cell and
  // discards a loop update of its slot that is still pending, so no quiet time is kept
  logic        config_found;
  logic [2:0]  config_position;
  logic        config_sending;
  logic [2:0]  config_current;
  logic [1:0]  config_step;
  logic [31:0] config_data;
  logic [15:0] config_tag;
  logic        config_issued;
  logic        config_restarts;

  always_comb begin
    config_found    = 1'b0;
    config_position = '0;
    for (int p = 7; p >= 0; p--) begin
      if (pending[p]) begin
        config_found    = 1'b1;
        config_position = 3'(p);
      end
    end
  end

  assign config_valid = state == STATE_CONFIG && config_sending && !pass_running;

  always_comb begin
    case (config_step)
      2'd0:    config_data = pending_frequency[config_current];
      2'd1:    config_data = pending_timing[config_current];
      default: config_data = {pending_enable[config_current], 6'd0, pending_id[config_current], 16'd0};
    endcase
  end

  assign config_tag      = {2'b01, config_current[1:0], config_current[2], 1'b0, OP_CONFIG,
                            4'd0, config_step == 2'd2 ? 2'd0 : config_step + 2'd1};
  assign config_issued   = config_valid && control_ready;
  assign config_restarts = config_issued && config_step == 2'd2;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      config_sending <= 1'b0;
      config_current <= '0;
      config_step    <= '0;
    end else if (!config_sending) begin
      if (state == STATE_CONFIG && config_found && !pass_running) begin
        config_sending <= 1'b1;
        config_current <= config_position;
        config_step    <= pending_enable[config_position] ? 2'd0 : 2'd2;
      end
    end else if (cfg_cell_valid && cfg_cell_position == config_current) begin
      config_step <= cfg_cell_enable ? 2'd0 : 2'd2;
    end else if (config_issued) begin
      if (config_step == 2'd2) begin
        config_sending <= 1'b0;
      end else begin
        config_step <= config_step + 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pending
    gated_register #(.WIDTH(74)) u_cell (
      .clk         (clk_sys),
      .rst_n       (rst_sys_n),
      .test_enable (scan_en),
      .enable      (cfg_cell_valid && cfg_cell_position == 3'(p)),
      .d           ({cfg_cell_enable, cfg_cell_id, cfg_cell_frequency, cfg_cell_timing}),
      .q           ({pending_enable[p], pending_id[p], pending_frequency[p], pending_timing[p]})
    );
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      pending <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (cfg_cell_valid && cfg_cell_position == 3'(p)) begin
          pending[p] <= 1'b1;
        end else if (config_restarts && config_current == 3'(p)) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // control words to the chain
  assign control_valid = config_valid || readout_valid;
  assign control_data  = config_valid ? config_data : readout_data;
  assign control_tag   = config_valid ? config_tag : readout_tag;

  // pass scheduling
  logic       withdraw;
  logic       report_holds;

  assign report_holds = report_active;
  assign withdraw     = cfg_cell_valid && !pass_accept;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state             <= STATE_IDLE;
      pass_request      <= 1'b0;
      pass_slot         <= 1'b0;
      pass_word         <= '0;
      second_word       <= '0;
      symbol_pilots     <= 1'b0;
      symbol_noise_used <= 1'b0;
      symbol_counter    <= '0;
      symbol_subframe   <= '0;
      symbol_number     <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (opens_late || report_holds) begin
          end else if (exchange_due) begin
            state <= STATE_EXCHANGE;
          end else if (pending != '0) begin
            state <= STATE_CONFIG;
          end else if (next_valid) begin
            state        <= STATE_FIRST_PASS;
            pass_request <= 1'b1;
            pass_slot    <= 1'b0;
            pass_word    <= {next_counter, 3'd0, coast[3:0], 1'b0, next_l, next_ns};
            second_word  <= {next_counter, 3'd0, coast[7:4], 1'b1, next_l, next_ns};
          end
        end

        STATE_CONFIG: begin
          if (pending == '0 && !config_sending) begin
            state <= STATE_IDLE;
          end
        end

        STATE_EXCHANGE: begin
          if (exchange_done) begin
            state <= STATE_IDLE;
          end
        end

        STATE_FIRST_PASS: begin
          if (pass_accept) begin
            state             <= STATE_SECOND_PASS;
            pass_slot         <= 1'b1;
            pass_word         <= second_word;
            symbol_pilots     <= next_pilots;
            symbol_noise_used <= next_pilots && invalid == '0;
            symbol_counter    <= next_counter;
            symbol_subframe   <= next_subframe;
            symbol_number     <= next_number;
          end else if (withdraw) begin
            state        <= STATE_IDLE;
            pass_request <= 1'b0;
          end
        end

        STATE_SECOND_PASS: begin
          if (pass_accept) begin
            state        <= STATE_IDLE;
            pass_request <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // position bookkeeping
  logic symbol_starts;

  assign symbol_starts = state == STATE_FIRST_PASS && pass_accept;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      enabled    <= '0;
      grid_valid <= '0;
      coasting   <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (config_restarts && config_current == 3'(p)) begin
          enabled[p]    <= pending_enable[p];
          grid_valid[p] <= 1'b0;
          coasting[p]   <= 1'b0;
        end else if (symbol_starts && enabled[p] && next_pilots) begin
          coasting[p] <= coast[p];
          if (!coast[p]) begin
            grid_valid[p] <= 1'b1;
          end
        end else if (exchange_done && 3'(p) == exchange_low) begin
          grid_valid[p] <= 1'b0;
          coasting[p]   <= coasting[exchange_high];
        end else if (exchange_done && 3'(p) == exchange_high) begin
          grid_valid[p] <= 1'b0;
          coasting[p]   <= coasting[exchange_low];
        end
      end
    end
  end

  // the low and the high position of an exchange trade cell IDs and coast flags
  logic [8:0] low_id;
  logic [8:0] high_id;

  assign low_id  = cell_id[exchange_low];
  assign high_id = cell_id[exchange_high];

  always_ff @(posedge clk_sys) begin
    for (int p = 0; p < 8; p++) begin
      if (config_restarts && config_current == 3'(p) && pending_enable[p]) begin
        cell_id[p] <= pending_id[p];
      end else if (exchange_done && 3'(p) == exchange_low) begin
        cell_id[p] <= high_id;
      end else if (exchange_done && 3'(p) == exchange_high) begin
        cell_id[p] <= low_id;
      end
    end
  end

  // pilot powers are read afresh in every report before they are ranked
  for (genvar p = 0; p < 8; p++) begin : g_power
    gated_register #(.WIDTH(32)) u_power (
      .clk         (clk_sys),
      .rst_n       (rst_sys_n),
      .test_enable (scan_en),
      .enable      (return_valid && return_opcode == OP_MEAS_DATA && return_index == 3'd4 && return_position == 3'(p)),
      .d           (return_data),
      .q           (power[p])
    );
  end

  // status; a packet given up and one cut by the link's reset may meet in a cycle
  logic [16:0] skipped_sum;

  assign skipped_sum = 17'(status_skipped) + 17'(skipped) + 17'(meas_lost);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      status_skipped  <= '0;
      status_reorders <= '0;
    end else begin
      status_skipped <= skipped_sum[16] ? 16'hffff : skipped_sum[15:0];
      if (exchange_done && status_reorders != 16'hffff) begin
        status_reorders <= status_reorders + 16'd1;
      end
    end
  end

  assign status_enabled = enabled;

  // checks
  one_control_source: assert property (@(posedge clk_sys)
    config_valid |-> !readout_valid);

  noise_after_second_pass: assert property (@(posedge clk_sys)
    noise_valid |-> noise_expected);

  no_pass_during_exchange: assert property (@(posedge clk_sys)
    pass_accept |-> state == STATE_FIRST_PASS || state == STATE_SECOND_PASS);

endmodule
