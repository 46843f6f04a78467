// Leading zero count

module leading_zero_count #(
  parameter integer WIDTH = 32,
  parameter integer COUNT_WIDTH = 6
) (
  input  wire [WIDTH-1:0]       value,
  output wire [COUNT_WIDTH-1:0] count
);

  // Pad to a power of two with a one below the value, so zero counts WIDTH
  localparam integer SIZE = 1 << COUNT_WIDTH;

  wire [SIZE+WIDTH:0] shifted = {{SIZE{1'b0}}, value, 1'b1} << (SIZE - WIDTH - 1);
  wire [SIZE-1:0]     padded = shifted[SIZE-1:0];

  // Hold zero flags and counts of every level, groups of 2^level bits
  wire [(COUNT_WIDTH+1)*SIZE-1:0] zero;
  wire [(COUNT_WIDTH+1)*SIZE*COUNT_WIDTH-1:0] partial;

  genvar level;
  genvar group;

  generate
    for (group = 0; group < SIZE; group = group + 1) begin : leaf
      assign zero[group] = ~padded[group];
      assign partial[group*COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{1'b0}};
    end

    for (level = 1; level <= COUNT_WIDTH; level = level + 1) begin : merge
      for (group = 0; group < (SIZE >> level); group = group + 1) begin : pair
        localparam integer LOW = (level - 1) * SIZE + 2 * group;
        localparam integer HIGH = LOW + 1;
        localparam integer HERE = level * SIZE + group;

        wire [COUNT_WIDTH-1:0] low_count = partial[LOW*COUNT_WIDTH +: COUNT_WIDTH];
        wire [COUNT_WIDTH-1:0] high_count = partial[HIGH*COUNT_WIDTH +: COUNT_WIDTH];
        wire [COUNT_WIDTH-1:0] step = 1 << (level - 1);

        assign zero[HERE] = zero[HIGH] & zero[LOW];
        assign partial[HERE*COUNT_WIDTH +: COUNT_WIDTH] = zero[HIGH] ? (low_count | step) : high_count;
      end

      // Clear unused slots
      for (group = (SIZE >> level); group < SIZE; group = group + 1) begin : spare
        assign zero[level*SIZE+group] = 1'b0;
        assign partial[(level*SIZE+group)*COUNT_WIDTH +: COUNT_WIDTH] = {COUNT_WIDTH{1'b0}};
      end
    end
  endgenerate

  assign count = partial[COUNT_WIDTH*SIZE*COUNT_WIDTH +: COUNT_WIDTH];

endmodule
