module position_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        report_start,
  input  logic [7:0]  report_positions,
  input  logic [1:0]  slot_readable,
  input  logic [15:0] report_counter,
  input  logic [7:0]  report_number,
  input  logic [7:0]  grid_valid,
  input  logic [7:0]  coasting,
  input  logic [8:0]  cell_id [8],
  input  logic        noise_ready,
  input  logic [31:0] noise_floor,
  output logic        report_done,
  output logic        skipped,

  input  logic        meas_room,
  output logic        meas_valid,
  output logic        meas_first,
  output logic        meas_last,
  output logic [31:0] meas_data,

  input  logic        exchange_start,
  input  logic [2:0]  exchange_low,
  input  logic [2:0]  exchange_high,
  input  logic        exchange_allowed,
  output logic        exchange_done,

  output logic        busy,

  output logic        control_valid,
  output logic [31:0] control_data,
  output logic [15:0] control_tag,
  input  logic        control_ready,

  input  logic        return_valid,
  input  logic [3:0]  return_opcode,
  input  logic [2:0]  return_position,
  input  logic [2:0]  return_index,
  input  logic [31:0] return_data
);

  localparam logic [3:0] OP_STATE_READ  = 4'd2;
  localparam logic [3:0] OP_STATE_DATA  = 4'd3;
  localparam logic [3:0] OP_BUSY        = 4'd4;
  localparam logic [3:0] OP_STATE_WRITE = 4'd5;
  localparam logic [3:0] OP_MEAS_READ   = 4'd6;
  localparam logic [3:0] OP_MEAS_DATA   = 4'd7;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_MEAS,
    MODE_READ,
    MODE_WRITE
  } mode_t;

  mode_t mode;

  // sixteen words: in a report, row i holds measurement words 1 to 4 of position i, then of
  // position i + 4 once position i is sent; in an exchange, the low position's state words
  // come first and the high position's after them
  logic [31:0] words [16];
  logic [15:0] wanted;
  logic [15:0] done;
  logic [3:0]  row_slot;
  logic [7:0]  positions;
  logic [2:0]  low;
  logic [2:0]  high;

  // next read
  logic [15:0] candidates;
  logic        candidate_found;
  logic [3:0]  candidate;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      case (mode)
        MODE_MEAS: candidates[e] = wanted[e] && slot_readable[row_slot[e / 4]];
        MODE_READ: candidates[e] = wanted[e] && exchange_allowed;
        default:   candidates[e] = 1'b0;
      endcase
    end
  end

  always_comb begin
    candidate_found = 1'b0;
    candidate       = '0;
    for (int e = 15; e >= 0; e--) begin
      if (candidates[e]) begin
        candidate_found = 1'b1;
        candidate       = 4'(e);
      end
    end
  end

  // control words
  logic [3:0] write_step;
  logic [2:0] read_position;
  logic [2:0] write_position;
  logic       issued;

  assign read_position  = candidate[3] ? high : low;
  assign write_position = write_step[3] ? low : high;

  always_comb begin
    control_valid = 1'b0;
    control_data  = words[write_step];
    control_tag   = '0;
    case (mode)
      MODE_MEAS: begin
        control_valid = candidate_found;
        control_tag   = {2'b01, candidate[3:2], row_slot[candidate[3:2]], 1'b0, OP_MEAS_READ,
                         6'(candidate[1:0]) + 6'd1};
      end
      MODE_READ: begin
        control_valid = candidate_found;
        control_tag   = {2'b01, read_position[1:0], read_position[2], 1'b0, OP_STATE_READ, 3'd0, candidate[2:0]};
      end
      MODE_WRITE: begin
        control_valid = exchange_allowed;
        control_tag   = {2'b01, write_position[1:0], write_position[2], 1'b0, OP_STATE_WRITE, 3'd0, write_step[2:0]};
      end
      default: begin
      end
    endcase
  end

  assign issued = control_valid && control_ready;

  // answers
  logic       answer_data;
  logic       answer_busy;
  logic [3:0] answer_entry;
  logic       answer_taken;

  assign answer_data = return_valid && return_opcode == (mode == MODE_MEAS ? OP_MEAS_DATA : OP_STATE_DATA);
  assign answer_busy = return_valid && return_opcode == OP_BUSY;

  always_comb begin
    if (mode == MODE_MEAS) begin
      answer_entry = {return_position[1:0], 2'(return_index - 3'd1)};
      answer_taken = row_slot[return_position[1:0]] == return_position[2];
    end else begin
      answer_entry = {return_position == high, return_index};
      answer_taken = mode == MODE_READ && (return_position == low || return_position == high);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_word
    gated_register #(.WIDTH(32)) u_word (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .enable      (answer_data && answer_taken && answer_entry == 4'(e)),
      .d           (return_data),
      .q           (words[e])
    );
  end

  // MEAS packets, one per position in position order
  logic [2:0] emit_position;
  logic [2:0] emit_word;
  logic       emitting;
  logic       position_ready;
  logic       position_over;
  logic [1:0] emit_row;
  logic [5:0] room_wait;
  logic       link_stalled;
  logic       gives_up;

  // the transmit FIFO drains a packet in about 12 cycles when the link runs; a packet that
  // finds no room for 64 cycles is skipped, and so is every later one of the report without room
  logic [3:0] row_done;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_done[i] = &done[4 * i +: 4];
    end
  end

  assign emit_row       = emit_position[1:0];
  assign position_ready = row_slot[emit_row] == emit_position[2] && row_done[emit_row] && noise_ready;
  assign gives_up       = position_ready && !emitting && !meas_room && (link_stalled || &room_wait);
  assign position_over  = (emitting && emit_word == 3'd7) || !positions[emit_position] || gives_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_IDLE;
      wanted        <= '0;
      done          <= '0;
      row_slot      <= '0;
      positions     <= '0;
      low           <= '0;
      high          <= '0;
      write_step    <= '0;
      emit_position <= '0;
      emit_word     <= '0;
      emitting      <= 1'b0;
      room_wait     <= '0;
      link_stalled  <= 1'b0;
      report_done   <= 1'b0;
      exchange_done <= 1'b0;
      skipped       <= 1'b0;
      meas_valid    <= 1'b0;
      meas_first    <= 1'b0;
      meas_last     <= 1'b0;
      meas_data     <= '0;
    end else begin
      report_done   <= 1'b0;
      exchange_done <= 1'b0;
      skipped       <= 1'b0;
      meas_valid    <= 1'b0;
      meas_first    <= 1'b0;
      meas_last     <= 1'b0;

      if (issued && mode != MODE_WRITE) begin
        wanted[candidate] <= 1'b0;
      end
      if (answer_taken && answer_data) begin
        done[answer_entry] <= 1'b1;
      end
      if (answer_taken && answer_busy) begin
        wanted[answer_entry] <= 1'b1;
      end

      case (mode)
        MODE_IDLE: begin
          done <= '0;
          if (report_start) begin
            mode          <= MODE_MEAS;
            positions     <= report_positions;
            emit_position <= '0;
            emitting      <= 1'b0;
            room_wait     <= '0;
            link_stalled  <= 1'b0;
            for (int i = 0; i < 4; i++) begin
              row_slot[i]       <= !report_positions[i];
              wanted[4 * i +: 4] <= {4{report_positions[i] || report_positions[i + 4]}};
            end
          end else if (exchange_start) begin
            mode   <= MODE_READ;
            wanted <= '1;
            low    <= exchange_low;
            high   <= exchange_high;
          end
        end

        MODE_MEAS: begin
          if (emitting) begin
            meas_valid <= 1'b1;
            meas_last  <= emit_word == 3'd7;
            case (emit_word)
              3'd2:    meas_data <= {1'b1, grid_valid[emit_position], coasting[emit_position], 4'd0,
                                     cell_id[emit_position], 16'd0};
              3'd7:    meas_data <= noise_floor;
              default: meas_data <= words[{emit_row, 2'(emit_word - 3'd3)}];
            endcase
            emit_word <= emit_word + 3'd1;
          end else if (position_ready && meas_room) begin
            emitting   <= 1'b1;
            emit_word  <= 3'd2;
            meas_valid <= 1'b1;
            meas_first <= 1'b1;
            meas_data  <= {report_counter, report_number, 5'd0, emit_position};
          end else if (gives_up) begin
            skipped      <= 1'b1;
            link_stalled <= 1'b1;
          end else if (position_ready) begin
            room_wait <= room_wait + 6'd1;
          end

          // a row passes from position i to position i + 4; rows by constant index, since a
          // part-select at a variable base reads differently after synthesis
          if (position_over) begin
            emitting      <= 1'b0;
            room_wait     <= '0;
            emit_position <= emit_position + 3'd1;
            for (int i = 0; i < 4; i++) begin
              if (emit_row == 2'(i) && !row_slot[i] && positions[i + 4]) begin
                row_slot[i]        <= 1'b1;
                wanted[4 * i +: 4] <= '1;
                done[4 * i +: 4]   <= '0;
              end
            end
            if (emit_position == 3'd7) begin
              mode        <= MODE_IDLE;
              report_done <= 1'b1;
            end
          end
        end

        MODE_READ: begin
          if (&done) begin
            mode       <= MODE_WRITE;
            write_step <= '0;
          end
        end

        MODE_WRITE: begin
          if (issued) begin
            write_step <= write_step + 4'd1;
            if (write_step == 4'd15) begin
              mode          <= MODE_IDLE;
              exchange_done <= 1'b1;
            end
          end
        end

        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  assign busy = mode != MODE_IDLE;

  // checks
  starts_when_idle: assert property (@(posedge clk)
    report_start || exchange_start |-> mode == MODE_IDLE);

endmodule
