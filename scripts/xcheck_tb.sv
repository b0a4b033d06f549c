`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 400;
  localparam int WAIT_LIMIT = 2000;
  localparam int SYMBOL_WORDS = 2400;
  localparam int PASS_OFFSET = 1200;

  logic clk_sys = 1'b0;
  logic clk_nav = 1'b0;
  logic rst_sys_n = 1'bx;
  logic rst_nav_n = 1'bx;

  // power-up reset after it has reached every register, traffic before the scenario's own
  // reset, and the scenario's own window, which the bad input waits for
  logic in_reset = 1'b0;
  logic running = 1'b0;
  logic checking = 1'b0;
  string scenario;

  always #4.069 clk_sys = ~clk_sys;
  always #5.0 clk_nav = ~clk_nav;

  logic        fft_valid = 1'b0;
  logic [31:0] fft_data = 32'd0;
  logic [11:0] fft_tag = 12'd0;
  logic        link_rx_valid = 1'b0;
  logic [31:0] link_rx_data = 32'd0;
  logic        link_tx_ready = 1'b1;

  logic        fft_ready;
  logic        link_rx_ready;
  logic        link_tx_valid;
  logic [31:0] link_tx_data;
  logic [7:0]  scan_out;

  receiver dut (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_tag       (fft_tag),
    .smp_valid     (1'b0),
    .smp_data      (32'd0),
    .clk_nav       (clk_nav),
    .rst_nav_n     (rst_nav_n),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_rx_data  (link_rx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_data  (link_tx_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int sys_checks;
  int nav_checks;
  int unknowns;
  int problems;

  task automatic known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10)
        $error("%s is %0b at %0.1f ns, %s", name, value, $realtime,
               in_reset ? "in the power-up reset" : checking ? $sformatf("in scenario %s", scenario) : "before the scenario");
    end
  endtask

  task automatic problem(string message);
    problems++;
    $error("%s: %s", scenario, message);
  endtask

  // each output is sampled in the middle of its own clock's cycle
  always @(negedge clk_sys) begin
    if (in_reset || running || checking) begin
      sys_checks++;
      known("fft_ready", fft_ready);
      known("scan_out", scan_out);
    end
  end

  always @(negedge clk_nav) begin
    if (in_reset || running || checking) begin
      nav_checks++;
      known("link_rx_ready", link_rx_ready);
      known("link_tx_valid", link_tx_valid);
      if (link_tx_valid === 1'b1) known("link_tx_data", link_tx_data);
    end
  end

  // FFT stream, every word held until taken
  bit fft_stream = 0;
  int fft_index = 0;
  int fft_taken = 0;

  always @(posedge clk_sys)
    if (fft_valid && fft_ready === 1'b1 && rst_sys_n === 1'b1) begin
      fft_taken++;
      fft_index = (fft_index + 1) % SYMBOL_WORDS;
    end

  always @(negedge clk_sys) begin
    fft_valid = fft_stream;
    fft_tag = fft_index < 1200 ? 12'(fft_index) : 12'(2048 + fft_index - 1200);
    fft_data = {16'(fft_index * 37), 16'(fft_index * 11 + 5)};
  end

  // far side of the transmit link, which can stop once a packet's header is taken
  bit tx_open = 1;
  bit tx_stop_after_header = 0;
  int tx_remaining = 0;
  int tx_headers = 0;
  int tx_aborted = 0;
  logic [31:0] tx_packet[$];
  logic [31:0] status[$];

  always @(negedge clk_nav) link_tx_ready = tx_open;

  always @(posedge clk_nav)
    if (rst_nav_n === 1'b0) tx_remaining = 0;
    else if (link_tx_valid === 1'b1 && link_tx_ready) begin
      if (tx_remaining == 0) begin
        tx_headers++;
        tx_remaining = link_tx_data[15:8];
        tx_packet = '{link_tx_data};
        if (tx_stop_after_header) begin
          tx_stop_after_header = 0;
          tx_open = 0;
        end
      end else begin
        tx_remaining--;
        tx_packet.push_back(link_tx_data);
        if (tx_remaining == 0 && link_tx_data[31] === 1'b1) tx_aborted++;
        else if (tx_remaining == 0 && tx_packet[0][23:20] == 4'hA && tx_packet.size() == 6) status = tx_packet;
      end
    end

  // packets into the receiver
  int sent_sequence = 0;

  task automatic send_packet(int kind, logic [31:0] payload[$]);
    logic [31:0] words[$];
    words = '{{8'hA5, 4'(kind), 4'h0, 8'(payload.size() + 1), 8'(sent_sequence)}};
    foreach (payload[i]) words.push_back(payload[i]);
    words.push_back(32'h0);
    sent_sequence++;
    foreach (words[i]) begin
      @(negedge clk_nav);
      link_rx_valid = 1'b1;
      link_rx_data = words[i];
      for (int cycle = 0; cycle <= WAIT_LIMIT; cycle++) begin
        @(posedge clk_nav);
        if (link_rx_ready === 1'b1 && rst_nav_n === 1'b1) break;
        if (cycle == WAIT_LIMIT) problem($sformatf("link word %h was not taken", words[i]));
      end
    end
    @(negedge clk_nav);
    link_rx_valid = 1'b0;
  endtask

  // a STATUS request, and the reply's aligned flag and enabled positions
  task automatic request_status(bit aligned, logic [7:0] enabled);
    logic [31:0] none[$];
    status.delete();
    send_packet(4'h5, none);
    for (int cycle = 0; cycle < WAIT_LIMIT && status.size() == 0; cycle++) @(posedge clk_nav);
    if (status.size() == 0) problem("no STATUS reply");
    else if (status[3][15] !== aligned || status[4][7:0] !== enabled)
      problem($sformatf("STATUS reply with aligned %b and enabled %h, expected %b and %h",
                        status[3][15], status[4][7:0], aligned, enabled));
  endtask

  // from X into both resets, released in either order
  task automatic power_up(bit nav_first);
    #1;
    rst_sys_n = 1'b0;
    rst_nav_n = 1'b0;
    repeat (4) @(posedge clk_nav);
    in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_sys);
    #1;
    if (nav_first) rst_nav_n = 1'b1;
    else rst_sys_n = 1'b1;
    repeat (7) @(posedge clk_nav);
    #2;
    if (nav_first) rst_sys_n = 1'b1;
    else rst_nav_n = 1'b1;
    @(posedge clk_sys);
    in_reset = 1'b0;
  endtask

  // position 0 enabled and symbol 0 aligned to the first symbol, so that the first symbol is buffered;
  // the reset then comes in the middle of its first pass, with a STATUS reply stopped after its header
  task automatic traffic_before_reset();
    logic [31:0] none[$];
    running = 1'b1;
    repeat (50) @(posedge clk_sys);
    send_packet(4'h3, '{{1'b1, 6'h0, 9'd12, 13'h0, 3'd0}, 32'd4_000_000, 32'd1_000_000});
    send_packet(4'h1, '{32'h0});
    repeat (200) @(posedge clk_sys);
    fft_stream = 1;
    request_status(1, 8'h01);
    wait (fft_taken >= SYMBOL_WORDS + PASS_OFFSET);
    tx_stop_after_header = 1;
    send_packet(4'h5, none);
    for (int cycle = 0; cycle < WAIT_LIMIT && tx_open; cycle++) @(posedge clk_nav);
    if (tx_open) problem("no reply was stopped after its header");
    repeat (10) @(posedge clk_nav);
  endtask

  // one reset alone, asserted between clock edges and held for RESET_CYCLES of its clock
  task automatic reset_alone(bit nav);
    int taken;
    checking = 1'b1;
    running = 1'b0;
    #1.3;
    if (nav) begin
      rst_nav_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_nav);
      tx_open = 1;
      taken = fft_taken;
      repeat (RESET_CYCLES) @(posedge clk_nav);
      if (fft_taken == taken) problem("the FFT stream stopped during rst_nav_n");
      #1.3;
      rst_nav_n = 1'b1;
    end else begin
      rst_sys_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_sys);
      tx_open = 1;
      repeat (RESET_CYCLES) @(posedge clk_sys);
      #1.3;
      rst_sys_n = 1'b1;
    end
    repeat (20) @(posedge clk_nav);
    if (!nav && tx_aborted == 0) problem("the reply cut by rst_sys_n was not completed with the abort flag");
    if (nav) request_status(1, 8'h01);
    else request_status(0, 8'h00);
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "release_sys_first";
    case (scenario)
      "release_sys_first", "release_nav_first": begin
        power_up(scenario == "release_nav_first");
        checking = 1'b1;
      end
      "reset_sys_alone", "reset_nav_alone": begin
        power_up(0);
        traffic_before_reset();
        reset_alone(scenario == "reset_nav_alone");
      end
      default: begin
        $error("unknown scenario %s", scenario);
        $finish;
      end
    endcase
    repeat (CHECKED_CYCLES) @(posedge clk_sys);
    checking = 1'b0;
    if (sys_checks == 0 || nav_checks == 0) problem("no cycle was checked");
    $display("xcheck %s: %0d clk_sys and %0d clk_nav cycles checked, %0d unknown values on control outputs",
             scenario, sys_checks, nav_checks, unknowns);
    $display("xcheck %s: %0d FFT words taken, %0d packets begun and %0d completed with the abort flag",
             scenario, fft_taken, tx_headers, tx_aborted);
    $display("xcheck %s: at the end fft_ready %b, link_rx_ready %b, link_tx_valid %b",
             scenario, fft_ready, link_rx_ready, link_tx_valid);
    if (unknowns > 0) $error("control outputs were unknown");
    if (problems > 0) $error("the scenario did not run as planned");
    $finish;
  end

endmodule
