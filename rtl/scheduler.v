// Ring scheduler

`include "attn_params.vh"

module scheduler #(
  parameter integer SLICE_BITS = (`ATTN_LANE_WIDTH == 4) ? 4 : ((`ATTN_LANE_WIDTH == 8) ? 3 : 2)
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_enable,

  input  wire [11:0]           context_chunks,
  input  wire                  context_start,
  input  wire [7:0]            slot_filled,
  input  wire [7:0]            lane_row_active,
  input  wire [7:0]            lane_next_loaded,
  input  wire [7:0]            lane_can_join,
  input  wire                  rows_waiting,

  output wire                  req_valid,
  input  wire                  req_ready,
  output wire [31:0]           req_data,
  output wire                  request_issued,
  output wire                  request_sent,
  input  wire                  request_hold,
  output reg                   release_valid,
  output reg  [2:0]            release_slot,

  output wire                  key_valid,
  output wire                  key_first,
  output wire                  key_last,
  output wire                  key_chunk_start,
  output wire [15:0]           key_index,
  output wire [SLICE_BITS-1:0] key_slice,
  output wire [7:0]            key_join,
  output wire                  key_read,
  output wire [7:0]            key_read_address,

  output wire                  value_valid,
  output wire                  value_first,
  output wire [SLICE_BITS-1:0] value_slice,
  output wire                  value_read,
  output wire [7:0]            value_read_address,
  output wire [1:0]            value_block
);

  localparam integer PERIOD_BITS = SLICE_BITS + 3;
  localparam integer PERIOD = 1 << PERIOD_BITS;
  localparam integer VALUE_OFFSET = `ATTN_VALUE_OFFSET;
  localparam integer VALUE_PHASE = (PERIOD - VALUE_OFFSET + 1) % PERIOD;

  // Block timer
  reg [PERIOD_BITS-1:0] beat_count;
  reg [PERIOD_BITS-1:0] value_beat;

  // Key stream position
  reg        key_active;
  reg [1:0]  block;
  reg [10:0] chunk;
  reg [2:0]  slot;
  reg [7:0]  join_bits;
  reg        restart;

  // Value passes
  reg        value_pending;
  reg [2:0]  pending_slot;
  reg [1:0]  pending_block;
  reg        pending_release;
  reg        value_active;
  reg [2:0]  active_slot;
  reg [1:0]  active_block;
  reg        active_release;

  // Chunk requests
  reg [3:0]  requests_due;
  reg [10:0] request_chunk;
  wire       request_ready;

  // Find the chunk that follows in stream order
  wire        ring_mode = (context_chunks > 12'd8);
  wire        order_wraps = ({1'b0, chunk} + 12'd1 == context_chunks);
  wire [10:0] following_chunk = order_wraps ? 11'd0 : chunk + 11'd1;
  wire [2:0]  following_slot = ring_mode ? slot + 3'd1 : following_chunk[2:0];

  // Decide at each block period
  wire period_end = &beat_count;
  wire value_end = &value_beat;
  wire mid_chunk = key_active & (block != 2'd3);
  wire chunk_ends = key_active & (block == 2'd3);
  wire restart_now = restart | context_start;
  wire [10:0] next_chunk = restart_now ? 11'd0 : (chunk_ends ? following_chunk : chunk);
  wire [2:0]  next_slot = restart_now ? 3'd0 : (chunk_ends ? following_slot : slot);
  wire run = (|lane_row_active) | (|lane_next_loaded) | rows_waiting;
  wire start = run & (context_chunks != 12'd0) & slot_filled[next_slot] & ~context_start;

  // Advance the block timer
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= {PERIOD_BITS{1'b0}};
      value_beat <= VALUE_PHASE[PERIOD_BITS-1:0];
    end else begin
      beat_count <= beat_count + 1'b1;
      value_beat <= value_beat + 1'b1;
    end
  end

  // Step the key stream, pausing only at a chunk boundary
  always @(posedge clk) begin
    if (!rst_n) begin
      key_active <= 1'b0;
      block <= 2'd0;
      chunk <= 11'd0;
      slot <= 3'd0;
      join_bits <= 8'd0;
      restart <= 1'b0;
    end else if (period_end & mid_chunk) begin
      block <= block + 2'd1;
      if (context_start)
        restart <= 1'b1;
    end else if (period_end) begin
      key_active <= start;
      block <= 2'd0;
      chunk <= next_chunk;
      slot <= next_slot;
      join_bits <= start ? (lane_next_loaded & lane_can_join) : 8'd0;
      restart <= 1'b0;
    end else if (context_start) begin
      restart <= 1'b1;
    end
  end

  // Queue the value pass of each block
  wire key_block_end = period_end & key_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      value_pending <= 1'b0;
      pending_release <= 1'b0;
    end else if (key_block_end) begin
      value_pending <= 1'b1;
      pending_release <= (block == 2'd3) & ring_mode & ~restart_now;
    end else if (value_end) begin
      value_pending <= 1'b0;
      pending_release <= 1'b0;
    end else if (context_start) begin
      pending_release <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (key_block_end) begin
      pending_slot <= slot;
      pending_block <= block;
    end
  end

  // Start the pass exactly VALUE_OFFSET cycles after the block's last key beat
  always @(posedge clk) begin
    if (!rst_n) begin
      value_active <= 1'b0;
      active_release <= 1'b0;
    end else if (value_end) begin
      value_active <= value_pending;
      active_release <= pending_release & ~context_start;
    end else if (context_start) begin
      active_release <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (value_end) begin
      active_slot <= pending_slot;
      active_block <= pending_block;
    end
  end

  // Release a slot after the value pass of its last block
  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot <= 3'd0;
    end else begin
      release_valid <= value_end & value_active & active_release & ~context_start;
      release_slot <= active_slot;
    end
  end

  // Request chunks in stream order
  wire issue = (requests_due != 4'd0) & request_ready & ~context_start & ~request_hold;
  wire request_wraps = ({1'b0, request_chunk} + 12'd1 == context_chunks);
  wire [3:0] initial_requests = ring_mode ? 4'd8 : context_chunks[3:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      requests_due <= 4'd0;
      request_chunk <= 11'd0;
    end else if (context_start) begin
      requests_due <= initial_requests;
      request_chunk <= 11'd0;
    end else begin
      requests_due <= requests_due + {3'd0, release_valid} - {3'd0, issue};
      if (issue)
        request_chunk <= request_wraps ? 11'd0 : request_chunk + 11'd1;
    end
  end

  skid_buffer #(
    .WIDTH (32)
  ) u_request_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .accept_enable (1'b1),
    .in_valid      (issue),
    .in_ready      (request_ready),
    .in_ready_next (),
    .in_data       ({21'd0, request_chunk}),
    .out_valid     (req_valid),
    .out_ready     (req_ready),
    .out_data      (req_data)
  );

  assign request_issued = issue;
  // Report a sent request one cycle late, to keep req_ready off the fill counters
  reg request_taken;

  always @(posedge clk) begin
    if (!rst_n)
      request_taken <= 1'b0;
    else
      request_taken <= req_valid & req_ready;
  end

  assign request_sent = request_taken;

  // Form the key beat
  wire [2:0] key_in_block = beat_count[PERIOD_BITS-1:SLICE_BITS];
  wire [4:0] key_number = {block, key_in_block};

  assign key_valid = key_active;
  assign key_slice = beat_count[SLICE_BITS-1:0];
  assign key_first = (key_slice == {SLICE_BITS{1'b0}});
  assign key_last = &key_slice;
  assign key_chunk_start = key_active & (block == 2'd0) & (beat_count == {PERIOD_BITS{1'b0}});
  assign key_index = {chunk, key_number};
  assign key_join = key_chunk_start ? join_bits : 8'd0;
  assign key_read = key_active & key_first;
  assign key_read_address = {slot, key_number};

  // Form the value beat
  assign value_valid = value_active;
  assign value_slice = value_beat[SLICE_BITS-1:0];
  assign value_first = (value_beat == {PERIOD_BITS{1'b0}});
  assign value_read = value_active & (value_slice == {SLICE_BITS{1'b0}});
  assign value_read_address = {active_slot, active_block, value_beat[PERIOD_BITS-1:SLICE_BITS]};
  assign value_block = active_block;

endmodule
