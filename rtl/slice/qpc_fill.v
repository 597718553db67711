// ---------------------------------------------------------------------------
// qpc_fill.v : fill response register and fill line merge
// ---------------------------------------------------------------------------

module qpc_fill (
  input  wire         clk,
  input  wire         reset_n,

  input  wire         fl_rsp_valid,
  input  wire [23:0]  fl_rsp_qpn,
  input  wire [255:0] fl_rsp_data,
  output reg          fill_valid,
  output reg  [23:0]  fill_qpn,
  output reg  [255:0] fill_data,

  input  wire         tx_match,
  input  wire         tx_write,
  input  wire [31:0]  tx_mask,
  input  wire [255:0] tx_data,
  input  wire         rx_match,
  input  wire         rx_write,
  input  wire [31:0]  rx_mask,
  input  wire [255:0] rx_data,

  output wire [1:0]   fill_write_bank,
  output wire [6:0]   fill_index,
  output wire [255:0] fill_line,
  output wire [21:0]  fill_tag_word
);

  // Response registers at the slice input
  // The valid arrives late, so the response is captured in every cycle
  // without an enable and only the valid register qualifies it.
  always @(posedge clk) begin
    if (!reset_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= fl_rsp_valid;
  end

  always @(posedge clk) begin
    fill_qpn  <= fl_rsp_qpn;
    fill_data <= fl_rsp_data;
  end

  // Lanes of a parked write replace the fill data
  wire        fill_write = tx_match | rx_match;
  wire [31:0] tx_lanes   = tx_mask & {32{tx_match & tx_write}};
  wire [31:0] rx_lanes   = rx_mask & {32{rx_match & rx_write}};
  wire [31:0] lanes      = tx_lanes | rx_lanes;
  wire [7:0]  fields;

  genvar lane;
  genvar field;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign fill_line[8*lane +: 8] = ({8{tx_lanes[lane]}} & tx_data[8*lane +: 8])
                                    | ({8{rx_lanes[lane]}} & rx_data[8*lane +: 8])
                                    | ({8{!lanes[lane]}} & fill_data[8*lane +: 8]);
    end
    for (field = 0; field < 8; field = field + 1) begin : g_field
      assign fields[field] = |lanes[4*field +: 4];
    end
  endgenerate

  assign fill_write_bank = {fill_write & fill_qpn[0], fill_write & !fill_qpn[0]};
  assign fill_index      = fill_qpn[10:4];
  assign fill_tag_word   = {fields, 1'b1, fill_qpn[23:11]};

endmodule
