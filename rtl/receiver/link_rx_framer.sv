module link_rx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_live,

  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  input  logic [31:0] link_rx_data,

  output logic        fifo_write,
  output logic [32:0] fifo_data,
  input  logic [3:0]  fifo_used,

  output logic [15:0] malformed_gray
);

  localparam logic [7:0] MARKER      = 8'hA5;
  localparam logic [3:0] TYPE_ALIGN  = 4'h1;
  localparam logic [3:0] TYPE_MASK   = 4'h2;
  localparam logic [3:0] TYPE_CELL   = 4'h3;
  localparam logic [3:0] TYPE_SEARCH = 4'h4;
  localparam logic [3:0] TYPE_STATUS = 4'h5;
  localparam int         FIFO_DEPTH  = 8;

  logic        taken;
  logic        word_valid;
  logic [31:0] word;
  logic        marker;
  logic        header_valid;
  logic        out_of_range;
  logic [7:0]  remaining;
  logic        in_packet;
  logic        trailer;
  logic        hunting;
  logic [3:0]  packet_type;
  logic        header_ok;
  logic        values_ok;
  logic        first_payload;
  logic        forward;
  logic        complete;
  logic        malformed;
  logic [15:0] malformed_count;
  logic [15:0] malformed_next;
  logic [4:0]  used_after;
  logic        room;

  // link input register
  assign taken = link_rx_valid && link_rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    word <= link_rx_data;
  end

  // header and payload checks
  assign marker = word[31:24] == MARKER;

  always_comb begin
    case (word[23:20])
      TYPE_ALIGN, TYPE_MASK, TYPE_SEARCH: header_valid = word[15:8] == 8'd2;
      TYPE_CELL:                          header_valid = word[15:8] == 8'd4;
      TYPE_STATUS:                        header_valid = word[15:8] == 8'd1;
      default:                            header_valid = 1'b0;
    endcase
  end

  assign out_of_range = (packet_type == TYPE_ALIGN && word[23:16] > 8'd139)
                     || (packet_type == TYPE_CELL && word[24:16] > 9'd503);

  // packet boundaries
  assign in_packet = remaining != 8'd0;
  assign trailer = remaining == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      hunting       <= 1'b0;
      packet_type   <= '0;
      header_ok     <= 1'b0;
      values_ok     <= 1'b0;
      first_payload <= 1'b0;
    end else if (word_valid) begin
      if (in_packet) begin
        remaining     <= remaining - 1'b1;
        first_payload <= 1'b0;
        if (first_payload && out_of_range) begin
          values_ok <= 1'b0;
        end
      end else if (marker) begin
        remaining     <= word[15:8];
        hunting       <= 1'b0;
        packet_type   <= word[23:20];
        header_ok     <= header_valid;
        values_ok     <= 1'b1;
        first_payload <= 1'b1;
      end else begin
        hunting <= 1'b1;
      end
    end
  end

  // packets cut by a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else if (word_valid && !in_packet && marker) begin
      forward <= link_live;
    end else if (!link_live) begin
      forward <= 1'b0;
    end
  end

  // receive FIFO entries
  assign complete = values_ok && !word[31];
  assign fifo_write = word_valid && in_packet && header_ok && values_ok && forward && link_live
                   && !(trailer && word[31]);
  assign fifo_data = trailer ? {1'b1, 28'd0, packet_type} : {1'b0, word};

  // malformed count
  assign malformed = word_valid && (in_packet ? trailer && header_ok && !complete
                                              : marker ? !header_valid : !hunting);
  assign malformed_next = malformed_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= '0;
      malformed_gray  <= '0;
    end else if (malformed && malformed_count != 16'hFFFF) begin
      malformed_count <= malformed_next;
      malformed_gray  <= malformed_next ^ (malformed_next >> 1);
    end
  end

  // ready covers the word in the input register and the one taken now
  assign used_after = 5'(fifo_used) + 5'(fifo_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= link_live && (taken ? used_after < 5'(FIFO_DEPTH - 1) : used_after < 5'(FIFO_DEPTH));
    end
  end

  // a peer reset takes ready low at once, not at the next edge
  assign link_rx_ready = room && link_live;

endmodule
