// Lane control

`include "attn_params.vh"

module lane_ctrl (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              test_enable,

  // Lane input ports
  input  wire                              key_valid,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]     key_data,
  input  wire                              key_first,
  input  wire                              key_last,
  input  wire                              key_chunk_start,
  input  wire [15:0]                       key_index,
  input  wire                              join_row,
  input  wire                              value_valid,
  input  wire                              value_first,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]     value_data,
  input  wire [11:0]                       context_chunks,
  input  wire [31:0]                       scale,
  input  wire                              load_valid,
  input  wire [2:0]                        load_word,
  input  wire [127:0]                      load_data,

  // Lane status ports
  output reg                               next_loaded,
  output reg                               can_join,
  output reg                               last_chunk,
  output reg                               row_active,

  // Score side, valid in the cycle of the input register
  output wire                              beat_valid,
  output wire [8*`ATTN_LANE_WIDTH-1:0]     q_slice,
  output wire [8*`ATTN_LANE_WIDTH-1:0]     k_slice,
  output wire                              beat_key_first,
  output wire                              beat_key_last,
  output wire                              key_masked,
  output wire                              block_last,
  output wire                              row_first,
  output wire                              row_last,
  output reg  [31:0]                       row_scale,

  // Value side
  output reg                               value_beat_valid,
  output reg                               value_beat_first,
  output reg  [8*`ATTN_LANE_WIDTH-1:0]     value_beat_data,

  // Header of the retired row
  output reg  [15:0]                       done_tag,
  output reg  [10:0]                       done_join_chunk,
  output reg  [16:0]                       done_limit,
  output reg                               done_clamped,

  // Read-out state from the output side
  input  wire                              readout_pending,
  input  wire                              buffer_busy
);

  localparam integer W = `ATTN_LANE_WIDTH;

  // Register the key inputs
  reg              key_valid_q;
  reg              key_first_q;
  reg              key_last_q;
  reg              key_chunk_start_q;
  reg              join_q;
  reg [8*W-1:0]    key_data_q;
  reg [15:0]       key_index_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
      key_first_q <= 1'b0;
      key_last_q <= 1'b0;
      key_chunk_start_q <= 1'b0;
      join_q <= 1'b0;
    end
    else begin
      key_valid_q <= key_valid;
      key_first_q <= key_first;
      key_last_q <= key_last;
      key_chunk_start_q <= key_chunk_start;
      join_q <= join_row;
    end
  end

  always @(posedge clk) begin
    key_data_q <= key_data;
    key_index_q <= key_index;
  end

  // Register the value inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      value_beat_valid <= 1'b0;
      value_beat_first <= 1'b0;
    end
    else begin
      value_beat_valid <= value_valid;
      value_beat_first <= value_first;
    end
  end

  always @(posedge clk) begin
    value_beat_data <= value_data;
  end

  // Register the static and load inputs
  reg [11:0]  context_chunks_q;
  reg [31:0]  scale_q;
  reg         load_valid_q;
  reg [2:0]   load_word_q;
  reg [127:0] load_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end
    else begin
      load_valid_q <= load_valid;
    end
  end

  always @(posedge clk) begin
    context_chunks_q <= context_chunks;
    scale_q <= scale;
    load_word_q <= load_word;
    load_data_q <= load_data;
  end

  // Decode the join beat
  wire key_beat = key_valid_q;
  wire join_now = key_valid_q & key_chunk_start_q & join_q & next_loaded;
  wire [10:0] beat_chunk = key_index_q[15:5];

  // Load the next-query descriptor
  wire descriptor_enable = load_valid_q & (load_word_q == 3'd0);
  wire descriptor_clock;
  reg [15:0] next_tag;
  reg [15:0] next_limit;

  clock_gate descriptor_gate (
    .clk(clk),
    .enable(descriptor_enable),
    .test_enable(test_enable),
    .gated_clk(descriptor_clock)
  );

  always @(posedge descriptor_clock) begin
    next_tag <= load_data_q[15:0];
    next_limit <= load_data_q[31:16];
  end

  // Load the next-query words
  wire [511:0] next_query;

  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : query_word
      wire word_enable = load_valid_q & (load_word_q == word + 1);
      wire word_clock;
      reg [127:0] bits;

      clock_gate gate (
        .clk(clk),
        .enable(word_enable),
        .test_enable(test_enable),
        .gated_clk(word_clock)
      );

      always @(posedge word_clock) begin
        bits <= load_data_q;
      end

      assign next_query[128*word +: 128] = bits;
    end
  endgenerate

  // Mark the next query loaded after its last word
  always @(posedge clk) begin
    if (!rst_n) begin
      next_loaded <= 1'b0;
    end
    else if (load_valid_q & (load_word_q == 3'd4)) begin
      next_loaded <= 1'b1;
    end
    else if (join_now) begin
      next_loaded <= 1'b0;
    end
  end

  // Clamp the next row's limit ahead of its join. C is static while a next
  // query is loaded, so these settle long before the join beat.
  wire [16:0] context_keys = {context_chunks_q, 5'd0};
  reg  [16:0] next_effective_limit;
  reg         next_clamped;
  reg  [11:0] next_chunks_needed;
  wire [16:0] next_limit_rounded = next_effective_limit + 17'd31;

  always @(posedge clk) begin
    next_clamped <= ({1'b0, next_limit} > context_keys);
    next_effective_limit <= ({1'b0, next_limit} > context_keys) ? context_keys : {1'b0, next_limit};
    next_chunks_needed <= next_limit_rounded[16:5];
  end

  // Pick the last chunk of a joining row
  reg [10:0] join_last_chunk;

  always @(*) begin
    if (next_effective_limit == 17'd0) begin
      join_last_chunk = beat_chunk;
    end
    else if ((beat_chunk != 11'd0) && ({1'b0, beat_chunk} < next_chunks_needed)) begin
      join_last_chunk = beat_chunk - 11'd1;
    end
    else begin
      join_last_chunk = next_chunks_needed[10:0] - 11'd1;
    end
  end

  // Hold the row descriptor
  reg [15:0] row_tag;
  reg [16:0] row_limit;
  reg        row_clamped;
  reg [10:0] row_join_chunk;
  reg [10:0] row_last_chunk;

  always @(posedge clk) begin
    if (join_now) begin
      row_tag <= next_tag;
      row_limit <= next_effective_limit;
      row_clamped <= next_clamped;
      row_join_chunk <= beat_chunk;
      row_last_chunk <= join_last_chunk;
      row_scale <= scale_q;
    end
  end

  // Detect the row's last key
  assign row_last = row_active & key_beat & key_last_q & (key_index_q[4:0] == 5'd31) & (beat_chunk == row_last_chunk);

  // Keep the retired row's header for its result
  always @(posedge clk) begin
    if (row_last) begin
      done_tag <= row_tag;
      done_join_chunk <= row_join_chunk;
      done_limit <= row_limit;
      done_clamped <= row_clamped;
    end
  end

  // Track the row and its last chunk
  wire       active_next = join_now | (row_active & ~row_last);
  wire [10:0] last_chunk_next_row = join_now ? join_last_chunk : row_last_chunk;
  wire       last_chunk_next = key_beat ? (active_next & (beat_chunk == last_chunk_next_row)) : (last_chunk & active_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      last_chunk <= 1'b0;
    end
    else begin
      row_active <= active_next;
      last_chunk <= last_chunk_next;
    end
  end

  // Allow a join per the read-out rules. A retiring row counts as pending at
  // once, so can_join does not rise for a cycle before its read-out.
  wire pending_next = readout_pending | row_last;
  wire can_join_next = active_next ? (last_chunk_next & ~buffer_busy & ~pending_next) : (~pending_next | ~buffer_busy);

  always @(posedge clk) begin
    if (!rst_n) begin
      can_join <= 1'b0;
    end
    else begin
      can_join <= can_join_next;
    end
  end

  // Rotate the active query by one slice per key beat
  wire         query_enable = key_beat & active_next;
  wire         query_clock;
  reg  [511:0] query;
  wire [511:0] query_source = join_now ? next_query : query;

  clock_gate query_gate (
    .clk(clk),
    .enable(query_enable),
    .test_enable(test_enable),
    .gated_clk(query_clock)
  );

  always @(posedge query_clock) begin
    query <= {query_source[8*W-1:0], query_source[511:8*W]};
  end

  // Drive the score side
  wire [16:0] mask_limit = join_now ? next_effective_limit : row_limit;

  assign beat_valid = key_valid_q;
  assign q_slice = query_source[8*W-1:0];
  assign k_slice = key_data_q;
  assign beat_key_first = key_first_q;
  assign beat_key_last = key_last_q;
  assign key_masked = ~(row_active | join_now) | ({1'b0, key_index_q} >= mask_limit);
  assign block_last = key_valid_q & key_last_q & (key_index_q[2:0] == 3'd7);
  assign row_first = join_now;

endmodule
