// ---------------------------------------------------------------------------
// qpc_message_queue.v : fill link head register of the slice
// ---------------------------------------------------------------------------

module qpc_message_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         tx_valid,
  input  wire         tx_evict,
  input  wire [23:0]  tx_qpn,
  input  wire [7:0]   tx_dirty,
  input  wire [255:0] tx_data,
  output wire         tx_taken,

  input  wire         rx_valid,
  input  wire         rx_evict,
  input  wire [23:0]  rx_qpn,
  input  wire [7:0]   rx_dirty,
  input  wire [255:0] rx_data,
  output wire         rx_taken,

  input  wire         grant,
  output reg          avail,
  output reg          kind,
  output reg  [23:0]  qpn,
  output reg  [7:0]   dirty,
  output reg  [255:0] data
);

  reg head_valid_q;

  // The grant arrives late, so it only empties the head. The next message is
  // loaded in a later cycle, from registered state alone.
  wire load = !head_valid_q & (tx_valid | rx_valid);

  assign tx_taken = load & tx_valid;
  assign rx_taken = load & !tx_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      avail        <= 1'b0;
    end else begin
      head_valid_q <= load | (head_valid_q & !grant);
      avail        <= load;
    end
  end

  // Head fields, dirty mask and data are zero for a fill request
  wire tx_line = tx_valid & tx_evict;
  wire rx_line = !tx_valid & rx_evict;
  wire head_clk;

  qpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    kind  <= tx_line | rx_line;
    qpn   <= tx_valid ? tx_qpn : rx_qpn;
    dirty <= (tx_dirty & {8{tx_line}}) | (rx_dirty & {8{rx_line}});
    data  <= (tx_data & {256{tx_line}}) | (rx_data & {256{rx_line}});
  end

endmodule
