// ---------------------------------------------------------------------------
// qpc_return_register.v : return register at the end of a half chain
// ---------------------------------------------------------------------------

module qpc_return_register (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [259:0] chain,
  output reg          return_valid,
  output reg  [2:0]   return_sequence,
  output reg  [255:0] return_data
);

  // The chain carries the granted slice's head valid, which is 0 when the
  // grant met an empty head after a cancel.
  always @(posedge clk) begin
    if (!reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= chain[259];
  end

  // Data and tag load on every edge, and the reorder buffer reads them only
  // under return_valid. Behind a clock gate, the chain's valid bit had to
  // reach the gate's enable about 50 ps ahead of the registers' clock, at
  // the end of a cycle-5 leg.
  always @(posedge clk) begin
    {return_sequence, return_data} <= chain[258:0];
  end

endmodule
