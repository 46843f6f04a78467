// FP32 multiplier

module fp32_mul (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output reg  [31:0] y
);

  // Unpack operands, exponent 0 taken as zero
  wire        a_zero = (a[30:23] == 8'd0);
  wire        b_zero = (b[30:23] == 8'd0);
  wire        a_infinite = (a[30:23] == 8'd255);
  wire        b_infinite = (b[30:23] == 8'd255);
  wire [23:0] a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  wire [23:0] b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Form partial products
  wire [24*48-1:0] partial_rows;

  genvar row;

  generate
    for (row = 0; row < 24; row = row + 1) begin : partial
      assign partial_rows[row*48 +: 48] = b_significand[row] ? ({24'd0, a_significand} << row) : 48'd0;
    end
  endgenerate

  // Reduce partial products to three rows
  wire [3*48-1:0] reduced_rows;

  carry_save_tree #(
    .ROWS(24),
    .WIDTH(48),
    .OUTPUTS(3)
  ) product_tree (
    .rows(partial_rows),
    .sums(reduced_rows)
  );

  // Register stage one
  reg [3*48-1:0]  one_rows;
  reg signed [9:0] one_exponent;
  reg             one_sign;
  reg             one_zero;
  reg             one_infinite;

  always @(posedge clk) begin
    one_rows <= reduced_rows;
    one_exponent <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    one_sign <= a[31] ^ b[31];
    one_zero <= a_zero | b_zero;
    one_infinite <= a_infinite | b_infinite;
  end

  // Add the last rows
  wire [2*48-1:0] final_rows;

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(48),
    .OUTPUTS(2)
  ) final_tree (
    .rows(one_rows),
    .sums(final_rows)
  );

  wire [47:0] product = final_rows[47:0] + final_rows[95:48];

  // Register stage two
  reg [25:0]       two_product;
  reg              two_sticky;
  reg signed [9:0] two_exponent;
  reg              two_sign;
  reg              two_zero;
  reg              two_infinite;

  always @(posedge clk) begin
    two_product <= product[47:22];
    two_sticky <= |product[21:0];
    two_exponent <= one_exponent;
    two_sign <= one_sign;
    two_zero <= one_zero;
    two_infinite <= one_infinite;
  end

  // Normalize by at most one place
  wire             high = two_product[25];
  wire [23:0]      truncated = high ? two_product[25:2] : two_product[24:1];
  wire             guard = high ? two_product[1] : two_product[0];
  wire             sticky = high ? (two_product[0] | two_sticky) : two_sticky;
  wire signed [9:0] exponent = two_exponent + $signed({9'd0, high});

  // Round to nearest even
  wire        round_up = guard & (sticky | truncated[0]);
  wire [24:0] rounded = {1'b0, truncated} + {24'd0, round_up};
  wire signed [9:0] final_exponent = exponent + $signed({9'd0, rounded[24]});

  // Select special results
  reg [31:0] result;

  always @(*) begin
    if (two_infinite) begin
      result = {two_sign, 8'd255, 23'd0};
    end
    else if (two_zero) begin
      result = {two_sign, 31'd0};
    end
    else if (final_exponent > 10'sd254) begin
      result = {two_sign, 8'd255, 23'd0};
    end
    else if (final_exponent < 10'sd1) begin
      result = {two_sign, 31'd0};
    end
    else begin
      result = {two_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Register the result
  always @(posedge clk) begin
    y <= result;
  end

endmodule
