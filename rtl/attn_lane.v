// Attention lane

`include "attn_params.vh"

module attn_lane (
  input  wire                                  clk,
  input  wire                                  rst_n,
  input  wire                                  scan_en,
  input  wire                                  test_mode,
  input  wire [`ATTN_LANE_SCAN_CHAINS-1:0]     scan_in,
  output wire [`ATTN_LANE_SCAN_CHAINS-1:0]     scan_out,

  // Key stream
  input  wire                                  key_valid,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]         key_data,
  input  wire                                  key_first,
  input  wire                                  key_last,
  input  wire                                  key_chunk_start,
  input  wire [15:0]                           key_index,
  input  wire                                  join_row,

  // Value stream
  input  wire                                  value_valid,
  input  wire                                  value_first,
  input  wire [8*`ATTN_LANE_WIDTH-1:0]         value_data,

  // Context and next-query load
  input  wire [11:0]                           context_chunks,
  input  wire [31:0]                           scale,
  input  wire                                  load_valid,
  input  wire [2:0]                            load_word,
  input  wire [127:0]                          load_data,

  // Lane status
  output wire                                  next_loaded,
  output wire                                  can_join,
  output wire                                  last_chunk,
  output wire                                  row_active,

  // Result stream
  output wire                                  result_valid,
  input  wire                                  result_ready,
  output wire [127:0]                          result_data,
  output wire                                  result_last
);

  localparam integer W = `ATTN_LANE_WIDTH;
  localparam integer TREES = (W + 4) / 8;

  // Leave the chains to scan insertion
  assign scan_out = {`ATTN_LANE_SCAN_CHAINS{1'b0}};

  // Enable every clock gate in test
  wire test_enable = test_mode | scan_en;

  // Control and input register
  wire [8*W-1:0] q_slice;
  wire [8*W-1:0] k_slice;
  wire           beat_valid;
  wire           beat_key_first;
  wire           beat_key_last;
  wire           key_masked;
  wire           block_last;
  wire           row_first;
  wire           row_last;
  wire [31:0]    row_scale;
  wire           value_beat_valid;
  wire           value_beat_first;
  wire [8*W-1:0] value_beat_data;
  wire [15:0]    done_tag;
  wire [10:0]    done_join_chunk;
  wire [16:0]    done_limit;
  wire           done_clamped;
  wire           readout_pending;
  wire           buffer_busy;

  lane_ctrl control (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_first(key_first),
    .key_last(key_last),
    .key_chunk_start(key_chunk_start),
    .key_index(key_index),
    .join_row(join_row),
    .value_valid(value_valid),
    .value_first(value_first),
    .value_data(value_data),
    .context_chunks(context_chunks),
    .scale(scale),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data),
    .next_loaded(next_loaded),
    .can_join(can_join),
    .last_chunk(last_chunk),
    .row_active(row_active),
    .beat_valid(beat_valid),
    .q_slice(q_slice),
    .k_slice(k_slice),
    .beat_key_first(beat_key_first),
    .beat_key_last(beat_key_last),
    .key_masked(key_masked),
    .block_last(block_last),
    .row_first(row_first),
    .row_last(row_last),
    .row_scale(row_scale),
    .value_beat_valid(value_beat_valid),
    .value_beat_first(value_beat_first),
    .value_beat_data(value_beat_data),
    .done_tag(done_tag),
    .done_join_chunk(done_join_chunk),
    .done_limit(done_limit),
    .done_clamped(done_clamped),
    .readout_pending(readout_pending),
    .buffer_busy(buffer_busy)
  );

  // Score path: product tree
  wire        slice_valid;
  wire [51:0] slice_value;
  wire        slice_key_first;
  wire        slice_key_last;
  wire        slice_masked;
  wire        slice_block_last;
  wire        slice_row_first;
  wire        slice_row_last;
  wire        slice_nan;

  qk_tree score_tree (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .q_slice(q_slice),
    .k_slice(k_slice),
    .key_first(beat_key_first),
    .key_last(beat_key_last),
    .key_masked(key_masked),
    .block_last(block_last),
    .row_first(row_first),
    .row_last(row_last),
    .slice_valid(slice_valid),
    .slice_value(slice_value),
    .slice_key_first(slice_key_first),
    .slice_key_last(slice_key_last),
    .slice_masked(slice_masked),
    .slice_block_last(slice_block_last),
    .slice_row_first(slice_row_first),
    .slice_row_last(slice_row_last),
    .slice_nan(slice_nan)
  );

  // Score path: accumulator
  wire        score_valid;
  wire [31:0] score;
  wire        score_masked;
  wire        score_block_last;
  wire        score_row_first;
  wire        score_row_last;
  wire        score_nan;

  score_acc accumulator_score (
    .clk(clk),
    .rst_n(rst_n),
    .slice_valid(slice_valid),
    .slice_value(slice_value),
    .slice_key_first(slice_key_first),
    .slice_key_last(slice_key_last),
    .slice_masked(slice_masked),
    .slice_block_last(slice_block_last),
    .slice_row_first(slice_row_first),
    .slice_row_last(slice_row_last),
    .slice_nan(slice_nan),
    .score_valid(score_valid),
    .score(score),
    .score_masked(score_masked),
    .score_block_last(score_block_last),
    .score_row_first(score_row_first),
    .score_row_last(score_row_last),
    .score_nan(score_nan)
  );

  // Score path: scale and mask
  wire        scaled_valid;
  wire [31:0] scaled;
  wire        scaled_masked;
  wire        scaled_largest;
  wire        scaled_block_last;
  wire        scaled_row_first;
  wire        scaled_row_last;
  wire        scaled_nan;

  score_scale scaler (
    .clk(clk),
    .rst_n(rst_n),
    .row_scale(row_scale),
    .score_valid(score_valid),
    .score(score),
    .score_masked(score_masked),
    .score_block_last(score_block_last),
    .score_row_first(score_row_first),
    .score_row_last(score_row_last),
    .score_nan(score_nan),
    .scaled_valid(scaled_valid),
    .scaled(scaled),
    .scaled_masked(scaled_masked),
    .scaled_largest(scaled_largest),
    .scaled_block_last(scaled_block_last),
    .scaled_row_first(scaled_row_first),
    .scaled_row_last(scaled_row_last),
    .scaled_nan(scaled_nan)
  );

  // Score path: block maximum, exponential and probabilities
  wire        blk_valid;
  wire [63:0] blk_prob;
  wire [7:0]  blk_mask;
  wire        blk_update;
  wire        blk_first;
  wire [31:0] blk_factor;
  wire        blk_row_last;
  wire        row_done;
  wire [31:0] row_m;
  wire [31:0] row_l;
  wire        row_nan;
  wire        row_empty;

  softmax_exp softmax (
    .clk(clk),
    .rst_n(rst_n),
    .scaled_valid(scaled_valid),
    .scaled(scaled),
    .scaled_masked(scaled_masked),
    .scaled_largest(scaled_largest),
    .scaled_block_last(scaled_block_last),
    .scaled_row_first(scaled_row_first),
    .scaled_row_last(scaled_row_last),
    .scaled_nan(scaled_nan),
    .blk_valid(blk_valid),
    .blk_prob(blk_prob),
    .blk_mask(blk_mask),
    .blk_update(blk_update),
    .blk_first(blk_first),
    .blk_factor(blk_factor),
    .blk_row_last(blk_row_last),
    .row_done(row_done),
    .row_m(row_m),
    .row_l(row_l),
    .row_nan(row_nan),
    .row_empty(row_empty)
  );

  // Value tree
  wire [32*TREES-1:0] tree_value;
  wire                value_nan;
  wire                readout_start;

  pv_tree value_tree (
    .clk(clk),
    .rst_n(rst_n),
    .value_valid(value_beat_valid),
    .value_first(value_beat_first),
    .value_data(value_beat_data),
    .blk_prob(blk_prob),
    .blk_mask(blk_mask),
    .nan_clear(readout_start),
    .tree_value(tree_value),
    .value_nan(value_nan)
  );

  // Output accumulator ring
  wire [31:0]         reciprocal;
  wire                readout_valid;
  wire                readout_last;
  wire [32*TREES-1:0] readout_product;

  out_acc accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .tree_value(tree_value),
    .blk_valid(blk_valid),
    .blk_update(blk_update),
    .blk_first(blk_first),
    .blk_factor(blk_factor),
    .readout_start(readout_start),
    .reciprocal(reciprocal),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_product(readout_product)
  );

  // Results
  lane_out result (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .row_retire(row_last),
    .done_tag(done_tag),
    .done_join_chunk(done_join_chunk),
    .done_limit(done_limit),
    .done_clamped(done_clamped),
    .row_done(row_done),
    .row_m(row_m),
    .row_l(row_l),
    .row_nan(row_nan),
    .row_empty(row_empty),
    .value_nan(value_nan),
    .readout_start(readout_start),
    .reciprocal(reciprocal),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_product(readout_product),
    .readout_pending(readout_pending),
    .buffer_busy(buffer_busy),
    .result_ready(result_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last)
  );

endmodule
