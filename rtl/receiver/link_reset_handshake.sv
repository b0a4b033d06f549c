module link_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  input  logic peer_open,
  input  logic test_mode,
  output logic open,
  output logic live
);

  logic peer_rst_seen_n;
  logic peer_up;
  logic peer_live;
  logic [2:0] settle;
  logic peer_open_synced;
  logic peer_seen_closed;

  // peer reset, caught however short
  reset_sync u_peer_reset (
    .clk       (clk),
    .rst_n_in  (peer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (peer_rst_seen_n)
  );

  always_ff @(posedge clk or negedge peer_rst_seen_n) begin
    if (!peer_rst_seen_n) begin
      peer_up <= 1'b0;
    end else begin
      peer_up <= 1'b1;
    end
  end

  sync_cell u_peer_live (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_up),
    .q     (peer_live)
  );

  // this side's FIFO halves are cleared while open is low; open rises four cycles
  // late so that the peer sees the cleared pointers through its synchronizers and
  // count registers before it sees open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      open   <= 1'b0;
    end else begin
      settle <= {settle[1:0], peer_live};
      open   <= peer_live && &settle;
    end
  end

  // after its own reset this side waits until the peer has been seen clearing and done
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_peer_open (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_open),
    .q     (peer_open_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_seen_closed <= 1'b0;
    end else if (!peer_open_synced) begin
      peer_seen_closed <= 1'b1;
    end
  end

  // the peer's reset stops traffic at once through its reset synchronizer; the
  // synchronized copy only sequences the clearing and the restart
  assign live = peer_rst_seen_n && peer_live && open && peer_open_synced && peer_seen_closed;

endmodule
