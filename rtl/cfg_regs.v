// Register file and register port crossing

`include "attn_params.vh"

module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        compute_ready,

  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,

  input  wire        busy,
  input  wire        ring_ready,
  input  wire        result_sent,
  output reg  [11:0] context_chunks,
  output reg  [31:0] scale,
  output reg         context_start
);

  localparam [31:0] ID_VALUE = 32'h41545401;
  localparam [31:0] SCALE_RESET = 32'h3E38AA3B;
  localparam integer LANE_WIDTH = `ATTN_LANE_WIDTH;
  localparam integer VALUE_OFFSET = `ATTN_VALUE_OFFSET;
  localparam [31:0] CONFIG_VALUE = (VALUE_OFFSET << 16) | (8 << 8) | LANE_WIDTH;

  // Register port inputs
  reg        port_req;
  reg        port_write;
  reg [7:0]  port_addr;
  reg [31:0] port_wdata;

  reg        request_level;
  reg        ack_out;
  reg [31:0] rdata_out;
  wire       ack_synced;

  // Compute-domain side
  wire       request_synced;
  reg        ack_level;
  reg        sampled;
  reg        access_write;
  reg [7:0]  access_addr;
  reg [31:0] access_wdata;
  reg [31:0] read_value;
  reg        refused;
  reg [31:0] results_sent;

  // Capture the port inputs
  always @(posedge cfg_clk) begin
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // Run the host side of the handshake. The request level falls when the
  // access is acknowledged, so that a compute reset after the acknowledge
  // cannot repeat it, and cfg_ack then holds until cfg_req falls.
  wire accept = request_level & ack_synced & compute_ready;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
      request_level <= 1'b0;
      ack_out <= 1'b0;
    end else begin
      port_req <= cfg_req;
      if (!port_req) begin
        request_level <= 1'b0;
        if (!ack_synced)
          ack_out <= 1'b0;
      end else if (accept) begin
        request_level <= 1'b0;
        ack_out <= 1'b1;
      end else if (!ack_out & !ack_synced) begin
        request_level <= 1'b1;
      end
    end
  end

  // Capture read data as the acknowledge rises
  always @(posedge cfg_clk) begin
    if (accept)
      rdata_out <= read_value;
  end

  // Synchronize the acknowledge into cfg_clk. The compute reset empties the
  // synchronizer, since an acknowledge already in it belongs to an access
  // that the reset undoes.
  wire ack_sync_rst_n = cfg_rst_n & compute_ready;

  sync_2ff u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (ack_sync_rst_n),
    .data_in  (ack_level),
    .data_out (ack_synced)
  );

  // Synchronize the request into clk
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // Sample the held access fields
  always @(posedge clk) begin
    if (request_synced & ~sampled) begin
      access_write <= port_write;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // Decode the access
  wire perform = request_synced & sampled & ~ack_level;
  wire write_context = perform & access_write & (access_addr == 8'h04);
  wire write_scale = perform & access_write & (access_addr == 8'h08);
  wire write_status = perform & access_write & (access_addr == 8'h0C);
  wire context_valid = (access_wdata != 32'd0) & (access_wdata <= 32'd2048);
  wire scale_valid = ~access_wdata[31] & (access_wdata[30:23] >= 8'd64) & (access_wdata[30:23] <= 8'd190);
  wire take_context = write_context & context_valid & ~busy;
  wire take_scale = write_scale & scale_valid & ~busy;
  wire refuse = (write_context & ~(context_valid & ~busy)) | (write_scale & ~(scale_valid & ~busy));

  // Run the compute side of the handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      ack_level <= 1'b0;
    end else if (!request_synced) begin
      sampled <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      sampled <= 1'b1;
      if (sampled)
        ack_level <= 1'b1;
    end
  end

  // Select the read data
  always @(posedge clk) begin
    if (perform) begin
      case (access_addr)
        8'h00: read_value <= ID_VALUE;
        8'h04: read_value <= {20'd0, context_chunks};
        8'h08: read_value <= scale;
        8'h0C: read_value <= {29'd0, ring_ready, refused, busy};
        8'h10: read_value <= CONFIG_VALUE;
        8'h14: read_value <= results_sent;
        default: read_value <= 32'd0;
      endcase
    end
  end

  // Update the registers
  always @(posedge clk) begin
    if (!rst_n) begin
      context_chunks <= 12'd0;
      scale <= SCALE_RESET;
      refused <= 1'b0;
      context_start <= 1'b0;
    end else begin
      context_start <= take_context;
      if (take_context)
        context_chunks <= access_wdata[11:0];
      if (take_scale)
        scale <= access_wdata;
      if (refuse)
        refused <= 1'b1;
      else if (write_status & access_wdata[1])
        refused <= 1'b0;
    end
  end

  // Count results sent
  always @(posedge clk) begin
    if (!rst_n)
      results_sent <= 32'd0;
    else if (result_sent)
      results_sent <= results_sent + 32'd1;
  end

  assign cfg_ack = ack_out;
  assign cfg_rdata = rdata_out;

endmodule
