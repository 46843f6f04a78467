// Query-key product tree

`include "attn_params.vh"

module qk_tree (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             beat_valid,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]    q_slice,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]    k_slice,
  input  wire                             key_first,
  input  wire                             key_last,
  input  wire                             key_masked,
  input  wire                             block_last,
  input  wire                             row_first,
  input  wire                             row_last,
  output wire                             slice_valid,
  output wire [51:0]                      slice_value,
  output wire                             slice_key_first,
  output wire                             slice_key_last,
  output wire                             slice_masked,
  output wire                             slice_block_last,
  output wire                             slice_row_first,
  output wire                             slice_row_last,
  output wire                             slice_nan
);

  localparam integer W = `ATTN_LANE_WIDTH;
  localparam integer STAGES = 4;

  genvar i;

  // Decode elements and form exact products
  wire [8*W-1:0] product;
  wire [5*W-1:0] exponent;
  wire [W-1:0]   sign;
  wire [W-1:0]   query_nan;
  wire [W-1:0]   key_nan;

  generate
    for (i = 0; i < W; i = i + 1) begin : element
      wire [7:0] query = q_slice[8*i +: 8];
      wire [7:0] key = k_slice[8*i +: 8];
      wire       query_normal = (query[6:3] != 4'd0);
      wire       key_normal = (key[6:3] != 4'd0);
      wire [3:0] query_significand = {query_normal, query[2:0]};
      wire [3:0] key_significand = {key_normal, key[2:0]};
      wire [4:0] query_exponent = query_normal ? {1'b0, query[6:3]} : 5'd1;
      wire [4:0] key_exponent = key_normal ? {1'b0, key[6:3]} : 5'd1;

      assign product[8*i +: 8] = query_significand * key_significand;
      assign exponent[5*i +: 5] = query_exponent + key_exponent;
      assign sign[i] = query[7] ^ key[7];
      assign query_nan[i] = (query[6:0] == 7'h7F);
      assign key_nan[i] = (key[6:0] == 7'h7F);
    end
  endgenerate

  // Find the largest exponent from a thermometer code
  reg [31:0] at_least;
  reg [4:0]  largest;
  integer    element_index;
  integer    level;

  always @(*) begin
    at_least = 32'd0;
    for (level = 0; level < 32; level = level + 1) begin
      for (element_index = 0; element_index < W; element_index = element_index + 1) begin
        if ({27'd0, exponent[5*element_index +: 5]} >= level) begin
          at_least[level] = 1'b1;
        end
      end
    end
    largest = 5'd0;
    for (level = 1; level < 32; level = level + 1) begin
      if (at_least[level]) begin
        largest = level[4:0];
      end
    end
  end

  // Register the products
  reg [8*W-1:0] one_product;
  reg [5*W-1:0] one_exponent;
  reg [W-1:0]   one_sign;
  reg [4:0]     one_largest;
  reg           one_nan;

  always @(posedge clk) begin
    one_product <= product;
    one_exponent <= exponent;
    one_sign <= sign;
    one_largest <= largest;
    one_nan <= (|query_nan) | (|key_nan);
  end

  // Align each product to the largest exponent with 8 guard bits
  wire [16*W-1:0] magnitude;

  generate
    for (i = 0; i < W; i = i + 1) begin : align
      wire [4:0]  distance = one_largest - one_exponent[5*i +: 5];
      wire [15:0] shifted = {one_product[8*i +: 8], 8'd0} >> distance[3:0];

      assign magnitude[16*i +: 16] = distance[4] ? 16'd0 : shifted;
    end
  endgenerate

  // Register the aligned magnitudes with their signs
  reg [16*W-1:0] two_magnitude;
  reg [W-1:0]    two_sign;
  reg [4:0]      two_largest;
  reg            two_nan;

  always @(posedge clk) begin
    two_magnitude <= magnitude;
    two_sign <= one_sign;
    two_largest <= one_largest;
    two_nan <= one_nan;
  end

  // Invert negative terms. The tree adds the count of inverted terms. Both
  // sit in this stage and not in the alignment, so that the reduction step
  // uses at least 60% of the period.
  wire [21*W-1:0] term;

  generate
    for (i = 0; i < W; i = i + 1) begin : invert
      assign term[21*i +: 21] = {5'd0, two_magnitude[16*i +: 16]} ^ {21{two_sign[i]}};
    end
  endgenerate

  // Count the inverted terms
  reg [4:0] negatives;
  integer   term_index;

  always @(*) begin
    negatives = 5'd0;
    for (term_index = 0; term_index < W; term_index = term_index + 1) begin
      negatives = negatives + {4'd0, two_sign[term_index]};
    end
  end

  // Reduce the terms and the correction to two rows
  wire [41:0] reduced;

  carry_save_tree #(
    .ROWS(W + 1),
    .WIDTH(21),
    .OUTPUTS(2)
  ) term_tree (
    .rows({{16'd0, negatives}, term}),
    .sums(reduced)
  );

  // Register the reduced rows
  reg [41:0] three_rows;
  reg [4:0]  three_largest;
  reg        three_nan;

  always @(posedge clk) begin
    three_rows <= reduced;
    three_largest <= two_largest;
    three_nan <= two_nan;
  end

  // Add the rows and place the slice sum at its accumulator weight
  wire [20:0] slice_sum = three_rows[20:0] + three_rows[41:21];
  wire [51:0] slice_extended = {{31{slice_sum[20]}}, slice_sum};
  wire [4:0]  position = three_largest - 5'd2;

  reg [51:0] four_value;
  reg        four_nan;

  always @(posedge clk) begin
    four_value <= slice_extended << position;
    four_nan <= three_nan;
  end

  // Delay the beat controls with the data
  reg [7*STAGES-1:0] control;

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= {7*STAGES{1'b0}};
    end
    else begin
      control <= {control[7*(STAGES-1)-1:0], beat_valid, key_first, key_last, key_masked, block_last, row_first, row_last};
    end
  end

  assign slice_valid = control[7*STAGES-1];
  assign slice_key_first = control[7*STAGES-2];
  assign slice_key_last = control[7*STAGES-3];
  assign slice_masked = control[7*STAGES-4];
  assign slice_block_last = control[7*STAGES-5];
  assign slice_row_first = control[7*STAGES-6];
  assign slice_row_last = control[7*STAGES-7];
  assign slice_value = four_value;
  assign slice_nan = four_nan;

endmodule
