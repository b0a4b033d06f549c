module link_fifo #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 3
) (
  input  logic                  test_mode,

  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDRESS_BITS:0] write_used,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic [ADDRESS_BITS:0] read_used
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] write_seen;
  logic [ADDRESS_BITS:0] read_seen;
  logic [ADDRESS_BITS:0] write_stored;
  logic [ADDRESS_BITS:0] read_available;
  logic [DEPTH-1:0]      row_clk;
  logic [WIDTH-1:0]      rows [DEPTH];

  function automatic logic [ADDRESS_BITS:0] gray_to_binary(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // pointer synchronizers
  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_sync
    sync_cell u_write_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );

    sync_cell u_read_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // write side
  assign write_pointer_next = write_pointer + 1'b1;
  assign read_seen = gray_to_binary(read_gray_synced);
  assign write_stored = write_pointer - read_seen;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_used    <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_used    <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      // the enables come late, so they only select between two counts
      write_used <= write_enable ? write_stored + 1'b1 : write_stored;
    end
  end

  // storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(row)),
      .test_enable (test_mode),
      .gated_clk   (row_clk[row])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge row_clk[row]) begin
      stored <= write_data;
    end

    assign rows[row] = stored;
  end

  // read side
  assign read_pointer_next = read_pointer + 1'b1;
  assign write_seen = gray_to_binary(write_gray_synced);
  assign read_available = write_seen - read_pointer;
  assign read_data = rows[read_pointer[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_used    <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_used    <= '0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_used <= read_enable ? read_available - 1'b1 : read_available;
    end
  end

  write_not_full: assert property (
    @(posedge write_clk) write_enable |-> write_used < (ADDRESS_BITS + 1)'(DEPTH)
  );

  read_not_empty: assert property (
    @(posedge read_clk) read_enable |-> read_used != '0
  );

endmodule
