// One-word SRAM write buffer

module write_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        read,
  input  wire [7:0]  read_address,
  input  wire        write,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_data,
  output wire        sram_enable,
  output wire        sram_write,
  output wire [7:0]  sram_address,
  output wire [63:0] sram_data
);

  reg        held_valid;
  reg [7:0]  held_address;
  reg [63:0] held_data;
  wire       held_clk;

  // Hold a write that meets a read or an older held write
  wire hold = write & (read | held_valid);

  // Let the read go first, then the held word, then a new word
  assign sram_enable = read | held_valid | write;
  assign sram_write = ~read & (held_valid | write);
  assign sram_address = read ? read_address : (held_valid ? held_address : write_address);
  assign sram_data = held_valid ? held_data : write_data;

  // Track the held word
  always @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (hold)
      held_valid <= 1'b1;
    else if (~read)
      held_valid <= 1'b0;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  // Capture the held word
  always @(posedge held_clk) begin
    held_address <= write_address;
    held_data <= write_data;
  end

endmodule
