// Overwriting model of fakeram7_128x64

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:127];

  // Replace the word on a write
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Register the old word on every enabled cycle
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
