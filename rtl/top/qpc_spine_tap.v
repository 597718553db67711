// ---------------------------------------------------------------------------
// qpc_spine_tap.v : grant copies and chain stages beside one slice
// ---------------------------------------------------------------------------

// The hierarchy is kept so that the flow can place each tap under its own
// slice. Folded into the top, the AND-OR gates are pulled to the middle and
// every slice's heads run there as a star.
(* keep_hierarchy *)
module qpc_spine_tap (
  input  wire         clk,
  input  wire         reset_n,
  output reg          slice_reset_n,

  input  wire         tx_pick,
  output reg          tx_grant,
  input  wire         tx_valid,
  input  wire [2:0]   tx_sequence,
  input  wire [255:0] tx_data,
  input  wire [259:0] tx_chain_in,
  output wire [259:0] tx_chain_out,

  input  wire         rx_pick,
  output reg          rx_grant,
  input  wire         rx_valid,
  input  wire [2:0]   rx_sequence,
  input  wire [255:0] rx_data,
  input  wire [259:0] rx_chain_in,
  output wire [259:0] rx_chain_out,

  input  wire         message_pick,
  output reg          message_grant,
  input  wire         message_kind,
  input  wire [23:0]  message_qpn,
  input  wire [7:0]   message_dirty,
  input  wire [255:0] message_data,
  input  wire [288:0] message_chain_in,
  output wire [288:0] message_chain_out
);

  // Reset copy for this slice and its grant copies
  // It loads the synchronizer's output on the same edge as the other copies
  // of the top.
  (* keep *) always @(posedge clk) begin
    slice_reset_n <= reset_n;
  end

  // Grant copies
  // They are reset with the rest of the top, so the slice sees its grants
  // low through its own reset one edge later.
  always @(posedge clk) begin
    if (!slice_reset_n) begin
      tx_grant      <= 1'b0;
      rx_grant      <= 1'b0;
      message_grant <= 1'b0;
    end else begin
      tx_grant      <= tx_pick;
      rx_grant      <= rx_pick;
      message_grant <= message_pick;
    end
  end

  // Chain stages
  assign tx_chain_out      = tx_chain_in | ({tx_valid, tx_sequence, tx_data} & {260{tx_grant}});
  assign rx_chain_out      = rx_chain_in | ({rx_valid, rx_sequence, rx_data} & {260{rx_grant}});
  assign message_chain_out = message_chain_in | ({message_kind, message_qpn, message_dirty, message_data} & {289{message_grant}});

endmodule
