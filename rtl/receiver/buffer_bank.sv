module buffer_bank (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [10:0] word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data_0,
  output logic [63:0] read_data_1,
  output logic [63:0] read_data_2
);

  logic [63:0] macro_data_0;
  logic [63:0] macro_data_1;
  logic [63:0] macro_data_2;

  sram_512x64 u_sram_0 (
    .clk          (clk),
    .enable       (access && word[10:9] == 2'd0),
    .write_enable (write),
    .address      (word[8:0]),
    .write_data   (write_data),
    .read_data    (macro_data_0)
  );

  sram_512x64 u_sram_1 (
    .clk          (clk),
    .enable       (access && word[10:9] == 2'd1),
    .write_enable (write),
    .address      (word[8:0]),
    .write_data   (write_data),
    .read_data    (macro_data_1)
  );

  sram_512x64 u_sram_2 (
    .clk          (clk),
    .enable       (access && word[10:9] == 2'd2),
    .write_enable (write),
    .address      (word[8:0]),
    .write_data   (write_data),
    .read_data    (macro_data_2)
  );

  // the macro's clock-to-output leaves no room for a select before the first register
  always_ff @(posedge clk) begin
    read_data_0 <= macro_data_0;
    read_data_1 <= macro_data_1;
    read_data_2 <= macro_data_2;
  end

endmodule
