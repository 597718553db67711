// ---------------------------------------------------------------------------
// qpc_return_register.v : return register at the end of a half chain
// ---------------------------------------------------------------------------

module qpc_return_register (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire [259:0] chain,
  output reg          return_valid,
  output reg  [2:0]   return_sequence,
  output reg  [255:0] return_data
);

  wire return_clk;

  // The chain carries the granted slice's head valid, which is 0 when the
  // grant met an empty head after a cancel.
  always @(posedge clk) begin
    if (!reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= chain[259];
  end

  qpc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (chain[259]),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    {return_sequence, return_data} <= chain[258:0];
  end

endmodule
