// ---------------------------------------------------------------------------
// qpc_round_robin.v : round-robin pick among eight slices
// ---------------------------------------------------------------------------

module qpc_round_robin (
  input  wire       clk,
  input  wire       reset_n,
  input  wire [7:0] request,
  output wire [7:0] grant
);

  reg  [7:0] above_last;
  wire [7:0] request_above;
  wire [7:0] pick_above;
  wire [7:0] pick_any;

  // Lowest request above the last grant, else lowest overall
  assign request_above = request & above_last;
  assign pick_above    = request_above & (~request_above + 8'd1);
  assign pick_any      = request & (~request + 8'd1);
  assign grant         = (|request_above) ? pick_above : pick_any;

  always @(posedge clk) begin
    if (!reset_n)
      above_last <= 8'h00;
    else if (|request)
      above_last <= ~(grant | (grant - 8'd1));
  end

endmodule
