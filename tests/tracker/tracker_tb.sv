`timescale 1ns / 1ps

module tracker_tb;

  localparam logic [1:0] INSTANCE = 2'd0;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_RE_DELAY = 20;
  localparam int SUBCARRIERS = 1200;
  localparam int ANSWER_DELAY = 3;
  localparam int READ_TRIES = 100;
  localparam int COAST_CHECKS = 14;

  localparam logic [15:0] PASS_START_TAG = 16'h4400;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_STATE_READ = 4'd2;
  localparam logic [3:0] OP_STATE_DATA = 4'd3;
  localparam logic [3:0] OP_BUSY = 4'd4;

  localparam logic [8:0] CELL_ID [2] = '{9'd101, 9'd302};

  logic clk_sys = 1'b0;
  logic rst_sys_n = 1'b0;

  always #4.069 clk_sys = ~clk_sys;

  logic        res_in_valid = 1'b0;
  logic [31:0] res_in_data = 32'd0;
  logic [15:0] res_in_tag = 16'd0;
  logic        res_out_valid;
  logic [31:0] res_out_data;
  logic [15:0] res_out_tag;
  logic [1:0]  scan_out;

  tracker dut (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .inst_id       (INSTANCE),
    .res_in_valid  (res_in_valid),
    .res_in_data   (res_in_data),
    .res_in_tag    (res_in_tag),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_tag   (res_out_tag),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  int coast_checks;
  int failures;

  task automatic fail(string message);
    failures++;
    $error("%s", message);
  endtask

  // chain words, driven at a falling edge and taken at the next rising edge
  task automatic send(logic [15:0] tag, logic [31:0] data);
    @(negedge clk_sys);
    res_in_valid = 1'b1;
    res_in_tag = tag;
    res_in_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_sys);
      res_in_valid = 1'b0;
      res_in_tag = 16'd0;
      res_in_data = 32'd0;
    end
  endtask

  function automatic logic [15:0] control_tag(bit slot, logic [3:0] opcode, logic [5:0] index);
    return {2'b01, INSTANCE, slot, 1'b0, opcode, index};
  endfunction

  // one pass of a symbol. The flags of the other instances are the inverse of this one's, so that a
  // flag taken from the wrong bit shows.
  task automatic pass(bit slot, int ns, int symbol, int counter, bit coast);
    logic [3:0] flags;
    flags = coast ? 4'b0001 << INSTANCE : ~(4'b0001 << INSTANCE);
    send(PASS_START_TAG, {16'(counter), 3'd0, flags, slot, 3'(symbol), 5'(ns)});
    idle(FIRST_RE_DELAY - 1);
    for (int antenna = 0; antenna < 2; antenna++)
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++)
        send({2'b00, 1'(antenna), slot, 1'b0, 11'(subcarrier)},
             {16'((subcarrier * 37 + antenna * 11) % 401 - 200), 16'((subcarrier * 53 + 7) % 389 - 194)});
    idle(1);
  endtask

  task automatic configure(bit slot, logic [5:0] index, logic [31:0] data);
    send(control_tag(slot, OP_CONFIG, index), data);
    idle(1);
  endtask

  // state word read, asked again after BUSY
  task automatic read_state(bit slot, logic [5:0] index, output logic [31:0] word);
    logic [15:0] tag;
    tag = control_tag(slot, OP_STATE_READ, index);
    word = 'x;
    for (int attempt = 0; attempt < READ_TRIES; attempt++) begin
      send(tag, 32'd0);
      idle(ANSWER_DELAY);
      if (res_out_valid !== 1'b1 || res_out_tag[15:10] !== tag[15:10] || res_out_tag[5:0] !== index) begin
        fail($sformatf("no answer to the read of state word %0d of slot %0d: valid %b, tag %h",
                       index, slot, res_out_valid, res_out_tag));
        return;
      end
      if (res_out_tag[9:6] === OP_STATE_DATA) begin
        word = res_out_data;
        return;
      end
      if (res_out_tag[9:6] !== OP_BUSY) begin
        fail($sformatf("read of state word %0d of slot %0d answered with opcode %0d", index, slot, res_out_tag[9:6]));
        return;
      end
    end
    fail($sformatf("slot %0d still busy after %0d reads", slot, READ_TRIES));
  endtask

  // coasting bit of word 0, with the enable and cell ID as a check that the answer is the slot's own
  task automatic check_coast(bit slot, bit expected, string when);
    logic [31:0] word;
    read_state(slot, 6'd0, word);
    coast_checks++;
    if (word[31] !== 1'b1 || word[24:16] !== CELL_ID[slot])
      fail($sformatf("state word 0 of slot %0d %s is %h, not that of enabled cell %0d", slot, when, word, CELL_ID[slot]));
    if (word[29] !== expected)
      fail($sformatf("coasting bit of slot %0d %s is %b, expected %b", slot, when, word[29], expected));
  endtask

  task automatic check_both(bit expected_0, bit expected_1, string when);
    check_coast(0, expected_0, when);
    check_coast(1, expected_1, when);
  endtask

  initial begin
    // reset, then the 16 quiet cycles that the top keeps
    repeat (RESET_CYCLES) @(negedge clk_sys);
    rst_sys_n = 1'b1;
    idle(RESET_CYCLES);

    // both slots enabled
    configure(0, 6'd0, {1'b1, 6'd0, CELL_ID[0], 16'd0});
    configure(1, 6'd0, {1'b1, 6'd0, CELL_ID[1], 16'd0});
    check_both(0, 0, "after CONFIG index 0");

    // symbol with pilots, both slots coasting
    pass(0, 0, 0, 40, 1);
    pass(1, 0, 0, 40, 1);
    check_both(1, 1, "after a coasting pass with pilots");

    // symbol without pilots keeps the flags
    pass(0, 0, 1, 41, 0);
    pass(1, 0, 1, 41, 0);
    check_both(1, 1, "after a pass without pilots");

    // the other slot's pass with pilots, read between the two passes
    pass(0, 0, 4, 44, 0);
    check_both(0, 1, "after slot 0 alone passed on a symbol with pilots");
    pass(1, 0, 4, 44, 1);
    check_both(0, 1, "after slot 1 passed on a symbol with pilots");

    // CONFIG words that restart no cell, after passes without pilots whose flags differ
    pass(0, 1, 1, 48, 1);
    pass(1, 1, 1, 48, 0);
    configure(0, 6'd1, 32'h0001_2345);
    check_both(0, 1, "after a CONFIG index 1 that followed passes without pilots");

    pass(0, 1, 2, 49, 0);
    pass(1, 1, 2, 49, 1);
    configure(1, 6'd2, 32'h0000_0400);
    check_both(0, 1, "after a CONFIG index 2 that followed passes without pilots");

    if (coast_checks != COAST_CHECKS)
      fail($sformatf("%0d coasting checks ran, %0d planned", coast_checks, COAST_CHECKS));
    if (failures == 0) $display("TRACKER BENCH PASS");
    else $display("TRACKER BENCH FAIL, %0d failures", failures);
    $finish;
  end

endmodule
