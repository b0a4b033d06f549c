module cell_context #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_begin,
  input  logic        pass_slot,
  input  logic        pass_pilots,
  input  logic        pass_coast,
  input  logic [15:0] pass_counter,

  input  logic        config_write,
  input  logic        state_write,
  input  logic        control_slot,
  input  logic [5:0]  control_index,
  input  logic [31:0] control_data,
  output logic [31:0] read_word,
  output logic        read_busy,

  input  logic        phase_advance_write,
  input  logic [31:0] phase_advanced,
  input  logic        slope_advance_write,
  input  logic [31:0] slope_advanced,

  input  logic        update_write,
  input  logic        update_slot,
  input  logic        update_loops,
  input  logic        update_grid,
  input  logic [31:0] update_phase,
  input  logic [31:0] update_frequency,
  input  logic [31:0] update_slope,
  input  logic [31:0] update_rate,
  input  logic [31:0] update_phase_error,
  input  logic [31:0] update_timing_error,
  input  logic [31:0] update_power,
  input  logic [15:0] update_counter,

  output logic [31:0] carrier_phase     [TRACKED_CELLS],
  output logic [31:0] carrier_frequency [TRACKED_CELLS],
  output logic [31:0] timing_slope      [TRACKED_CELLS],
  output logic [31:0] timing_rate       [TRACKED_CELLS],
  output logic [31:0] phase_error       [TRACKED_CELLS],

  output logic        mode_ready,
  output logic        mode_active,
  output logic        mode_grid_valid,
  output logic [8:0]  mode_cell_id,
  output logic [7:0]  advance_count
);

  logic        enabled       [TRACKED_CELLS];
  logic        grid_valid    [TRACKED_CELLS];
  logic        coasting      [TRACKED_CELLS];
  logic        advancing     [TRACKED_CELLS];
  logic        busy          [TRACKED_CELLS];
  logic [8:0]  cell_id       [TRACKED_CELLS];
  logic [15:0] loop_counter  [TRACKED_CELLS];
  logic [15:0] last_pass     [TRACKED_CELLS];
  logic        last_pass_valid [TRACKED_CELLS];
  logic [31:0] pilot_power   [TRACKED_CELLS];
  logic [31:0] timing_error  [TRACKED_CELLS];
  logic [31:0] config_frequency [TRACKED_CELLS];
  logic [31:0] config_slope  [TRACKED_CELLS];

  for (genvar slot = 0; slot < TRACKED_CELLS; slot++) begin : g_cell
    logic host;
    logic restart;
    logic word_write [8];
    logic passing;
    logic advancing_phase;
    logic advancing_slope;
    logic updating;
    logic updating_loops;
    logic updating_grid;
    logic discarding;

    assign host     = control_slot == 1'(slot);
    assign restart  = config_write && host && control_index == 6'd0;
    assign passing  = pass_begin && pass_pilots && pass_slot == 1'(slot);
    assign advancing_phase = phase_advance_write && pass_slot == 1'(slot);
    assign advancing_slope = slope_advance_write && pass_slot == 1'(slot);
    assign updating        = update_write && update_slot == 1'(slot);
    assign updating_loops  = updating && update_loops && !discarding;
    assign updating_grid   = updating && update_grid && !discarding;

    for (genvar word = 0; word < 8; word++) begin : g_word
      assign word_write[word] = state_write && host && control_index == 6'(word);
    end

    // flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enabled[slot]    <= 1'b0;
        grid_valid[slot] <= 1'b0;
        coasting[slot]   <= 1'b0;
        advancing[slot]  <= 1'b0;
      end else if (restart) begin
        enabled[slot]    <= control_data[31];
        grid_valid[slot] <= 1'b0;
        coasting[slot]   <= 1'b0;
        advancing[slot]  <= 1'b0;
      end else if (word_write[0]) begin
        enabled[slot]    <= control_data[31];
        grid_valid[slot] <= control_data[30];
        coasting[slot]   <= control_data[29];
      end else if (word_write[7]) begin
        grid_valid[slot] <= 1'b0;
        advancing[slot]  <= 1'b1;
      end else begin
        if (passing) begin
          coasting[slot]  <= pass_coast;
          advancing[slot] <= enabled[slot];
        end
        if (updating_grid) begin
          grid_valid[slot] <= 1'b1;
        end
      end
    end

    // busy from the cycle after the pass start to the loop update
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[slot] <= 1'b0;
      end else if (passing && enabled[slot]) begin
        busy[slot] <= 1'b1;
      end else if (updating) begin
        busy[slot] <= 1'b0;
      end
    end

    // a restart while the update is pending discards it; busy still ends with it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discarding <= 1'b0;
      end else if (updating) begin
        discarding <= 1'b0;
      end else if (restart && busy[slot]) begin
        discarding <= 1'b1;
      end
    end

    gated_register #(.WIDTH(9)) u_cell_id (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[0]),
      .d           (control_data[24:16]),
      .q           (cell_id[slot])
    );

    gated_register #(.WIDTH(16)) u_loop_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[0] || updating_loops),
      .d           (restart ? 16'd0 : word_write[0] ? control_data[15:0] : update_counter),
      .q           (loop_counter[slot])
    );

    gated_register #(.WIDTH(17)) u_last_pass (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (passing),
      .d           ({1'b1, pass_counter}),
      .q           ({last_pass_valid[slot], last_pass[slot]})
    );

    gated_register u_timing_slope (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[1] || updating_loops || advancing_slope),
      .d           (restart ? config_slope[slot] : word_write[1] ? control_data
                    : updating_loops ? update_slope : slope_advanced),
      .q           (timing_slope[slot])
    );

    gated_register u_carrier_phase (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[2] || updating_loops || advancing_phase),
      .d           (restart ? 32'd0 : word_write[2] ? control_data
                    : updating_loops ? update_phase : phase_advanced),
      .q           (carrier_phase[slot])
    );

    gated_register u_carrier_frequency (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[3] || updating_loops),
      .d           (restart ? config_frequency[slot] : word_write[3] ? control_data : update_frequency),
      .q           (carrier_frequency[slot])
    );

    gated_register u_pilot_power (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[4] || updating_grid),
      .d           (restart ? 32'd0 : word_write[4] ? control_data : update_power),
      .q           (pilot_power[slot])
    );

    gated_register u_timing_rate (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[5] || updating_loops),
      .d           (restart ? 32'd0 : word_write[5] ? control_data : update_rate),
      .q           (timing_rate[slot])
    );

    gated_register u_phase_error (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[6] || updating_loops),
      .d           (restart ? 32'd0 : word_write[6] ? control_data : update_phase_error),
      .q           (phase_error[slot])
    );

    gated_register u_timing_error (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (restart || word_write[7] || updating_loops),
      .d           (restart ? 32'd0 : word_write[7] ? control_data : update_timing_error),
      .q           (timing_error[slot])
    );

    // indexes 1 and 2 wait for the restart by index 0
    gated_register u_config_frequency (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (config_write && host && control_index == 6'd1),
      .d           (control_data),
      .q           (config_frequency[slot])
    );

    gated_register u_config_slope (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (config_write && host && control_index == 6'd2),
      .d           (control_data),
      .q           (config_slope[slot])
    );
  end

  // read port
  logic [31:0] words [8];

  always_comb begin
    words[0] = {enabled[control_slot], grid_valid[control_slot], coasting[control_slot], 4'd0,
                cell_id[control_slot], loop_counter[control_slot]};
    words[1] = timing_slope[control_slot];
    words[2] = carrier_phase[control_slot];
    words[3] = carrier_frequency[control_slot];
    words[4] = pilot_power[control_slot];
    words[5] = timing_rate[control_slot];
    words[6] = phase_error[control_slot];
    words[7] = timing_error[control_slot];
  end

  assign read_word = words[control_index[2:0]];
  assign read_busy = busy[control_slot] || (pass_begin && pass_pilots && pass_slot == control_slot && enabled[pass_slot]);

  // pass mode and NCO advance
  logic [15:0] elapsed;
  logic        reference;

  assign elapsed   = pass_counter - last_pass[pass_slot];
  assign reference = advancing[pass_slot] && last_pass_valid[pass_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_ready      <= 1'b0;
      mode_active     <= 1'b0;
      mode_grid_valid <= 1'b0;
      mode_cell_id    <= '0;
      advance_count   <= '0;
    end else begin
      mode_ready <= pass_begin;
      if (pass_begin) begin
        mode_active     <= pass_pilots && enabled[pass_slot];
        mode_grid_valid <= grid_valid[pass_slot];
        mode_cell_id    <= cell_id[pass_slot];
        if (!reference) begin
          advance_count <= 8'd0;
        end else if (elapsed > 16'd255) begin
          advance_count <= 8'd255;
        end else begin
          advance_count <= elapsed[7:0];
        end
      end
    end
  end

endmodule
