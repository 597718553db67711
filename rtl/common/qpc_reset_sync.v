// ---------------------------------------------------------------------------
// qpc_reset_sync.v : reset synchronizer, asynchronous assertion
// ---------------------------------------------------------------------------

module qpc_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire sync_rst_n
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign sync_rst_n = sync_stage2;

endmodule
