// Block probability sum

module block_sum (
  input  wire        clk,
  input  wire [63:0] probability,
  output reg  [31:0] sum
);

  // Decode probabilities to multiples of 2^-9
  wire [8*13-1:0] rows;

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : decode
      wire [2:0]  field = probability[8*k+3 +: 3];
      wire [2:0]  mantissa = probability[8*k +: 3];
      wire [12:0] normal = {9'd0, 1'b1, mantissa} << (field - 3'd1);
      wire        subnormal = (field == 3'd0);

      assign rows[13*k +: 13] = subnormal ? {10'd0, mantissa} : normal;
    end
  endgenerate

  // Reduce to two rows
  wire [25:0] reduced;

  carry_save_tree #(
    .ROWS(8),
    .WIDTH(13),
    .OUTPUTS(2)
  ) sum_tree (
    .rows(rows),
    .sums(reduced)
  );

  reg [25:0] one_rows;

  always @(posedge clk) begin
    one_rows <= reduced;
  end

  // Add and count leading zeros
  wire [12:0] total = one_rows[12:0] + one_rows[25:13];
  wire [3:0]  leading_zeros;

  leading_zero_count #(
    .WIDTH(13),
    .COUNT_WIDTH(4)
  ) total_zeros (
    .value(total),
    .count(leading_zeros)
  );

  reg [12:0] two_total;
  reg [3:0]  two_shift;

  always @(posedge clk) begin
    two_total <= total;
    two_shift <= leading_zeros;
  end

  // Pack the exact sum as FP32
  wire [12:0] normalized = two_total << two_shift;
  wire [7:0]  exponent = 8'd130 - {4'd0, two_shift};

  always @(posedge clk) begin
    sum <= (two_total == 13'd0) ? 32'd0 : {1'b0, exponent, normalized[11:0], 11'd0};
  end

endmodule
