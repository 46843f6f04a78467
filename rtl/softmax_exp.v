// Block softmax

module softmax_exp (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scaled_valid,
  input  wire [31:0] scaled,
  input  wire        scaled_masked,
  input  wire        scaled_largest,
  input  wire        scaled_block_last,
  input  wire        scaled_row_first,
  input  wire        scaled_row_last,
  input  wire        scaled_nan,
  output reg         blk_valid,
  output reg  [63:0] blk_prob,
  output reg  [7:0]  blk_mask,
  output reg         blk_update,
  output reg         blk_first,
  output reg  [31:0] blk_factor,
  output reg         blk_row_last,
  output reg         row_done,
  output reg  [31:0] row_m,
  output reg  [31:0] row_l,
  output reg         row_nan,
  output reg         row_empty
);

  localparam [31:0] NEGATIVE_INFINITY = 32'hFF800000;

  // Cycles from a block's last scaled score to its outputs, fixed by the
  // datapath below for a value offset of 16.
  localparam integer BLOCK_DELAY = 6;

  // Cycles from a block's outputs to the row's outputs
  localparam integer ROW_DELAY = 8;

  wire block_end = scaled_valid & scaled_block_last;

  // Keep the block's first seven scaled scores and masks
  reg [7*32-1:0] held;
  reg [6:0]      held_mask;

  always @(posedge clk) begin
    if (scaled_valid) begin
      held <= {scaled, held[7*32-1:32]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_mask <= 7'h7F;
    end
    else if (scaled_valid) begin
      held_mask <= {scaled_masked, held_mask[6:1]};
    end
  end

  // Select the new maximum rather than compare for it. The scaled scores
  // were ranked by their raw scores three cycles earlier, so the block's
  // nine subtractions start in the cycle its last scaled score arrives.
  reg  [31:0] running;
  wire [31:0] maximum = scaled_largest ? scaled : running;

  always @(posedge clk) begin
    if (scaled_valid) begin
      running <= (scaled_row_first & ~scaled_largest) ? NEGATIVE_INFINITY : maximum;
    end
  end

  // Track the row's flags
  reg row_any;
  reg row_invalid;
  reg row_loaded;

  wire any_next = ~scaled_masked | (~scaled_row_first & row_any);
  wire invalid_next = (scaled_nan & ~scaled_masked) | (~scaled_row_first & row_invalid);
  wire [7:0] mask = {scaled_masked, held_mask};
  wire update = ~(&mask);

  always @(posedge clk) begin
    if (!rst_n) begin
      row_any <= 1'b0;
      row_invalid <= 1'b0;
      row_loaded <= 1'b0;
    end
    else if (scaled_valid) begin
      row_any <= any_next;
      row_invalid <= invalid_next;
      row_loaded <= (~scaled_row_first & row_loaded) | (block_end & update);
    end
  end

  // Keep the previous maximum for the rescale factor
  reg [31:0] previous;

  always @(posedge clk) begin
    if (block_end) begin
      previous <= maximum;
    end
  end

  // Subtract each score and the previous maximum from the new maximum
  wire [9*32-1:0] subtrahend = {previous, scaled, held};
  wire [9*32-1:0] difference;

  genvar k;

  generate
    for (k = 0; k < 9; k = k + 1) begin : lane
      wire [31:0] negated = {~subtrahend[32*k+31], subtrahend[32*k +: 31]};

      fp32_add subtract (
        .clk(clk),
        .a(maximum),
        .b(negated),
        .y(difference[32*k +: 32])
      );
    end
  endgenerate

  // Evaluate the exponentials
  wire [9*17-1:0] value;
  wire [9*6-1:0]  shift;
  wire [8:0]      zero;

  generate
    for (k = 0; k < 9; k = k + 1) begin : exponential
      exp2_evaluate evaluate (
        .clk(clk),
        .difference(difference[32*k +: 32]),
        .value(value[17*k +: 17]),
        .shift(shift[6*k +: 6]),
        .zero(zero[k])
      );
    end
  endgenerate

  // Round the probabilities
  wire [63:0] probability;

  generate
    for (k = 0; k < 8; k = k + 1) begin : round
      probability_round rounding (
        .value(value[17*k +: 17]),
        .shift(shift[6*k +: 6]),
        .zero(zero[k]),
        .code(probability[8*k +: 8])
      );
    end
  endgenerate

  // Form the rescale factor exactly
  wire [16:0] factor_value = value[17*8 +: 17];
  wire [5:0]  factor_shift = shift[6*8 +: 6];
  wire [7:0]  factor_exponent = (factor_value[16] ? 8'd127 : 8'd126) - {2'd0, factor_shift};
  wire [31:0] factor = zero[8] ? 32'd0 : {1'b0, factor_exponent, factor_value[16] ? 23'd0 : {factor_value[14:0], 8'd0}};

  // Delay the block controls to the outputs
  reg [BLOCK_DELAY-2:0]   block_event;
  reg [8*BLOCK_DELAY-9:0] block_mask;
  reg [BLOCK_DELAY-2:0]   block_update;
  reg [BLOCK_DELAY-2:0]   block_first;
  reg [BLOCK_DELAY-2:0]   block_row_last;

  integer stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_event <= {(BLOCK_DELAY-1){1'b0}};
    end
    else begin
      block_event <= {block_event[BLOCK_DELAY-3:0], block_end};
    end
  end

  always @(posedge clk) begin
    if (block_end) begin
      block_mask[7:0] <= mask;
      block_update[0] <= update;
      block_first[0] <= update & ~row_loaded;
      block_row_last[0] <= scaled_row_last;
    end
    for (stage = 1; stage < BLOCK_DELAY - 1; stage = stage + 1) begin
      block_mask[8*stage +: 8] <= block_mask[8*(stage-1) +: 8];
      block_update[stage] <= block_update[stage-1];
      block_first[stage] <= block_first[stage-1];
      block_row_last[stage] <= block_row_last[stage-1];
    end
  end

  // Register the block outputs
  wire block_ready = block_event[BLOCK_DELAY-2];
  wire [7:0] ready_mask = block_mask[8*(BLOCK_DELAY-2) +: 8];
  reg  [63:0] masked_probability;

  always @(*) begin
    for (stage = 0; stage < 8; stage = stage + 1) begin
      masked_probability[8*stage +: 8] = ready_mask[stage] ? 8'd0 : probability[8*stage +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_mask <= 8'hFF;
      blk_update <= 1'b0;
      blk_first <= 1'b0;
      blk_row_last <= 1'b0;
    end
    else begin
      blk_valid <= block_ready;
      if (block_ready) begin
        blk_mask <= ready_mask;
        blk_update <= block_update[BLOCK_DELAY-2];
        blk_first <= block_first[BLOCK_DELAY-2];
        blk_row_last <= block_row_last[BLOCK_DELAY-2];
      end
    end
  end

  always @(posedge clk) begin
    if (block_ready) begin
      blk_prob <= masked_probability;
      blk_factor <= factor;
    end
  end

  // Sum the block's probabilities
  wire [31:0] block_total;

  block_sum summation (
    .clk(clk),
    .probability(blk_prob),
    .sum(block_total)
  );

  // Rescale the running sum
  reg  [31:0] sum;
  wire [31:0] rescaled;

  fp32_mul rescale (
    .clk(clk),
    .a(sum),
    .b(blk_factor),
    .y(rescaled)
  );

  // Add the block sum, loading it on the row's first block
  reg  [2:0]  sum_first;
  wire [31:0] kept = sum_first[2] ? 32'd0 : rescaled;
  wire [31:0] sum_next;

  always @(posedge clk) begin
    sum_first <= {sum_first[1:0], blk_first};
  end

  fp32_add accumulate (
    .clk(clk),
    .a(kept),
    .b(block_total),
    .y(sum_next)
  );

  // Write the running sum six cycles after the block outputs
  reg [5:0] sum_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_write <= 6'd0;
    end
    else begin
      sum_write <= {sum_write[4:0], blk_valid & blk_update};
    end
  end

  always @(posedge clk) begin
    if (sum_write[5]) begin
      sum <= sum_next;
    end
  end

  // Hold the row's results from its last block
  reg [31:0] final_maximum;
  reg        final_nan;
  reg        final_empty;

  always @(posedge clk) begin
    if (block_end & scaled_row_last) begin
      final_maximum <= maximum;
      final_nan <= invalid_next;
      final_empty <= ~any_next;
    end
  end

  // Issue the row's results
  reg [ROW_DELAY-2:0] row_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_event <= {(ROW_DELAY-1){1'b0}};
    end
    else begin
      row_event <= {row_event[ROW_DELAY-3:0], blk_valid & blk_row_last};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_nan <= 1'b0;
      row_empty <= 1'b0;
    end
    else begin
      row_done <= row_event[ROW_DELAY-2];
      if (row_event[ROW_DELAY-2]) begin
        row_nan <= final_nan;
        row_empty <= final_empty;
      end
    end
  end

  always @(posedge clk) begin
    if (row_event[ROW_DELAY-2]) begin
      row_m <= final_maximum;
      row_l <= final_empty ? 32'd0 : sum;
    end
  end

endmodule
