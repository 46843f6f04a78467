// Output accumulator ring

`include "attn_params.vh"

module out_acc (
  input  wire                                  clk,
  input  wire                                  rst_n,
  input  wire                                  test_enable,

  // Tree values of the current step
  input  wire [32*((`ATTN_LANE_WIDTH+4)/8)-1:0] tree_value,

  // Block update from the softmax
  input  wire                                  blk_valid,
  input  wire                                  blk_update,
  input  wire                                  blk_first,
  input  wire [31:0]                           blk_factor,

  // Read-out pass
  input  wire                                  readout_start,
  input  wire [31:0]                           reciprocal,
  output wire                                  readout_valid,
  output wire                                  readout_last,
  output wire [32*((`ATTN_LANE_WIDTH+4)/8)-1:0] readout_product
);

  localparam integer W = `ATTN_LANE_WIDTH;
  localparam integer PERIOD = 512 / W;
  localparam [7:0] LAST_COUNT = PERIOD - 1;

  // One tree and one head per eight elements of a value beat, one at W = 4
  localparam integer TREES = (W + 4) / 8;

  // Cycles per ring step, two at W = 4
  localparam integer STEP_CYCLES = (W == 4) ? 2 : 1;

  // Cycles from a pass start to the first head issue. The tree value of a
  // dimension comes five cycles after its last beat and the multiply takes
  // three, so the product meets the tree value of its dimension at the adder.
  localparam integer ISSUE_DELAY = (W == 4) ? 3 : 2;
  localparam [7:0] LAST_ISSUE = PERIOD - STEP_CYCLES;

  // Slots that the write-back can reach, seven steps behind the head
  localparam integer WRITE_SLOTS = 7 * TREES;
  localparam integer FIRST_WRITE_SLOT = 64 - WRITE_SLOTS;

  // Start a rotation for a block update or a read-out
  wire update_start = blk_valid & blk_update;
  wire start_update;
  wire start_readout;

  reg [ISSUE_DELAY-2:0] update_delay;
  reg [ISSUE_DELAY-2:0] readout_delay;

  generate
    if (ISSUE_DELAY == 2) begin : single
      always @(posedge clk) begin
        if (!rst_n) begin
          update_delay <= 1'b0;
          readout_delay <= 1'b0;
        end
        else begin
          update_delay <= update_start;
          readout_delay <= readout_start;
        end
      end
    end
    else begin : double
      always @(posedge clk) begin
        if (!rst_n) begin
          update_delay <= 2'd0;
          readout_delay <= 2'd0;
        end
        else begin
          update_delay <= {update_delay[0], update_start};
          readout_delay <= {readout_delay[0], readout_start};
        end
      end
    end
  endgenerate

  assign start_update = update_delay[ISSUE_DELAY-2];
  assign start_readout = readout_delay[ISSUE_DELAY-2];

  // Hold the rotation state
  reg        rotation_active;
  reg [7:0]  rotation_count;
  reg        rotation_write;
  reg        rotation_load;
  reg        rotation_readout;
  reg [31:0] rotation_multiplier;

  wire rotation_end = rotation_active & (rotation_count == LAST_COUNT);

  always @(posedge clk) begin
    if (!rst_n) begin
      rotation_active <= 1'b0;
      rotation_write <= 1'b0;
      rotation_load <= 1'b0;
      rotation_readout <= 1'b0;
    end
    else if (start_update | start_readout) begin
      rotation_active <= 1'b1;
      rotation_write <= start_update;
      rotation_load <= start_update & blk_first;
      rotation_readout <= start_readout;
    end
    else if (rotation_end) begin
      rotation_active <= 1'b0;
      rotation_write <= 1'b0;
      rotation_load <= 1'b0;
      rotation_readout <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_update | start_readout) begin
      rotation_count <= 8'd0;
      rotation_multiplier <= start_readout ? reciprocal : blk_factor;
    end
    else if (rotation_active) begin
      rotation_count <= rotation_count + 8'd1;
    end
  end

  // Issue the head once per step
  wire issue = rotation_active & ((STEP_CYCLES == 1) | ~rotation_count[0]);
  wire issue_last = (rotation_count == LAST_ISSUE);

  // Track each issue through the multiply and the add
  reg [6:1] flight_valid;
  reg [6:1] flight_write;
  reg [3:1] flight_load;
  reg [3:1] flight_readout;
  reg [3:1] flight_last;
  reg [17:0] flight_steps;

  integer stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 6'd0;
    end
    else begin
      flight_valid <= {flight_valid[5:1], issue};
    end
  end

  always @(posedge clk) begin
    flight_write <= {flight_write[5:1], rotation_write};
    flight_load <= {flight_load[2:1], rotation_load};
    flight_readout <= {flight_readout[2:1], rotation_readout};
    flight_last <= {flight_last[2:1], issue_last};
    flight_steps[2:0] <= 3'd0;
    for (stage = 1; stage < 6; stage = stage + 1) begin
      flight_steps[3*stage +: 3] <= flight_steps[3*(stage-1) +: 3] + {2'd0, issue};
    end
  end

  // Place the write-back where its slot has moved to. The ring stops between
  // rotations while the last six updates are still in the multiply and the
  // add, so the target counts the steps taken since the issue.
  wire       write_back = flight_valid[6] & flight_write[6];
  wire [2:0] write_offset = flight_steps[17:15] + {2'd0, issue} + 3'd1;

  // Update one dimension per tree
  wire [32*TREES-1:0] ring;
  wire [32*TREES-1:0] sum;
  wire                ring_clock;

  clock_gate ring_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(ring_clock)
  );

  genvar tree;

  generate
    for (tree = 0; tree < TREES; tree = tree + 1) begin : update
      wire [31:0] scaled;
      wire [31:0] addend;

      // Multiply the head by F, or by 1/l for the read-out. A read-out only
      // meets the next row's first pass, which loads and needs no product.
      fp32_mul rescale (
        .clk(clk),
        .a(ring[32*tree +: 32]),
        .b(rotation_multiplier),
        .y(scaled)
      );

      // Load the tree value by selection on the row's first block
      assign addend = flight_load[3] ? 32'd0 : scaled;

      fp32_add accumulate (
        .clk(clk),
        .a(addend),
        .b(tree_value[32*tree +: 32]),
        .y(sum[32*tree +: 32])
      );

      assign readout_product[32*tree +: 32] = scaled;
    end
  endgenerate

  assign readout_valid = flight_valid[3] & flight_readout[3];
  assign readout_last = readout_valid & flight_last[3];

  // Hold o[] as a ring of 64 slots, head at slot 0
  wire [2047:0] slots;

  genvar slot;

  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : ring_slot
      reg [31:0] value;
      wire [31:0] shifted = slots[32*((slot + TREES) % 64) +: 32];

      if (slot < FIRST_WRITE_SLOT) begin : plain
        always @(posedge ring_clock) begin
          value <= shifted;
        end
      end
      else begin : writable
        localparam integer HEAD = slot % TREES;
        localparam [2:0] OFFSET = (64 + HEAD - slot) / TREES;

        wire hit = write_back & (write_offset == OFFSET);
        wire slot_clock;

        clock_gate gate (
          .clk(clk),
          .enable(issue | hit),
          .test_enable(test_enable),
          .gated_clk(slot_clock)
        );

        always @(posedge slot_clock) begin
          value <= hit ? sum[32*HEAD +: 32] : shifted;
        end
      end

      assign slots[32*slot +: 32] = value;
    end
  endgenerate

  assign ring = slots[32*TREES-1:0];

endmodule
