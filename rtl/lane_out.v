// Lane result output

`include "attn_params.vh"

module lane_out (
  input  wire                                  clk,
  input  wire                                  rst_n,
  input  wire                                  test_enable,

  // Retired row from the control
  input  wire                                  row_retire,
  input  wire [15:0]                           done_tag,
  input  wire [10:0]                           done_join_chunk,
  input  wire [16:0]                           done_limit,
  input  wire                                  done_clamped,

  // Final softmax state
  input  wire                                  row_done,
  input  wire [31:0]                           row_m,
  input  wire [31:0]                           row_l,
  input  wire                                  row_nan,
  input  wire                                  row_empty,
  input  wire                                  value_nan,

  // Read-out pass through the ring
  output wire                                  readout_start,
  output wire [31:0]                           reciprocal,
  input  wire                                  readout_valid,
  input  wire                                  readout_last,
  input  wire [32*((`ATTN_LANE_WIDTH+4)/8)-1:0] readout_product,

  // Read-out state for the join rule
  output reg                                   readout_pending,
  output wire                                  buffer_busy,

  // Result stream
  input  wire                                  result_ready,
  output reg                                   result_valid,
  output reg  [127:0]                          result_data,
  output reg                                   result_last
);

  localparam integer W = `ATTN_LANE_WIDTH;
  localparam integer PERIOD = 512 / W;
  localparam integer TREES = (W + 4) / 8;
  localparam [7:0] DUE_CYCLES = `ATTN_VALUE_OFFSET + PERIOD - 1;

  // Canonical special results
  localparam [31:0] LSE_EMPTY = 32'hFF800000;
  localparam [31:0] LSE_NAN = 32'h7FC00000;
  localparam [15:0] OUT_NAN = 16'h7FC0;

  // Count down to the read-out slot, one block period after the last pass
  reg [7:0] due_count;
  reg       readout_running;

  always @(posedge clk) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      due_count <= 8'd0;
    end
    else if (row_retire) begin
      readout_pending <= 1'b1;
      due_count <= DUE_CYCLES;
    end
    else begin
      if (readout_start) begin
        readout_pending <= 1'b0;
      end
      if (due_count != 8'd0) begin
        due_count <= due_count - 8'd1;
      end
    end
  end

  // Start the read-out once due and the output buffer is empty
  assign readout_start = readout_pending & (due_count == 8'd0) & ~result_valid & ~readout_running;
  assign buffer_busy = readout_running | result_valid;

  // Compute 1/l and the log-sum-exp at the row's end
  wire [31:0] lse;

  fp32_reciprocal divide (
    .clk(clk),
    .rst_n(rst_n),
    .start(row_done),
    .divisor(row_l),
    .quotient(reciprocal)
  );

  log_sum_exp logarithm (
    .clk(clk),
    .rst_n(rst_n),
    .start(row_done),
    .maximum(row_m),
    .sum(row_l),
    .result(lse)
  );

  // Keep the special-row flags
  reg score_nan;
  reg score_empty;
  reg final_nan;
  reg final_empty;

  always @(posedge clk) begin
    if (row_done) begin
      score_nan <= row_nan;
      score_empty <= row_empty;
    end
  end

  always @(posedge clk) begin
    if (readout_start) begin
      final_nan <= (score_nan | value_nan) & ~score_empty;
      final_empty <= score_empty;
    end
  end

  // Round each product to BF16 or force the special output
  wire [16*TREES-1:0] outputs;

  genvar tree;

  generate
    for (tree = 0; tree < TREES; tree = tree + 1) begin : round
      wire [15:0] rounded;

      bf16_round convert (
        .value(readout_product[32*tree +: 32]),
        .rounded(rounded)
      );

      assign outputs[16*tree +: 16] = final_empty ? 16'd0 : (final_nan ? OUT_NAN : rounded);
    end
  endgenerate

  // Build the header
  wire [31:0]  header_lse = final_empty ? LSE_EMPTY : (final_nan ? LSE_NAN : lse);
  wire [127:0] header = {29'd0, final_nan, final_empty, done_clamped, 15'd0, done_limit, header_lse, 5'd0, done_join_chunk, done_tag};

  // Run the result handshake. The collector completes a beat in the cycle it
  // sees valid and ready, so result_ready is used straight from the port; it
  // comes from a top register and feeds only this counter and two gate enables.
  reg  [3:0] beat;
  wire       transfer = result_valid & result_ready;
  wire       send_shift = transfer & (beat != 4'd8);

  always @(posedge clk) begin
    if (!rst_n) begin
      readout_running <= 1'b0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      beat <= 4'd0;
    end
    else if (readout_start) begin
      readout_running <= 1'b1;
    end
    else if (readout_last) begin
      readout_running <= 1'b0;
      result_valid <= 1'b1;
      result_last <= 1'b0;
      beat <= 4'd0;
    end
    else if (transfer) begin
      result_valid <= (beat != 4'd8);
      result_last <= (beat == 4'd7);
      beat <= beat + 4'd1;
    end
  end

  // Shift outputs in during the read-out and out while sending
  wire          buffer_enable = readout_valid | send_shift;
  wire          buffer_clock;
  reg  [1023:0] buffer;

  clock_gate buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .test_enable(test_enable),
    .gated_clk(buffer_clock)
  );

  always @(posedge buffer_clock) begin
    if (readout_valid) begin
      buffer <= {outputs, buffer[1023:16*TREES]};
    end
    else begin
      buffer <= {128'd0, buffer[1023:128]};
    end
  end

  // Present the header, then the output beats
  wire output_enable = readout_last | send_shift;
  wire output_clock;

  clock_gate output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(test_enable),
    .gated_clk(output_clock)
  );

  always @(posedge output_clock) begin
    if (readout_last) begin
      result_data <= header;
    end
    else begin
      result_data <= buffer[127:0];
    end
  end

endmodule
