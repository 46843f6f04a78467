// FP32 reciprocal

module fp32_reciprocal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [31:0] divisor,
  output reg  [31:0] quotient
);

  // Two quotient bits per cycle after the leading one
  localparam [3:0] STEPS = 4'd12;

  reg        busy;
  reg [3:0]  step;
  reg [23:0] significand;
  reg [25:0] triple;
  reg [23:0] remainder;
  reg [24:0] bits;
  reg [7:0]  exponent;
  reg        exact;

  // Compare four times the remainder against one to three divisors
  wire [26:0] shifted = {1'b0, remainder, 2'b00};
  wire [26:0] less_one = shifted - {3'd0, significand};
  wire [26:0] less_two = shifted - {2'd0, significand, 1'b0};
  wire [26:0] less_three = shifted - {1'b0, triple};

  reg [1:0]  digit;
  reg [23:0] remainder_next;

  always @(*) begin
    if (!less_three[26]) begin
      digit = 2'd3;
      remainder_next = less_three[23:0];
    end
    else if (!less_two[26]) begin
      digit = 2'd2;
      remainder_next = less_two[23:0];
    end
    else if (!less_one[26]) begin
      digit = 2'd1;
      remainder_next = less_one[23:0];
    end
    else begin
      digit = 2'd0;
      remainder_next = shifted[23:0];
    end
  end

  // Run the division, first bit one since the significand is above 2^23
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
    end
    else if (busy & (step == STEPS)) begin
      busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      significand <= {1'b1, divisor[22:0]};
      triple <= {2'b00, 1'b1, divisor[22:0]} + {1'b0, 1'b1, divisor[22:0], 1'b0};
      remainder <= 24'h800000 - {1'b0, divisor[22:0]};
      bits <= 25'd1;
      exponent <= divisor[30:23];
      exact <= (divisor[22:0] == 23'd0);
      step <= 4'd0;
    end
    else if (busy & (step != STEPS)) begin
      remainder <= remainder_next;
      bits <= {bits[22:0], digit};
      step <= step + 4'd1;
    end
  end

  // Round the 25 quotient bits to nearest even
  wire [23:0] truncated = bits[24:1];
  wire        round_up = bits[0] & ((remainder != 24'd0) | truncated[0]);
  wire [24:0] rounded = {1'b0, truncated} + {24'd0, round_up};
  wire [7:0]  biased = 8'd253 - exponent + {7'd0, rounded[24]};
  wire [31:0] result = exact ? {1'b0, 8'd254 - exponent, 23'd0} : {1'b0, biased, rounded[22:0]};

  always @(posedge clk) begin
    if (busy & (step == STEPS)) begin
      quotient <= result;
    end
  end

endmodule
