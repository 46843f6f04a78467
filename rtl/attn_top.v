// Boreray-ATTN top level

`include "attn_params.vh"

module attn_top (
  input  wire                         clk,
  input  wire                         cfg_clk,
  input  wire                         rst_n,
  input  wire                         cfg_rst_n,

  input  wire                         fill_valid,
  output wire                         fill_ready,
  input  wire [255:0]                 fill_data,

  input  wire                         row_valid,
  output wire                         row_ready,
  input  wire [127:0]                 row_data,

  output wire                         res_valid,
  input  wire                         res_ready,
  output wire [127:0]                 res_data,

  output wire                         req_valid,
  input  wire                         req_ready,
  output wire [31:0]                  req_data,

  input  wire                         cfg_req,
  input  wire                         cfg_write,
  input  wire [7:0]                   cfg_addr,
  input  wire [31:0]                  cfg_wdata,
  output wire                         cfg_ack,
  output wire [31:0]                  cfg_rdata,

  input  wire                         scan_en,
  input  wire                         test_mode,
  input  wire [`ATTN_SCAN_CHAINS-1:0] scan_in,
  output wire [`ATTN_SCAN_CHAINS-1:0] scan_out
);

  localparam integer LANE_WIDTH = `ATTN_LANE_WIDTH;
  localparam integer SLICE_WIDTH = 8 * LANE_WIDTH;
  localparam integer SLICE_BITS = (LANE_WIDTH == 4) ? 4 : ((LANE_WIDTH == 8) ? 3 : 2);
  localparam integer LANE_CHAINS = `ATTN_LANE_SCAN_CHAINS;

  // Clock gates open in test mode and during shift
  wire test_enable = test_mode | scan_en;

  // Synchronize both resets
  wire reset_n;
  wire cfg_reset_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_reset_n)
  );

  // Tell the register port when the compute domain is out of reset. The
  // output falls with rst_n, so that no acknowledge leaves during a reset.
  wire compute_ready;

  reset_sync u_compute_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (compute_ready)
  );

  // Distribute the lane reset through registers
  reg       lane_reset_root;
  reg [7:0] lane_reset_leaf;

  always @(posedge clk) begin
    lane_reset_root <= reset_n;
    lane_reset_leaf <= {8{lane_reset_root}};
  end

  wire [7:0] lane_rst_n = test_mode ? {8{rst_n}} : lane_reset_leaf;

  // Lane outputs
  wire [7:0]       lane_next_loaded;
  wire [7:0]       lane_can_join;
  wire [7:0]       lane_last_chunk;
  wire [7:0]       lane_row_active;
  wire [7:0]       lane_result_valid;
  wire [7:0]       lane_result_last;
  wire [8*128-1:0] lane_result_data;
  wire [8*128-1:0] lane_result_chain;
  wire [7:0]       lane_result_ready;

  // Sample the lane status
  reg [7:0] next_loaded_sample;
  reg [7:0] can_join_sample;
  reg [7:0] last_chunk_sample;
  reg [7:0] row_active_sample;

  always @(posedge clk) begin
    if (!reset_n) begin
      next_loaded_sample <= 8'd0;
      can_join_sample <= 8'd0;
      last_chunk_sample <= 8'd0;
      row_active_sample <= 8'd0;
    end else begin
      next_loaded_sample <= lane_next_loaded;
      can_join_sample <= lane_can_join;
      last_chunk_sample <= lane_last_chunk;
      row_active_sample <= lane_row_active;
    end
  end

  // Register file
  wire        busy;
  wire        ring_ready;
  wire        result_sent;
  wire [11:0] context_chunks;
  wire [31:0] scale;
  wire        context_start;
  wire        cfg_ack_out;

  cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_reset_n),
    .compute_ready  (compute_ready),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_out),
    .cfg_rdata      (cfg_rdata),
    .busy           (busy),
    .ring_ready     (ring_ready),
    .result_sent    (result_sent),
    .context_chunks (context_chunks),
    .scale          (scale),
    .context_start  (context_start)
  );

  // Scheduler
  wire [7:0]            slot_filled;
  wire                  rows_waiting;
  wire                  req_valid_out;
  wire                  request_issued;
  wire                  request_sent;
  wire                  request_hold;
  wire                  release_valid;
  wire [2:0]            release_slot;
  wire                  key_valid;
  wire                  key_first;
  wire                  key_last;
  wire                  key_chunk_start;
  wire [15:0]           key_index;
  wire [SLICE_BITS-1:0] key_slice;
  wire [7:0]            key_join;
  wire                  key_read;
  wire [7:0]            key_read_address;
  wire                  value_valid;
  wire                  value_first;
  wire [SLICE_BITS-1:0] value_slice;
  wire                  value_read;
  wire [7:0]            value_read_address;
  wire [1:0]            value_block;

  scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_enable        (test_enable),
    .context_chunks     (context_chunks),
    .context_start      (context_start),
    .slot_filled        (slot_filled),
    .lane_row_active    (row_active_sample),
    .lane_next_loaded   (next_loaded_sample),
    .lane_can_join      (can_join_sample),
    .rows_waiting       (rows_waiting),
    .req_valid          (req_valid_out),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .request_issued     (request_issued),
    .request_sent       (request_sent),
    .request_hold       (request_hold),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .key_valid          (key_valid),
    .key_first          (key_first),
    .key_last           (key_last),
    .key_chunk_start    (key_chunk_start),
    .key_index          (key_index),
    .key_slice          (key_slice),
    .key_join           (key_join),
    .key_read           (key_read),
    .key_read_address   (key_read_address),
    .value_valid        (value_valid),
    .value_first        (value_first),
    .value_slice        (value_slice),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .value_block        (value_block)
  );

  // KV fill and buffers
  wire         fill_ready_out;
  wire [7:0]   key_enable;
  wire [7:0]   key_write;
  wire [63:0]  key_address;
  wire [511:0] key_write_data;
  wire [511:0] key_read_data;
  wire [7:0]   value_enable;
  wire [7:0]   value_write;
  wire [63:0]  value_address;
  wire [511:0] value_write_data;
  wire [511:0] value_read_data;

  kv_fill u_kv_fill (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_enable        (test_enable),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready_out),
    .fill_data          (fill_data),
    .request_issued     (request_issued),
    .request_sent       (request_sent),
    .request_hold       (request_hold),
    .context_start      (context_start),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .slot_filled        (slot_filled),
    .ring_ready         (ring_ready),
    .key_read           (key_read),
    .key_read_address   (key_read_address),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .key_enable         (key_enable),
    .key_write          (key_write),
    .key_address        (key_address),
    .key_data           (key_write_data),
    .value_enable       (value_enable),
    .value_write        (value_write),
    .value_address      (value_address),
    .value_data         (value_write_data)
  );

  kv_buffer u_kv_buffer (
    .clk              (clk),
    .key_enable       (key_enable),
    .key_write        (key_write),
    .key_address      (key_address),
    .key_write_data   (key_write_data),
    .key_read_data    (key_read_data),
    .value_enable     (value_enable),
    .value_write      (value_write),
    .value_address    (value_address),
    .value_write_data (value_write_data),
    .value_read_data  (value_read_data)
  );

  // Feeders
  wire [7:0]               lane_key_valid;
  wire [7:0]               lane_key_first;
  wire [7:0]               lane_key_last;
  wire [7:0]               lane_key_chunk_start;
  wire [8*16-1:0]          lane_key_index;
  wire [8*SLICE_WIDTH-1:0] lane_key_data;
  wire [7:0]               lane_join;
  wire [7:0]               lane_value_valid;
  wire [7:0]               lane_value_first;
  wire [8*SLICE_WIDTH-1:0] lane_value_data;

  key_feeder u_key_feeder (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (test_enable),
    .key_valid            (key_valid),
    .key_first            (key_first),
    .key_last             (key_last),
    .key_chunk_start      (key_chunk_start),
    .key_index            (key_index),
    .key_slice            (key_slice),
    .key_join             (key_join),
    .key_read             (key_read),
    .read_data            (key_read_data),
    .lane_key_valid       (lane_key_valid),
    .lane_key_first       (lane_key_first),
    .lane_key_last        (lane_key_last),
    .lane_key_chunk_start (lane_key_chunk_start),
    .lane_key_index       (lane_key_index),
    .lane_key_data        (lane_key_data),
    .lane_join            (lane_join)
  );

  value_feeder u_value_feeder (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .value_valid      (value_valid),
    .value_first      (value_first),
    .value_slice      (value_slice),
    .value_read       (value_read),
    .value_block      (value_block),
    .read_data        (value_read_data),
    .lane_value_valid (lane_value_valid),
    .lane_value_first (lane_value_first),
    .lane_value_data  (lane_value_data)
  );

  // Row staging
  wire             row_ready_out;
  wire             stage_busy;
  wire [7:0]       lane_load_valid;
  wire [8*3-1:0]   lane_load_word;
  wire [8*128-1:0] lane_load_data;

  row_stage u_row_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (test_enable),
    .row_valid        (row_valid),
    .row_ready        (row_ready_out),
    .row_data         (row_data),
    .lane_next_loaded (next_loaded_sample),
    .lane_row_active  (row_active_sample),
    .lane_last_chunk  (last_chunk_sample),
    .context_running  (context_chunks != 12'd0),
    .lane_load_valid  (lane_load_valid),
    .lane_load_word   (lane_load_word),
    .lane_load_data   (lane_load_data),
    .rows_waiting     (rows_waiting),
    .stage_busy       (stage_busy)
  );

  // Result collection
  wire res_valid_out;
  wire collect_busy;

  result_collect u_result_collect (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (test_enable),
    .lane_result_valid (lane_result_valid),
    .result_chains     ({lane_result_chain[128 * 6 +: 128], lane_result_chain[128 * 5 +: 128],
                         lane_result_chain[128 * 2 +: 128], lane_result_chain[128 * 1 +: 128]}),
    .lane_result_last  (lane_result_last),
    .lane_result_ready (lane_result_ready),
    .res_valid         (res_valid_out),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .result_sent       (result_sent),
    .collect_busy      (collect_busy)
  );

  // Hold busy through a lane's read-out. A lane drops row_active when its row
  // retires and raises result_valid only after the read-out, so a flag per lane
  // spans that gap. A row that joins where another retires keeps row_active
  // high, but the join rule has emptied the buffer, so the retired row's result
  // is valid well before the new row retires.
  reg [7:0] result_valid_sample;
  reg [7:0] result_owed;

  wire [7:0] row_retired = row_active_sample & ~lane_row_active;
  wire [7:0] result_raised = ~result_valid_sample & lane_result_valid;

  // Owe a result from retire until valid
  always @(posedge clk) begin
    if (!reset_n) begin
      result_valid_sample <= 8'd0;
      result_owed <= 8'd0;
    end else begin
      result_valid_sample <= lane_result_valid;
      result_owed <= row_retired | (result_owed & ~result_raised);
    end
  end

  // Register the idle status
  reg busy_state;

  always @(posedge clk) begin
    if (!reset_n)
      busy_state <= 1'b0;
    else
      busy_state <= stage_busy | collect_busy | (|next_loaded_sample) | (|row_active_sample) | (|result_owed);
  end

  assign busy = busy_state;

  // Copy the context length and scale towards each lane row
  reg [2*12-1:0] context_branch;
  reg [2*32-1:0] scale_branch;

  always @(posedge clk) begin
    context_branch <= {2{context_chunks}};
    scale_branch <= {2{scale}};
  end

  // Lanes
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane
      attn_lane u_lane (
        .clk             (clk),
        .rst_n           (lane_rst_n[i]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[LANE_CHAINS * i +: LANE_CHAINS]),
        .scan_out        (scan_out[LANE_CHAINS * i +: LANE_CHAINS]),
        .key_valid       (lane_key_valid[i]),
        .key_data        (lane_key_data[SLICE_WIDTH * i +: SLICE_WIDTH]),
        .key_first       (lane_key_first[i]),
        .key_last        (lane_key_last[i]),
        .key_chunk_start (lane_key_chunk_start[i]),
        .key_index       (lane_key_index[16 * i +: 16]),
        .join_row        (lane_join[i]),
        .value_valid     (lane_value_valid[i]),
        .value_first     (lane_value_first[i]),
        .value_data      (lane_value_data[SLICE_WIDTH * i +: SLICE_WIDTH]),
        .context_chunks  (context_branch[12 * (i / 4) +: 12]),
        .scale           (scale_branch[32 * (i / 4) +: 32]),
        .load_valid      (lane_load_valid[i]),
        .load_word       (lane_load_word[3 * i +: 3]),
        .load_data       (lane_load_data[128 * i +: 128]),
        .next_loaded     (lane_next_loaded[i]),
        .can_join        (lane_can_join[i]),
        .last_chunk      (lane_last_chunk[i]),
        .row_active      (lane_row_active[i]),
        .result_valid    (lane_result_valid[i]),
        .result_ready    (lane_result_ready[i]),
        .result_data     (lane_result_data[128 * i +: 128]),
        .result_last     (lane_result_last[i])
      );

      // Merge the result words along the spine in four chains of two
      // neighbouring lanes (0 to 1, 3 to 2, 4 to 5, 7 to 6), so that four
      // buses reach the collector in place of eight. The collector raises
      // at most one lane's ready, so at most one lane passes a word.
      wire [127:0] result_word = lane_result_data[128 * i +: 128] & {128{lane_result_ready[i]}};
      if (i == 0 || i == 3 || i == 4 || i == 7) begin : chain_start
        assign lane_result_chain[128 * i +: 128] = result_word;
      end else begin : chain_next
        localparam integer PREVIOUS = (i == 1 || i == 5) ? i - 1 : i + 1;
        assign lane_result_chain[128 * i +: 128] = lane_result_chain[128 * PREVIOUS +: 128] | result_word;
      end
    end
  endgenerate

  // Tie off the top's own chains until scan insertion
  assign scan_out[`ATTN_SCAN_CHAINS-1:8 * LANE_CHAINS] = {(`ATTN_SCAN_CHAINS - 8 * LANE_CHAINS){1'b0}};

  // Drop each handshake output with the raw reset
  assign fill_ready = fill_ready_out & rst_n;
  assign row_ready = row_ready_out & rst_n;
  assign res_valid = res_valid_out & rst_n;
  assign req_valid = req_valid_out & rst_n;
  assign cfg_ack = cfg_ack_out & cfg_rst_n;

endmodule
