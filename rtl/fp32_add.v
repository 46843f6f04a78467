// FP32 adder

module fp32_add (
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

  // Order operands by magnitude
  wire a_larger = (a[30:0] >= b[30:0]);

  // Find exponent distances both ways
  wire [8:0] a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  wire [8:0] b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  wire       a_exponent_larger = ~a_minus_b[8];
  wire       a_far = (a_minus_b[7:5] != 3'd0);
  wire       b_far = (b_minus_a[7:5] != 3'd0);

  // Align each operand by the other's distance, before either compare is known
  wire [50:0] b_shifted = a_far ? 51'd0 : ({b_significand, 27'd0} >> a_minus_b[4:0]);
  wire [50:0] a_shifted = b_far ? 51'd0 : ({a_significand, 27'd0} >> b_minus_a[4:0]);
  wire [25:0] b_mask = a_far ? 26'h3FFFFFF : ~(26'h3FFFFFF << a_minus_b[4:0]);
  wire [25:0] a_mask = b_far ? 26'h3FFFFFF : ~(26'h3FFFFFF << b_minus_a[4:0]);
  wire        b_sticky = |(b_significand & b_mask[25:2]);
  wire        a_sticky = |(a_significand & a_mask[25:2]);

  // Choose the smaller operand, unshifted when exponents are equal
  wire        equal_exponents = (a[30:23] == b[30:23]);
  wire [23:0] large_significand = a_larger ? a_significand : b_significand;
  wire [23:0] equal_small = a_larger ? b_significand : a_significand;
  wire [50:0] shifted = a_exponent_larger ? b_shifted : a_shifted;
  wire [25:0] small_window = equal_exponents ? {equal_small, 2'b00} : shifted[50:25];
  wire        sticky = a_exponent_larger ? b_sticky : a_sticky;

  // Register stage one
  reg [23:0] one_large;
  reg [25:0] one_small;
  reg        one_sticky;
  reg [7:0]  one_exponent;
  reg        one_subtract;
  reg        one_sign;
  reg        one_infinite;
  reg        one_infinite_sign;

  always @(posedge clk) begin
    one_large <= large_significand;
    one_small <= small_window;
    one_sticky <= sticky;
    one_exponent <= a_exponent_larger ? a[30:23] : b[30:23];
    one_subtract <= a[31] ^ b[31];
    one_sign <= a_larger ? a[31] : b[31];
    one_infinite <= a_infinite | b_infinite;
    one_infinite_sign <= a_infinite ? a[31] : b[31];
  end

  // Add or subtract magnitudes
  wire [27:0] large_extended = {1'b0, one_large, 3'b000};
  wire [27:0] small_extended = {1'b0, one_small, one_sticky};
  wire [27:0] sum = large_extended + (small_extended ^ {28{one_subtract}}) + {27'd0, one_subtract};

  // Count leading zeros below the carry bit
  wire [4:0] leading_zeros;

  leading_zero_count #(
    .WIDTH(27),
    .COUNT_WIDTH(5)
  ) sum_zeros (
    .value(sum[26:0]),
    .count(leading_zeros)
  );

  // Register stage two
  reg [27:0] two_sum;
  reg [4:0]  two_shift;
  reg [7:0]  two_exponent;
  reg        two_sign;
  reg        two_infinite;
  reg        two_infinite_sign;

  always @(posedge clk) begin
    two_sum <= sum;
    two_shift <= leading_zeros;
    two_exponent <= one_exponent;
    two_sign <= one_sign;
    two_infinite <= one_infinite;
    two_infinite_sign <= one_infinite_sign;
  end

  // Normalize by at most one place on the rounding path
  wire        carry = two_sum[27];
  wire        top = two_sum[26];
  wire        next = two_sum[25];
  wire [23:0] truncated = carry ? two_sum[27:4] : (top ? two_sum[26:3] : two_sum[25:2]);
  wire        guard = carry ? two_sum[3] : (top ? two_sum[2] : two_sum[1]);
  wire        sticky_low = carry ? (|two_sum[2:0]) : (top ? (|two_sum[1:0]) : two_sum[0]);

  // Shift exactly on the cancellation path, where nothing is lost
  wire        cancellation = ~carry & ~top & ~next;
  wire [26:0] normalized = two_sum[26:0] << two_shift;
  wire        cancelled = cancellation & (two_shift == 5'd27);

  // Round to nearest even
  wire        round_up = ~cancellation & guard & (sticky_low | truncated[0]);
  wire [24:0] rounded = {1'b0, truncated} + {24'd0, round_up};
  wire [22:0] fraction = cancellation ? normalized[25:3] : rounded[22:0];

  // Find the exponent before and after a rounding carry
  wire signed [9:0] base_exponent = $signed({2'b00, two_exponent});
  wire signed [9:0] exponent = carry ? (base_exponent + 10'sd1) : (top ? base_exponent : (next ? (base_exponent - 10'sd1) : (base_exponent - $signed({5'd0, two_shift}))));
  wire        round_carry = rounded[24] & ~cancellation;
  wire signed [9:0] exponent_up = exponent + 10'sd1;
  wire        overflow = round_carry ? (exponent_up > 10'sd254) : (exponent > 10'sd254);
  wire        underflow = round_carry ? (exponent_up < 10'sd1) : (exponent < 10'sd1);
  wire [7:0]  final_exponent = round_carry ? exponent_up[7:0] : exponent[7:0];

  // Select special results
  reg [31:0] result;

  always @(*) begin
    if (two_infinite) begin
      result = {two_infinite_sign, 8'd255, 23'd0};
    end
    else if (cancelled) begin
      result = 32'd0;
    end
    else if (overflow) begin
      result = {two_sign, 8'd255, 23'd0};
    end
    else if (underflow) begin
      result = 32'd0;
    end
    else begin
      result = {two_sign, final_exponent, fraction};
    end
  end

  // Register the result
  always @(posedge clk) begin
    y <= result;
  end

endmodule
