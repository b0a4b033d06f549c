module write_back (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_in_valid,
  input  logic [31:0] res_in_data,
  input  logic [15:0] res_in_tag,

  output logic        write,
  output logic [10:0] write_word,
  output logic [63:0] write_data,
  output logic        write_last,
  output logic        write_slot,

  output logic        return_valid,
  output logic [3:0]  return_opcode,
  output logic [2:0]  return_position,
  output logic [2:0]  return_index,
  output logic [31:0] return_data,

  output logic        noise_valid,
  output logic [31:0] noise_floor
);

  // port register of the hop from the last tracker
  logic        port_valid;
  logic [31:0] port_data;
  logic [15:0] port_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= res_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= res_in_data;
    port_tag  <= res_in_tag;
  end

  // pairs of resource elements
  logic        is_element;
  logic [31:0] even_data;
  logic [10:0] subcarrier;
  logic        antenna;

  assign is_element = port_valid && port_tag[15:14] == 2'b00;
  assign antenna    = port_tag[13];
  assign subcarrier = port_tag[10:0];

  always_ff @(posedge clk) begin
    if (is_element && !subcarrier[0]) begin
      even_data <= port_data;
    end
  end

  assign write      = is_element && subcarrier[0];
  assign write_word = (antenna ? 11'd600 : 11'd0) + {1'b0, subcarrier[10:1]};
  assign write_data = {port_data, even_data};
  assign write_last = write && antenna && subcarrier == 11'd1199;
  assign write_slot = port_tag[12];

  // control words back to the sequencer
  assign return_valid    = port_valid && port_tag[15:14] == 2'b01;
  assign return_opcode   = port_tag[9:6];
  assign return_position = {port_tag[11], port_tag[13:12]};
  assign return_index    = port_tag[2:0];
  assign return_data     = port_data;

  // noise floor over the second pass: magnitudes, byte products, power, sum
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [15:0] high_i;
  logic [15:0] cross_i;
  logic [15:0] low_i;
  logic [15:0] high_q;
  logic [15:0] cross_q;
  logic [15:0] low_q;
  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic [31:0] power;
  logic        sum_last;
  logic [42:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      product_valid   <= 1'b0;
      power_valid     <= 1'b0;
      sum_last        <= 1'b0;
      noise_valid     <= 1'b0;
    end else begin
      magnitude_valid <= is_element && port_tag[12];
      product_valid   <= magnitude_valid;
      power_valid     <= product_valid;
      sum_last        <= power_valid && power_last;
      noise_valid     <= sum_last;
    end
  end

  // the negation of -32768 is 32768, which the unsigned magnitude holds
  always_ff @(posedge clk) begin
    if (is_element && port_tag[12]) begin
      magnitude_first <= !antenna && subcarrier == 11'd0;
      magnitude_last  <= antenna && subcarrier == 11'd1199;
      magnitude_i     <= port_data[31] ? 16'd0 - port_data[31:16] : port_data[31:16];
      magnitude_q     <= port_data[15] ? 16'd0 - port_data[15:0] : port_data[15:0];
    end
    if (magnitude_valid) begin
      product_first <= magnitude_first;
      product_last  <= magnitude_last;
      high_i        <= magnitude_i[15:8] * magnitude_i[15:8];
      cross_i       <= magnitude_i[15:8] * magnitude_i[7:0];
      low_i         <= magnitude_i[7:0] * magnitude_i[7:0];
      high_q        <= magnitude_q[15:8] * magnitude_q[15:8];
      cross_q       <= magnitude_q[15:8] * magnitude_q[7:0];
      low_q         <= magnitude_q[7:0] * magnitude_q[7:0];
    end
    if (product_valid) begin
      power_first <= product_first;
      power_last  <= product_last;
      power       <= {high_i, 16'd0} + {7'd0, cross_i, 9'd0} + {16'd0, low_i}
                   + {high_q, 16'd0} + {7'd0, cross_q, 9'd0} + {16'd0, low_q};
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      sum <= (power_first ? 43'd0 : sum) + {11'd0, power};
    end
    if (sum_last) begin
      noise_floor <= {1'b0, sum[42:12]};
    end
  end

endmodule
