// Broadcast register tree

module feeder_tree #(
  parameter integer DATA_WIDTH = 64,
  parameter integer FLAG_WIDTH = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    test_enable,
  input  wire [DATA_WIDTH-1:0]   in_data,
  input  wire [FLAG_WIDTH-1:0]   in_flags,
  input  wire [7:0]              in_lane,
  output wire [8*DATA_WIDTH-1:0] out_data,
  output wire [8*FLAG_WIDTH-1:0] out_flags,
  output wire [7:0]              out_lane
);

  // Bit 0 of the flags is the beat valid and enables the data banks below it.

  // Root register at the spine middle
  reg [DATA_WIDTH-1:0] root_data;
  reg [FLAG_WIDTH-1:0] root_flags;
  reg [7:0]            root_lane;
  wire                 root_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (in_flags[0]),
    .test_enable (test_enable),
    .gated_clk   (root_clk)
  );

  always @(posedge root_clk) begin
    root_data <= in_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      root_flags <= {FLAG_WIDTH{1'b0}};
      root_lane <= 8'd0;
    end else begin
      root_flags <= in_flags;
      root_lane <= in_lane;
    end
  end

  genvar b;
  genvar i;
  generate
    for (b = 0; b < 2; b = b + 1) begin : branch

      // Branch register for lanes 4b to 4b + 3
      reg [DATA_WIDTH-1:0] branch_data;
      reg [FLAG_WIDTH-1:0] branch_flags;
      reg [3:0]            branch_lane;
      wire                 branch_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (root_flags[0]),
        .test_enable (test_enable),
        .gated_clk   (branch_clk)
      );

      always @(posedge branch_clk) begin
        branch_data <= root_data;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          branch_flags <= {FLAG_WIDTH{1'b0}};
          branch_lane <= 4'd0;
        end else begin
          branch_flags <= root_flags;
          branch_lane <= root_lane[4 * b +: 4];
        end
      end

      for (i = 0; i < 4; i = i + 1) begin : leaf

        // Leaf register in front of the lane's pins
        reg [DATA_WIDTH-1:0] leaf_data;
        reg [FLAG_WIDTH-1:0] leaf_flags;
        reg                  leaf_lane;
        wire                 leaf_clk;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (branch_flags[0]),
          .test_enable (test_enable),
          .gated_clk   (leaf_clk)
        );

        always @(posedge leaf_clk) begin
          leaf_data <= branch_data;
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            leaf_flags <= {FLAG_WIDTH{1'b0}};
            leaf_lane <= 1'b0;
          end else begin
            leaf_flags <= branch_flags;
            leaf_lane <= branch_lane[i];
          end
        end

        assign out_data[DATA_WIDTH * (4 * b + i) +: DATA_WIDTH] = leaf_data;
        assign out_flags[FLAG_WIDTH * (4 * b + i) +: FLAG_WIDTH] = leaf_flags;
        assign out_lane[4 * b + i] = leaf_lane;

      end
    end
  endgenerate

endmodule
