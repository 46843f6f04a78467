// Value holding register and broadcast

`include "attn_params.vh"

module value_feeder #(
  parameter integer SLICE_BITS = (`ATTN_LANE_WIDTH == 4) ? 4 : ((`ATTN_LANE_WIDTH == 8) ? 3 : 2)
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_enable,

  input  wire                    value_valid,
  input  wire                    value_first,
  input  wire [SLICE_BITS-1:0]   value_slice,
  input  wire                    value_read,
  input  wire [1:0]              value_block,
  input  wire [511:0]            read_data,

  output wire [7:0]              lane_value_valid,
  output wire [7:0]              lane_value_first,
  output wire [8*8*`ATTN_LANE_WIDTH-1:0] lane_value_data
);

  localparam integer LANE_WIDTH = `ATTN_LANE_WIDTH;
  localparam integer SLICE_WIDTH = 8 * LANE_WIDTH;

  // Wait for the SRAM read
  reg                  read_valid;
  reg [1:0]            read_block;
  reg [1:0]            first_flags;
  reg [SLICE_BITS-1:0] first_slice;

  // Select from the holding register
  reg [1:0]            select_flags;
  reg [SLICE_BITS-1:0] select_slice;

  wire [511:0]         holding;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      first_flags <= 2'd0;
      select_flags <= 2'd0;
    end else begin
      read_valid <= value_read;
      first_flags <= {value_first, value_valid};
      select_flags <= first_flags;
    end
  end

  always @(posedge clk) begin
    read_block <= value_block;
    first_slice <= value_slice;
    select_slice <= first_slice;
  end

  // Undo the diagonal: dimension k of the read sits in macro k xor 2b
  wire [511:0] swapped_pairs;
  wire [511:0] undiagonal;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : unscramble
      wire [2:0] dimension = k;
      wire [2:0] pair_source = dimension ^ {1'b0, read_block[0], 1'b0};
      wire [2:0] half_source = dimension ^ {read_block[1], 2'b00};
      assign swapped_pairs[64 * k +: 64] = read_data[64 * pair_source +: 64];
      assign undiagonal[64 * k +: 64] = swapped_pairs[64 * half_source +: 64];
    end

    for (k = 0; k < 8; k = k + 1) begin : holding_bank
      wire       bank_clk;
      reg [63:0] bank;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk) begin
        bank <= undiagonal[64 * k +: 64];
      end

      assign holding[64 * k +: 64] = bank;
    end
  endgenerate

  // Pick beat s of the eight dimensions in the read
  wire [SLICE_WIDTH-1:0] slice_data = holding[select_slice * SLICE_WIDTH +: SLICE_WIDTH];

  wire [8*SLICE_WIDTH-1:0] tree_data;
  wire [8*2-1:0]           tree_flags;

  feeder_tree #(
    .DATA_WIDTH (SLICE_WIDTH),
    .FLAG_WIDTH (2)
  ) u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_data     (slice_data),
    .in_flags    (select_flags),
    .in_lane     (8'd0),
    .out_data    (tree_data),
    .out_flags   (tree_flags),
    .out_lane    ()
  );

  // Split the leaves into lane ports
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane_port
      assign lane_value_data[SLICE_WIDTH * i +: SLICE_WIDTH] = tree_data[SLICE_WIDTH * i +: SLICE_WIDTH];
      assign lane_value_valid[i] = tree_flags[2 * i];
      assign lane_value_first[i] = tree_flags[2 * i + 1];
    end
  endgenerate

endmodule
