module packet_link (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        clk_nav,
  input  logic        rst_nav_n,
  input  logic        test_mode,

  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  input  logic [31:0] link_rx_data,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,
  output logic [31:0] link_tx_data,

  output logic        cfg_align_valid,
  output logic [15:0] cfg_align_counter,
  output logic [7:0]  cfg_align_symbol,
  output logic        cfg_mask_valid,
  output logic [13:0] cfg_mask,
  output logic        cfg_cell_valid,
  output logic [2:0]  cfg_cell_position,
  output logic        cfg_cell_enable,
  output logic [8:0]  cfg_cell_id,
  output logic [31:0] cfg_cell_frequency,
  output logic [31:0] cfg_cell_timing,
  output logic        cfg_search_valid,
  output logic        cfg_search_start,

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
  input  logic [7:0]  status_enabled
);

  logic        nav_rst_n;
  logic        nav_open;
  logic        nav_live;
  logic        sys_open;
  logic        sys_live;
  logic        rx_write;
  logic [32:0] rx_write_data;
  logic [3:0]  rx_write_used;
  logic        rx_read;
  logic [32:0] rx_read_data;
  logic [3:0]  rx_read_used;
  logic        tx_write;
  logic [33:0] tx_write_data;
  logic [4:0]  tx_write_used;
  logic        tx_read;
  logic [33:0] tx_read_data;
  logic [4:0]  tx_read_used;
  logic [15:0] malformed_gray;
  logic [15:0] malformed_gray_sys;
  logic        status_request;
  logic        status_pending;

  // resets: each side is reset by its own reset only and learns of the other's
  // through the handshake, which clears its FIFO halves and holds off traffic
  reset_sync u_nav_reset (
    .clk       (clk_nav),
    .rst_n_in  (rst_nav_n),
    .test_mode (test_mode),
    .rst_n_out (nav_rst_n)
  );

  link_reset_handshake u_nav_handshake (
    .clk        (clk_nav),
    .rst_n      (nav_rst_n),
    .peer_rst_n (rst_sys_n),
    .peer_open  (sys_open),
    .test_mode  (test_mode),
    .open       (nav_open),
    .live       (nav_live)
  );

  link_reset_handshake u_sys_handshake (
    .clk        (clk_sys),
    .rst_n      (rst_sys_n),
    .peer_rst_n (rst_nav_n),
    .peer_open  (nav_open),
    .test_mode  (test_mode),
    .open       (sys_open),
    .live       (sys_live)
  );

  // receive side
  link_rx_framer u_rx_framer (
    .clk            (clk_nav),
    .rst_n          (nav_rst_n),
    .link_live      (nav_live),
    .link_rx_valid  (link_rx_valid),
    .link_rx_ready  (link_rx_ready),
    .link_rx_data   (link_rx_data),
    .fifo_write     (rx_write),
    .fifo_data      (rx_write_data),
    .fifo_used      (rx_write_used),
    .malformed_gray (malformed_gray)
  );

  link_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .test_mode    (test_mode),
    .write_clk    (clk_nav),
    .write_rst_n  (nav_rst_n),
    .write_clear  (!nav_open),
    .write_enable (rx_write),
    .write_data   (rx_write_data),
    .write_used   (rx_write_used),
    .read_clk     (clk_sys),
    .read_rst_n   (rst_sys_n),
    .read_clear   (!sys_open),
    .read_enable  (rx_read),
    .read_data    (rx_read_data),
    .read_used    (rx_read_used)
  );

  link_parser u_parser (
    .clk                (clk_sys),
    .rst_n              (rst_sys_n),
    .test_mode          (test_mode),
    .link_live          (sys_live),
    .fifo_read          (rx_read),
    .fifo_data          (rx_read_data),
    .fifo_used          (rx_read_used),
    .status_pending     (status_pending),
    .status_request     (status_request),
    .cfg_align_valid    (cfg_align_valid),
    .cfg_align_counter  (cfg_align_counter),
    .cfg_align_symbol   (cfg_align_symbol),
    .cfg_mask_valid     (cfg_mask_valid),
    .cfg_mask           (cfg_mask),
    .cfg_cell_valid     (cfg_cell_valid),
    .cfg_cell_position  (cfg_cell_position),
    .cfg_cell_enable    (cfg_cell_enable),
    .cfg_cell_id        (cfg_cell_id),
    .cfg_cell_frequency (cfg_cell_frequency),
    .cfg_cell_timing    (cfg_cell_timing),
    .cfg_search_valid   (cfg_search_valid),
    .cfg_search_start   (cfg_search_start)
  );

  // malformed count crossing
  for (genvar i = 0; i < 16; i++) begin : g_malformed_sync
    sync_cell u_sync (
      .clk   (clk_sys),
      .rst_n (rst_sys_n),
      .d     (malformed_gray[i]),
      .q     (malformed_gray_sys[i])
    );
  end

  // transmit side
  link_assembler u_assembler (
    .clk                   (clk_sys),
    .rst_n                 (rst_sys_n),
    .test_mode             (test_mode),
    .link_live             (sys_live),
    .fifo_write            (tx_write),
    .fifo_data             (tx_write_data),
    .fifo_used             (tx_write_used),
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
    .status_enabled        (status_enabled),
    .malformed_gray        (malformed_gray_sys),
    .status_request        (status_request),
    .status_pending        (status_pending)
  );

  link_fifo #(
    .WIDTH        (34),
    .ADDRESS_BITS (4)
  ) u_tx_fifo (
    .test_mode    (test_mode),
    .write_clk    (clk_sys),
    .write_rst_n  (rst_sys_n),
    .write_clear  (!sys_open),
    .write_enable (tx_write),
    .write_data   (tx_write_data),
    .write_used   (tx_write_used),
    .read_clk     (clk_nav),
    .read_rst_n   (nav_rst_n),
    .read_clear   (!nav_open),
    .read_enable  (tx_read),
    .read_data    (tx_read_data),
    .read_used    (tx_read_used)
  );

  link_tx_framer u_tx_framer (
    .clk           (clk_nav),
    .rst_n         (nav_rst_n),
    .link_live     (nav_live),
    .fifo_read     (tx_read),
    .fifo_data     (tx_read_data),
    .fifo_used     (tx_read_used),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_data  (link_tx_data)
  );

endmodule
