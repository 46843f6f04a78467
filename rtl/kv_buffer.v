// Key and value SRAM banks

module kv_buffer (
  input  wire         clk,
  input  wire [7:0]   key_enable,
  input  wire [7:0]   key_write,
  input  wire [63:0]  key_address,
  input  wire [511:0] key_write_data,
  output wire [511:0] key_read_data,
  input  wire [7:0]   value_enable,
  input  wire [7:0]   value_write,
  input  wire [63:0]  value_address,
  input  wire [511:0] value_write_data,
  output wire [511:0] value_read_data
);

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : key_bank
      sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (key_enable[j]),
        .write_enable (key_write[j]),
        .address      (key_address[8 * j +: 8]),
        .write_data   (key_write_data[64 * j +: 64]),
        .read_data    (key_read_data[64 * j +: 64])
      );
    end

    for (j = 0; j < 8; j = j + 1) begin : value_bank
      sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (value_enable[j]),
        .write_enable (value_write[j]),
        .address      (value_address[8 * j +: 8]),
        .write_data   (value_write_data[64 * j +: 64]),
        .read_data    (value_read_data[64 * j +: 64])
      );
    end
  endgenerate

endmodule
