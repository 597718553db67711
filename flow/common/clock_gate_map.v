// ---------------------------------------------------------------------------
// clock_gate_map.v : maps the clock gate wrapper to the ASAP7 ICG
// ---------------------------------------------------------------------------

module qpc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
