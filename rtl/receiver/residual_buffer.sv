module residual_buffer (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [31:0] fft_data,
  input  logic [11:0] fft_tag,

  input  logic        cfg_align_valid,
  input  logic [15:0] cfg_align_counter,
  input  logic [7:0]  cfg_align_symbol,
  input  logic        cfg_mask_valid,
  input  logic [13:0] cfg_mask,

  output logic [15:0] status_dropped,
  output logic [15:0] status_symbol_counter,
  output logic        status_aligned,
  output logic [13:0] status_mask,

  output logic        res_out_valid,
  output logic [31:0] res_out_data,
  output logic [15:0] res_out_tag,
  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  input  logic [15:0] res_in_tag,

  output logic        waiting_valid,
  output logic [15:0] waiting_counter,
  output logic [3:0]  waiting_subframe,
  output logic [3:0]  waiting_index,

  input  logic        pass_request,
  input  logic        pass_slot,
  input  logic [31:0] pass_word,
  output logic        pass_accept,
  output logic        pass_running,

  input  logic        control_valid,
  input  logic [31:0] control_data,
  input  logic [15:0] control_tag,
  output logic        control_ready,

  output logic        return_valid,
  output logic [3:0]  return_opcode,
  output logic [2:0]  return_position,
  output logic [2:0]  return_index,
  output logic [31:0] return_data,

  output logic        noise_valid,
  output logic [31:0] noise_floor
);

  logic        waiting_bank;
  logic        active_bank;
  logic [1:0]  bank_release;

  logic        fill_write;
  logic        fill_bank;
  logic [10:0] fill_word;
  logic [63:0] fill_data;

  logic        read_access;
  logic        read_bank;
  logic [10:0] read_word;

  logic        write;
  logic [10:0] write_word;
  logic [63:0] write_data;
  logic        write_last;
  logic        write_slot;
  logic        write_bank;

  logic [63:0] bank_data [2][3];

  fft_ingest u_fft_ingest (
    .clk                   (clk_sys),
    .rst_n                 (rst_sys_n),
    .fft_valid             (fft_valid),
    .fft_ready             (fft_ready),
    .fft_data              (fft_data),
    .fft_tag               (fft_tag),
    .cfg_align_valid       (cfg_align_valid),
    .cfg_align_counter     (cfg_align_counter),
    .cfg_align_symbol      (cfg_align_symbol),
    .cfg_mask_valid        (cfg_mask_valid),
    .cfg_mask              (cfg_mask),
    .symbol_waiting        (waiting_valid),
    .symbol_bank           (waiting_bank),
    .symbol_counter        (waiting_counter),
    .symbol_subframe       (waiting_subframe),
    .symbol_index          (waiting_index),
    .symbol_claim          (pass_accept && !pass_slot),
    .bank_release          (bank_release),
    .fill_write            (fill_write),
    .fill_bank             (fill_bank),
    .fill_word             (fill_word),
    .fill_data             (fill_data),
    .status_dropped        (status_dropped),
    .status_symbol_counter (status_symbol_counter),
    .status_aligned        (status_aligned),
    .status_mask           (status_mask)
  );

  // the first pass of a symbol takes the oldest full bank, the second the same one
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      active_bank <= 1'b0;
    end else if (pass_accept && !pass_slot) begin
      active_bank <= waiting_bank;
    end
  end

  // chain traffic waits 16 cycles after reset
  logic [4:0] opening;
  logic       open;

  assign open = opening[4];

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      opening <= '0;
    end else if (!open) begin
      opening <= opening + 5'd1;
    end
  end

  chain_issue u_chain_issue (
    .clk           (clk_sys),
    .rst_n         (rst_sys_n),
    .open          (open),
    .pass_request  (pass_request),
    .pass_bank     (pass_slot ? active_bank : waiting_bank),
    .pass_slot     (pass_slot),
    .pass_word     (pass_word),
    .pass_accept   (pass_accept),
    .pass_running  (pass_running),
    .control_valid (control_valid),
    .control_data  (control_data),
    .control_tag   (control_tag),
    .control_ready (control_ready),
    .read_access   (read_access),
    .read_bank     (read_bank),
    .read_word     (read_word),
    .bank_data     (bank_data),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_tag   (res_out_tag)
  );

  write_back u_write_back (
    .clk             (clk_sys),
    .rst_n           (rst_sys_n),
    .res_in_valid    (res_in_valid),
    .res_in_data     (res_in_data),
    .res_in_tag      (res_in_tag),
    .write           (write),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_last      (write_last),
    .write_slot      (write_slot),
    .return_valid    (return_valid),
    .return_opcode   (return_opcode),
    .return_position (return_position),
    .return_index    (return_index),
    .return_data     (return_data),
    .noise_valid     (noise_valid),
    .noise_floor     (noise_floor)
  );

  // a pass's write-backs end before the next pass reads its first word, so the bank of
  // the write-backs follows the reads at each pass's first read
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      write_bank <= 1'b0;
    end else if (read_access && read_word == 11'd0) begin
      write_bank <= read_bank;
    end
  end

  // the bank goes back to the FFT in the cycle after its last write-back of pass 1
  assign bank_release[0] = write && write_last && write_slot && !write_bank;
  assign bank_release[1] = write && write_last && write_slot && write_bank;

  // bank ports
  logic [1:0]  bank_fill;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [10:0] bank_word [2];
  logic [63:0] bank_write_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_fill[b]       = fill_write && fill_bank == b[0];
    assign bank_read[b]       = read_access && read_bank == b[0];
    assign bank_write[b]      = write && write_bank == b[0];
    assign bank_word[b]       = bank_fill[b] ? fill_word : bank_write[b] ? write_word : read_word;
    assign bank_write_data[b] = bank_fill[b] ? fill_data : write_data;

    fill_alone: assert property (@(posedge clk_sys)
      bank_fill[b] |-> !bank_read[b] && !bank_write[b]);

    read_and_write_apart: assert property (@(posedge clk_sys)
      bank_read[b] |-> !bank_write[b]);
  end

  buffer_bank u_bank_0 (
    .clk         (clk_sys),
    .access      (bank_fill[0] || bank_read[0] || bank_write[0]),
    .write       (bank_fill[0] || bank_write[0]),
    .word        (bank_word[0]),
    .write_data  (bank_write_data[0]),
    .read_data_0 (bank_data[0][0]),
    .read_data_1 (bank_data[0][1]),
    .read_data_2 (bank_data[0][2])
  );

  buffer_bank u_bank_1 (
    .clk         (clk_sys),
    .access      (bank_fill[1] || bank_read[1] || bank_write[1]),
    .write       (bank_fill[1] || bank_write[1]),
    .word        (bank_word[1]),
    .write_data  (bank_write_data[1]),
    .read_data_0 (bank_data[1][0]),
    .read_data_1 (bank_data[1][1]),
    .read_data_2 (bank_data[1][2])
  );

  // every word read for a pass is written back at most 22 cycles later; written_after(d)
  // is a write-back of that word 22 - d cycles after its read; the chain opens 16 cycles after
  // a reset, so a chain open now and 6 cycles ago saw no reset since the read
  /* verilator lint_off TICKCOUNT */
  let written_after(d) = $past(write, d) && $past({write_bank, write_word}, d) == $past({read_bank, read_word}, 22);

  written_back_in_time: assert property (@(posedge clk_sys)
    $past(read_access, 22) && open && $past(open, 6) |-> (write && {write_bank, write_word} == $past({read_bank, read_word}, 22))
      || written_after(21) || written_after(20) || written_after(19) || written_after(18) || written_after(17) || written_after(16) || written_after(15)
      || written_after(14) || written_after(13) || written_after(12) || written_after(11) || written_after(10) || written_after(9) || written_after(8)
      || written_after(7) || written_after(6) || written_after(5) || written_after(4) || written_after(3) || written_after(2) || written_after(1));
  /* verilator lint_on TICKCOUNT */

endmodule
