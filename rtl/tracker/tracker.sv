module tracker #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic [1:0]  inst_id,
  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  input  logic [15:0] res_in_tag,
  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  output logic [15:0] res_out_tag,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_sys),
    .rst_n_in  (rst_sys_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic [31:0] in_data;
  logic        re_scheduled;
  logic        config_write;
  logic        state_write;
  logic        control_slot;
  logic [5:0]  control_index;
  logic [31:0] read_word;
  logic        read_busy;
  logic        pass_begin;
  logic        pass_slot;
  logic        pass_pilots;
  logic [4:0]  pass_ns;
  logic [2:0]  pass_symbol;
  logic        pass_coast;
  logic [15:0] pass_counter;
  logic        lead_valid;
  logic [8:0]  lead_group;
  logic [2:0]  lead_phase;
  logic        lead_last;
  logic [31:0] stage_data;
  logic        residual_valid;
  logic [31:0] residual_data;

  chain_port #(.TRACKED_CELLS(TRACKED_CELLS)) u_chain_port (
    .clk            (clk_sys),
    .rst_n          (rst_n),
    .inst_id        (inst_id),
    .res_in_valid   (res_in_valid),
    .res_in_data    (res_in_data),
    .res_in_tag     (res_in_tag),
    .res_out_valid  (res_out_valid),
    .res_out_data   (res_out_data),
    .res_out_tag    (res_out_tag),
    .in_data        (in_data),
    .re_scheduled   (re_scheduled),
    .config_write   (config_write),
    .state_write    (state_write),
    .control_slot   (control_slot),
    .control_index  (control_index),
    .read_word      (read_word),
    .read_busy      (read_busy),
    .pass_begin     (pass_begin),
    .pass_slot      (pass_slot),
    .pass_pilots    (pass_pilots),
    .pass_ns        (pass_ns),
    .pass_symbol    (pass_symbol),
    .pass_coast     (pass_coast),
    .pass_counter   (pass_counter),
    .lead_valid     (lead_valid),
    .lead_group     (lead_group),
    .lead_phase     (lead_phase),
    .lead_last      (lead_last),
    .stage_data     (stage_data),
    .residual_valid (residual_valid),
    .residual_data  (residual_data)
  );

  logic        phase_advance_write;
  logic [31:0] phase_advanced;
  logic        slope_advance_write;
  logic [31:0] slope_advanced;
  logic        update_write;
  logic        update_slot;
  logic        update_loops;
  logic        update_grid;
  logic [31:0] update_phase;
  logic [31:0] update_frequency;
  logic [31:0] update_slope;
  logic [31:0] update_rate;
  logic [31:0] update_phase_error;
  logic [31:0] update_timing_error;
  logic [31:0] update_power;
  logic [15:0] update_counter;
  logic [31:0] carrier_phase     [TRACKED_CELLS];
  logic [31:0] carrier_frequency [TRACKED_CELLS];
  logic [31:0] timing_slope      [TRACKED_CELLS];
  logic [31:0] timing_rate       [TRACKED_CELLS];
  logic [31:0] phase_error       [TRACKED_CELLS];
  logic        mode_ready;
  logic        mode_active;
  logic        mode_grid_valid;
  logic [8:0]  mode_cell_id;
  logic [7:0]  advance_count;

  cell_context #(.TRACKED_CELLS(TRACKED_CELLS)) u_cell_context (
    .clk                 (clk_sys),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pass_begin          (pass_begin),
    .pass_slot           (pass_slot),
    .pass_pilots         (pass_pilots),
    .pass_coast          (pass_coast),
    .pass_counter        (pass_counter),
    .config_write        (config_write),
    .state_write         (state_write),
    .control_slot        (control_slot),
    .control_index       (control_index),
    .control_data        (in_data),
    .read_word           (read_word),
    .read_busy           (read_busy),
    .phase_advance_write (phase_advance_write),
    .phase_advanced      (phase_advanced),
    .slope_advance_write (slope_advance_write),
    .slope_advanced      (slope_advanced),
    .update_write        (update_write),
    .update_slot         (update_slot),
    .update_loops        (update_loops),
    .update_grid         (update_grid),
    .update_phase        (update_phase),
    .update_frequency    (update_frequency),
    .update_slope        (update_slope),
    .update_rate         (update_rate),
    .update_phase_error  (update_phase_error),
    .update_timing_error (update_timing_error),
    .update_power        (update_power),
    .update_counter      (update_counter),
    .carrier_phase       (carrier_phase),
    .carrier_frequency   (carrier_frequency),
    .timing_slope        (timing_slope),
    .timing_rate         (timing_rate),
    .phase_error         (phase_error),
    .mode_ready          (mode_ready),
    .mode_active         (mode_active),
    .mode_grid_valid     (mode_grid_valid),
    .mode_cell_id        (mode_cell_id),
    .advance_count       (advance_count)
  );

  logic [1:0] pilot_offset;
  logic       first_port;
  logic [1:0] pilot_bits;

  pilot_generator u_pilot_generator (
    .clk          (clk_sys),
    .rst_n        (rst_n),
    .pass_ns      (pass_ns),
    .pass_symbol  (pass_symbol),
    .mode_cell_id (mode_cell_id),
    .lead_valid   (lead_valid),
    .lead_group   (lead_group),
    .lead_phase   (lead_phase),
    .pilot_offset (pilot_offset),
    .first_port   (first_port),
    .pilot_bits   (pilot_bits)
  );

  logic [31:0] timing_phase;

  timing_nco #(.TRACKED_CELLS(TRACKED_CELLS)) u_timing_nco (
    .clk                 (clk_sys),
    .rst_n               (rst_n),
    .pass_slot           (pass_slot),
    .mode_ready          (mode_ready),
    .mode_active         (mode_active),
    .advance_count       (advance_count),
    .timing_slope        (timing_slope),
    .timing_rate         (timing_rate),
    .slope_advance_write (slope_advance_write),
    .slope_advanced      (slope_advanced),
    .lead_valid          (lead_valid),
    .lead_group          (lead_group),
    .lead_phase          (lead_phase),
    .timing_phase        (timing_phase)
  );

  logic signed [11:0] rotation_i;
  logic signed [11:0] rotation_q;

  carrier_nco #(.TRACKED_CELLS(TRACKED_CELLS)) u_carrier_nco (
    .clk                 (clk_sys),
    .rst_n               (rst_n),
    .pass_slot           (pass_slot),
    .mode_ready          (mode_ready),
    .mode_active         (mode_active),
    .advance_count       (advance_count),
    .carrier_phase       (carrier_phase),
    .carrier_frequency   (carrier_frequency),
    .phase_advance_write (phase_advance_write),
    .phase_advanced      (phase_advanced),
    .lead_valid          (lead_valid),
    .timing_phase        (timing_phase),
    .rotation_i          (rotation_i),
    .rotation_q          (rotation_q)
  );

  logic               pilot_ahead;
  logic signed [16:0] weighted_i;
  logic signed [16:0] weighted_q;
  logic signed [35:0] product_real;
  logic signed [35:0] product_imaginary;
  logic        pilot_now;
  logic [1:0]  pilot_sequence;
  logic [31:0] estimate;
  logic        pilot_accumulate;
  logic        pilot_high;
  logic [31:0] despread;
  logic        update_valid;
  logic        update_stored;
  logic [31:0] update_estimate;

  canceller #(.TRACKED_CELLS(TRACKED_CELLS)) u_canceller (
    .clk               (clk_sys),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_slot         (pass_slot),
    .pass_coast        (pass_coast),
    .mode_active       (mode_active),
    .mode_grid_valid   (mode_grid_valid),
    .lead_valid        (lead_valid),
    .lead_group        (lead_group),
    .lead_phase        (lead_phase),
    .pilot_offset      (pilot_offset),
    .first_port        (first_port),
    .pilot_bits        (pilot_bits),
    .pilot_ahead       (pilot_ahead),
    .weighted_i        (weighted_i),
    .weighted_q        (weighted_q),
    .product_real      (product_real),
    .product_imaginary (product_imaginary),
    .re_scheduled      (re_scheduled),
    .stage_data        (stage_data),
    .residual_valid    (residual_valid),
    .residual_data     (residual_data),
    .pilot_now         (pilot_now),
    .pilot_sequence    (pilot_sequence),
    .estimate          (estimate),
    .pilot_accumulate  (pilot_accumulate),
    .pilot_high        (pilot_high),
    .despread          (despread),
    .update_valid      (update_valid),
    .update_stored     (update_stored),
    .update_estimate   (update_estimate)
  );

  logic               clear;
  logic               limb_load;
  logic signed [17:0] limb_x_real;
  logic signed [17:0] limb_x_imaginary;
  logic signed [16:0] limb_y_real;
  logic signed [16:0] limb_y_imaginary;
  logic signed [40:0] low_real;
  logic signed [40:0] low_imaginary;
  logic signed [40:0] high_real;
  logic signed [40:0] high_imaginary;
  logic [40:0]        power_sum;

  correlator u_correlator (
    .clk               (clk_sys),
    .rst_n             (rst_n),
    .pilot_ahead       (pilot_ahead),
    .weighted_i        (weighted_i),
    .weighted_q        (weighted_q),
    .rotation_i        (rotation_i),
    .rotation_q        (rotation_q),
    .in_data           (in_data),
    .pilot_now         (pilot_now),
    .pilot_sequence    (pilot_sequence),
    .estimate          (estimate),
    .pilot_accumulate  (pilot_accumulate),
    .pilot_high        (pilot_high),
    .despread          (despread),
    .product_real      (product_real),
    .product_imaginary (product_imaginary),
    .limb_load         (limb_load),
    .limb_x_real       (limb_x_real),
    .limb_x_imaginary  (limb_x_imaginary),
    .limb_y_real       (limb_y_real),
    .limb_y_imaginary  (limb_y_imaginary),
    .update_valid      (update_valid),
    .update_stored     (update_stored),
    .update_estimate   (update_estimate),
    .clear             (clear),
    .low_real          (low_real),
    .low_imaginary     (low_imaginary),
    .high_real         (high_real),
    .high_imaginary    (high_imaginary),
    .power_sum         (power_sum)
  );

  loop_filter #(.TRACKED_CELLS(TRACKED_CELLS)) u_loop_filter (
    .clk                 (clk_sys),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lead_last           (lead_last),
    .pass_slot           (pass_slot),
    .pass_coast          (pass_coast),
    .pass_counter        (pass_counter),
    .mode_active         (mode_active),
    .mode_grid_valid     (mode_grid_valid),
    .clear               (clear),
    .limb_load           (limb_load),
    .limb_x_real         (limb_x_real),
    .limb_x_imaginary    (limb_x_imaginary),
    .limb_y_real         (limb_y_real),
    .limb_y_imaginary    (limb_y_imaginary),
    .product_real        (product_real),
    .product_imaginary   (product_imaginary),
    .low_real            (low_real),
    .low_imaginary       (low_imaginary),
    .high_real           (high_real),
    .high_imaginary      (high_imaginary),
    .power_sum           (power_sum),
    .carrier_phase       (carrier_phase),
    .carrier_frequency   (carrier_frequency),
    .timing_slope        (timing_slope),
    .timing_rate         (timing_rate),
    .phase_error         (phase_error),
    .update_write        (update_write),
    .update_slot         (update_slot),
    .update_loops        (update_loops),
    .update_grid         (update_grid),
    .update_phase        (update_phase),
    .update_frequency    (update_frequency),
    .update_slope        (update_slope),
    .update_rate         (update_rate),
    .update_phase_error  (update_phase_error),
    .update_timing_error (update_timing_error),
    .update_power        (update_power),
    .update_counter      (update_counter)
  );

endmodule
