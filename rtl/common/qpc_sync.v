// ---------------------------------------------------------------------------
// qpc_sync.v : two-stage synchronizer for one level signal
// ---------------------------------------------------------------------------

module qpc_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
