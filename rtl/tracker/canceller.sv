module canceller #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_slot,
  input  logic        pass_coast,
  input  logic        mode_active,
  input  logic        mode_grid_valid,

  input  logic        lead_valid,
  input  logic [8:0]  lead_group,
  input  logic [2:0]  lead_phase,

  input  logic [1:0]  pilot_offset,
  input  logic        first_port,
  input  logic [1:0]  pilot_bits,
  output logic        pilot_ahead,
  output logic signed [16:0] weighted_i,
  output logic signed [16:0] weighted_q,
  input  logic signed [35:0] product_real,
  input  logic signed [35:0] product_imaginary,

  input  logic        re_scheduled,
  input  logic [31:0] stage_data,
  output logic        residual_valid,
  output logic [31:0] residual_data,

  output logic        pilot_now,
  output logic [1:0]  pilot_sequence,
  output logic [31:0] estimate,
  output logic        pilot_accumulate,
  output logic        pilot_high,
  input  logic [31:0] despread,

  output logic        update_valid,
  output logic        update_stored,
  output logic [31:0] update_estimate
);

  // delayed lead stream
  logic       valid_2;
  logic [8:0] group_2;
  logic [2:0] phase_2;
  logic       valid_1;
  logic [8:0] group_1;
  logic [2:0] phase_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      valid_2 <= lead_valid;
      valid_1 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    group_2 <= lead_group;
    phase_2 <= lead_phase;
    group_1 <= group_2;
    phase_1 <= phase_2;
  end

  // grid prefetch three cycles ahead of the group's first pilot
  logic read_now;

  assign read_now = lead_valid && mode_active && mode_grid_valid && lead_phase == {1'b0, pilot_offset};

  // write-back of a group after its second pilot
  logic        write_now;
  logic        write_cell;
  logic [8:0]  write_group;
  logic [63:0] write_data;

  logic [63:0] grid_word [TRACKED_CELLS];

  for (genvar slot = 0; slot < TRACKED_CELLS; slot++) begin : g_cell
    logic        reading;
    logic        writing;
    logic        read_pending;
    logic [63:0] read_data;

    assign reading = read_now && pass_slot == 1'(slot);
    assign writing = write_now && write_cell == 1'(slot);

    assert property (@(posedge clk) disable iff (!rst_n) !(reading && writing));

    sram_512x64 u_grid (
      .clk          (clk),
      .enable       (reading || writing),
      .write_enable (writing),
      .address      (writing ? write_group : lead_group),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= reading;
      end
    end

    // the macro output goes straight into this register
    gated_register #(.WIDTH(64)) u_grid_word (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (read_pending),
      .d           (read_data),
      .q           (grid_word[slot])
    );
  end

  // pilot one cycle ahead: estimate and h r~
  logic        later_1;
  logic        port_1;
  logic [31:0] estimate_1;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [16:0] real_i;
  logic signed [16:0] real_q;
  logic signed [16:0] imaginary_i;
  logic signed [16:0] imaginary_q;

  assign pilot_ahead = valid_1 && mode_active
                   && (phase_1 == {1'b0, pilot_offset} || phase_1 == {1'b0, pilot_offset} + 3'd3);
  assign later_1 = phase_1 >= 3'd3;
  assign port_1  = later_1 ^ first_port;

  always_comb begin
    estimate_1 = '0;
    if (mode_grid_valid) begin
      estimate_1 = port_1 ? grid_word[pass_slot][63:32] : grid_word[pass_slot][31:0];
    end
  end

  assign estimate_i = estimate_1[31:16];
  assign estimate_q = estimate_1[15:0];

  // z stays within +-32764 because |w| < 2048, so every estimate is above -32768 and h r~ fits 17 bits
  always_comb begin
    real_i      = pilot_bits[0] ? -17'(estimate_i) : 17'(estimate_i);
    real_q      = pilot_bits[0] ? -17'(estimate_q) : 17'(estimate_q);
    imaginary_i = pilot_bits[1] ? -17'(estimate_i) : 17'(estimate_i);
    imaginary_q = pilot_bits[1] ? -17'(estimate_q) : 17'(estimate_q);
  end

  logic               pilot_lead;
  logic               pilot_later;
  logic               pilot_port;
  logic               pilot_cell;
  logic [8:0]         pilot_group;
  logic               pilot_grid_valid;
  logic               pilot_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_lead <= 1'b0;
    end else begin
      pilot_lead <= pilot_ahead;
    end
  end

  assign weighted_i = real_i - imaginary_q;
  assign weighted_q = imaginary_i + real_q;

  always_ff @(posedge clk) begin
    if (pilot_ahead) begin
      estimate         <= estimate_1;
      pilot_sequence   <= pilot_bits;
      pilot_later      <= later_1;
      pilot_port       <= port_1;
      pilot_cell       <= pass_slot;
      pilot_group      <= group_1;
      pilot_high       <= (group_1 >= 9'd100 && group_1 < 9'd200) || group_1 >= 9'd300;
      pilot_grid_valid <= mode_grid_valid;
      pilot_write      <= !pass_coast;
      pilot_accumulate <= mode_grid_valid && !pass_coast;
    end
  end

  assign pilot_now = pilot_lead && re_scheduled;

  // prediction s = h r~ conj(w) / 2^11 from the shared multiplier
  logic signed [16:0] subtract_i;
  logic signed [16:0] subtract_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= pilot_now && pilot_grid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_lead) begin
      subtract_i <= 17'(product_real >>> 11);
      subtract_q <= 17'(product_imaginary >>> 11);
    end
  end

  // residual y - s, saturated
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  assign difference_i  = 18'($signed(stage_data[31:16])) - 18'(subtract_i);
  assign difference_q  = 18'($signed(stage_data[15:0])) - 18'(subtract_q);
  assign residual_data = {saturate(difference_i), saturate(difference_q)};

  // estimate update two cycles after the pilot
  logic               pilot_delay_1;
  logic               pilot_delay_2;
  logic signed [15:0] despread_i;
  logic signed [15:0] despread_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic [31:0]        estimate_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_delay_1 <= 1'b0;
      pilot_delay_2 <= 1'b0;
      update_valid  <= 1'b0;
    end else begin
      pilot_delay_1 <= pilot_now;
      pilot_delay_2 <= pilot_delay_1;
      update_valid  <= pilot_delay_2;
    end
  end

  assign despread_i = despread[31:16];
  assign despread_q = despread[15:0];
  assign step_i     = 17'(despread_i) - 17'($signed(estimate[31:16]));
  assign step_q     = 17'(despread_q) - 17'($signed(estimate[15:0]));

  always_comb begin
    if (pilot_grid_valid) begin
      estimate_next = {16'($signed(estimate[31:16]) + (step_i >>> 3)),
                       16'($signed(estimate[15:0]) + (step_q >>> 3))};
    end else begin
      estimate_next = despread;
    end
  end

  logic       update_later;
  logic       update_port;
  logic       update_cell;
  logic [8:0] update_group;

  always_ff @(posedge clk) begin
    if (pilot_delay_2) begin
      update_estimate <= estimate_next;
      update_later    <= pilot_later;
      update_port     <= pilot_port;
      update_cell     <= pilot_cell;
      update_group    <= pilot_group;
      update_stored    <= pilot_write;
    end
  end

  // first half of the group word waits for the second pilot
  logic [31:0] first_estimate;
  logic [8:0]  first_group;
  logic        first_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (update_valid && update_stored) begin
      first_held <= !update_later;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_stored && !update_later) begin
      first_estimate <= update_estimate;
      first_group    <= update_group;
    end
  end

  assign write_now   = update_valid && update_stored && update_later && first_held && first_group == update_group;
  assign write_cell  = update_cell;
  assign write_group = update_group;
  assign write_data  = update_port ? {update_estimate, first_estimate} : {first_estimate, update_estimate};

endmodule
