// ---------------------------------------------------------------------------
// qpc_reset_copy.v : core reset distribution register for one region
// ---------------------------------------------------------------------------

// Every copy loads the synchronizer's output on the same edge, so all regions
// leave reset together, as from one register. The kept hierarchy lets the
// flow place each copy in the region that it resets.
(* keep_hierarchy *)
module qpc_reset_copy (
  input  wire clk,
  input  wire reset_in_n,
  output reg  reset_out_n
);

  (* keep *) always @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
