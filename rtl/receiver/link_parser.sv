module link_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        link_live,

  output logic        fifo_read,
  input  logic [32:0] fifo_data,
  input  logic [3:0]  fifo_used,

  input  logic        status_pending,
  output logic        status_request,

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
  output logic        cfg_search_start
);

  localparam logic [3:0]  TYPE_ALIGN  = 4'h1;
  localparam logic [3:0]  TYPE_MASK   = 4'h2;
  localparam logic [3:0]  TYPE_CELL   = 4'h3;
  localparam logic [3:0]  TYPE_SEARCH = 4'h4;
  localparam logic [3:0]  TYPE_STATUS = 4'h5;
  localparam logic [13:0] MASK_RESET  = 14'h0891;

  logic        entry_end;
  logic [3:0]  entry_type;
  logic        status_wait;
  logic        shift;
  logic        closing;
  logic        payload_clk;
  logic [12:0] payload_first;
  logic [31:0] payload_middle;
  logic [31:0] payload_last;
  logic        apply_align;
  logic        apply_mask;
  logic        apply_cell;
  logic        apply_search;

  // receive FIFO entries
  assign entry_end = fifo_data[32];
  assign entry_type = fifo_data[3:0];

  // status requests one at a time
  assign status_wait = entry_end && entry_type == TYPE_STATUS && (status_pending || status_request);
  assign fifo_read = link_live && fifo_used != '0 && !status_wait;
  assign shift = fifo_read && !entry_end;
  assign closing = fifo_read && entry_end;

  // last three payload words
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_first  <= {payload_middle[31], payload_middle[24:16], payload_middle[2:0]};
    payload_middle <= payload_last;
    payload_last   <= fifo_data[31:0];
  end

  // closing entry decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_align    <= 1'b0;
      apply_mask     <= 1'b0;
      apply_cell     <= 1'b0;
      apply_search   <= 1'b0;
      status_request <= 1'b0;
    end else begin
      apply_align    <= closing && entry_type == TYPE_ALIGN;
      apply_mask     <= closing && entry_type == TYPE_MASK;
      apply_cell     <= closing && entry_type == TYPE_CELL;
      apply_search   <= closing && entry_type == TYPE_SEARCH;
      status_request <= closing && entry_type == TYPE_STATUS;
    end
  end

  // configuration outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_align_valid    <= 1'b0;
      cfg_align_counter  <= '0;
      cfg_align_symbol   <= '0;
      cfg_mask_valid     <= 1'b0;
      cfg_mask           <= MASK_RESET;
      cfg_cell_valid     <= 1'b0;
      cfg_cell_enable    <= 1'b0;
      cfg_cell_id        <= '0;
      cfg_cell_position  <= '0;
      cfg_cell_frequency <= '0;
      cfg_cell_timing    <= '0;
      cfg_search_valid   <= 1'b0;
      cfg_search_start   <= 1'b0;
    end else begin
      cfg_align_valid  <= apply_align;
      cfg_mask_valid   <= apply_mask;
      cfg_cell_valid   <= apply_cell;
      cfg_search_valid <= apply_search;
      if (apply_align) begin
        cfg_align_counter <= payload_last[15:0];
        cfg_align_symbol  <= payload_last[23:16];
      end
      if (apply_mask) begin
        cfg_mask <= payload_last[13:0];
      end
      if (apply_cell) begin
        cfg_cell_enable    <= payload_first[12];
        cfg_cell_id        <= payload_first[11:3];
        cfg_cell_position  <= payload_first[2:0];
        cfg_cell_frequency <= payload_middle;
        cfg_cell_timing    <= payload_last;
      end
      if (apply_search) begin
        cfg_search_start <= payload_last[0];
      end
    end
  end

endmodule
