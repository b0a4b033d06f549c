module timing_nco #(
  parameter int TRACKED_CELLS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pass_slot,
  input  logic        mode_ready,
  input  logic        mode_active,
  input  logic [7:0]  advance_count,
  input  logic [31:0] timing_slope [TRACKED_CELLS],
  input  logic [31:0] timing_rate  [TRACKED_CELLS],
  output logic        slope_advance_write,
  output logic [31:0] slope_advanced,

  input  logic        lead_valid,
  input  logic [8:0]  lead_group,
  input  logic [2:0]  lead_phase,
  output logic [31:0] timing_phase
);

  // sigma += rho d, one bit of d per cycle
  logic [31:0] rate_shift;
  logic [7:0]  count;

  assign slope_advance_write = count[0];
  assign slope_advanced      = timing_slope[pass_slot] + rate_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (mode_ready) begin
      count <= mode_active ? advance_count : 8'd0;
    end else begin
      count <= count >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_ready) begin
      rate_shift <= timing_rate[pass_slot];
    end else if (count != 8'd0) begin
      rate_shift <= rate_shift << 1;
    end
  end

  // sigma k, restarting at subcarrier 0 of each antenna
  logic antenna_start;

  assign antenna_start = lead_phase == 3'd0 && (lead_group == 9'd0 || lead_group == 9'd200);

  always_ff @(posedge clk) begin
    if (lead_valid) begin
      timing_phase <= antenna_start ? 32'd0 : timing_phase + timing_slope[pass_slot];
    end
  end

endmodule
