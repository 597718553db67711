// ---------------------------------------------------------------------------
// qpc_return_arbiter.v : read return grant and return register
// ---------------------------------------------------------------------------

module qpc_return_arbiter (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire [7:0]    slice_avail,
  output reg  [7:0]    slice_grant,
  input  wire [23:0]   slice_sequence,
  input  wire [2047:0] slice_data,
  output reg           return_valid,
  output reg  [2:0]    return_sequence,
  output reg  [255:0]  return_data
);

  wire [7:0]    pending;
  wire [7:0]    pick;
  wire [2071:0] granted;
  wire [258:0]  west_half;
  wire [258:0]  east_half;
  wire          any_grant;
  wire          return_clk;

  // Responses announced and not yet granted
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slice
      reg [1:0] waiting;

      assign pending[k] = (|waiting) | slice_avail[k];

      always @(posedge clk) begin
        if (!reset_n)
          waiting <= 2'd0;
        else
          waiting <= waiting + {1'b0, slice_avail[k]} - {1'b0, pick[k]};
      end

      assign granted[259*k +: 259] = {slice_sequence[3*k +: 3], slice_data[256*k +: 256]} & {259{slice_grant[k]}};
    end
  endgenerate

  // Grant register
  qpc_round_robin u_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (pending),
    .grant   (pick)
  );

  always @(posedge clk) begin
    if (!reset_n)
      slice_grant <= 8'h00;
    else
      slice_grant <= pick;
  end

  // Return chains, one per half of the row
  assign west_half = granted[258:0] | granted[517:259] | granted[776:518] | granted[1035:777];
  assign east_half = granted[1294:1036] | granted[1553:1295] | granted[1812:1554] | granted[2071:1813];
  assign any_grant = |slice_grant;

  // Return register
  always @(posedge clk) begin
    if (!reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= any_grant;
  end

  qpc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (any_grant),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    {return_sequence, return_data} <= west_half | east_half;
  end

endmodule
