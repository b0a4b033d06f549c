module receiver (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,
  input  logic [11:0] fft_tag,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,

  input  logic        clk_nav,
  input  logic        rst_nav_n,
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  input  logic [31:0] link_rx_data,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,
  output logic [31:0] link_tx_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // system reset
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk       (clk_sys),
    .rst_n_in  (rst_sys_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // configuration and status
  logic        cfg_align_valid;
  logic [15:0] cfg_align_counter;
  logic [7:0]  cfg_align_symbol;
  logic        cfg_mask_valid;
  logic [13:0] cfg_mask;
  logic        cfg_cell_valid;
  logic [2:0]  cfg_cell_position;
  logic        cfg_cell_enable;
  logic [8:0]  cfg_cell_id;
  logic [31:0] cfg_cell_frequency;
  logic [31:0] cfg_cell_timing;
  logic        cfg_search_valid;
  logic        cfg_search_start;

  logic        meas_room;
  logic        meas_lost;
  logic        meas_valid;
  logic        meas_first;
  logic        meas_last;
  logic [31:0] meas_data;

  logic        result_valid;
  logic        result_found;
  logic [8:0]  result_cell_id;
  logic        result_half;
  logic [1:0]  result_sector;
  logic [31:0] result_sample_count;
  logic [15:0] result_pss_metric;
  logic [15:0] result_sss_metric;

  logic [15:0] status_dropped;
  logic [15:0] status_skipped;
  logic [15:0] status_reorders;
  logic [15:0] status_symbol_counter;
  logic        status_aligned;
  logic [13:0] status_mask;
  logic [7:0]  status_enabled;

  // between buffer and sequencer
  logic        waiting_valid;
  logic [15:0] waiting_counter;
  logic [3:0]  waiting_subframe;
  logic [3:0]  waiting_index;
  logic        pass_request;
  logic        pass_slot;
  logic [31:0] pass_word;
  logic        pass_accept;
  logic        pass_running;
  logic        control_valid;
  logic [31:0] control_data;
  logic [15:0] control_tag;
  logic        control_ready;
  logic        return_valid;
  logic [3:0]  return_opcode;
  logic [2:0]  return_position;
  logic [2:0]  return_index;
  logic [31:0] return_data;
  logic        noise_valid;
  logic [31:0] noise_floor;

  // residual chain
  logic        chain_valid [5];
  logic [31:0] chain_data [5];
  logic [15:0] chain_tag [5];

  residual_buffer u_residual_buffer (
    .clk_sys               (clk_sys),
    .rst_sys_n             (rst_sync_n),
    .fft_valid             (fft_valid),
    .fft_ready             (fft_ready),
    .fft_data              (fft_data),
    .fft_tag               (fft_tag),
    .cfg_align_valid       (cfg_align_valid),
    .cfg_align_counter     (cfg_align_counter),
    .cfg_align_symbol      (cfg_align_symbol),
    .cfg_mask_valid        (cfg_mask_valid),
    .cfg_mask              (cfg_mask),
    .status_dropped        (status_dropped),
    .status_symbol_counter (status_symbol_counter),
    .status_aligned        (status_aligned),
    .status_mask           (status_mask),
    .res_out_valid         (chain_valid[0]),
    .res_out_data          (chain_data[0]),
    .res_out_tag           (chain_tag[0]),
    .res_in_valid          (chain_valid[4]),
    .res_in_data           (chain_data[4]),
    .res_in_tag            (chain_tag[4]),
    .waiting_valid         (waiting_valid),
    .waiting_counter       (waiting_counter),
    .waiting_subframe      (waiting_subframe),
    .waiting_index         (waiting_index),
    .pass_request          (pass_request),
    .pass_slot             (pass_slot),
    .pass_word             (pass_word),
    .pass_accept           (pass_accept),
    .pass_running          (pass_running),
    .control_valid         (control_valid),
    .control_data          (control_data),
    .control_tag           (control_tag),
    .control_ready         (control_ready),
    .return_valid          (return_valid),
    .return_opcode         (return_opcode),
    .return_position       (return_position),
    .return_index          (return_index),
    .return_data           (return_data),
    .noise_valid           (noise_valid),
    .noise_floor           (noise_floor)
  );

  // trackers in chain order
  tracker u_tracker_0 (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sync_n),
    .inst_id       (2'd0),
    .res_in_valid  (chain_valid[0]),
    .res_in_data   (chain_data[0]),
    .res_in_tag    (chain_tag[0]),
    .res_out_valid (chain_valid[1]),
    .res_out_data  (chain_data[1]),
    .res_out_tag   (chain_tag[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  tracker u_tracker_1 (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sync_n),
    .inst_id       (2'd1),
    .res_in_valid  (chain_valid[1]),
    .res_in_data   (chain_data[1]),
    .res_in_tag    (chain_tag[1]),
    .res_out_valid (chain_valid[2]),
    .res_out_data  (chain_data[2]),
    .res_out_tag   (chain_tag[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  tracker u_tracker_2 (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sync_n),
    .inst_id       (2'd2),
    .res_in_valid  (chain_valid[2]),
    .res_in_data   (chain_data[2]),
    .res_in_tag    (chain_tag[2]),
    .res_out_valid (chain_valid[3]),
    .res_out_data  (chain_data[3]),
    .res_out_tag   (chain_tag[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  tracker u_tracker_3 (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sync_n),
    .inst_id       (2'd3),
    .res_in_valid  (chain_valid[3]),
    .res_in_data   (chain_data[3]),
    .res_in_tag    (chain_tag[3]),
    .res_out_valid (chain_valid[4]),
    .res_out_data  (chain_data[4]),
    .res_out_tag   (chain_tag[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  sequencer u_sequencer (
    .clk_sys            (clk_sys),
    .rst_sys_n          (rst_sync_n),
    .scan_en            (scan_en),
    .cfg_cell_valid     (cfg_cell_valid),
    .cfg_cell_position  (cfg_cell_position),
    .cfg_cell_enable    (cfg_cell_enable),
    .cfg_cell_id        (cfg_cell_id),
    .cfg_cell_frequency (cfg_cell_frequency),
    .cfg_cell_timing    (cfg_cell_timing),
    .symbol_mask        (status_mask),
    .waiting_valid      (waiting_valid),
    .waiting_counter    (waiting_counter),
    .waiting_subframe   (waiting_subframe),
    .waiting_index      (waiting_index),
    .pass_request       (pass_request),
    .pass_slot          (pass_slot),
    .pass_word          (pass_word),
    .pass_accept        (pass_accept),
    .pass_running       (pass_running),
    .control_valid      (control_valid),
    .control_data       (control_data),
    .control_tag        (control_tag),
    .control_ready      (control_ready),
    .return_valid       (return_valid),
    .return_opcode      (return_opcode),
    .return_position    (return_position),
    .return_index       (return_index),
    .return_data        (return_data),
    .noise_valid        (noise_valid),
    .noise_floor        (noise_floor),
    .meas_room          (meas_room),
    .meas_lost          (meas_lost),
    .meas_valid         (meas_valid),
    .meas_first         (meas_first),
    .meas_last          (meas_last),
    .meas_data          (meas_data),
    .status_skipped     (status_skipped),
    .status_reorders    (status_reorders),
    .status_enabled     (status_enabled)
  );

  cell_search u_cell_search (
    .clk_sys             (clk_sys),
    .rst_sys_n           (rst_sync_n),
    .test_mode           (test_mode),
    .smp_valid           (smp_valid),
    .smp_data            (smp_data),
    .search_valid        (cfg_search_valid),
    .search_start        (cfg_search_start),
    .result_valid        (result_valid),
    .result_found        (result_found),
    .result_cell_id      (result_cell_id),
    .result_half         (result_half),
    .result_sector       (result_sector),
    .result_sample_count (result_sample_count),
    .result_pss_metric   (result_pss_metric),
    .result_sss_metric   (result_sss_metric)
  );

  packet_link u_packet_link (
    .clk_sys               (clk_sys),
    .rst_sys_n             (rst_sync_n),
    .clk_nav               (clk_nav),
    .rst_nav_n             (rst_nav_n),
    .test_mode             (test_mode),
    .link_rx_valid         (link_rx_valid),
    .link_rx_ready         (link_rx_ready),
    .link_rx_data          (link_rx_data),
    .link_tx_valid         (link_tx_valid),
    .link_tx_ready         (link_tx_ready),
    .link_tx_data          (link_tx_data),
    .cfg_align_valid       (cfg_align_valid),
    .cfg_align_counter     (cfg_align_counter),
    .cfg_align_symbol      (cfg_align_symbol),
    .cfg_mask_valid        (cfg_mask_valid),
    .cfg_mask              (cfg_mask),
    .cfg_cell_valid        (cfg_cell_valid),
    .cfg_cell_position     (cfg_cell_position),
    .cfg_cell_enable       (cfg_cell_enable),
    .cfg_cell_id           (cfg_cell_id),
    .cfg_cell_frequency    (cfg_cell_frequency),
    .cfg_cell_timing       (cfg_cell_timing),
    .cfg_search_valid      (cfg_search_valid),
    .cfg_search_start      (cfg_search_start),
    .meas_room             (meas_room),
    .meas_lost             (meas_lost),
    .meas_valid            (meas_valid),
    .meas_first            (meas_first),
    .meas_last             (meas_last),
    .meas_data             (meas_data),
    .result_valid          (result_valid),
    .result_found          (result_found),
    .result_cell_id        (result_cell_id),
    .result_half           (result_half),
    .result_sector         (result_sector),
    .result_sample_count   (result_sample_count),
    .result_pss_metric     (result_pss_metric),
    .result_sss_metric     (result_sss_metric),
    .status_dropped        (status_dropped),
    .status_skipped        (status_skipped),
    .status_reorders       (status_reorders),
    .status_symbol_counter (status_symbol_counter),
    .status_aligned        (status_aligned),
    .status_mask           (status_mask),
    .status_enabled        (status_enabled)
  );

endmodule
