module cell_search (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        search_valid,
  input  logic        search_start,
  output logic        result_valid,
  output logic        result_found,
  output logic [8:0]  result_cell_id,
  output logic        result_half,
  output logic [1:0]  result_sector,
  output logic [31:0] result_sample_count,
  output logic [15:0] result_pss_metric,
  output logic [15:0] result_sss_metric
);

  localparam int WINDOWS         = 9600;
  localparam int REPLICA_LENGTH  = 128;
  localparam int LAST_WINDOW_END = WINDOWS - 1 + REPLICA_LENGTH - 1;
  localparam int SSS_END_OFFSET  = WINDOWS - 137 + REPLICA_LENGTH - 1;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    TRANSFORM,
    DETECT
  } state_t;

  state_t       state;
  logic [31:0]  sample_counter;
  logic [31:0]  window_start_count;
  logic [31:0]  peak_count;
  logic [15:0]  sample_data;
  logic         sample_arrived;
  logic         sample_taken;
  logic         sampling_done;

  logic         period_step;
  logic [5:0]   step_index;
  logic         step_last;
  logic [6:0]   line_index;
  logic [6:0]   line_index_next;
  logic         write_lower;
  logic         write_upper;
  logic [14:0]  search_sample;
  logic         period_window;
  logic         period_capture;
  logic         capture_now;
  logic         capture_done;
  logic [6:0]   block_phase;

  logic         metric_valid;
  logic [1:0]   metric_sector;
  logic [15:0]  metric;
  logic [15:0]  peak;
  logic [13:0]  peak_window;
  logic [1:0]   peak_sector;
  logic [29:0]  metric_sum;
  logic [13:0]  window_count;
  logic         pss_done;
  logic         cell_found;

  logic [15:0]  period_lower;
  logic [15:0]  period_upper;
  logic [15:0]  line_lower_in;
  logic [15:0]  line_upper_in;
  logic [15:0]  line_lower_out;
  logic [15:0]  line_upper_out;
  logic         line_step;
  logic [15:0]  block_lower_in;
  logic [15:0]  block_upper_in;
  logic [15:0]  block_lower_out;
  logic [15:0]  block_upper_out;
  logic         block_step;

  logic         transform_start;
  logic         transform_step;
  logic         bin_valid;
  logic         bin_insert;
  logic [15:0]  bin_real;
  logic [15:0]  bin_imag;
  logic         transform_done;
  logic         detect_start;
  logic         detect_step;
  logic         detector_step;
  logic         detect_done;
  logic [7:0]   best_group;
  logic         best_half;
  logic [21:0]  best_metric;
  logic         report;

  // sample counter, a cycle behind the samples so that its carry chain starts at a register
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sample_arrived <= 1'b0;
      sample_counter <= '0;
    end else begin
      sample_arrived <= smp_valid;
      if (sample_arrived) begin
        sample_counter <= sample_counter + 32'd1;
      end
    end
  end

  // search state
  assign cell_found      = {2'b0, peak, 12'd0} > metric_sum;
  assign sampling_done   = pss_done && capture_done;
  assign transform_start = state == SEARCH && sampling_done && !period_step && !search_valid;
  assign detect_start    = state == TRANSFORM && transform_done && !search_valid;
  assign report          = state == DETECT && detect_done && !search_valid;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state <= IDLE;
    end else if (search_valid) begin
      state <= search_start ? SEARCH : IDLE;
    end else if (report) begin
      state <= IDLE;
    end else if (transform_start) begin
      state <= TRANSFORM;
    end else if (detect_start) begin
      state <= DETECT;
    end
  end

  // sample periods: 64 ring steps, as many as cycles between samples, read all 128 samples and
  // write the new one over the oldest
  assign sample_taken = smp_valid && state == SEARCH && !search_valid && !sampling_done;
  assign step_last    = step_index == 6'd63;
  assign write_lower  = period_step && line_index == 7'd127;
  assign write_upper  = period_step && line_index == 7'd63;
  assign capture_now  = search_sample == {1'b0, peak_window} + 15'(SSS_END_OFFSET);

  // index n of the sample entering the lower half; each new sample lowers the others by one
  assign line_index_next = !period_step ? line_index : line_index - (step_last ? 7'd2 : 7'd1);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sample_data <= '0;
      period_step <= 1'b0;
      step_index  <= '0;
      line_index  <= '0;
      block_phase <= '0;
    end else begin
      if (sample_taken) begin
        sample_data <= {smp_data[31:24], smp_data[15:8]};
        period_step <= 1'b1;
      end else if (step_last) begin
        period_step <= 1'b0;
      end
      if (period_step) begin
        step_index <= step_index + 6'd1;
      end
      line_index <= line_index_next;
      if (period_step && step_last && period_capture) begin
        block_phase <= line_index - 7'd1;
      end
    end
  end

  // a sample that came before the last step would overwrite the one still to be written
  always_ff @(posedge clk_sys) begin
    if (sample_taken) begin
      assert (!period_step || step_last);
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      search_sample  <= '0;
      period_window  <= 1'b0;
      period_capture <= 1'b0;
    end else if (search_valid) begin
      search_sample  <= '0;
      period_window  <= 1'b0;
      period_capture <= 1'b0;
    end else if (sample_taken) begin
      search_sample  <= search_sample + 15'd1;
      period_window  <= search_sample >= 15'(REPLICA_LENGTH - 1) && search_sample <= 15'(LAST_WINDOW_END);
      period_capture <= capture_now;
    end else if (period_step && step_last) begin
      period_window  <= 1'b0;
      period_capture <= 1'b0;
    end
  end

  // delay line, later the store of the transformed bins
  assign bin_insert    = state == TRANSFORM && bin_valid;
  assign period_lower  = write_lower ? sample_data : line_upper_out;
  assign period_upper  = write_upper ? sample_data : line_lower_out;
  assign line_lower_in = bin_insert ? bin_real : period_lower;
  assign line_upper_in = bin_insert ? bin_imag : period_upper;
  assign line_step     = period_step || bin_insert || detect_step;

  cell_search_ring u_delay_line (
    .clk       (clk_sys),
    .test_mode (test_mode),
    .step      (line_step),
    .lower_in  (line_lower_in),
    .upper_in  (line_upper_in),
    .lower_out (line_lower_out),
    .upper_out (line_upper_out)
  );

  // copy of the secondary synchronization symbol, taken in step with the delay line; for a peak
  // in the first 136 windows the symbol ends before the last window, so the delay line cannot hold it
  assign block_lower_in = period_capture ? period_lower : block_upper_out;
  assign block_upper_in = period_capture ? period_upper : block_lower_out;
  assign block_step     = (period_step && period_capture) || (state == TRANSFORM && transform_step);

  cell_search_ring u_block (
    .clk       (clk_sys),
    .test_mode (test_mode),
    .step      (block_step),
    .lower_in  (block_lower_in),
    .upper_in  (block_upper_in),
    .lower_out (block_lower_out),
    .upper_out (block_upper_out)
  );

  // primary synchronization
  cell_search_pss_correlator u_pss_correlator (
    .clk           (clk_sys),
    .rst_n         (rst_sys_n),
    .clear         (search_valid),
    .step          (period_step),
    .step_first    (step_index == 6'd0),
    .step_last     (step_last),
    .window        (period_window),
    .index_next    (line_index_next),
    .sample_lower  (period_lower),
    .sample_upper  (period_upper),
    .metric_valid  (metric_valid),
    .metric_sector (metric_sector),
    .metric        (metric)
  );

  // peak, metric sum and capture of the matching secondary symbol
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      window_start_count <= '0;
      peak_count         <= '0;
      peak               <= '0;
      peak_window        <= '0;
      peak_sector        <= '0;
      metric_sum         <= '0;
      window_count       <= '0;
      pss_done           <= 1'b0;
      capture_done       <= 1'b0;
    end else if (search_valid) begin
      peak               <= '0;
      peak_window        <= '0;
      peak_sector        <= '0;
      metric_sum         <= '0;
      window_count       <= '0;
      pss_done           <= 1'b0;
      capture_done       <= 1'b0;
    end else begin
      // window 0 is the peak until a larger metric comes
      if (sample_taken && search_sample == 15'd0) begin
        window_start_count <= sample_counter;
        peak_count         <= sample_counter;
      end
      if (metric_valid) begin
        if (metric > peak) begin
          peak        <= metric;
          peak_window <= window_count;
          peak_sector <= metric_sector;
          peak_count  <= window_start_count;
        end
        metric_sum <= metric_sum + 30'(metric);
        if (metric_sector == 2'd2) begin
          window_start_count <= window_start_count + 32'd1;
          window_count       <= window_count + 14'd1;
          if (window_count == 14'(WINDOWS - 1)) begin
            pss_done <= 1'b1;
          end
        end
      end
      // a new peak always lies ahead of its own capture, so it only has to cancel an older one
      if (metric_valid && metric > peak) begin
        capture_done <= 1'b0;
      end else if (sample_taken && capture_now) begin
        capture_done <= 1'b1;
      end
    end
  end

  // secondary synchronization
  cell_search_sss_transform u_sss_transform (
    .clk         (clk_sys),
    .rst_n       (rst_sys_n),
    .start       (transform_start),
    .clear       (search_valid),
    .block_phase (block_phase),
    .block_lower (block_lower_out),
    .block_upper (block_upper_out),
    .block_step  (transform_step),
    .bin_valid   (bin_valid),
    .bin_real    (bin_real),
    .bin_imag    (bin_imag),
    .done        (transform_done)
  );

  assign detect_step = state == DETECT && detector_step;

  cell_search_sss_detector u_sss_detector (
    .clk         (clk_sys),
    .rst_n       (rst_sys_n),
    .start       (detect_start),
    .clear       (search_valid),
    .sector      (peak_sector),
    .bins_lower  (line_lower_out),
    .bins_upper  (line_upper_out),
    .bins_step   (detector_step),
    .done        (detect_done),
    .best_group  (best_group),
    .best_half   (best_half),
    .best_metric (best_metric)
  );

  // result, held until the next search starts
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      result_valid <= 1'b0;
      result_found <= 1'b0;
    end else begin
      result_valid <= report;
      if (report) begin
        result_found <= cell_found;
      end
    end
  end

  assign result_cell_id      = {best_group, 1'b0} + {1'b0, best_group} + {7'd0, peak_sector};
  assign result_half         = best_half;
  assign result_sector       = peak_sector;
  assign result_sample_count = peak_count;
  assign result_pss_metric   = peak;
  assign result_sss_metric   = (best_metric[21:16] != 6'd0) ? 16'hffff : best_metric[15:0];

endmodule
