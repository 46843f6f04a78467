// Exponential evaluation

module exp2_evaluate (
  input  wire        clk,
  input  wire [31:0] difference,
  output reg  [16:0] value,
  output reg  [5:0]  shift,
  output reg         zero
);

  // Convert the difference to fixed point with 10 fraction bits
  wire [7:0]  exponent = difference[30:23];
  wire [23:0] significand = {1'b1, difference[22:0]};
  wire [7:0]  distance = 8'd140 - exponent;
  wire        in_range = (exponent >= 8'd117) & (exponent <= 8'd132);
  wire [23:0] aligned = significand >> distance[4:0];
  wire [15:0] fixed = in_range ? aligned[15:0] : 16'd0;

  // Look up the segment
  wire [16:0] base;
  wire [10:0] slope;

  exp2_table segment (
    .index(fixed[9:5]),
    .base(base),
    .slope(slope)
  );

  // Register the segment
  reg [16:0] one_base;
  reg [10:0] one_slope;
  reg [4:0]  one_remainder;
  reg [5:0]  one_shift;
  reg        one_zero;

  always @(posedge clk) begin
    one_base <= base;
    one_slope <= slope;
    one_remainder <= fixed[4:0];
    one_shift <= fixed[15:10];
    one_zero <= (exponent >= 8'd133);
  end

  // Form 32 x base + 31 - slope x remainder, whose top bits are the value
  wire [7*22-1:0] rows;

  genvar k;

  generate
    for (k = 0; k < 5; k = k + 1) begin : partial
      wire [21:0] product = one_remainder[k] ? ({11'd0, one_slope} << k) : 22'd0;

      assign rows[22*k +: 22] = ~product;
    end
  endgenerate

  assign rows[22*5 +: 22] = {one_base, 5'd31};
  assign rows[22*6 +: 22] = 22'd5;

  wire [43:0] reduced;

  carry_save_tree #(
    .ROWS(7),
    .WIDTH(22),
    .OUTPUTS(2)
  ) product_tree (
    .rows(rows),
    .sums(reduced)
  );

  wire [21:0] total = reduced[21:0] + reduced[43:22];

  // Register the value
  always @(posedge clk) begin
    value <= total[21:5];
    shift <= one_shift;
    zero <= one_zero;
  end

endmodule
