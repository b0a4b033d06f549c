`timescale 1ns / 1ps

module tracker_tb;

  localparam logic [1:0] INSTANCE = 2'd0;
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_RE_DELAY = 20;
  localparam int SUBCARRIERS = 1200;
  localparam int ANSWER_DELAY = 3;
  localparam int UPDATE_DELAY = 64;
  localparam int READ_TRIES = 100;
  localparam int COAST_CHECKS = 14;
  localparam int RESET_CHECKS = 5;
  localparam int GRID_CHECKS = 2;
  localparam int BUSY_CHECKS = 3;
  localparam int WATCHED_RES = 2 * 2 * SUBCARRIERS;
  localparam int IN_ORDER_FROM = 2 * SUBCARRIERS - 3;
  localparam int PRINTED_RES = 8;

  localparam logic [15:0] PASS_START_TAG = 16'h4400;
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_STATE_READ = 4'd2;
  localparam logic [3:0] OP_STATE_DATA = 4'd3;
  localparam logic [3:0] OP_BUSY = 4'd4;
  localparam logic [15:0] RESERVED_TAG = 16'h8000;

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

  typedef struct packed {
    logic        valid;
    logic [15:0] tag;
    logic [31:0] data;
  } word_t;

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
  int reset_checks;
  int grid_checks;
  int busy_checks;
  int compared_res;
  int changed_res;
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

  // The flags of the other instances are the inverse of this one's, so that a flag taken from the
  // wrong bit shows.
  task automatic start_pass(bit slot, int ns, int symbol, int counter, bit coast);
    logic [3:0] flags;
    flags = coast ? 4'b0001 << INSTANCE : ~(4'b0001 << INSTANCE);
    send(PASS_START_TAG, {16'(counter), 3'd0, flags, slot, 3'(symbol), 5'(ns)});
  endtask

  // the 2,400 REs of a pass, the first ones with the other antenna's bit when in_order_from is above 0
  task automatic send_res(bit slot, bit zero, int in_order_from);
    for (int antenna = 0; antenna < 2; antenna++)
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++)
        send({2'b00, 1'(antenna) ^ (antenna * SUBCARRIERS + subcarrier < in_order_from), slot, 1'b0, 11'(subcarrier)},
             zero ? 32'd0 : {16'((subcarrier * 37 + antenna * 11) % 401 - 200), 16'((subcarrier * 53 + 7) % 389 - 194)});
    idle(1);
  endtask

  task automatic pass(bit slot, int ns, int symbol, int counter, bit coast);
    start_pass(slot, ns, symbol, counter, coast);
    idle(FIRST_RE_DELAY - 1);
    send_res(slot, 0, 0);
  endtask

  task automatic zero_pass(bit slot, int ns, int symbol, int counter, int in_order_from);
    start_pass(slot, ns, symbol, counter, 0);
    idle(FIRST_RE_DELAY - 1);
    send_res(slot, 1, in_order_from);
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

  // a pass with a read of word 0 of its own slot in the cycle after the PASS_START, once the
  // window of the slot's last pass has closed
  task automatic probe_pass(bit slot, int ns, int symbol, int counter, bit enabled, logic [3:0] expected);
    logic [15:0] tag;
    string when;
    tag = control_tag(slot, OP_STATE_READ, 6'd0);
    when = $sformatf("in the cycle after a PASS_START %s pilots of %s slot %0d", symbol % 4 == 0 ? "with" : "without",
                     enabled ? "enabled" : "disabled", slot);
    idle(UPDATE_DELAY);
    start_pass(slot, ns, symbol, counter, 0);
    send(tag, 32'd0);
    idle(ANSWER_DELAY);
    busy_checks++;
    if (res_out_valid !== 1'b1 || res_out_tag[15:10] !== tag[15:10] || res_out_tag[5:0] !== 6'd0)
      fail($sformatf("no answer to the read %s: valid %b, tag %h", when, res_out_valid, res_out_tag));
    else if (res_out_tag[9:6] !== expected)
      fail($sformatf("read %s answered with opcode %0d, expected %0d", when, res_out_tag[9:6], expected));
    else if (expected == OP_STATE_DATA && (res_out_data[31] !== enabled || res_out_data[24:16] !== CELL_ID[slot]))
      fail($sformatf("read %s answered with word 0 %h", when, res_out_data));
    idle(FIRST_RE_DELAY - 2 - ANSWER_DELAY);
    send_res(slot, 0, 0);
  endtask

  // Release between edges. The tracker's own two-flop synchronizer holds it in reset through the
  // second edge, so of two reserved words offered at the second and third edges only the later
  // one may leave.
  task automatic release_reset(string when);
    logic [31:0] early_data;
    logic [31:0] late_data;
    int late_seen;
    early_data = 32'h0e0e_0002;
    late_data = 32'h0e0e_0003;
    late_seen = 0;
    @(negedge clk_sys);
    rst_sys_n = 1'b1;
    send(RESERVED_TAG | 16'd2, early_data);
    send(RESERVED_TAG | 16'd3, late_data);
    for (int cycle = 1; cycle <= 8; cycle++) begin
      idle(1);
      if (res_out_valid !== 1'b1) continue;
      if (res_out_tag === (RESERVED_TAG | 16'd2) && res_out_data === early_data)
        fail($sformatf("word offered at the second edge after the release of rst_sys_n %s left res_out", when));
      else if (cycle == ANSWER_DELAY && res_out_tag === (RESERVED_TAG | 16'd3) && res_out_data === late_data)
        late_seen++;
      else
        fail($sformatf("word %h %h left res_out %0d cycles after the later word was offered, release %s",
                       res_out_tag, res_out_data, cycle, when));
    end
    reset_checks += 2;
    if (late_seen != 1)
      fail($sformatf("word offered at the third edge after the release of rst_sys_n %s did not leave res_out three cycles later", when));
  endtask

  // every RE of slot 1 must leave as it entered while its grid holds zeros
  word_t taken [3];
  bit    watching;

  always @(posedge clk_sys) begin
    for (int stage = 2; stage > 0; stage--) taken[stage] <= taken[stage - 1];
    taken[0] <= '{res_in_valid, res_in_tag, res_in_data};
  end

  always @(negedge clk_sys) begin
    if (watching && taken[2].valid && taken[2].tag[15:14] == 2'b00 && taken[2].tag[12]) begin
      compared_res++;
      if (res_out_valid !== 1'b1 || res_out_tag !== taken[2].tag || res_out_data !== taken[2].data) begin
        failures++;
        changed_res++;
        if (changed_res <= PRINTED_RES)
          $error("RE of slot 1 at antenna %0d subcarrier %0d left res_out as %h, entered as %h",
                 taken[2].tag[13], taken[2].tag[10:0], res_out_data, taken[2].data);
      end
    end
  end

  // watched until the pass's last RE has left
  task automatic watched_zero_pass(int ns, int symbol, int counter, int in_order_from);
    watching = 1'b1;
    zero_pass(1, ns, symbol, counter, in_order_from);
    idle(ANSWER_DELAY);
    watching = 1'b0;
  endtask

  task automatic check_grid_valid(bit slot, string when);
    logic [31:0] word;
    read_state(slot, 6'd0, word);
    grid_checks++;
    if (word[31:30] !== 2'b11 || word[24:16] !== CELL_ID[slot])
      fail($sformatf("state word 0 of slot %0d %s is %h, not that of enabled cell %0d with a valid grid",
                     slot, when, word, CELL_ID[slot]));
  endtask

  initial begin
    // power-up reset, then the 16 quiet cycles that the top keeps
    repeat (RESET_CYCLES) @(negedge clk_sys);
    release_reset("at power-up");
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

    // Slot 1 restarts on REs of zero, so its grid holds zeros. Slot 0's pass then leaves the first
    // pilot of group 399 as the last first half stored, and slot 1's next pass brings the second
    // pilot of that group alone in order, so a first half taken as held would reach slot 1's grid.
    configure(1, 6'd0, {1'b1, 6'd0, CELL_ID[1], 16'd0});
    zero_pass(1, 2, 0, 56, 0);
    check_grid_valid(1, "after the pass that builds its grid");
    pass(0, 3, 0, 63, 0);
    watched_zero_pass(3, 0, 63, IN_ORDER_FROM);
    pass(0, 3, 4, 67, 0);
    watched_zero_pass(3, 4, 67, 0);
    check_grid_valid(1, "after the passes that hold a zero grid");

    // BUSY window
    probe_pass(0, 4, 0, 70, 1, OP_BUSY);
    probe_pass(0, 4, 1, 71, 1, OP_STATE_DATA);
    configure(1, 6'd0, {1'b0, 6'd0, CELL_ID[1], 16'd0});
    probe_pass(1, 4, 4, 74, 0, OP_STATE_DATA);

    // reset asserted between edges while a word leaves
    send(RESERVED_TAG | 16'd1, 32'h0e0e_0001);
    idle(ANSWER_DELAY);
    #1;
    if (res_out_valid !== 1'b1 || res_out_tag !== (RESERVED_TAG | 16'd1))
      fail("no word on res_out when rst_sys_n fell");
    rst_sys_n = 1'b0;
    #1;
    reset_checks++;
    if (res_out_valid !== 1'b0)
      fail("res_out_valid still high 1 ns after rst_sys_n fell");
    repeat (4) @(negedge clk_sys);
    release_reset("after a reset in traffic");

    if (coast_checks != COAST_CHECKS)
      fail($sformatf("%0d coasting checks ran, %0d planned", coast_checks, COAST_CHECKS));
    if (reset_checks != RESET_CHECKS)
      fail($sformatf("%0d reset checks ran, %0d planned", reset_checks, RESET_CHECKS));
    if (grid_checks != GRID_CHECKS)
      fail($sformatf("%0d grid checks ran, %0d planned", grid_checks, GRID_CHECKS));
    if (busy_checks != BUSY_CHECKS)
      fail($sformatf("%0d BUSY window checks ran, %0d planned", busy_checks, BUSY_CHECKS));
    if (compared_res != WATCHED_RES)
      fail($sformatf("%0d REs of slot 1 compared, %0d planned", compared_res, WATCHED_RES));
    if (failures == 0) $display("TRACKER BENCH PASS");
    else $display("TRACKER BENCH FAIL, %0d failures", failures);
    $finish;
  end

endmodule
