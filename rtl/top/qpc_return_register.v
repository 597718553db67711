// ---------------------------------------------------------------------------
// qpc_return_register.v : return register at the end of a half chain
// ---------------------------------------------------------------------------

module qpc_return_register (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         granted,
  input  wire [258:0] chain,
  output reg          return_valid,
  output reg  [2:0]   return_sequence,
  output reg  [255:0] return_data
);

  wire return_clk;

  always @(posedge clk) begin
    if (!reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= granted;
  end

  qpc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    {return_sequence, return_data} <= chain;
  end

endmodule
