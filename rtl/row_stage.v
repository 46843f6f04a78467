// Row staging and next-query loading

module row_stage (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           test_enable,

  input  wire           row_valid,
  output wire           row_ready,
  input  wire [127:0]   row_data,

  input  wire [7:0]     lane_next_loaded,
  input  wire [7:0]     lane_row_active,
  input  wire [7:0]     lane_last_chunk,
  input  wire           context_running,

  output wire [7:0]     lane_load_valid,
  output wire [8*3-1:0] lane_load_word,
  output wire [8*128-1:0] lane_load_data,

  output wire           rows_waiting,
  output wire           stage_busy
);

  wire         beat_valid;
  wire [127:0] beat_data;
  wire         beat_ready;

  skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .accept_enable (1'b1),
    .in_valid      (row_valid),
    .in_ready      (row_ready),
    .in_ready_next (),
    .in_data       (row_data),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_data      (beat_data)
  );

  // Staging state
  reg [15:0] free_slots;
  reg [2:0]  write_word;
  reg [3:0]  write_slot;

  // Arrival-order queue of complete rows
  reg [3:0]  queue_slot [0:15];
  reg [3:0]  queue_head;
  reg [3:0]  queue_tail;
  reg [4:0]  queue_count;

  // Load in progress
  reg        loading;
  reg [2:0]  load_lane;
  reg [3:0]  load_slot;
  reg [2:0]  load_word;
  reg [7:0]  load_pending;

  // Find the lowest free slot
  reg [3:0] free_index;
  integer s;
  always @(*) begin
    free_index = 4'd0;
    for (s = 15; s >= 0; s = s - 1) begin
      if (free_slots[s])
        free_index = s[3:0];
    end
  end

  wire any_free = |free_slots;

  // Write a beat unless a descriptor finds no free slot
  wire first_word = (write_word == 3'd0);
  wire last_word = (write_word == 3'd4);
  wire write_go = beat_valid & (~first_word | any_free);
  wire [3:0] slot_written = first_word ? free_index : write_slot;

  assign beat_ready = write_go;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 3'd0;
      write_slot <= 4'd0;
    end else if (write_go) begin
      write_word <= last_word ? 3'd0 : write_word + 3'd1;
      write_slot <= slot_written;
    end
  end

  // Pick the lowest eligible lane for the oldest row
  wire [7:0] eligible = ~lane_next_loaded & ~load_pending & (~lane_row_active | lane_last_chunk);
  reg [2:0] eligible_index;
  integer l;
  always @(*) begin
    eligible_index = 3'd0;
    for (l = 7; l >= 0; l = l - 1) begin
      if (eligible[l])
        eligible_index = l[2:0];
    end
  end

  wire queue_push = write_go & last_word;
  // Load rows into lanes only once a context has been started
  wire load_start = context_running & ~loading & (queue_count != 5'd0) & (|eligible);
  wire read_go = loading & ~write_go;
  wire load_done = read_go & (load_word == 3'd4);

  // Keep the queue of complete rows
  always @(posedge clk) begin
    if (queue_push)
      queue_slot[queue_tail] <= write_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd1;
      if (load_start)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, load_start};
    end
  end

  // Take a slot at the descriptor and return it after the last read
  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 16'hFFFF;
    end else begin
      if (write_go & first_word)
        free_slots[free_index] <= 1'b0;
      if (load_done)
        free_slots[load_slot] <= 1'b1;
    end
  end

  // Read the five words of a row
  integer m;
  always @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_lane <= 3'd0;
      load_slot <= 4'd0;
      load_word <= 3'd0;
      load_pending <= 8'd0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_lane <= eligible_index;
        load_slot <= queue_slot[queue_head];
        load_word <= 3'd0;
      end else if (read_go) begin
        load_word <= load_word + 3'd1;
        if (load_done)
          loading <= 1'b0;
      end
      for (m = 0; m < 8; m = m + 1) begin
        if (load_start & (eligible_index == m[2:0]))
          load_pending[m] <= 1'b1;
        else if (lane_next_loaded[m])
          load_pending[m] <= 1'b0;
      end
    end
  end

  // Write both macros from one beat, read both for one word
  wire       sram_enable = write_go | read_go;
  wire [6:0] sram_address = write_go ? {slot_written, write_word} : {load_slot, load_word};
  wire [127:0] sram_read_data;

  sram_128x64 u_sram_low (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (write_go),
    .address      (sram_address),
    .write_data   (beat_data[63:0]),
    .read_data    (sram_read_data[63:0])
  );

  sram_128x64 u_sram_high (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (write_go),
    .address      (sram_address),
    .write_data   (beat_data[127:64]),
    .read_data    (sram_read_data[127:64])
  );

  // Wait for the SRAM read
  reg       read_valid;
  reg [2:0] read_lane;
  reg [2:0] read_word;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_go;
  end

  always @(posedge clk) begin
    read_lane <= load_lane;
    read_word <= load_word;
  end

  // Load root register
  reg [7:0]   root_valid;
  reg [2:0]   root_word;
  reg [127:0] root_data;
  wire        root_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (root_clk)
  );

  always @(posedge root_clk) begin
    root_word <= read_word;
    root_data <= sram_read_data;
  end

  integer n;
  always @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 8'd0;
    end else begin
      for (n = 0; n < 8; n = n + 1)
        root_valid[n] <= read_valid & (read_lane == n[2:0]);
    end
  end

  // Branch registers, each driving four lanes
  genvar b;
  genvar i;
  generate
    for (b = 0; b < 2; b = b + 1) begin : branch
      reg [3:0]   branch_valid;
      reg [2:0]   branch_word;
      reg [127:0] branch_data;
      wire        branch_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (|root_valid[4 * b +: 4]),
        .test_enable (test_enable),
        .gated_clk   (branch_clk)
      );

      always @(posedge branch_clk) begin
        branch_word <= root_word;
        branch_data <= root_data;
      end

      always @(posedge clk) begin
        if (!rst_n)
          branch_valid <= 4'd0;
        else
          branch_valid <= root_valid[4 * b +: 4];
      end

      for (i = 0; i < 4; i = i + 1) begin : lane_port
        assign lane_load_valid[4 * b + i] = branch_valid[i];
        assign lane_load_word[3 * (4 * b + i) +: 3] = branch_word;
        assign lane_load_data[128 * (4 * b + i) +: 128] = branch_data;
      end
    end
  endgenerate

  assign rows_waiting = (queue_count != 5'd0) | loading | (|load_pending);
  // Count loads in flight only, since staged rows take the context at their join
  assign stage_busy = loading | (|load_pending);

endmodule
