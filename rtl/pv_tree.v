// Probability and value tree

`include "attn_params.vh"

module pv_tree (
  input  wire                                  clk,
  input  wire                                  rst_n,
  input  wire                                  value_valid,
  input  wire                                  value_first,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]         value_data,
  input  wire [63:0]                           blk_prob,
  input  wire [7:0]                            blk_mask,
  input  wire                                  nan_clear,
  output wire [32*((`ATTN_LANE_WIDTH+4)/8)-1:0] tree_value,
  output reg                                   value_nan
);

  localparam integer W = `ATTN_LANE_WIDTH;

  // One tree per eight value elements, one tree at W = 4
  localparam integer TREES = (W + 4) / 8;

  // Form one exact E4M3 product as sign, exponent and significand
  function [13:0] product;
    input [7:0] a;
    input [7:0] b;
    reg [3:0] a_significand;
    reg [3:0] b_significand;
    reg [3:0] a_exponent;
    reg [3:0] b_exponent;
    begin
      a_significand = (a[6:3] == 4'd0) ? {1'b0, a[2:0]} : {1'b1, a[2:0]};
      b_significand = (b[6:3] == 4'd0) ? {1'b0, b[2:0]} : {1'b1, b[2:0]};
      a_exponent = (a[6:3] == 4'd0) ? 4'd1 : a[6:3];
      b_exponent = (b[6:3] == 4'd0) ? 4'd1 : b[6:3];
      product = {a[7] ^ b[7], {1'b0, a_exponent} + {1'b0, b_exponent}, {4'd0, a_significand} * {4'd0, b_significand}};
    end
  endfunction

  // Pick the larger of two exponents
  function [4:0] larger;
    input [4:0] a;
    input [4:0] b;
    begin
      larger = (a > b) ? a : b;
    end
  endfunction

  // Track the key half of a beat at W = 4
  reg  half_toggle;
  wire half = value_first ? 1'b0 : half_toggle;

  always @(posedge clk) begin
    if (!rst_n) begin
      half_toggle <= 1'b0;
    end
    else begin
      half_toggle <= ~half;
    end
  end

  // Force masked keys to +0 on both operands
  wire [63:0] probability;

  genvar key;

  generate
    for (key = 0; key < 8; key = key + 1) begin : operand
      assign probability[8*key +: 8] = blk_mask[key] ? 8'h00 : blk_prob[8*key +: 8];
    end
  endgenerate

  // Detect NaN values of unmasked keys
  wire [W-1:0] element_nan;

  genvar element;

  generate
    for (element = 0; element < W; element = element + 1) begin : nan_check
      wire key_mask;

      if (W == 4) begin : narrow
        assign key_mask = half ? blk_mask[element + 4] : blk_mask[element];
      end
      else begin : wide
        assign key_mask = blk_mask[element % 8];
      end

      assign element_nan[element] = (value_data[8*element +: 7] == 7'h7F) & ~key_mask;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      value_nan <= 1'b0;
    end
    else begin
      value_nan <= (value_nan & ~nan_clear) | (value_valid & (|element_nan));
    end
  end

  // Build each tree of eight products
  genvar tree;

  generate
    for (tree = 0; tree < TREES; tree = tree + 1) begin : value_tree

      // Stage 0: form the products of this beat
      reg [8*14-1:0] products;

      if (W == 4) begin : narrow
        // Hold the first four products unaligned until the second beat
        wire [4*14-1:0] beat_products;

        for (key = 0; key < 4; key = key + 1) begin : form
          wire [7:0] value_byte = (half ? blk_mask[key + 4] : blk_mask[key]) ? 8'h00 : value_data[8*key +: 8];
          wire [7:0] probability_byte = half ? probability[8*(key + 4) +: 8] : probability[8*key +: 8];

          assign beat_products[14*key +: 14] = product(probability_byte, value_byte);
        end

        always @(posedge clk) begin
          if (half) begin
            products[8*14-1:4*14] <= beat_products;
          end
          else begin
            products[4*14-1:0] <= beat_products;
          end
        end
      end
      else begin : wide
        wire [8*14-1:0] beat_products;

        for (key = 0; key < 8; key = key + 1) begin : form
          wire [7:0] value_byte = blk_mask[key] ? 8'h00 : value_data[64*tree + 8*key +: 8];

          assign beat_products[14*key +: 14] = product(probability[8*key +: 8], value_byte);
        end

        always @(posedge clk) begin
          products <= beat_products;
        end
      end

      // Stage 1: find the largest exponent and each product's distance to it
      wire [4:0] max_01 = larger(products[8 +: 5], products[22 +: 5]);
      wire [4:0] max_23 = larger(products[36 +: 5], products[50 +: 5]);
      wire [4:0] max_45 = larger(products[64 +: 5], products[78 +: 5]);
      wire [4:0] max_67 = larger(products[92 +: 5], products[106 +: 5]);
      wire [4:0] exponent_max = larger(larger(max_01, max_23), larger(max_45, max_67));

      reg [8*5-1:0] distances;
      reg [8*8-1:0] significands;
      reg [7:0]     signs;
      reg [4:0]     distance_exponent;

      for (key = 0; key < 8; key = key + 1) begin : measure
        always @(posedge clk) begin
          distances[5*key +: 5] <= exponent_max - products[14*key + 8 +: 5];
          significands[8*key +: 8] <= products[14*key +: 8];
          signs[key] <= products[14*key + 13];
        end
      end

      always @(posedge clk) begin
        distance_exponent <= exponent_max;
      end

      // Stage 2: align each product with eight guard bits, take the ones'
      // complement of negative terms and count their carry-ins in a ninth row
      wire [9*20-1:0] rows;

      for (key = 0; key < 8; key = key + 1) begin : align
        wire [4:0]  distance = distances[5*key +: 5];
        wire [15:0] widened = {significands[8*key +: 8], 8'd0};
        wire [15:0] shifted = distance[4] ? 16'd0 : (widened >> distance[3:0]);

        assign rows[20*key +: 20] = {4'd0, shifted} ^ {20{signs[key]}};
      end

      assign rows[160 +: 20] = {16'd0, 4'd0 + signs[0] + signs[1] + signs[2] + signs[3] + signs[4] + signs[5] + signs[6] + signs[7]};

      // Stage 2: reduce the rows to a sum and a carry
      wire [2*20-1:0] reduced;

      carry_save_tree #(
        .ROWS(9),
        .WIDTH(20),
        .OUTPUTS(2)
      ) reduce (
        .rows(rows),
        .sums(reduced)
      );

      reg [2*20-1:0] carry_save;
      reg [4:0]      carry_save_exponent;

      always @(posedge clk) begin
        carry_save <= reduced;
        carry_save_exponent <= distance_exponent;
      end

      // Stage 3: add the two rows and take the magnitude, with the sum less
      // one formed alongside so that a negative sum needs no increment
      wire [19:0] total = carry_save[19:0] + carry_save[39:20];
      wire [19:0] total_less_one = carry_save[19:0] + carry_save[39:20] + 20'hFFFFF;
      wire [19:0] total_magnitude = total[19] ? ~total_less_one : total;

      reg [18:0] magnitude;
      reg        sum_sign;
      reg [4:0]  sum_exponent;

      always @(posedge clk) begin
        magnitude <= total_magnitude[18:0];
        sum_sign <= total[19];
        sum_exponent <= carry_save_exponent;
      end

      // Stage 4: normalize into FP32 exactly
      wire [4:0] leading_zeros;

      leading_zero_count #(
        .WIDTH(19),
        .COUNT_WIDTH(5)
      ) sum_zeros (
        .value(magnitude),
        .count(leading_zeros)
      );

      wire [18:0] normalized = magnitude << leading_zeros;
      wire [7:0]  biased = {3'd0, sum_exponent} + 8'd117 - {3'd0, leading_zeros};
      wire [31:0] converted = (magnitude == 19'd0) ? 32'd0 : {sum_sign, biased, normalized[17:0], 5'd0};

      reg [31:0] result;

      always @(posedge clk) begin
        result <= converted;
      end

      assign tree_value[32*tree +: 32] = result;
    end
  endgenerate

endmodule
