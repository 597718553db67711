// ---------------------------------------------------------------------------
// qpc_return_arbiter.v : read return pick for one half row
// ---------------------------------------------------------------------------

module qpc_return_arbiter (
  input  wire       clk,
  input  wire       reset_n,
  input  wire [3:0] slice_avail,
  output wire [3:0] slice_pick,
  output reg        granted
);

  wire [3:0] pending;

  // Responses announced and not yet picked
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      reg [1:0] waiting;

      assign pending[k] = (|waiting) | slice_avail[k];

      always @(posedge clk) begin
        if (!reset_n)
          waiting <= 2'd0;
        else
          waiting <= waiting + {1'b0, slice_avail[k]} - {1'b0, slice_pick[k]};
      end
    end
  endgenerate

  // Pick, written into the grant copies beside the slices
  qpc_round_robin #(
    .WIDTH (4)
  ) u_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (pending),
    .grant   (slice_pick)
  );

  // Valid of the half's return register, one cycle behind the pick
  always @(posedge clk) begin
    if (!reset_n)
      granted <= 1'b0;
    else
      granted <= |slice_pick;
  end

endmodule
