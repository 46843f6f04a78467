// Score scale and mask

module score_scale (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] row_scale,
  input  wire        score_valid,
  input  wire [31:0] score,
  input  wire        score_masked,
  input  wire        score_block_last,
  input  wire        score_row_first,
  input  wire        score_row_last,
  input  wire        score_nan,
  output wire        scaled_valid,
  output wire [31:0] scaled,
  output wire        scaled_masked,
  output wire        scaled_largest,
  output wire        scaled_block_last,
  output wire        scaled_row_first,
  output wire        scaled_row_last,
  output wire        scaled_nan
);

  // Follow the row's scale between rows and hold it while the row's keys
  // are scaled, because the scale input changes at the join while the old
  // row's last keys are still in flight.
  reg         active;
  reg  [31:0] scale;
  wire        starting = score_valid & score_row_first;
  wire        ending = score_valid & score_row_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end
    else if (starting | ending) begin
      active <= starting;
    end
  end

  always @(posedge clk) begin
    if (!active) begin
      scale <= row_scale;
    end
  end

  // Map scores to ordered integers for comparison
  wire [31:0] score_order = score[31] ? ~score : {1'b1, score[30:0]};

  // Track the row's largest unmasked score, cleared between rows. The
  // scaled maximum follows it, because rounding a product with a positive
  // scale is monotonic.
  reg  [31:0] best_order;
  wire        largest = ~score_masked & (score_order > best_order);

  always @(posedge clk) begin
    if (!active & ~starting) begin
      best_order <= 32'd0;
    end
    else if (score_valid & largest) begin
      best_order <= score_order;
    end
  end

  // Scale the score, a masked key arrives as minus infinity and stays so
  // because the scale is taken as positive
  fp32_mul multiplier (
    .clk(clk),
    .a(score),
    .b({1'b0, scale[30:0]}),
    .y(scaled)
  );

  // Delay the key controls with the product
  reg [3*7-1:0] control;

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 21'd0;
    end
    else begin
      control <= {control[13:0], score_valid, score_masked, largest, score_block_last, score_row_first, score_row_last, score_nan};
    end
  end

  assign scaled_valid = control[20];
  assign scaled_masked = control[19];
  assign scaled_largest = control[18];
  assign scaled_block_last = control[17];
  assign scaled_row_first = control[16];
  assign scaled_row_last = control[15];
  assign scaled_nan = control[14];

endmodule
