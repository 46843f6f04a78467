// BF16 rounding

module bf16_round (
  input  wire [31:0] value,
  output wire [15:0] rounded
);

  // Round to nearest even by adding just under half, plus the kept LSB
  wire [31:0] biased = value + 32'h00007FFF + {31'd0, value[16]};

  assign rounded = biased[31:16];

endmodule
