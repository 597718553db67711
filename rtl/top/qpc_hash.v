// ---------------------------------------------------------------------------
// qpc_hash.v : slice select of a queue-pair number
// ---------------------------------------------------------------------------

module qpc_hash (
  input  wire [23:0] qpn,
  output wire [7:0]  slice_select
);

  wire [2:0] slice;

  assign slice        = qpn[3:1] ^ qpn[13:11] ^ qpn[16:14] ^ qpn[19:17] ^ qpn[22:20] ^ {2'b00, qpn[23]};
  assign slice_select = 8'd1 << slice;

endmodule
