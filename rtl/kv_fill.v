// KV fill port and write buffers

module kv_fill (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           test_enable,

  input  wire           fill_valid,
  output wire           fill_ready,
  input  wire [255:0]   fill_data,

  input  wire           request_issued,
  input  wire           request_sent,
  output wire           request_hold,
  input  wire           context_start,
  input  wire           release_valid,
  input  wire [2:0]     release_slot,
  output reg  [7:0]     slot_filled,
  output reg            ring_ready,

  input  wire           key_read,
  input  wire [7:0]     key_read_address,
  input  wire           value_read,
  input  wire [7:0]     value_read_address,

  output wire [7:0]     key_enable,
  output wire [7:0]     key_write,
  output wire [63:0]    key_address,
  output wire [511:0]   key_data,
  output wire [7:0]     value_enable,
  output wire [7:0]     value_write,
  output wire [63:0]    value_address,
  output wire [511:0]   value_data
);

  reg          beat_valid;
  reg  [255:0] beat_data;
  reg          port_ready;
  wire         beat_clk;

  reg  [6:0]   beat_count;
  reg  [2:0]   fill_slot;
  reg  [5:0]   outstanding;
  reg  [5:0]   discard;
  reg  [12:0]  owed_beats;
  reg          owed_zero;
  reg          owed_one;
  reg          complete_pending;
  reg  [2:0]   complete_slot;

  // Accept beats only while a requested chunk is owed
  wire port_fire = fill_valid & port_ready;
  wire accept_enable = request_sent | (~owed_zero & ~(owed_one & port_fire));

  // Register the port. The write stage drains a beat every cycle, so a
  // second skid entry could never fill and is left out.
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      beat_valid <= port_fire;
      port_ready <= accept_enable;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (port_fire),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  assign fill_ready = port_ready;

  // Count beats owed by requests on the port
  wire [12:0] owed_next = owed_beats + (request_sent ? 13'd128 : 13'd0) - {12'd0, port_fire};

  always @(posedge clk) begin
    if (!rst_n) begin
      owed_beats <= 13'd0;
      owed_zero <= 1'b1;
      owed_one <= 1'b0;
    end else begin
      owed_beats <= owed_next;
      owed_zero <= (owed_next == 13'd0);
      owed_one <= (owed_next == 13'd1);
    end
  end

  // Frame beats into chunks
  wire chunk_done = beat_valid & (beat_count == 7'd127);
  wire keep = (discard == 6'd0);
  wire write_beat = beat_valid & keep;
  wire [5:0] outstanding_next = outstanding + {5'd0, request_issued} - {5'd0, chunk_done};

  // Hold new requests while 63 chunks are outstanding. Starts that follow
  // each other quickly leave the chunks of earlier contexts owed, and the
  // hold keeps the chunk counts within 6 bits and the owed beats within
  // 13 bits (63 x 128 = 8,064) for any number of starts.
  assign request_hold = &outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
      outstanding <= 6'd0;
      discard <= 6'd0;
      fill_slot <= 3'd0;
    end else begin
      if (beat_valid)
        beat_count <= beat_count + 7'd1;
      outstanding <= outstanding_next;
      if (context_start)
        fill_slot <= 3'd0;
      else if (chunk_done & keep)
        fill_slot <= fill_slot + 3'd1;
      if (context_start)
        discard <= outstanding_next;
      else if (chunk_done & ~keep)
        discard <= discard - 6'd1;
    end
  end

  // Mark a slot filled once its last write has left the buffers
  always @(posedge clk) begin
    if (!rst_n) begin
      complete_pending <= 1'b0;
      complete_slot <= 3'd0;
      slot_filled <= 8'd0;
      ring_ready <= 1'b0;
    end else if (context_start) begin
      complete_pending <= 1'b0;
      slot_filled <= 8'd0;
      ring_ready <= 1'b0;
    end else begin
      complete_pending <= chunk_done & keep;
      complete_slot <= fill_slot;
      if (complete_pending) begin
        slot_filled[complete_slot] <= 1'b1;
        ring_ready <= 1'b1;
      end
      if (release_valid)
        slot_filled[release_slot] <= 1'b0;
    end
  end

  // Decode the beat
  wire       key_beat = ~beat_count[6];
  wire [4:0] key_number = beat_count[5:1];
  wire       key_half = beat_count[0];
  wire [5:0] dimension = beat_count[5:0];

  // Route value word b to the macro pair 2(b xor d[2:1]) and its odd twin
  wire [255:0] value_swapped_pairs;
  wire [255:0] value_routed;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : value_route
      wire [1:0] word_index = w;
      wire [1:0] pair_source = word_index ^ {1'b0, dimension[1]};
      wire [1:0] half_source = word_index ^ {dimension[2], 1'b0};
      assign value_swapped_pairs[64 * w +: 64] = beat_data[64 * pair_source +: 64];
      assign value_routed[64 * w +: 64] = value_swapped_pairs[64 * half_source +: 64];
    end
  endgenerate

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : macro_port

      wire [2:0] macro_index = j;

      // Key macro j holds dimensions 8j to 8j + 7
      wire key_new = write_beat & key_beat & (key_half == macro_index[2]);
      wire [7:0] key_new_address = {fill_slot, key_number};
      wire [63:0] key_new_data = beat_data[64 * (j % 4) +: 64];

      write_buffer u_key_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .read          (key_read),
        .read_address  (key_read_address),
        .write         (key_new),
        .write_address (key_new_address),
        .write_data    (key_new_data),
        .sram_enable   (key_enable[j]),
        .sram_write    (key_write[j]),
        .sram_address  (key_address[8 * j +: 8]),
        .sram_data     (key_data[64 * j +: 64])
      );

      // Value macro j takes key group b where (d mod 8) xor 2b equals j
      wire [1:0] group = macro_index[2:1] ^ dimension[2:1];
      wire value_new = write_beat & ~key_beat & (dimension[0] == macro_index[0]);
      wire [7:0] value_new_address = {fill_slot, group, dimension[5:3]};
      wire [63:0] value_new_data = value_routed[64 * macro_index[2:1] +: 64];

      write_buffer u_value_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .read          (value_read),
        .read_address  (value_read_address),
        .write         (value_new),
        .write_address (value_new_address),
        .write_data    (value_new_data),
        .sram_enable   (value_enable[j]),
        .sram_write    (value_write[j]),
        .sram_address  (value_address[8 * j +: 8]),
        .sram_data     (value_data[64 * j +: 64])
      );

    end
  endgenerate

endmodule
