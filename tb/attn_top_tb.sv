// Boreray-ATTN top-level testbench

`timescale 1ns/1ps
`include "attn_params.vh"

module attn_top_tb;

  localparam int WIDTH = `ATTN_LANE_WIDTH;
  localparam int CHUNK_CYCLES = 2048 / WIDTH;
  localparam int SCAN_CHAINS = `ATTN_SCAN_CHAINS;
  localparam int MAX_CONTEXT_BEATS = 16 * 128;
  localparam int MAX_ROWS = 64;
  localparam int MAX_EXPECT_WORDS = 4096;

  localparam logic [31:0] ID_VALUE = 32'h41545401;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(`ATTN_VALUE_OFFSET), 8'd8, 8'(WIDTH)};
  localparam logic [31:0] SCALE_RESET = 32'h3E38AA3B;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CHUNKS = 8'h04;
  localparam logic [7:0] ADDRESS_SCALE = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h10;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h14;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_RING_READY = 2;

  // Ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic fill_valid;
  wire fill_ready;
  logic [255:0] fill_data;
  logic row_valid;
  wire row_ready;
  logic [127:0] row_data;
  wire res_valid;
  logic res_ready;
  wire [127:0] res_data;
  wire req_valid;
  logic req_ready;
  wire [31:0] req_data;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  attn_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state, random numbers and error reporting

  string test_name;
  int seed;
  int errors;
  bit bench_live;
  longint cycle;
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR test=%s time=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("tb: %s", message);
  endfunction

  // Clocks

  real period_ns;
  longint clk_period_ps;
  longint clk_low_ps;
  longint cfg_phase_ps;
  localparam longint CFG_PERIOD_PS = 4000;

  task automatic run_clk();
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps - clk_low_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clk();
    #(real'(cfg_phase_ps) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(real'(CFG_PERIOD_PS / 2) / 1000.0);
      cfg_clk = 1'b0;
      #(real'(CFG_PERIOD_PS / 2) / 1000.0);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Find whether a time lies within 2 ps of an edge of either clock
  function automatic bit near_edge(longint time_ps);
    longint phase;
    phase = time_ps % clk_period_ps;
    if (phase <= 2 || phase >= clk_period_ps - 2) return 1;
    if (phase >= clk_low_ps - 2 && phase <= clk_low_ps + 2) return 1;
    if (time_ps >= cfg_phase_ps - 2) begin
      phase = (time_ps - cfg_phase_ps + CFG_PERIOD_PS) % (CFG_PERIOD_PS / 2);
      if (phase <= 2 || phase >= CFG_PERIOD_PS / 2 - 2) return 1;
    end
    return 0;
  endfunction

  // Read the time in ps. Verilator takes $realtime as a whole number of
  // ns inside an expression, so it is copied to a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  // Move an asynchronous event off the clock edges, so no race decides it
  task automatic avoid_edges();
    while (near_edge(now_ps())) begin
      #0.003;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Test data

  logic [255:0] dma_memory [0:MAX_CONTEXT_BEATS-1];
  logic [127:0] row_words [0:5*MAX_ROWS-1];
  logic [127:0] expect_words [0:MAX_EXPECT_WORDS-1];
  logic [31:0] setup_words [0:7];

  string set_name;
  int set_chunks;
  logic [31:0] set_scale;
  int set_rows;
  int row_limit [MAX_ROWS];
  int row_effective [MAX_ROWS];
  int row_entries [MAX_ROWS];
  int row_offset [MAX_ROWS];

  // Load one case set of tests/cases and its context
  task automatic load_set(string name);
    int entries;
    int context_number;
    set_name = name;
    $readmemh({"tests/cases/", name, "_setup.hex"}, setup_words);
    set_chunks = int'(setup_words[0]);
    set_scale = setup_words[1];
    set_rows = int'(setup_words[2]);
    context_number = int'(setup_words[4]);
    if (set_rows > MAX_ROWS || 9 * setup_words[3] > MAX_EXPECT_WORDS || set_chunks > 16) begin
      fail($sformatf("case set %s is larger than the bench's tables", name));
      return;
    end
    $readmemh({"tests/cases/", name, "_rows.hex"}, row_words);
    $readmemh($sformatf("tests/cases/%s_w%0d.hex", name, WIDTH), expect_words);

    // Load or change the context in the DMA memory
    if (context_number == 0) begin
      $readmemh("tests/cases/context_main.hex", dma_memory);
    end
    if (context_number == 1) begin
      $readmemh("tests/cases/context_tail.hex", dma_memory);
    end
    if (context_number == 2) begin
      $readmemh("tests/cases/context_patch.hex", dma_memory, 3 * 128, 4 * 128 - 1);
    end
    if (context_number == 3) begin
      $readmemh("tests/cases/context_flags.hex", dma_memory, 0, 127);
    end
    if (context_number == 4) begin
      $readmemh("tests/cases/context_near.hex", dma_memory, 0, 127);
    end
    if (context_number == 5) begin
      $readmemh("tests/cases/context_score.hex", dma_memory, 0, 127);
    end
    if (context_number == 6) begin
      $readmemh("tests/cases/context_corner.hex", dma_memory, 0, 127);
    end

    // Index the expected entries of every row
    entries = 0;
    for (int row = 0; row < set_rows; row++) begin
      row_limit[row] = int'(row_words[5 * row][31:16]);
      row_effective[row] = (row_limit[row] < 32 * set_chunks) ? row_limit[row] : 32 * set_chunks;
      row_entries[row] = (row_effective[row] == 0) ? 1 : (row_effective[row] + 31) / 32;
      row_offset[row] = entries;
      entries = entries + row_entries[row];
    end
    if (entries != int'(setup_words[3])) begin
      fail($sformatf("case set %s: %0d expected entries indexed, file says %0d", name, entries, setup_words[3]));
    end
    note($sformatf("set %s: C = %0d, scale 0x%08x, %0d rows", name, set_chunks, set_scale, set_rows));
  endtask

  // Rows in flight

  int pending_row [int];
  int tag_count;
  int tag_base;
  int row_queue [$];
  longint results_received;
  longint results_since_reset;
  longint result_cycles [$];
  int result_scores [$];
  int result_tags [$];
  longint result_heads [$];
  int join_count [16];

  // Queue a row with a fresh tag
  function automatic int send_row(int row);
    int tag;
    tag_count = tag_count + 1;
    tag = (tag_count * 40503 + tag_base) & 32'hFFFF;
    while (pending_row.exists(tag)) begin
      tag_count = tag_count + 1;
      tag = (tag_count * 40503 + tag_base) & 32'hFFFF;
    end
    pending_row[tag] = row;
    row_queue.push_back((tag << 16) | row);
    return tag;
  endfunction

  task automatic send_rows(int first, int count);
    int tag;
    for (int row = first; row < first + count; row++) begin
      tag = send_row(row);
    end
  endtask

  // Drop every row on a compute reset
  always @(negedge rst_n) begin
    if (bench_live) begin
      pending_row.delete();
      results_since_reset = 0;
    end
  end

  // Row source

  int row_gap_percent;
  bit row_busy;
  int row_current;
  int row_tag;
  int row_beat;
  longint row_stall_cycles;

  function automatic logic [127:0] row_word(int row, int beat, int tag);
    logic [127:0] word;
    word = row_words[5 * row + beat];
    if (beat == 0) begin
      word[15:0] = 16'(tag);
    end
    return word;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_busy = 1'b0;
      row_beat = 0;
      row_queue.delete();
    end else if (bench_live) begin

      // Count the beat that moved
      if (row_valid && row_ready) begin
        row_beat = row_beat + 1;
        if (row_beat == 5) begin
          row_busy = 1'b0;
        end
      end

      // Hold a refused beat, else offer the next one
      if (row_valid && !row_ready) begin
        row_stall_cycles = row_stall_cycles + 1;
      end else begin
        if (!row_busy && row_queue.size() > 0) begin
          row_tag = row_queue[0] >> 16;
          row_current = row_queue[0] & 32'hFFFF;
          row_queue.pop_front();
          row_busy = 1'b1;
          row_beat = 0;
        end
        if (row_busy && !chance(row_gap_percent)) begin
          row_valid <= 1'b1;
          row_data <= row_word(row_current, row_beat, row_tag);
        end else begin
          row_valid <= 1'b0;
        end
      end
    end
  end

  // DMA model

  // The first beat of a chunk is offered dma_latency cycles after its
  // request is taken, or right after the previous chunk's last beat. Each
  // request is served from the context of the start that made it. Requests
  // of an earlier start get bytes of 0x7F, an E4M3 NaN, so a stale chunk
  // that reaches the ring shows as a NaN result.
  localparam logic [255:0] STALE_BEAT = {32{8'h7F}};

  int dma_latency;
  int fill_gap_percent;
  int req_ready_percent;
  int dma_chunks;
  longint dma_requests;
  longint requests_taken;
  longint chunks_filled;
  int owed_chunk [$];
  longint owed_due [$];
  int owed_context [$];
  int dma_context;
  bit fill_hold;
  int fill_beat;
  int fill_stall;
  int fill_stall_longest;
  longint fill_stall_cycles;
  bit req_was_stalled;
  logic [31:0] req_last_data;

  // Expect the request sequence of a new context
  function automatic void dma_context_start(int chunks);
    dma_chunks = chunks;
    dma_requests = 0;
    dma_context = dma_context + 1;
  endfunction

  always @(negedge rst_n) begin
    dma_chunks = 0;
    dma_requests = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      req_ready <= 1'b0;
      owed_chunk.delete();
      owed_due.delete();
      owed_context.delete();
      fill_beat = 0;
      fill_stall = 0;
      req_was_stalled = 1'b0;
    end else if (bench_live) begin

      // Check a held request
      if (req_was_stalled && (!req_valid || req_data != req_last_data)) begin
        fail($sformatf("req_valid or req_data changed while stalled (valid %0d, data %0d, was %0d)",
                       req_valid, req_data, req_last_data));
      end
      req_was_stalled = req_valid && !req_ready;
      req_last_data = req_data;

      // Take a request and check the stream order
      if (req_valid && req_ready) begin
        if (dma_chunks == 0) begin
          fail($sformatf("chunk request %0d without a context", req_data));
        end else if (longint'(req_data) != dma_requests % longint'(dma_chunks)) begin
          fail($sformatf("chunk request %0d, expected %0d (request %0d of C = %0d)",
                         req_data, dma_requests % longint'(dma_chunks), dma_requests, dma_chunks));
        end else if (dma_chunks <= 8 && dma_requests >= longint'(dma_chunks)) begin
          fail($sformatf("chunk request %0d beyond the %0d resident chunks", req_data, dma_chunks));
        end
        dma_requests = dma_requests + 1;
        requests_taken = requests_taken + 1;
        owed_chunk.push_back((req_data < 16) ? int'(req_data) : 0);
        owed_due.push_back(cycle + longint'(dma_latency));
        owed_context.push_back(dma_context);
      end

      // Count the fill beat that moved
      if (fill_valid && fill_ready) begin
        fill_beat = fill_beat + 1;
        if (fill_beat == 128) begin
          owed_chunk.pop_front();
          owed_due.pop_front();
          owed_context.pop_front();
          fill_beat = 0;
          chunks_filled = chunks_filled + 1;
        end
      end

      // Hold a refused beat, else offer the next one
      if (fill_valid && !fill_ready) begin
        fill_stall = fill_stall + 1;
        fill_stall_cycles = fill_stall_cycles + 1;
        if (fill_stall > fill_stall_longest) begin
          fill_stall_longest = fill_stall;
        end
        if (fill_stall == 3) begin
          fail("fill_ready low for 3 cycles while a requested chunk is offered");
        end
      end else begin
        fill_stall = 0;
        if (owed_chunk.size() > 0 && cycle >= owed_due[0] && !fill_hold && !chance(fill_gap_percent)) begin
          fill_valid <= 1'b1;
          if (owed_context[0] == dma_context) begin
            fill_data <= dma_memory[128 * owed_chunk[0] + fill_beat];
          end else begin
            fill_data <= STALE_BEAT;
          end
        end else begin
          fill_valid <= 1'b0;
        end
      end
      req_ready <= chance(req_ready_percent);
    end
  end

  // Result sink

  int res_ready_percent;
  bit res_hold;
  bit res_hold_last;
  int result_beat;
  logic [127:0] result_words [0:8];
  bit res_was_stalled;
  logic [127:0] res_last_data;
  int ready_run;
  longint res_beats;
  int result_mismatches;
  longint result_head_cycle;

  // Find whether the sink holds the last beat of the last pending result
  function automatic bit holding_last_beat();
    return res_hold_last && result_beat == 8 && pending_row.num() == 1;
  endfunction

  // Compare one result with the model's beats for its tag and join chunk
  function automatic void check_result();
    int tag;
    int join_chunk;
    int row;
    int entry;
    int base;
    logic [127:0] expected;
    bit bad;
    tag = int'(result_words[0][15:0]);
    join_chunk = int'(result_words[0][31:16]);
    result_tags.push_back(tag);
    result_heads.push_back(result_head_cycle);
    result_cycles.push_back(cycle);
    if (!pending_row.exists(tag)) begin
      fail($sformatf("result with unexpected tag 0x%04x, header %032x", tag, result_words[0]));
      result_scores.push_back(0);
      return;
    end
    row = pending_row[tag];
    pending_row.delete(tag);
    results_received = results_received + 1;
    results_since_reset = results_since_reset + 1;
    result_scores.push_back(row_effective[row]);
    if (join_chunk >= set_chunks) begin
      fail($sformatf("tag 0x%04x row %0d: join chunk %0d is not below C = %0d",
                     tag, row, join_chunk, set_chunks));
      return;
    end
    join_count[join_chunk] = join_count[join_chunk] + 1;
    entry = (join_chunk < row_entries[row]) ? join_chunk : 0;
    base = 9 * (row_offset[row] + entry);
    bad = 1'b0;
    for (int beat = 0; beat < 9; beat++) begin
      expected = expect_words[base + beat];
      if (beat == 0) begin
        expected[15:0] = 16'(tag);
        expected[31:16] = 16'(join_chunk);
      end
      if (result_words[beat] !== expected) begin
        bad = 1'b1;
        fail($sformatf("set %s tag 0x%04x row %0d limit %0d join chunk %0d beat %0d: expected %032x, got %032x",
                       set_name, tag, row, row_limit[row], join_chunk, beat, expected, result_words[beat]));
      end
    end
    if (bad) begin
      result_mismatches = result_mismatches + 1;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
      result_beat = 0;
      res_was_stalled = 1'b0;
      ready_run = 0;
    end else if (bench_live) begin

      // Check a held result beat
      if (res_was_stalled && (!res_valid || res_data !== res_last_data)) begin
        fail("res_valid or res_data changed while res_ready was low");
      end

      // Check that a result's beats follow each other
      if (result_beat > 0 && ready_run >= 16 && !res_valid) begin
        fail($sformatf("gap after beat %0d of a result with res_ready held high", result_beat - 1));
      end

      // Take a beat
      if (res_valid && res_ready) begin
        if (result_beat == 0) begin
          result_head_cycle = cycle;
        end
        result_words[result_beat] = res_data;
        result_beat = result_beat + 1;
        res_beats = res_beats + 1;
        if (result_beat == 9) begin
          check_result();
          result_beat = 0;
        end
      end
      res_was_stalled = res_valid && !res_ready;
      res_last_data = res_data;
      ready_run = res_ready ? ready_run + 1 : 0;
      res_ready <= !res_hold && !holding_last_beat() && chance(res_ready_percent);
    end
  end

  // Reset checks

  int edges_after_release;

  function automatic void check_compute_outputs_low(string when);
    if (fill_ready || row_ready || res_valid || req_valid) begin
      fail($sformatf("handshake output high %s (fill_ready %0d row_ready %0d res_valid %0d req_valid %0d)",
                     when, fill_ready, row_ready, res_valid, req_valid));
    end
  endfunction

  // Check the outputs fall with the reset, not at a clock edge
  always @(negedge rst_n) begin
    if (bench_live) begin
      #0.001;
      check_compute_outputs_low("1 ps after rst_n fell");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (bench_live) begin
      #0.001;
      if (cfg_ack) begin
        fail("cfg_ack high 1 ps after cfg_rst_n fell");
      end
    end
  end

  always @(posedge rst_n) begin
    edges_after_release = 0;
  end

  // Check every edge in reset and the first two after release
  always @(posedge clk) begin
    if (bench_live && !rst_n) begin
      check_compute_outputs_low("in reset");
    end
    if (bench_live && rst_n && edges_after_release < 2) begin
      edges_after_release = edges_after_release + 1;
      check_compute_outputs_low($sformatf("at edge %0d after rst_n rose", edges_after_release));
    end
  end

  always @(posedge cfg_clk) begin
    if (bench_live && !cfg_rst_n && cfg_ack) begin
      fail("cfg_ack high in reset");
    end
  end

  // Record the handshake times that the reset checks class accesses by.
  // The handshake checks start after the first reset of both domains,
  // since a netlist starts from random flop values.
  bit handshake_live;
  realtime request_rise_time;
  realtime ack_rise_time;
  realtime reset_fall_time;
  int ack_rises;

  always @(posedge cfg_req) begin
    request_rise_time = $realtime;
  end

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
    ack_rises = ack_rises + 1;
  end

  // Check that no access is acknowledged in compute reset (specification,
  // Resets). An acknowledge that rose before rst_n fell may stay high
  // through the reset while cfg_req is held, so only a rise is an error.
  always @(posedge cfg_ack) begin
    if (handshake_live && rst_n === 1'b0 && cfg_ack === 1'b1) begin
      fail("cfg_ack rose while rst_n is low");
    end
  end

  // Check that cfg_ack rises only for a request (interface guide, Register
  // port). A rise after cfg_req fell is a stale acknowledge, which the
  // next access would take for its own.
  always @(posedge cfg_ack) begin
    if (handshake_live && cfg_req === 1'b0 && cfg_ack === 1'b1) begin
      fail("cfg_ack rose while cfg_req is low");
    end
  end

  // Check that cfg_ack stays high until cfg_req falls (interface guide,
  // Register port), also across rst_n. Only cfg_rst_n may clear it early.
  always @(negedge cfg_ack) begin
    if (handshake_live && cfg_rst_n === 1'b1 && cfg_req === 1'b1) begin
      fail($sformatf("cfg_ack fell while cfg_req is high (rst_n %0d)", rst_n));
    end
  end

  // Register host

  // The host is reset with cfg_rst_n and drops its request
  always @(negedge cfg_rst_n) begin
    cfg_req <= 1'b0;
  end

  bit host_request;
  bit host_write;
  logic [7:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_read_data;
  bit host_done;
  bit host_keep;

  // Serve four-phase accesses one at a time; done is 0 when cfg_rst_n cut one short
  initial begin : host_server
    int waited;
    host_request = 1'b0;
    host_keep = 1'b0;
    forever begin
      wait (host_request);
      host_done = 1'b0;
      host_read_data = 32'd0;

      // Set the access, then raise the request once reset and ack are low
      cfg_write <= host_write;
      cfg_addr <= host_address;
      cfg_wdata <= host_data;
      @(posedge cfg_clk);
      waited = 0;
      while ((!cfg_rst_n || cfg_ack) && waited < 400) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (waited == 400) begin
        fail($sformatf("cfg_ack stays high before an access to 0x%02x", host_address));
      end else begin
        cfg_req <= 1'b1;

        // Wait for the acknowledge
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited = waited + 1;
        end while (cfg_rst_n && !cfg_ack && waited < 400);
        if (cfg_rst_n && !cfg_ack) begin
          fail($sformatf("no cfg_ack for a %s of 0x%02x", host_write ? "write" : "read", host_address));
          cfg_req <= 1'b0;
        end
        if (cfg_rst_n && cfg_ack) begin
          host_read_data = cfg_rdata;

          // Hold the request after the acknowledge while host_keep is set
          while (host_keep && cfg_rst_n) begin
            @(posedge cfg_clk);
          end
          cfg_req <= 1'b0;

          // Wait for the acknowledge to fall
          waited = 0;
          do begin
            @(posedge cfg_clk);
            waited = waited + 1;
          end while (cfg_rst_n && cfg_ack && waited < 400);
          if (cfg_rst_n && cfg_ack) begin
            fail($sformatf("cfg_ack stays high after the request of 0x%02x fell", host_address));
          end
          host_done = 1'b1;
        end
      end
      host_request = 1'b0;
    end
  end

  // Hand one access to the host and wait for it
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    while (host_request) begin
      @(posedge cfg_clk);
    end
    host_write = write;
    host_address = address;
    host_data = data;
    host_request = 1'b1;
    wait (!host_request);
    read_data = host_read_data;
    done = host_done;
  endtask

  // The simulator copies a task into every place that calls it, so the
  // longer sequences run in service processes and callers hand them arguments.

  localparam int REGISTER_READ = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int REGISTER_EXPECT = 2;

  bit register_busy;
  int register_command;
  logic [7:0] register_address;
  logic [31:0] register_value;
  logic [31:0] register_mask;
  string register_text;
  logic [31:0] register_result;

  // Serve reads, writes and checked reads
  initial begin : register_service
    logic [31:0] data;
    bit done;
    register_busy = 1'b0;
    forever begin
      wait (register_busy);
      if (register_command == REGISTER_WRITE) begin
        cfg_access(1'b1, register_address, register_value, data, done);
        if (!done) begin
          fail($sformatf("write of 0x%02x not completed", register_address));
        end
      end else begin
        cfg_access(1'b0, register_address, 32'd0, data, done);
        if (!done) begin
          fail($sformatf("read of 0x%02x not completed", register_address));
        end
        register_result = data;
        if (register_command == REGISTER_EXPECT && (data & register_mask) !== (register_value & register_mask)) begin
          fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)",
                         register_text, register_address, data, register_value, register_mask));
        end
      end
      register_busy = 1'b0;
    end
  end

  task automatic register_call(int command, logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                               string text, output logic [31:0] result);
    while (register_busy) begin
      @(posedge cfg_clk);
    end
    register_command = command;
    register_address = address;
    register_value = value;
    register_mask = mask;
    register_text = text;
    register_busy = 1'b1;
    wait (!register_busy);
    result = register_result;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    register_call(REGISTER_READ, address, 32'd0, 32'd0, "", data);
  endtask

  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_call(REGISTER_WRITE, address, data, 32'd0, "", unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string what);
    logic [31:0] unused;
    register_call(REGISTER_EXPECT, address, value, mask, what, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    cfg_read(ADDRESS_STATUS, status);
  endtask

  task automatic clear_refused();
    cfg_write_register(ADDRESS_STATUS, 32'h2);
  endtask

  // Check ID and CONFIG
  task automatic check_identity();
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, 32'hFFFFFFFF, "CONFIG");
  endtask

  localparam int STEP_LOAD = 0;
  localparam int STEP_START = 1;
  localparam int STEP_RING_READY = 2;
  localparam int STEP_RESULTS = 3;
  localparam int STEP_IDLE = 4;
  localparam int STEP_RUN_SET = 5;

  bit step_busy;
  int step_command;
  string step_text;
  int step_number;
  logic [31:0] step_value;

  // Start a context while idle and check that it was taken
  task automatic start_context_step(int chunks, logic [31:0] scale);
    clear_refused();
    cfg_write_register(ADDRESS_SCALE, scale);
    dma_context_start(chunks);
    cfg_write_register(ADDRESS_CHUNKS, 32'(chunks));
    expect_register(ADDRESS_STATUS, 32'h0, 32'h2, "context start taken");
    expect_register(ADDRESS_CHUNKS, 32'(chunks), 32'hFFF, "CTX_CHUNKS after start");
    expect_register(ADDRESS_SCALE, scale, 32'hFFFFFFFF, "SCALE after start");
  endtask

  task automatic wait_ring_ready_step();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
    end while (!status[STATUS_RING_READY] && polls < 500);
    if (!status[STATUS_RING_READY]) begin
      fail("STATUS.ring ready never rose");
    end
  endtask

  // Wait until every queued row has its result
  task automatic wait_results_step(int limit_cycles, string what);
    longint start;
    int shown;
    start = cycle;
    while (pending_row.num() > 0 && cycle - start < longint'(limit_cycles)) begin
      @(posedge clk);
    end
    if (pending_row.num() > 0) begin
      fail($sformatf("%s: %0d results missing after %0d cycles", what, pending_row.num(), limit_cycles));
      shown = 0;
      foreach (pending_row[tag]) begin
        if (shown < 8) begin
          note($sformatf("  missing tag 0x%04x row %0d limit %0d", tag, pending_row[tag], row_limit[pending_row[tag]]));
        end
        shown = shown + 1;
      end
      pending_row.delete();
    end
  endtask

  task automatic wait_idle_step(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
    end while (status[STATUS_BUSY] && polls < 200);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS.busy stays set", what));
    end
  endtask

  // Serve the longer sequences
  initial begin : step_service
    step_busy = 1'b0;
    forever begin
      wait (step_busy);
      case (step_command)
        STEP_LOAD: load_set(step_text);
        STEP_START: start_context_step(step_number, step_value);
        STEP_RING_READY: wait_ring_ready_step();
        STEP_RESULTS: wait_results_step(step_number, step_text);
        STEP_IDLE: wait_idle_step(step_text);
        default: begin
          load_set(step_text);
          start_context_step(set_chunks, set_scale);
          send_rows(0, set_rows);
          wait_results_step(step_number * set_chunks * CHUNK_CYCLES + 20000, step_text);
          wait_idle_step(step_text);
        end
      endcase
      step_busy = 1'b0;
    end
  end

  task automatic step_call(int command, string text, int number, logic [31:0] value);
    while (step_busy) begin
      @(posedge clk);
    end
    step_command = command;
    step_text = text;
    step_number = number;
    step_value = value;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  task automatic use_set(string name);
    step_call(STEP_LOAD, name, 0, 32'd0);
  endtask

  task automatic start_context(int chunks, logic [31:0] scale);
    step_call(STEP_START, "", chunks, scale);
  endtask

  task automatic wait_ring_ready();
    step_call(STEP_RING_READY, "", 0, 32'd0);
  endtask

  task automatic wait_results(int limit_cycles, string what);
    step_call(STEP_RESULTS, what, limit_cycles, 32'd0);
  endtask

  task automatic wait_idle(string what);
    step_call(STEP_IDLE, what, 0, 32'd0);
  endtask

  // Run every row of a case set on a new context, allowing chunk_periods
  task automatic run_set(string name, int chunk_periods);
    step_call(STEP_RUN_SET, name, chunk_periods, 32'd0);
  endtask

  int latency_override;
  int fill_gap_override;

  // Pick the traffic settings of a phase, unless the run's options fix them
  task automatic traffic(int latency, int fill_gap, int req_ready_chance, int row_gap, int res_ready_chance);
    dma_latency = (latency_override >= 0) ? latency_override : latency;
    fill_gap_percent = (fill_gap_override >= 0) ? fill_gap_override : fill_gap;
    req_ready_percent = req_ready_chance;
    row_gap_percent = row_gap;
    res_ready_percent = res_ready_chance;
    res_hold = 1'b0;
    res_hold_last = 1'b0;
  endtask

  // Resets

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_BOTH = 2;

  int sweep_acknowledged [2];
  int sweep_in_flight [2];

  function automatic string reset_kind_name(int kind);
    if (kind == RESET_COMPUTE) return "rst_n";
    if (kind == RESET_CONFIG) return "cfg_rst_n";
    return "rst_n and cfg_rst_n";
  endfunction

  // Pulse one or both resets, asynchronously, for length_ns
  task automatic pulse_reset(int kind, real length_ns);
    avoid_edges();
    reset_fall_time = $realtime;
    if (kind != RESET_CONFIG) rst_n = 1'b0;
    if (kind != RESET_COMPUTE) cfg_rst_n = 1'b0;
    #(length_ns);
    avoid_edges();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Tests

  // Keep all eight lanes busy on a 12-chunk context and measure throughput
  task automatic test_workload();
    int passes;
    longint window;
    longint scores;
    int first;
    traffic(4 * CHUNK_CYCLES, 0, 100, 0, 100);
    note($sformatf("workload: DMA latency %0d cycles, fill gaps %0d%%, res_ready high", dma_latency, fill_gap_percent));
    use_set("workload");
    start_context(set_chunks, set_scale);

    // Send rows that end at chunks 0 to 7, then full-context rows
    passes = (20000 + set_chunks * CHUNK_CYCLES - 1) / (set_chunks * CHUNK_CYCLES) + 1;
    send_rows(0, 8);
    for (int index = 0; index < 8 * passes; index++) begin
      int tag;
      tag = send_row(8 + index % (set_rows - 8));
    end
    wait_results(40 * passes * set_chunks * CHUNK_CYCLES + 20000, "workload");

    // Measure from the end of the first eight rows to the last result
    first = 7;
    if (result_cycles.size() == 8 + 8 * passes) begin
      window = result_cycles[result_cycles.size() - 1] - result_cycles[first];
      scores = 0;
      for (int index = first + 1; index < result_cycles.size(); index++) begin
        scores = scores + longint'(result_scores[index]);
      end
      note($sformatf("workload: %0d rows, %0d unmasked scores in %0d cycles", 8 + 8 * passes, scores, window));
      if (window < 20000) begin
        fail($sformatf("measured window of %0d cycles is below 20000", window));
      end
      $display("FIGURE scores_per_kcycle %0d", (scores * 1000) / window);
      $display("FIGURE cycles %0d", window);
    end else begin
      fail($sformatf("workload: %0d results, expected %0d", result_cycles.size(), 8 + 8 * passes));
    end
    wait_idle("workload");
  endtask

  // R1 rows through one lane and busy lanes, R2 eight lanes at one boundary
  task automatic test_r1r2();
    int base;
    longint interval;
    longint stalls;

    // Pace rows so that each joins lane 0 as the previous one retires
    traffic(200, 0, 100, 0, 100);
    use_set("r1a");
    start_context(set_chunks, set_scale);
    wait_ring_ready();
    for (int row = 0; row < set_rows; row++) begin
      int tag;
      tag = send_row(row);
      wait_cycles(set_chunks * CHUNK_CYCLES);
    end
    wait_results(20 * set_chunks * CHUNK_CYCLES, "r1a");
    wait_idle("r1a");

    // Run forty rows of mixed limits through eight busy lanes
    traffic(CHUNK_CYCLES, 20, 90, 10, 70);
    run_set("r1b", 200);

    // Change all eight rows at every boundary of a one-chunk context
    traffic(100, 0, 100, 0, 100);
    use_set("r2");
    start_context(set_chunks, set_scale);
    base = result_cycles.size();
    stalls = row_stall_cycles;
    send_rows(0, set_rows);
    wait_results(20 * set_rows * CHUNK_CYCLES, "r2");
    wait_idle("r2");
    if (row_stall_cycles == stalls) begin
      fail("r2: row input never held back by a full staging buffer");
    end
    note($sformatf("r2: row input held back for %0d cycles", row_stall_cycles - stalls));
    // Check the wave period only where eight results can leave within a chunk
    if (`ATTN_VALUE_OFFSET + 2 * (512 / WIDTH) + 80 > CHUNK_CYCLES) begin
      note("r2: wave period not checked, eight results take longer than a chunk period to leave");
    end else if (result_cycles.size() == base + set_rows) begin
      interval = result_cycles[base + 40] - result_cycles[base + 8];
      if (interval != 4 * CHUNK_CYCLES) begin
        fail($sformatf("r2: four waves of eight rows took %0d cycles, expected %0d (no pause at a boundary)",
                       interval, 4 * CHUNK_CYCLES));
      end else begin
        note($sformatf("r2: one wave of eight rows every %0d cycles", interval / 4));
      end
    end
  endtask

  // Send every row of a set to each lane once. Rows queued before the first
  // chunk arrives join all eight lanes together, so the eight copies of a
  // row take lanes 0 to 7 as long as every result leaves within a chunk.
  task automatic every_lane_set(string name);
    int tag;
    traffic(600, 0, 100, 0, 100);
    use_set(name);
    start_context(set_chunks, set_scale);
    for (int row = 0; row < set_rows; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        tag = send_row(row);
      end
    end
    wait_results(set_rows * 4 * CHUNK_CYCLES + 5000, name);
    wait_idle(name);
  endtask

  // R3 NaN and random bytes in the tail, R4 limits
  task automatic test_r3r4();
    int order [$];
    int paced [$];

    // Send rows one at a time, each into the free lane 0
    traffic(300, 0, 100, 0, 100);
    use_set("r3");
    start_context(set_chunks, set_scale);
    order = '{0, 2, 1, 2, 3, 1, 5, 4, 0, 6, 7, 11, 8, 9, 2, 10};
    foreach (order[index]) begin
      int tag;
      tag = send_row(order[index]);
      wait_results(10 * set_chunks * CHUNK_CYCLES + 2000, "r3 one at a time");
    end

    // Pace two-chunk rows so each joins as the previous one retires
    paced = '{1, 2, 4, 0, 1, 3, 1, 11};
    foreach (paced[index]) begin
      int tag;
      tag = send_row(paced[index]);
      wait_cycles(set_chunks * CHUNK_CYCLES);
    end
    wait_results(20 * set_chunks * CHUNK_CYCLES, "r3 paced");

    // Send every row at once
    traffic(300, 20, 100, 20, 60);
    send_rows(0, set_rows);
    wait_results(40 * set_chunks * CHUNK_CYCLES + 5000, "r3 burst");
    wait_idle("r3");

    // Limits around chunk and context edges
    traffic(2 * CHUNK_CYCLES, 30, 70, 30, 60);
    run_set("r4", 100);

    // Near-duplicate keys and score rounding cases, each row in every lane
    every_lane_set("near");
    every_lane_set("score");
  endtask

  // R5 register writes while busy and idle, context restart after a tail change
  task automatic test_r5();
    logic [31:0] status;
    logic [31:0] refused_scales [$];
    int refused_chunks [$];
    int sent;

    // Send rows before the first context start. They wait in staging, load
    // no lane and request no chunk, and the block stays idle.
    traffic(400, 10, 100, 0, 100);
    use_set("r5a");
    send_rows(0, set_rows / 2);
    wait_cycles(200);

    // Check reset values, read-only and unused addresses
    check_identity();
    expect_register(ADDRESS_CHUNKS, 32'd0, 32'hFFFFFFFF, "CTX_CHUNKS reset value");
    expect_register(ADDRESS_SCALE, SCALE_RESET, 32'hFFFFFFFF, "SCALE reset value");
    expect_register(ADDRESS_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS reset value");
    expect_register(ADDRESS_RESULTS, 32'd0, 32'hFFFFFFFF, "RESULTS reset value");
    expect_register(8'h18, 32'd0, 32'hFFFFFFFF, "unused address 0x18");
    expect_register(8'hFC, 32'd0, 32'hFFFFFFFF, "unused address 0xFC");
    cfg_write_register(ADDRESS_ID, 32'h0);
    cfg_write_register(ADDRESS_CONFIG, 32'hFFFFFFFF);
    cfg_write_register(ADDRESS_RESULTS, 32'h12345678);
    cfg_write_register(8'h18, 32'hFFFFFFFF);
    check_identity();
    expect_register(ADDRESS_RESULTS, 32'd0, 32'hFFFFFFFF, "RESULTS after a write");
    expect_register(8'h18, 32'd0, 32'hFFFFFFFF, "unused address after a write");
    expect_register(ADDRESS_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after read-only writes");

    // Refuse context lengths and scales out of range while idle
    refused_chunks = '{0, 2049, 4095};
    foreach (refused_chunks[index]) begin
      cfg_write_register(ADDRESS_CHUNKS, 32'(refused_chunks[index]));
      expect_register(ADDRESS_STATUS, 32'h2, 32'h2, $sformatf("CTX_CHUNKS %0d refused", refused_chunks[index]));
      expect_register(ADDRESS_CHUNKS, 32'd0, 32'hFFF, "CTX_CHUNKS after a refused write");
      clear_refused();
      expect_register(ADDRESS_STATUS, 32'h0, 32'h2, "STATUS.refused cleared");
    end
    refused_scales = '{32'h00000000, 32'hBE000000, 32'h1FFFFFFF, 32'h5F800000, 32'h7FC00000,
                       32'h7F800000, 32'h00400000, 32'h80000000};
    foreach (refused_scales[index]) begin
      cfg_write_register(ADDRESS_SCALE, refused_scales[index]);
      expect_register(ADDRESS_STATUS, 32'h2, 32'h2, $sformatf("SCALE 0x%08x refused", refused_scales[index]));
      expect_register(ADDRESS_SCALE, SCALE_RESET, 32'hFFFFFFFF, "SCALE after a refused write");
      clear_refused();
    end

    // Take the edge scales while idle
    cfg_write_register(ADDRESS_SCALE, 32'h20000000);
    expect_register(ADDRESS_SCALE, 32'h20000000, 32'hFFFFFFFF, "SCALE 2^-63 taken");
    cfg_write_register(ADDRESS_SCALE, 32'h5F7FFFFF);
    expect_register(ADDRESS_SCALE, 32'h5F7FFFFF, 32'hFFFFFFFF, "largest SCALE taken");
    expect_register(ADDRESS_STATUS, 32'h0, 32'h2, "edge scales not refused");

    // Check the waiting rows are still held back
    if (results_received != 0 || pending_row.num() != set_rows / 2) begin
      fail($sformatf("%0d results before the first context start", results_received));
    end
    expect_register(ADDRESS_STATUS, 32'h0, 32'h7, "STATUS while rows wait before the first context");

    // Start the first context while rows wait, and send more before the ring is ready
    cfg_write_register(ADDRESS_SCALE, set_scale);
    dma_context_start(set_chunks);
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    read_status(status);
    if (status[STATUS_RING_READY] || status[STATUS_REFUSED]) begin
      fail($sformatf("STATUS 0x%08x right after a context start, expected ring not ready and not refused", status));
    end
    send_rows(set_rows / 2, set_rows - set_rows / 2);
    wait_ring_ready();

    // Refuse context and scale writes while rows are active
    read_status(status);
    if (!status[STATUS_BUSY]) begin
      fail("STATUS.busy clear while rows are active");
    end
    cfg_write_register(ADDRESS_CHUNKS, 32'd6);
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    cfg_write_register(ADDRESS_SCALE, 32'h3F800000);
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "busy writes refused");
    expect_register(ADDRESS_CHUNKS, 32'(set_chunks), 32'hFFF, "CTX_CHUNKS after busy writes");
    expect_register(ADDRESS_SCALE, set_scale, 32'hFFFFFFFF, "SCALE after a busy write");
    clear_refused();
    expect_register(ADDRESS_STATUS, 32'h0, 32'h2, "STATUS.refused cleared while busy");
    wait_results(60 * set_chunks * CHUNK_CYCLES + 10000, "r5a");
    wait_idle("r5a");

    // Refuse a context start while a finished result waits
    res_hold = 1'b1;
    sent = send_row(0);
    wait_cycles((set_chunks + 4) * CHUNK_CYCLES + 500);
    expect_register(ADDRESS_STATUS, 32'h1, 32'h1, "busy while a result waits");
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    expect_register(ADDRESS_STATUS, 32'h2, 32'h2, "context start refused while a result waits");
    res_hold = 1'b0;
    wait_results(10 * CHUNK_CYCLES, "r5a held result");
    clear_refused();
    wait_idle("r5a held result");
    expect_register(ADDRESS_RESULTS, 32'(results_since_reset), 32'hFFFFFFFF, "RESULTS count");

    // Change key 100 in memory and start the context again with a new scale
    use_set("r5b");
    cfg_write_register(ADDRESS_SCALE, set_scale);
    expect_register(ADDRESS_SCALE, set_scale, 32'hFFFFFFFF, "SCALE taken while idle");
    dma_context_start(set_chunks);
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    read_status(status);
    if (status[STATUS_RING_READY] || status[STATUS_REFUSED]) begin
      fail($sformatf("STATUS 0x%08x right after a restart of the same length, expected empty ring and not refused", status));
    end
    send_rows(0, set_rows);
    wait_results(60 * set_chunks * CHUNK_CYCLES + 10000, "r5b");
    wait_idle("r5b");
    expect_register(ADDRESS_RESULTS, 32'(results_since_reset), 32'hFFFFFFFF, "RESULTS count");
    restart_after_last_result();
  endtask

  // The last beat of the last result leaves at a clk edge, and from that
  // edge no next-query register is loaded, no row is active and no result
  // waits, so the block is idle and a context start must be taken. A read
  // is done in the compute domain after its request, raised at a cfg_clk
  // edge after that beat, has crossed into clk, so the first read already
  // sees the idle block. The specification gives the busy bit no cycle
  // count, so one more read is allowed for a flag registered a few cycles
  // behind the lanes and the result port. One read takes about 46 ns, near
  // 12 cfg_clk cycles, so the second one samples STATUS about 50 ns (45 clk
  // cycles) after the last beat, whatever W is.
  localparam int IDLE_READS = 2;

  // R5 context start at the cycle after the last result left
  task automatic restart_after_last_result();
    logic [31:0] status;
    longint last_cycle;
    realtime last_time;
    realtime read_time [IDLE_READS];
    longint deadline;
    longint target;
    int reads;

    // Hold the last beat of the last of four results
    traffic(400, 10, 100, 0, 100);
    res_hold_last = 1'b1;
    send_rows(0, 4);
    deadline = cycle + longint'(20 * set_chunks * CHUNK_CYCLES);
    while (!(res_valid && !res_ready && holding_last_beat()) && cycle < deadline) begin
      @(posedge clk);
    end
    if (!holding_last_beat()) begin
      fail("r5c: the last beat of the last result was never held");
    end

    // Refuse a context start while that beat waits
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "r5c: busy while the last beat waits");
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    expect_register(ADDRESS_STATUS, 32'h3, 32'h3, "r5c: context start refused while the last beat waits");
    clear_refused();
    expect_register(ADDRESS_STATUS, 32'h1, 32'h3, "r5c: refused cleared while the last beat waits");
    res_hold_last = 1'b0;
    wait_results(10 * CHUNK_CYCLES, "r5c held beat");
    wait_idle("r5c held beat");

    // Run four rows with res_ready high and wait for the last handshake
    target = results_received + 4;
    send_rows(0, 4);
    deadline = cycle + longint'(20 * set_chunks * CHUNK_CYCLES);
    wait (results_received >= target || cycle >= deadline);
    if (results_received < target) begin
      fail($sformatf("r5c: %0d of 4 results after %0d cycles", results_received + 4 - target,
                     20 * set_chunks * CHUNK_CYCLES));
    end
    last_time = $realtime;
    last_cycle = cycle;

    // Poll STATUS.busy, then start the context at once
    reads = 0;
    do begin
      read_status(status);
      read_time[reads] = real'(now_ps()) / 1000.0 - last_time;
      reads = reads + 1;
    end while (status[STATUS_BUSY] && reads < IDLE_READS);
    note($sformatf("r5c: STATUS 0x%08x in read %0d, which ended %0.1f ns (%0d cycles) after the last beat",
                   status, reads, read_time[reads - 1], cycle - last_cycle));
    if (status[STATUS_BUSY]) begin
      fail($sformatf("r5c: STATUS.busy set in %0d reads ending %0.1f ns after the last result left an idle block",
                     reads, read_time[reads - 1]));
    end
    dma_context_start(set_chunks);
    cfg_write_register(ADDRESS_CHUNKS, 32'(set_chunks));
    read_status(status);
    if (status[STATUS_REFUSED] || status[STATUS_RING_READY]) begin
      fail($sformatf("r5c: STATUS 0x%08x after a start at the cycle after the last result, expected taken and empty ring",
                     status));
    end

    // Run the set on the new context
    wait_ring_ready();
    send_rows(0, set_rows);
    wait_results(60 * set_chunks * CHUNK_CYCLES + 10000, "r5c");
    wait_idle("r5c");
    if (dma_requests != longint'(set_chunks)) begin
      fail($sformatf("r5c: %0d chunk requests after the start, expected %0d", dma_requests, set_chunks));
    end
    expect_register(ADDRESS_RESULTS, 32'(results_since_reset), 32'hFFFFFFFF, "RESULTS count");
  endtask

  // One reset across a SCALE write or read, started offset_ns after cfg_req
  // rose. SCALE holds old_value before it, and the write writes value.
  task automatic reset_sweep_step(int kind, bit write, real offset_ns, logic [31:0] old_value, logic [31:0] value);
    logic [31:0] read_data;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] after;
    bit done;
    bit acknowledged;
    realtime request_time;
    string moment;
    cfg_write_register(ADDRESS_SCALE, old_value);
    fork
      cfg_access(write, ADDRESS_SCALE, value, read_data, done);
      begin
        wait (cfg_req === 1'b1);
        request_time = $realtime;
        #(offset_ns);
        pulse_reset(kind, 16.0);
      end
    join

    // Class the access by whether cfg_ack rose before the reset fell. An
    // access acknowledged before rst_n fell is complete, and rst_n then
    // resets SCALE. Any other access in flight is performed after release
    // (specification, Resets), even if its request fell inside the reset.
    acknowledged = ack_rise_time > request_time && ack_rise_time < reset_fall_time;
    if (acknowledged) begin
      sweep_acknowledged[write] = sweep_acknowledged[write] + 1;
      moment = "acknowledged before the reset";
    end else begin
      sweep_in_flight[write] = sweep_in_flight[write] + 1;
      moment = "in flight at the reset";
    end

    // Check the read data against SCALE at the time of the acknowledge
    if (!write && done) begin
      expected = (acknowledged || kind == RESET_CONFIG) ? old_value : SCALE_RESET;
      if (read_data !== expected) begin
        fail($sformatf("%s %0.3f ns into a SCALE read %s: read 0x%08x, expected 0x%08x",
                       reset_kind_name(kind), offset_ns, moment, read_data, expected));
      end
    end

    // End a read step here, since its data is the check
    if (!write) begin
      return;
    end

    // Read SCALE back in the first cycle after release, or after the access
    cfg_read(ADDRESS_SCALE, data);
    if (kind == RESET_CONFIG) begin
      if (data !== old_value && data !== value) begin
        fail($sformatf("cfg_rst_n %0.3f ns into a SCALE write: SCALE 0x%08x, neither old nor new", offset_ns, data));
      end
    end else begin
      after = (kind == RESET_COMPUTE && !acknowledged) ? value : SCALE_RESET;
      if (data !== after) begin
        fail($sformatf("%s %0.3f ns into a SCALE write %s: SCALE 0x%08x, expected 0x%08x",
                       reset_kind_name(kind), offset_ns, moment, data, after));
      end
    end
    if (kind != RESET_CONFIG) begin
      expect_register(ADDRESS_CHUNKS, 32'd0, 32'hFFFFFFFF, "CTX_CHUNKS after reset");
      expect_register(ADDRESS_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after reset");
      expect_register(ADDRESS_RESULTS, 32'd0, 32'hFFFFFFFF, "RESULTS after reset");
    end
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFFFFFF, "ID after reset");
  endtask

  // rst_n falls delay_cycles after cfg_ack of a SCALE write rose, while
  // the host still holds cfg_req, which falls hold_cycles cfg_clk cycles
  // after release. The write is complete, so rst_n leaves SCALE at its reset
  // value, cfg_ack stays high until cfg_req falls, and the next access, a
  // read of ID, gets an acknowledge of its own.
  task automatic reset_with_ack_high(int delay_cycles, int hold_cycles);
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] data;
    bit done;
    int rises;
    value = 32'h3F400000 + 32'(delay_cycles << 12);

    // Leave CONFIG on cfg_rdata, so a stale acknowledge of the read below
    // cannot return ID by chance
    cfg_read(ADDRESS_CONFIG, data);

    // Write SCALE and hold cfg_req after its acknowledge
    host_keep = 1'b1;
    rises = ack_rises;
    fork
      cfg_access(1'b1, ADDRESS_SCALE, value, unused, done);
      begin
        wait (cfg_ack === 1'b1);
        repeat (delay_cycles) @(posedge clk);
        pulse_reset(RESET_COMPUTE, 16.0);

        // Let the host lower cfg_req at edge hold_cycles after release
        repeat (hold_cycles - 1) @(posedge cfg_clk);
        #0.5;
        host_keep = 1'b0;
      end
    join
    if (ack_rises - rises != 1) begin
      fail($sformatf("rst_n %0d cycles after cfg_ack rose, cfg_req held %0d cycles after release: cfg_ack rose %0d times for one SCALE write",
                     delay_cycles, hold_cycles, ack_rises - rises));
    end

    // Read ID, which must be acknowledged after its own request rose
    rises = ack_rises;
    cfg_access(1'b0, ADDRESS_ID, 32'd0, data, done);
    if (done && data !== ID_VALUE) begin
      fail($sformatf("rst_n %0d cycles after cfg_ack rose, cfg_req held %0d cycles after release: next read of ID returns 0x%08x",
                     delay_cycles, hold_cycles, data));
    end
    if (ack_rises - rises != 1 || ack_rise_time < request_rise_time) begin
      fail($sformatf("rst_n %0d cycles after cfg_ack rose, cfg_req held %0d cycles after release: read of ID without an acknowledge of its own (%0d rises)",
                     delay_cycles, hold_cycles, ack_rises - rises));
    end
    expect_register(ADDRESS_SCALE, SCALE_RESET, 32'hFFFFFFFF,
                    $sformatf("SCALE after rst_n %0d cycles after the write's cfg_ack rose, cfg_req held %0d cycles after release",
                              delay_cycles, hold_cycles));
  endtask

  bit reader_stop;
  bit reader_running;

  // Read registers back to back, so an access is in flight at any reset
  task automatic register_reader();
    logic [31:0] data;
    logic [7:0] address;
    bit done;
    int index;
    reader_running = 1'b1;
    index = 0;
    while (!reader_stop) begin
      address = (index % 3 == 0) ? ADDRESS_ID : (index % 3 == 1) ? ADDRESS_CONFIG : ADDRESS_STATUS;
      cfg_access(1'b0, address, 32'd0, data, done);
      if (done && address == ADDRESS_ID && data !== ID_VALUE) begin
        fail($sformatf("ID reads 0x%08x during resets", data));
      end
      if (done && address == ADDRESS_CONFIG && data !== CONFIG_VALUE) begin
        fail($sformatf("CONFIG reads 0x%08x during resets", data));
      end
      index = index + 1;
    end
    reader_running = 1'b0;
  endtask

  // One reset in mid-traffic, then a clean run of the rows
  task automatic reset_traffic_step(int kind, int trigger, real length_ns);
    int wait_count;
    string trigger_name;
    start_context(set_chunks, set_scale);
    send_rows(0, set_rows);
    reader_stop = 1'b0;
    fork
      register_reader();
    join_none

    // Wait for a transfer in flight on the chosen port
    wait_count = 0;
    if (trigger == 0 || trigger == 3) begin
      wait_cycles(random_range(100, 3 * CHUNK_CYCLES));
    end
    while (wait_count < 20000) begin
      if (trigger == 0 && result_beat >= 2 && result_beat <= 7) break;
      if (trigger == 1 && fill_beat >= 10 && fill_beat <= 120 && fill_valid) break;
      if (trigger == 2 && row_beat >= 1 && row_beat <= 3 && row_valid) break;
      if (trigger == 3) break;
      @(posedge clk);
      wait_count = wait_count + 1;
    end
    trigger_name = (trigger == 0) ? "mid-result" : (trigger == 1) ? "mid-fill" : (trigger == 2) ? "mid-row" : "random time";
    if (wait_count == 20000) begin
      fail($sformatf("no %s transfer to reset in", trigger_name));
    end
    #(real'(random_range(0, 1000)) / 1000.0);
    note($sformatf("r6: %s for %0.3f ns at %s, %0d results pending", reset_kind_name(kind), length_ns,
                   trigger_name, pending_row.num()));
    pulse_reset(kind, length_ns);

    // Let the reader run into the first cycles after release
    wait_cycles(40);
    reader_stop = 1'b1;
    wait (!reader_running);

    // The compute reset clears everything, cfg_rst_n alone nothing of it
    if (kind != RESET_CONFIG) begin
      expect_register(ADDRESS_SCALE, SCALE_RESET, 32'hFFFFFFFF, "SCALE after rst_n");
      expect_register(ADDRESS_CHUNKS, 32'd0, 32'hFFFFFFFF, "CTX_CHUNKS after rst_n");
      expect_register(ADDRESS_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after rst_n");
      expect_register(ADDRESS_RESULTS, 32'd0, 32'hFFFFFFFF, "RESULTS after rst_n");
      wait_cycles(200);
      if (pending_row.num() != 0) begin
        fail("rows pending after rst_n");
      end
      start_context(set_chunks, set_scale);
      send_rows(0, 8);
    end else begin
      expect_register(ADDRESS_CHUNKS, 32'(set_chunks), 32'hFFFFFFFF, "CTX_CHUNKS after cfg_rst_n");
    end
    wait_results(80 * set_chunks * CHUNK_CYCLES + 10000, "r6 after reset");
    wait_idle("r6 after reset");
    expect_register(ADDRESS_RESULTS, 32'(results_since_reset), 32'hFFFFFFFF, "RESULTS after reset and rows");
    expect_register(ADDRESS_SCALE, set_scale, 32'hFFFFFFFF, "SCALE after reset and rows");
  endtask

  // R6 resets across register accesses and in mid-traffic
  task automatic test_r6();
    logic [31:0] value;
    logic [31:0] old_value;
    int holds [$];
    int kinds [$];
    int triggers [$];
    real length;
    traffic(150, 20, 90, 20, 70);
    use_set("r6");

    // Sweep each reset across every cycle of a SCALE write, then of a SCALE read
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 2; access++) begin
        sweep_acknowledged[access] = 0;
        sweep_in_flight[access] = 0;
      end
      for (int step = 0; step < 29; step++) begin
        value = 32'h3F000000 + 32'(step << 12);
        reset_sweep_step(kind, 1'b1, 0.7 + 1.37 * step, 32'h3E99999A, value);
      end
      for (int step = 0; step < 29; step++) begin
        old_value = 32'h3E990000 + 32'(step << 8);
        reset_sweep_step(kind, 1'b0, 0.7 + 1.37 * step, old_value, 32'd0);
      end
      note($sformatf("r6: %s swept across 29 points of a SCALE write (%0d acknowledged before it, %0d in flight) and of a SCALE read (%0d and %0d)",
                     reset_kind_name(kind), sweep_acknowledged[1], sweep_in_flight[1],
                     sweep_acknowledged[0], sweep_in_flight[0]));
    end

    // Reset while cfg_ack is high and cfg_req held, 0 to 4 cycles after the
    // acknowledge. cfg_req falls 2, 3, 4 or 8 cfg_clk cycles after release,
    // so that a repeated access would be acknowledged after the request
    // fell, next to the following access, or while the request is held.
    holds = '{2, 3, 4, 8};
    for (int delay = 0; delay <= 4; delay++) begin
      foreach (holds[index]) begin
        reset_with_ack_high(delay, holds[index]);
      end
    end
    note("r6: rst_n 0 to 4 cycles after cfg_ack rose, with cfg_req held 2, 3, 4 and 8 cycles after release");

    // Reset in mid-traffic, at the minimum length or longer
    kinds = '{RESET_COMPUTE, RESET_COMPUTE, RESET_COMPUTE, RESET_CONFIG, RESET_CONFIG, RESET_BOTH, RESET_BOTH};
    triggers = '{0, 1, 2, 3, 0, 0, 1};
    for (int index = 0; index < kinds.size(); index++) begin
      length = (index % 2 == 0) ? 16.0 : 16.0 + real'(random_range(0, 30000)) / 1000.0;
      reset_traffic_step(kinds[index], triggers[index], length);
    end
  endtask

  // R8 refill of every slot, reuse of every staging slot, pauses for late fills
  task automatic test_r8();
    longint filled;
    filled = chunks_filled;
    traffic(3 * CHUNK_CYCLES, 25, 80, 10, 80);
    run_set("r8a", 400);
    note($sformatf("r8a: %0d chunks filled for C = %0d, %0d rows", chunks_filled - filled, set_chunks, set_rows));
    if (chunks_filled - filled < 24) begin
      fail($sformatf("r8a: %0d chunks filled, fewer than three fills of every slot", chunks_filled - filled));
    end

    // Make fills late so the stream pauses at boundaries
    traffic(9 * CHUNK_CYCLES, 10, 50, 0, 90);
    run_set("r8b", 400);
  endtask

  // Requested chunks not yet delivered at which a request waits
  // (specification, Ring, rows and scheduling). A chunk counts from its
  // request until its last beat has been taken.
  localparam int REQUEST_HOLD_CHUNKS = 63;

  // Start contexts of 8 chunks while the DMA takes every request and holds
  // every fill for 4,000 cycles, then send eight rows and release the fills.
  // While the fills are held, each start must make min(8, 63 - outstanding)
  // requests at once and no more until the next start or the release
  // (specification, Context start, and Ring, rows and scheduling). After the
  // release the last start's waiting requests must follow, every requested
  // chunk must be accepted, the stale ones discarded, and the rows must run
  // on the last start's chunks (interface guide, KV fill).
  task automatic owed_fills_phase(int starts);
    longint base_filled;
    longint base_requests;
    longint hold_end;
    longint deadline;
    longint release_cycle;
    longint requested;
    longint held_requests;
    int outstanding;
    int allowed;
    int made;
    int rows [8];
    int tag;

    // Pick the r8a rows of limit 256. They use chunks 0 to 7 only, so their
    // results on the set's context of 10 chunks are those at C = 8.
    rows = '{13, 17, 18, 21, 24, 26, 27, 29};

    // Take every request and hold every fill
    traffic(0, 0, 100, 0, 100);
    fill_hold = 1'b1;
    hold_end = cycle + 4000;
    base_filled = chunks_filled;
    base_requests = requests_taken;
    fill_stall_longest = 0;
    made = 0;
    cfg_write_register(ADDRESS_SCALE, set_scale);

    // Start the context again and again while the block is idle
    for (int start = 1; start <= starts; start++) begin

      // Check the previous start made no further request
      if (start > 1 && int'(dma_requests) != made) begin
        fail($sformatf("owed fills: start %0d of %0d made %0d chunk requests by the next start, %0d at once",
                       start - 1, starts, dma_requests, made));
      end

      // Find the requests that the hold allows
      outstanding = owed_chunk.size();
      allowed = REQUEST_HOLD_CHUNKS - outstanding;
      if (allowed > 8) begin
        allowed = 8;
      end
      if (allowed < 0) begin
        allowed = 0;
      end

      // Start and wait for the allowed requests
      dma_context_start(8);
      cfg_write_register(ADDRESS_CHUNKS, 32'd8);
      expect_register(ADDRESS_STATUS, 32'h0, 32'h7, $sformatf("owed fills: start %0d of %0d taken", start, starts));
      deadline = cycle + 200;
      while (int'(dma_requests) < allowed && cycle < deadline) begin
        @(posedge clk);
      end
      made = int'(dma_requests);
      if (made != allowed) begin
        fail($sformatf("owed fills: start %0d of %0d made %0d chunk requests with %0d outstanding before it, expected %0d",
                       start, starts, made, outstanding, allowed));
      end
    end
    expect_register(ADDRESS_CHUNKS, 32'd8, 32'hFFF, "CTX_CHUNKS after the starts");

    // Queue the rows, which wait for the last start's first chunk
    foreach (rows[index]) begin
      tag = send_row(rows[index]);
    end

    // Check the held requests stay held until the release
    while (cycle < hold_end) begin
      @(posedge clk);
    end
    held_requests = requests_taken - base_requests;
    if (int'(dma_requests) != made) begin
      fail($sformatf("owed fills: start %0d of %0d made %0d chunk requests before the release, %0d at once",
                     starts, starts, dma_requests, made));
    end

    // Release the fills and wait for every requested chunk
    fill_hold = 1'b0;
    release_cycle = cycle;
    deadline = cycle + 128 * 8 * longint'(starts) + 12 * CHUNK_CYCLES + 5000;
    while ((owed_chunk.size() > 0 || pending_row.num() > 0) && cycle < deadline) begin
      @(posedge clk);
    end
    requested = requests_taken - base_requests;
    if (owed_chunk.size() > 0) begin
      fail($sformatf("owed fills: %0d of %0d requested chunks accepted in %0d cycles after the release, fill_ready low for up to %0d cycles with a beat offered",
                     chunks_filled - base_filled, requested, cycle - release_cycle, fill_stall_longest));
    end else begin
      note($sformatf("owed fills: %0d starts, %0d chunks requested, %0d of them after the release, all accepted in %0d cycles, fill_ready low for up to %0d cycles with a beat offered",
                     starts, requested, requested - held_requests, cycle - release_cycle, fill_stall_longest));
    end

    // Check the waiting requests followed the release. The DMA model checks
    // that they continue the stream order, so the last start asked for
    // chunks 0 to 7.
    if (dma_requests != 8 || int'(requested - held_requests) != 8 - allowed) begin
      fail($sformatf("owed fills: start %0d of %0d made %0d of its 8 chunk requests, %0d of them after the release, expected %0d after it",
                     starts, starts, dma_requests, requested - held_requests, 8 - allowed));
    end

    // Check the rows ran on the last start's chunks
    wait_results(2000, $sformatf("owed fills after %0d starts", starts));
    wait_idle($sformatf("owed fills after %0d starts", starts));
  endtask

  // Repeated context starts with 32 and then 63 chunks owed, each after a reset
  task automatic test_owed_fills();
    use_set("r8a");
    set_chunks = 8;
    owed_fills_phase(4);
    pulse_reset(RESET_COMPUTE, 16.0);
    wait_cycles(20);
    owed_fills_phase(9);
  endtask

  // Held results

  localparam int PERIOD = 512 / WIDTH;
  localparam int HOLD_WAVES = 3;

  // The read-out pass of a held row starts at the first cycle its lane's
  // output buffer is empty and lasts one block period. The allowance covers
  // the multiply and round after the ring, the lane's output register and
  // the collector and port registers. The port may pause a few cycles
  // between two results.
  localparam int READOUT_ALLOWANCE = 16;
  localparam int PORT_GAP = 4;

  // Find where a tag's result sits in the result record, or -1
  function automatic int result_index(int tag, int first);
    for (int index = first; index < result_tags.size(); index++) begin
      if (result_tags[index] == tag) return index;
    end
    return -1;
  endfunction

  // Steps from one lane to another in round-robin order, 1 to 8
  function automatic int lane_steps(int from, int to);
    return ((to - from + 7) % 8) + 1;
  endfunction

  // Run three waves of eight one-chunk rows with res_ready low. Rows sent
  // together load lanes 0 to 7 in order, so row 8w + k runs in lane k. Wave 0
  // fills the output buffers, wave 1 finishes behind them and waits for its
  // read-out, and wave 2 waits in the next-query registers. After the release
  // every held read-out must start as soon as its lane's buffer empties.
  task automatic hold_phase(int extra_hold);
    int tags [HOLD_WAVES * 8];
    int lane_of [int];
    int index_of [HOLD_WAVES * 8];
    longint due [8];
    longint beats;
    longint release_cycle;
    int first;
    int last_lane;
    int lane;
    int tag;
    longint idle_from;
    longint idle_to;
    longint bound;

    // Queue every row before the first chunk arrives
    traffic(600, 0, 100, 0, 100);
    use_set("hold");
    res_hold = 1'b1;
    start_context(set_chunks, set_scale);
    for (int row = 0; row < HOLD_WAVES * 8; row++) begin
      tags[row] = send_row(row);
      lane_of[tags[row]] = row % 8;
    end
    wait_ring_ready();
    beats = res_beats;
    wait_cycles(3 * CHUNK_CYCLES + 2 * PERIOD + 300 + extra_hold);
    if (res_beats != beats || pending_row.num() != HOLD_WAVES * 8) begin
      fail($sformatf("hold: results moved while res_ready was low (%0d pending)", pending_row.num()));
    end

    // Release the port and keep it ready
    first = result_tags.size();
    res_hold = 1'b0;
    @(posedge clk);
    release_cycle = cycle;
    wait_results(8 * CHUNK_CYCLES + 5000, "hold");
    wait_idle("hold");
    for (int row = 0; row < HOLD_WAVES * 8; row++) begin
      index_of[row] = result_index(tags[row], first);
      if (index_of[row] < 0) begin
        fail($sformatf("hold: no result for row %0d", row));
        return;
      end
    end

    // Check the first wave leaves first, in round-robin lane order
    last_lane = lane_of[result_tags[first]];
    for (int offset = 0; offset < 8; offset++) begin
      lane = (last_lane + offset) % 8;
      if (index_of[lane] != first + offset) begin
        fail($sformatf("hold: result %0d after the release is not the held result of lane %0d", offset, lane));
      end
    end

    // A held row is offered one pass after its lane's last beat left
    for (int k = 0; k < 8; k++) begin
      due[k] = result_cycles[index_of[k]] + longint'(PERIOD + READOUT_ALLOWANCE);
    end

    // Check that no lane with a due result is passed over. The collector
    // picks the next result no later than the previous one's last beat.
    last_lane = lane_of[result_tags[first]];
    for (int index = first + 1; index < result_tags.size(); index++) begin
      tag = result_tags[index];
      lane = lane_of[tag];
      for (int k = 0; k < 8; k++) begin
        if (index_of[8 + k] > index && due[k] < result_cycles[index - 1] && lane != k &&
            lane_steps(last_lane, k) < lane_steps(last_lane, lane)) begin
          fail($sformatf("hold: lane %0d passed over at cycle %0d, its held result due at %0d",
                         k, result_heads[index], due[k]));
        end
      end
      last_lane = lane;
    end

    // Check the port never idles while a held result is due
    for (int index = first + 1; index < result_tags.size(); index++) begin
      idle_from = result_cycles[index - 1];
      idle_to = result_heads[index];
      for (int k = 0; k < 8; k++) begin
        if (index_of[8 + k] >= index &&
            (idle_to < result_heads[index_of[8 + k]] ? idle_to : result_heads[index_of[8 + k]]) -
            (idle_from > due[k] ? idle_from : due[k]) > PORT_GAP) begin
          fail($sformatf("hold: port idle from cycle %0d to %0d while the held result of lane %0d is due at %0d",
                         idle_from, idle_to, k, due[k]));
        end
      end
    end

    // Check the waiting rows join once the held read-outs have started
    for (int k = 0; k < 8; k++) begin
      bound = due[k] + 2 * CHUNK_CYCLES + 2 * PERIOD + `ATTN_VALUE_OFFSET + 72 + READOUT_ALLOWANCE;
      if (result_heads[index_of[16 + k]] > bound) begin
        fail($sformatf("hold: lane %0d third row left at cycle %0d, after %0d", k,
                       result_heads[index_of[16 + k]], bound));
      end
      note($sformatf("hold: lane %0d results at %0d, %0d (due %0d), %0d after release at %0d", k,
                     result_heads[index_of[k]] - release_cycle, result_heads[index_of[8 + k]] - release_cycle,
                     due[k] - release_cycle, result_heads[index_of[16 + k]] - release_cycle, release_cycle));
    end
  endtask

  // Stalled result port while lanes finish
  task automatic test_stall();
    longint beats;
    int hold_cycles;
    traffic(200, 10, 100, 0, 100);
    use_set("stall");
    start_context(set_chunks, set_scale);
    hold_cycles = 6 * set_chunks * CHUNK_CYCLES + 500;

    // Hold res_ready low while every lane finishes
    res_hold = 1'b1;
    send_rows(0, set_rows);
    beats = res_beats;
    wait_cycles(hold_cycles);
    if (res_beats != beats) begin
      fail("result beats moved while res_ready was low");
    end
    note($sformatf("stall: res_ready low for %0d cycles, %0d results pending", hold_cycles, pending_row.num()));
    res_hold = 1'b0;
    res_ready_percent = 50;

    // Stall again in mid-stream
    wait_cycles(2 * CHUNK_CYCLES);
    res_hold = 1'b1;
    wait_cycles(700);
    res_hold = 1'b0;
    res_ready_percent = 100;
    wait_results(80 * set_chunks * CHUNK_CYCLES + 20000, "stall");
    wait_idle("stall");

    // Hold finished rows behind held results, released at two phases
    hold_phase(0);
    hold_phase(CHUNK_CYCLES / 2 + 37);
  endtask

  // Held read-outs in lane 0

  // Rows of the turn set. Each episode's first row and the row that joins
  // lane 0 as it retires are rows 0 and 1, or rows 2 and 3. Rows 4 to 10 go
  // to lanes 1 to 7.
  localparam int TURN_EPISODES = 4;
  localparam int TURN_FILLER_ROW = 4;

  // Queue nine rows before the first chunk arrives, with res_ready low. Rows
  // 0 to 7 join lanes 0 to 7 together and the ninth joins lane 0 as its
  // first row retires, so it finishes behind the held result and waits for
  // its read-out. Release the port on a cycle of the episode's parity and
  // return the cycles from the last beat of lane 0's first result to the
  // header of the waiting one, and the cycle of that last beat. Lane 0 was
  // served last before the release, so its first result leaves last and
  // the waiting one meets no other result at the port.
  task automatic turn_episode(int episode, output longint latency, output longint empty_cycle);
    int tags [9];
    int first_row;
    int first;
    int index_first;
    int index_second;
    longint beats;

    // Queue the rows of the episode
    first_row = 2 * (episode % 2);
    traffic(600, 0, 100, 0, 100);
    res_hold = 1'b1;
    start_context(set_chunks, set_scale);
    tags[0] = send_row(first_row);
    for (int lane = 1; lane < 8; lane++) begin
      tags[lane] = send_row(TURN_FILLER_ROW + lane - 1);
    end
    tags[8] = send_row(first_row + 1);
    wait_ring_ready();
    beats = res_beats;
    wait_cycles(3 * CHUNK_CYCLES + 2 * PERIOD + 300);
    if (res_beats != beats || pending_row.num() != 9) begin
      fail($sformatf("turn: results moved while res_ready was low (%0d pending)", pending_row.num()));
    end

    // Release the port on a cycle of the episode's parity
    while (cycle % 2 != longint'(episode % 2)) begin
      @(posedge clk);
    end
    first = result_tags.size();
    res_hold = 1'b0;
    wait_results(8 * CHUNK_CYCLES + 5000, "turn");
    wait_idle("turn");

    // Measure the held read-out of lane 0
    index_first = result_index(tags[0], first);
    index_second = result_index(tags[8], first);
    latency = 0;
    empty_cycle = 0;
    if (index_first < 0 || index_second < 0) begin
      fail("turn: a result of lane 0 is missing");
      return;
    end
    if (index_first != first + 7) begin
      fail($sformatf("turn: lane 0's first result left as result %0d of 8", index_first - first + 1));
    end
    latency = result_heads[index_second] - result_cycles[index_first];
    empty_cycle = result_cycles[index_first];
    note($sformatf("turn: episode %0d, lane 0 buffer empties at cycle %0d, held result %0d cycles later",
                   episode, empty_cycle, latency));
  endtask

  // Held read-outs at both phases, then rounding corners of the state updates
  task automatic test_corner();
    longint latency [TURN_EPISODES];
    longint empty_cycle [TURN_EPISODES];
    int phases;
    int sent;
    use_set("turn");

    // Send one row on the idle block, which lane 0 takes and serves last
    traffic(600, 0, 100, 0, 100);
    start_context(set_chunks, set_scale);
    sent = send_row(3);
    wait_results(4 * CHUNK_CYCLES + 5000, "turn first row");
    wait_idle("turn first row");
    phases = 0;
    for (int episode = 0; episode < TURN_EPISODES; episode++) begin
      turn_episode(episode, latency[episode], empty_cycle[episode]);
      phases = phases | (1 << int'(empty_cycle[episode] % 2));
    end

    // The read-out starts at the first cycle the buffer is empty, so the
    // held result follows after the same number of cycles at every phase
    if (phases != 3) begin
      fail("turn: lane 0's buffer emptied at one clock phase only");
    end
    for (int episode = 0; episode < TURN_EPISODES; episode++) begin
      if (latency[episode] != latency[0]) begin
        fail($sformatf("turn: held result of episode %0d follows after %0d cycles, episode 0 after %0d",
                       episode, latency[episode], latency[0]));
      end
      if (latency[episode] > longint'(PERIOD + READOUT_ALLOWANCE)) begin
        fail($sformatf("turn: held result of episode %0d follows after %0d cycles, above %0d",
                       episode, latency[episode], PERIOD + READOUT_ALLOWANCE));
      end
    end

    // Read-out products and l x F next to rounding points, each row in every lane
    every_lane_set("readout");
    every_lane_set("rescale");
  endtask

  // Mixed traffic with random limits and gaps
  task automatic test_mixed();
    traffic(2 * CHUNK_CYCLES, 30, 60, 30, 50);
    run_set("mixed", 200);
  endtask

  // Main sequence

  longint watchdog_cycles;

  task automatic finish_bench();
    string joins;
    joins = "";
    for (int chunk = 0; chunk < 16; chunk++) begin
      if (join_count[chunk] > 0) begin
        joins = {joins, $sformatf(" %0d:%0d", chunk, join_count[chunk])};
      end
    end
    $display("tb: results by join chunk%s", joins);
    $display("tb: %0d results checked, %0d mismatched, %0d chunks filled",
             results_received, result_mismatches, chunks_filled);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    row_valid = 1'b0;
    row_data = '0;
    res_ready = 1'b0;
    req_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bench_live = 1'b0;
    handshake_live = 1'b0;
    cycle = 0;
    errors = 0;
    tag_count = 0;
    results_received = 0;
    results_since_reset = 0;
    result_mismatches = 0;
    row_stall_cycles = 0;
    fill_stall_cycles = 0;
    fill_stall_longest = 0;
    fill_hold = 1'b0;
    dma_context = 0;
    chunks_filled = 0;
    res_beats = 0;
    dma_chunks = 0;
    dma_requests = 0;
    requests_taken = 0;
    ack_rises = 0;
    request_rise_time = 0.0;
    ack_rise_time = 0.0;
    reset_fall_time = 0.0;
    reader_stop = 1'b0;
    reader_running = 1'b0;
    edges_after_release = 2;
    latency_override = -1;
    fill_gap_override = -1;
    for (int chunk = 0; chunk < 16; chunk++) begin
      join_count[chunk] = 0;
    end
    traffic(100, 0, 100, 0, 100);

    // Read the run's options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("cfg_phase_ps=%d", cfg_phase_ps)) cfg_phase_ps = 1370;
    if (!$value$plusargs("dma_latency=%d", latency_override)) latency_override = -1;
    if (!$value$plusargs("fill_gap=%d", fill_gap_override)) fill_gap_override = -1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    tag_base = random_range(0, 65535);
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_low_ps = clk_period_ps / 2;
    note($sformatf("test %s, seed %0d, W = %0d, clk %0d ps, cfg_clk 4000 ps from %0d ps",
                   test_name, seed, WIDTH, clk_period_ps, cfg_phase_ps));

    // Start clocks and the watchdog
    fork
      run_clk();
      run_cfg_clk();
    join_none
    watchdog_cycles = 40000 + 720000 / WIDTH;
    fork
      begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: run exceeds %0d cycles", watchdog_cycles));
        finish_bench();
      end
    join_none

    // Reset both domains, at the minimum length in the reset test
    #2.3;
    bench_live = 1'b1;
    rst_n = 1'b0;
    #3.1;
    cfg_rst_n = 1'b0;
    if (test_name == "r6") begin
      #13.0;
      avoid_edges();
      rst_n = 1'b1;
      #5.3;
      avoid_edges();
      cfg_rst_n = 1'b1;
    end else begin
      #40.0;
      avoid_edges();
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    handshake_live = 1'b1;
    check_identity();

    // Run the test
    case (test_name)
      "workload": test_workload();
      "r1r2": test_r1r2();
      "r3r4": test_r3r4();
      "r5": test_r5();
      "r6": test_r6();
      "r8": test_r8();
      "owed_fills": test_owed_fills();
      "stall": test_stall();
      "mixed": test_mixed();
      "corner": test_corner();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (pending_row.num() != 0) begin
      fail($sformatf("%0d rows without results at the end", pending_row.num()));
    end
    finish_bench();
  end

endmodule
