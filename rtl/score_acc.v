// Score accumulator

module score_acc (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        slice_valid,
  input  wire [51:0] slice_value,
  input  wire        slice_key_first,
  input  wire        slice_key_last,
  input  wire        slice_masked,
  input  wire        slice_block_last,
  input  wire        slice_row_first,
  input  wire        slice_row_last,
  input  wire        slice_nan,
  output wire        score_valid,
  output wire [31:0] score,
  output wire        score_masked,
  output wire        score_block_last,
  output wire        score_row_first,
  output wire        score_row_last,
  output wire        score_nan
);

  localparam [31:0] NEGATIVE_INFINITY = 32'hFF800000;

  // Accumulate the slices of one key exactly
  reg [51:0] total;
  reg        total_nan;
  reg        total_row_first;

  wire [51:0] running_sum = total + slice_value;

  always @(posedge clk) begin
    if (slice_valid) begin
      total <= slice_key_first ? slice_value : running_sum;
    end
  end

  // Collect NaN and row start over the key
  always @(posedge clk) begin
    if (!rst_n) begin
      total_nan <= 1'b0;
      total_row_first <= 1'b0;
    end
    else if (slice_valid) begin
      total_nan <= slice_nan | (~slice_key_first & total_nan);
      total_row_first <= slice_row_first | (~slice_key_first & total_row_first);
    end
  end

  // Mark the key's total
  reg one_valid;
  reg one_masked;
  reg one_block_last;
  reg one_row_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
      one_masked <= 1'b0;
      one_block_last <= 1'b0;
      one_row_last <= 1'b0;
    end
    else begin
      one_valid <= slice_valid & slice_key_last;
      one_masked <= slice_masked;
      one_block_last <= slice_block_last;
      one_row_last <= slice_row_last;
    end
  end

  // Take the magnitude, counting zeros on the ones' complement
  wire        negative = total[51];
  wire [49:0] complement = total[49:0] ^ {50{negative}};
  wire [49:0] magnitude = complement + {49'd0, negative};
  wire [5:0]  leading_zeros;

  leading_zero_count #(
    .WIDTH(50),
    .COUNT_WIDTH(6)
  ) magnitude_zeros (
    .value(complement),
    .count(leading_zeros)
  );

  // Count trailing zeros, the same for the magnitude
  wire [49:0] reversed;
  wire [5:0]  trailing_zeros;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 50; bit_index = bit_index + 1) begin : reverse
      assign reversed[bit_index] = total[49-bit_index];
    end
  endgenerate

  leading_zero_count #(
    .WIDTH(50),
    .COUNT_WIDTH(6)
  ) magnitude_trailing (
    .value(reversed),
    .count(trailing_zeros)
  );

  // Register the magnitude
  reg [49:0] two_magnitude;
  reg [5:0]  two_shift;
  reg [5:0]  two_trailing;
  reg        two_negative;
  reg        two_valid;
  reg        two_masked;
  reg        two_block_last;
  reg        two_row_first;
  reg        two_row_last;
  reg        two_nan;

  always @(posedge clk) begin
    two_magnitude <= magnitude;
    two_shift <= leading_zeros;
    two_trailing <= trailing_zeros;
    two_negative <= negative;
    two_nan <= total_nan;
    two_row_first <= total_row_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
      two_masked <= 1'b0;
      two_block_last <= 1'b0;
      two_row_last <= 1'b0;
    end
    else begin
      two_valid <= one_valid;
      two_masked <= one_masked;
      two_block_last <= one_block_last;
      two_row_last <= one_row_last;
    end
  end

  // Normalize the magnitude. A negative power of two lands one place
  // higher, because its zeros were counted on the ones' complement.
  wire [50:0] normalized = {1'b0, two_magnitude} << two_shift;
  wire        power_of_two = normalized[50];
  wire        zero = (two_trailing == 6'd50);

  // Round to nearest even, the sticky bit from the zero counts
  wire [23:0] truncated = normalized[49:26];
  wire        guard = normalized[25];
  wire [6:0]  lowest_one = {1'b0, two_trailing} + {1'b0, two_shift};
  wire        sticky = (lowest_one < 7'd25);
  wire        round_up = guard & (sticky | truncated[0]);
  wire [24:0] rounded = {1'b0, truncated} + {24'd0, round_up};
  wire [7:0]  exponent = 8'd150 - {2'd0, two_shift};
  wire        carry = rounded[24] | power_of_two;
  wire [7:0]  final_exponent = exponent + {7'd0, carry};
  wire [22:0] fraction = power_of_two ? 23'd0 : rounded[22:0];

  // Register the score
  reg [31:0] three_score;
  reg        three_valid;
  reg        three_masked;
  reg        three_block_last;
  reg        three_row_first;
  reg        three_row_last;
  reg        three_nan;

  always @(posedge clk) begin
    three_score <= two_masked ? NEGATIVE_INFINITY : (zero ? 32'd0 : {two_negative, final_exponent, fraction});
    three_nan <= two_nan;
    three_row_first <= two_row_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
      three_masked <= 1'b0;
      three_block_last <= 1'b0;
      three_row_last <= 1'b0;
    end
    else begin
      three_valid <= two_valid;
      three_masked <= two_masked;
      three_block_last <= two_block_last;
      three_row_last <= two_row_last;
    end
  end

  assign score_valid = three_valid;
  assign score = three_score;
  assign score_masked = three_masked;
  assign score_block_last = three_block_last;
  assign score_row_first = three_row_first;
  assign score_row_last = three_row_last;
  assign score_nan = three_nan;

endmodule
