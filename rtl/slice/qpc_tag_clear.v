// ---------------------------------------------------------------------------
// qpc_tag_clear.v : clears every tag word after reset
// ---------------------------------------------------------------------------

module qpc_tag_clear (
  input  wire       clk,
  input  wire       reset_n,
  output wire       clear_write,
  output wire [6:0] clear_index,
  output reg        init_done
);

  reg [6:0] index_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      index_q   <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      index_q <= index_q + 7'd1;
      if (index_q == 7'd127)
        init_done <= 1'b1;
    end
  end

  assign clear_write = !init_done;
  assign clear_index = index_q;

endmodule
