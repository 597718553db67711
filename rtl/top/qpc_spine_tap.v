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
  // low through its own reset one edge later. Kept apart from the chain
  // copies below, which synthesis would otherwise merge with them.
  (* keep *) always @(posedge clk) begin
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

  // Chain copies of the grants
  // Each copy selects 33 bits of its chain. One grant register with 260 loads
  // took about 250 ps through its buffer tree to the chain, most of a
  // cycle-5 leg. Every copy is kept, since synthesis merges equal registers.
  reg  [7:0]   tx_grant_copy;
  reg  [7:0]   rx_grant_copy;
  reg  [8:0]   message_grant_copy;
  wire [259:0] tx_select;
  wire [259:0] rx_select;
  wire [288:0] message_select;

  genvar copy;
  generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : g_return_copy
      (* keep *) always @(posedge clk) begin
        if (!slice_reset_n) begin
          tx_grant_copy[copy] <= 1'b0;
          rx_grant_copy[copy] <= 1'b0;
        end else begin
          tx_grant_copy[copy] <= tx_pick;
          rx_grant_copy[copy] <= rx_pick;
        end
      end
    end

    for (copy = 0; copy < 9; copy = copy + 1) begin : g_message_copy
      (* keep *) always @(posedge clk) begin
        if (!slice_reset_n)
          message_grant_copy[copy] <= 1'b0;
        else
          message_grant_copy[copy] <= message_pick;
      end
    end
  endgenerate

  genvar index;
  generate
    for (index = 0; index < 260; index = index + 1) begin : g_return_select
      assign tx_select[index] = tx_grant_copy[index / 33];
      assign rx_select[index] = rx_grant_copy[index / 33];
    end

    for (index = 0; index < 289; index = index + 1) begin : g_message_select
      assign message_select[index] = message_grant_copy[index / 33];
    end
  endgenerate

  // Chain stages
  assign tx_chain_out      = tx_chain_in | ({tx_valid, tx_sequence, tx_data} & tx_select);
  assign rx_chain_out      = rx_chain_in | ({rx_valid, rx_sequence, rx_data} & rx_select);
  assign message_chain_out = message_chain_in | ({message_kind, message_qpn, message_dirty, message_data} & message_select);

endmodule
