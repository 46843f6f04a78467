// Probability rounding to E4M3

module probability_round (
  input  wire [16:0] value,
  input  wire [5:0]  shift,
  input  wire        zero,
  output wire [7:0]  code
);

  // Place the rounding point, 2^-3 of the leading bit for normal results
  // and 2^-9 absolute for subnormal results
  wire       normal = (shift <= 6'd5);
  wire [4:0] point = normal ? 5'd12 : ((shift >= 6'd11) ? 5'd18 : ({1'b0, shift[3:0]} + 5'd7));
  wire [34:0] spread = {value, 18'd0} >> point;
  wire [16:0] quotient = spread[34:18];
  wire        guard = spread[17];
  wire        sticky = |spread[16:0];

  // Round to nearest even, a carry moves into the exponent field
  wire       round_up = guard & (sticky | quotient[0]);
  wire [6:0] offset = normal ? {1'b0, 3'd5 - shift[2:0], 3'd0} : 7'd0;
  wire [6:0] sum = offset + quotient[6:0] + {6'd0, round_up};

  assign code = zero ? 8'd0 : {1'b0, sum};

endmodule
