// Log-sum-exp

module log_sum_exp (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [31:0] maximum,
  input  wire [31:0] sum,
  output reg  [31:0] result
);

  // Natural logarithm of two, 0x3F317218 in FP32
  localparam [23:0] LN2_SIGNIFICAND = 24'hB17218;
  localparam signed [9:0] LN2_EXPONENT = 10'sd126;

  // Capture the row's final state
  reg [31:0] maximum_q;
  reg [31:0] sum_q;

  always @(posedge clk) begin
    if (start) begin
      maximum_q <= maximum;
      sum_q <= sum;
    end
  end

  // Look up the logarithm table
  wire [16:0] table_base;
  wire [11:0] table_slope;

  log2_table logarithm (
    .index(sum_q[22:18]),
    .base(table_base),
    .slope(table_slope)
  );

  reg [16:0] base_q;
  reg [11:0] slope_q;
  reg [9:0]  fraction_q;
  reg [7:0]  exponent_q;

  always @(posedge clk) begin
    base_q <= table_base;
    slope_q <= table_slope;
    fraction_q <= sum_q[17:8];
    exponent_q <= sum_q[30:23];
  end

  // Scale the slope by the fraction
  reg [16:0] base_scaled;
  reg [21:0] slope_product;
  reg [7:0]  exponent_scaled;

  always @(posedge clk) begin
    base_scaled <= base_q;
    slope_product <= slope_q * fraction_q;
    exponent_scaled <= exponent_q;
  end

  // Form L2 in fixed point with 16 fraction bits
  wire signed [8:0]  unbiased = $signed({1'b0, exponent_scaled}) - 9'sd127;
  wire signed [25:0] fixed = $signed({unbiased, 16'd0}) + $signed({9'd0, base_scaled}) + $signed({14'd0, slope_product[21:10]});

  reg signed [25:0] fixed_q;

  always @(posedge clk) begin
    fixed_q <= fixed;
  end

  // Convert L2 to FP32 exactly
  wire [25:0] magnitude = fixed_q[25] ? -fixed_q : fixed_q;
  wire [4:0]  leading_zeros;

  leading_zero_count #(
    .WIDTH(25),
    .COUNT_WIDTH(5)
  ) fixed_zeros (
    .value(magnitude[24:0]),
    .count(leading_zeros)
  );

  wire [24:0] normalized = magnitude[24:0] << leading_zeros;
  wire [7:0]  biased = 8'd135 - {3'd0, leading_zeros};
  wire [31:0] logarithm_fp32 = (magnitude == 26'd0) ? 32'd0 : {fixed_q[25], biased, normalized[23:1]};

  reg [31:0] logarithm_q;

  always @(posedge clk) begin
    logarithm_q <= logarithm_fp32;
  end

  // Add the maximum
  wire [31:0] total;

  fp32_add add_maximum (
    .clk(clk),
    .a(maximum_q),
    .b(logarithm_q),
    .y(total)
  );

  // Time the sum, valid eight cycles after the start
  reg [7:0] start_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 8'd0;
    end
    else begin
      start_delay <= {start_delay[6:0], start};
    end
  end

  // Scale by ln 2 in a serial multiplier, two bits of the constant per cycle,
  // because the result is needed only once per row
  reg [23:0] multiplicand;
  reg [25:0] multiplicand_triple;
  reg [47:0] product;
  reg [3:0]  step;
  reg        multiplying;
  reg [7:0]  total_exponent;
  reg        total_sign;
  reg        total_zero;
  reg        total_infinite;

  wire [23:0] total_significand = {1'b1, total[22:0]};
  wire [23:0] constant_left = LN2_SIGNIFICAND << {step, 1'b0};
  wire [1:0]  digit = constant_left[23:22];

  reg [25:0] partial;

  always @(*) begin
    case (digit)
      2'd0: partial = 26'd0;
      2'd1: partial = {2'd0, multiplicand};
      2'd2: partial = {1'b0, multiplicand, 1'b0};
      default: partial = multiplicand_triple;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
    end
    else if (start_delay[7]) begin
      multiplying <= 1'b1;
    end
    else if (multiplying) begin
      multiplying <= (step != 4'd11);
    end
  end

  always @(posedge clk) begin
    if (start_delay[7]) begin
      multiplicand <= total_significand;
      multiplicand_triple <= {2'd0, total_significand} + {1'b0, total_significand, 1'b0};
      product <= 48'd0;
      step <= 4'd0;
      total_exponent <= total[30:23];
      total_sign <= total[31];
      total_zero <= (total[30:23] == 8'd0);
      total_infinite <= (total[30:23] == 8'd255);
    end
    else if (multiplying) begin
      product <= {product[45:0], 2'b00} + {22'd0, partial};
      step <= step + 4'd1;
    end
  end

  // Normalize by at most one place and round to nearest even
  wire             high = product[47];
  wire [23:0]      truncated = high ? product[47:24] : product[46:23];
  wire             guard = high ? product[23] : product[22];
  wire             sticky = high ? (|product[22:0]) : (|product[21:0]);
  wire             round_up = guard & (sticky | truncated[0]);
  wire [24:0]      rounded = {1'b0, truncated} + {24'd0, round_up};
  wire signed [9:0] exponent = $signed({2'b00, total_exponent}) + LN2_EXPONENT - 10'sd127 + $signed({9'd0, high}) + $signed({9'd0, rounded[24]});

  // Select special results as the FP32 multiplier does
  reg [31:0] scaled;

  always @(*) begin
    if (total_infinite) begin
      scaled = {total_sign, 8'd255, 23'd0};
    end
    else if (total_zero) begin
      scaled = {total_sign, 31'd0};
    end
    else if (exponent > 10'sd254) begin
      scaled = {total_sign, 8'd255, 23'd0};
    end
    else if (exponent < 10'sd1) begin
      scaled = {total_sign, 31'd0};
    end
    else begin
      scaled = {total_sign, exponent[7:0], rounded[22:0]};
    end
  end

  // Register the result once the last step is in
  reg multiplied;

  always @(posedge clk) begin
    if (!rst_n) begin
      multiplied <= 1'b0;
    end
    else begin
      multiplied <= multiplying & (step == 4'd11);
    end
  end

  always @(posedge clk) begin
    if (multiplied) begin
      result <= scaled;
    end
  end

endmodule
