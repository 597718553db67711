// ---------------------------------------------------------------------------
// qpc_bank_write.v : write port selection of one bank
// ---------------------------------------------------------------------------

module qpc_bank_write (
  input  wire         clear_write,
  input  wire [6:0]   clear_index,
  input  wire         fill_write,
  input  wire [6:0]   fill_index,
  input  wire [255:0] fill_line,
  input  wire [21:0]  fill_tag_word,
  input  wire         drain_write,
  input  wire [6:0]   drain_index,
  input  wire [255:0] drain_data,
  input  wire [31:0]  drain_mask,

  output wire [6:0]   write_index,
  output wire         data_write_enable,
  output wire [255:0] data_write_data,
  output wire [255:0] data_write_mask,
  output wire         tag_write_enable,
  output wire [63:0]  tag_write_data,
  output wire [63:0]  tag_write_mask
);

  // Fills have priority, and the drain waits for them
  assign write_index       = clear_write ? clear_index : fill_write ? fill_index : drain_index;
  assign data_write_enable = fill_write | drain_write;
  assign tag_write_enable  = clear_write | fill_write | drain_write;
  assign data_write_data   = fill_write ? fill_line : drain_data;

  // One mask net per byte lane
  wire [7:0] drain_fields;

  genvar lane;
  genvar field;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign data_write_mask[8*lane +: 8] = {8{fill_write | drain_mask[lane]}};
    end
    for (field = 0; field < 8; field = field + 1) begin : g_field
      assign drain_fields[field] = |drain_mask[4*field +: 4];
    end
  endgenerate

  // Tag word: clear writes zero, a fill the whole word, a drain dirty bits
  wire       whole_word  = clear_write | fill_write;
  wire [7:0] dirty_data  = fill_write ? fill_tag_word[21:14] : {8{drain_write}};
  wire [7:0] dirty_mask  = whole_word ? 8'hff : drain_fields;

  assign tag_write_data = {42'd0, dirty_data, fill_tag_word[13:0] & {14{fill_write}}};
  assign tag_write_mask = {42'd0, dirty_mask, {14{whole_word}}};

endmodule
