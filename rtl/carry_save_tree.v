// Carry-save adder tree

module carry_save_tree #(
  parameter integer ROWS = 8,
  parameter integer WIDTH = 16,
  parameter integer OUTPUTS = 2
) (
  input  wire [ROWS*WIDTH-1:0]    rows,
  output wire [OUTPUTS*WIDTH-1:0] sums
);

  // Count rows left after some levels of 3:2 reduction
  function integer rows_after;
    input integer count;
    input integer levels;
    integer level;
    begin
      rows_after = count;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  // Count levels down to the output rows
  function integer level_count;
    input integer count;
    input integer outputs;
    integer left;
    begin
      level_count = 0;
      left = count;
      while (left > outputs) begin
        left = 2 * (left / 3) + left % 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam integer LEVELS = level_count(ROWS, OUTPUTS);

  // Hold every level in one vector, unused rows zero
  wire [(LEVELS+1)*ROWS*WIDTH-1:0] level_rows;

  assign level_rows[ROWS*WIDTH-1:0] = rows;

  genvar level;
  genvar group;
  genvar row;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam integer COUNT = rows_after(ROWS, level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer NEXT = rows_after(ROWS, level + 1);
      localparam integer BASE = level * ROWS;
      localparam integer NEXT_BASE = (level + 1) * ROWS;

      // Add three rows into a sum row and a carry row
      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] first = level_rows[(BASE+3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] second = level_rows[(BASE+3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] third = level_rows[(BASE+3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

        assign level_rows[(NEXT_BASE+2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign level_rows[(NEXT_BASE+2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      // Pass leftover rows
      for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : pass
        assign level_rows[(NEXT_BASE+2*GROUPS+row-3*GROUPS)*WIDTH +: WIDTH] = level_rows[(BASE+row)*WIDTH +: WIDTH];
      end

      // Clear unused rows
      for (row = NEXT; row < ROWS; row = row + 1) begin : clear
        assign level_rows[(NEXT_BASE+row)*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

  // Take the output rows, zero beyond the rows left
  generate
    for (row = 0; row < OUTPUTS; row = row + 1) begin : take
      if (row < ROWS) begin : used
        assign sums[row*WIDTH +: WIDTH] = level_rows[(LEVELS*ROWS+row)*WIDTH +: WIDTH];
      end
      else begin : unused
        assign sums[row*WIDTH +: WIDTH] = {WIDTH{1'b0}};
      end
    end
  endgenerate

endmodule
