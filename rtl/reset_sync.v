// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg stage_first;
  reg stage_second;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Hand the raw reset to the scan flops in test mode
  assign rst_sync_n = test_mode ? rst_n : stage_second;

endmodule
