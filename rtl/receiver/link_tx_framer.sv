module link_tx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_live,

  output logic        fifo_read,
  input  logic [33:0] fifo_data,
  input  logic [4:0]  fifo_used,

  output logic        link_tx_valid,
  input  logic        link_tx_ready,
  output logic [31:0] link_tx_data
);

  localparam logic [7:0] MARKER             = 8'hA5;
  localparam logic [1:0] KIND_MEAS          = 2'd1;
  localparam logic [1:0] KIND_SEARCH_RESULT = 2'd2;

  logic [3:0] head_type;
  logic [3:0] head_length;
  logic       head_ready;
  logic       load;
  logic [3:0] remaining;
  logic       in_packet;
  logic       aborting;
  logic       cut;
  logic [7:0] sequence_number;

  // header and trailer are made here; the first stored word names the packet
  always_comb begin
    case (fifo_data[33:32])
      KIND_MEAS: begin
        head_type   = 4'h8;
        head_length = 4'd8;
      end
      KIND_SEARCH_RESULT: begin
        head_type   = 4'h9;
        head_length = 4'd4;
      end
      // status
      default: begin
        head_type   = 4'hA;
        head_length = 4'd5;
      end
    endcase
  end

  // whole packet stored; no word is read in the cycle before a start can use this.
  // the head word is looked at only once the count says it has been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else if (fifo_used == '0) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= fifo_used >= 5'(head_length - 4'd1);
    end
  end

  // output register
  assign load = !link_tx_valid || link_tx_ready;
  assign in_packet = remaining != 4'd0;
  assign cut = aborting || !link_live;
  assign fifo_read = load && remaining > 4'd1 && !cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_valid   <= 1'b0;
      link_tx_data    <= '0;
      remaining       <= '0;
      sequence_number <= '0;
    end else if (load) begin
      if (in_packet) begin
        link_tx_valid <= 1'b1;
        remaining     <= remaining - 1'b1;
        if (remaining == 4'd1) begin
          link_tx_data <= {cut, 31'd0};
        end else if (cut) begin
          link_tx_data <= '0;
        end else begin
          link_tx_data <= fifo_data[31:0];
        end
      end else if (head_ready && link_live) begin
        link_tx_valid   <= 1'b1;
        link_tx_data    <= {MARKER, head_type, 4'h0, 4'h0, head_length, sequence_number};
        remaining       <= head_length;
        sequence_number <= sequence_number + 1'b1;
      end else begin
        link_tx_valid <= 1'b0;
      end
    end
  end

  // completion after a system reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborting <= 1'b0;
    end else if (load && remaining == 4'd1) begin
      aborting <= 1'b0;
    end else if (in_packet && !link_live) begin
      aborting <= 1'b1;
    end
  end

  packet_start_at_head: assert property (
    @(posedge clk) link_live && !in_packet && fifo_used != '0 |-> fifo_data[33:32] != 2'd0
  );

endmodule
