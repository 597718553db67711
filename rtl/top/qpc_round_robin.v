// ---------------------------------------------------------------------------
// qpc_round_robin.v : round-robin pick among a group of slices
// ---------------------------------------------------------------------------

module qpc_round_robin #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] above_last;
  wire [WIDTH-1:0] request_above;
  wire [WIDTH-1:0] pick_above;
  wire [WIDTH-1:0] pick_any;

  // Lowest request above the last grant, else lowest overall
  assign request_above = request & above_last;
  assign pick_above    = request_above & (~request_above + 1'b1);
  assign pick_any      = request & (~request + 1'b1);
  assign grant         = (|request_above) ? pick_above : pick_any;

  always @(posedge clk) begin
    if (!reset_n)
      above_last <= {WIDTH{1'b0}};
    else if (|request)
      above_last <= ~(grant | (grant - 1'b1));
  end

endmodule
