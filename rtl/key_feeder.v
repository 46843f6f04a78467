// Key holding register and broadcast

`include "attn_params.vh"

module key_feeder #(
  parameter integer SLICE_BITS = (`ATTN_LANE_WIDTH == 4) ? 4 : ((`ATTN_LANE_WIDTH == 8) ? 3 : 2)
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_enable,

  input  wire                    key_valid,
  input  wire                    key_first,
  input  wire                    key_last,
  input  wire                    key_chunk_start,
  input  wire [15:0]             key_index,
  input  wire [SLICE_BITS-1:0]   key_slice,
  input  wire [7:0]              key_join,
  input  wire                    key_read,
  input  wire [511:0]            read_data,

  output wire [7:0]              lane_key_valid,
  output wire [7:0]              lane_key_first,
  output wire [7:0]              lane_key_last,
  output wire [7:0]              lane_key_chunk_start,
  output wire [8*16-1:0]         lane_key_index,
  output wire [8*8*`ATTN_LANE_WIDTH-1:0] lane_key_data,
  output wire [7:0]              lane_join
);

  localparam integer LANE_WIDTH = `ATTN_LANE_WIDTH;
  localparam integer SLICE_WIDTH = 8 * LANE_WIDTH;
  localparam integer DATA_WIDTH = SLICE_WIDTH + 16;

  // Wait for the SRAM read
  reg                  read_valid;
  reg [3:0]            first_flags;
  reg [15:0]           first_index;
  reg [SLICE_BITS-1:0] first_slice;
  reg [7:0]            first_join;

  // Select from the holding register
  reg [3:0]            select_flags;
  reg [15:0]           select_index;
  reg [SLICE_BITS-1:0] select_slice;
  reg [7:0]            select_join;

  wire [511:0]         holding;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      first_flags <= 4'd0;
      first_join <= 8'd0;
      select_flags <= 4'd0;
      select_join <= 8'd0;
    end else begin
      read_valid <= key_read;
      first_flags <= {key_chunk_start, key_last, key_first, key_valid};
      first_join <= key_join;
      select_flags <= first_flags;
      select_join <= first_join;
    end
  end

  always @(posedge clk) begin
    first_index <= key_index;
    first_slice <= key_slice;
    select_index <= first_index;
    select_slice <= first_slice;
  end

  // Load one whole key per read, one bank per macro
  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : holding_bank
      wire       bank_clk;
      reg [63:0] bank;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk) begin
        bank <= read_data[64 * j +: 64];
      end

      assign holding[64 * j +: 64] = bank;
    end
  endgenerate

  // Pick slice s, dimensions sW to sW + W - 1
  wire [SLICE_WIDTH-1:0] slice_data = holding[select_slice * SLICE_WIDTH +: SLICE_WIDTH];

  wire [8*DATA_WIDTH-1:0] tree_data;
  wire [8*4-1:0]          tree_flags;

  feeder_tree #(
    .DATA_WIDTH (DATA_WIDTH),
    .FLAG_WIDTH (4)
  ) u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_data     ({select_index, slice_data}),
    .in_flags    (select_flags),
    .in_lane     (select_join),
    .out_data    (tree_data),
    .out_flags   (tree_flags),
    .out_lane    (lane_join)
  );

  // Split the leaves into lane ports
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane_port
      assign lane_key_data[SLICE_WIDTH * i +: SLICE_WIDTH] = tree_data[DATA_WIDTH * i +: SLICE_WIDTH];
      assign lane_key_index[16 * i +: 16] = tree_data[DATA_WIDTH * i + SLICE_WIDTH +: 16];
      assign lane_key_valid[i] = tree_flags[4 * i];
      assign lane_key_first[i] = tree_flags[4 * i + 1];
      assign lane_key_last[i] = tree_flags[4 * i + 2];
      assign lane_key_chunk_start[i] = tree_flags[4 * i + 3];
    end
  endgenerate

endmodule
