// ---------------------------------------------------------------------------
// qpc_write_buffer.v : write hits of one bank awaiting the macros
// ---------------------------------------------------------------------------

module qpc_write_buffer #(
  parameter DEPTH = 4,
  parameter BANK  = 0
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         tx_candidate_valid,
  input  wire         tx_candidate_bank,
  input  wire [6:0]   tx_candidate_index,
  input  wire         rx_candidate_valid,
  input  wire         rx_candidate_bank,
  input  wire [6:0]   rx_candidate_index,
  input  wire         fill_write,
  output wire         tx_drain_hold,
  output wire         rx_drain_hold,

  input  wire [6:0]   read_index,
  input  wire [255:0] read_line,
  output wire [255:0] line,
  output wire [7:0]   line_fields,
  output wire         insert_ready,

  input  wire         tx_bank,
  input  wire [31:0]  tx_lanes,
  input  wire [255:0] tx_data,
  input  wire         tx_insert,
  input  wire         tx_allocate,
  input  wire         rx_bank,
  input  wire [31:0]  rx_lanes,
  input  wire [255:0] rx_data,
  input  wire         rx_insert,
  input  wire         rx_allocate,

  output wire         drain_write,
  output wire [6:0]   drain_index,
  output wire [255:0] drain_data,
  output wire [31:0]  drain_mask
);

  localparam POINTER_WIDTH = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam COUNT_WIDTH   = POINTER_WIDTH + 1;

  localparam integer             LAST_ENTRY = DEPTH - 1;
  localparam [DEPTH-1:0]         FIRST_ONE  = 1;
  localparam [0:0]               THIS_BANK  = BANK;

  // Entries at one index always belong to the line resident there, so an
  // entry keeps no tag and index matching is enough for forwarding.
  reg  [DEPTH-1:0]         valid_q;
  wire [DEPTH*7-1:0]       index_q;
  wire [DEPTH*32-1:0]      mask_q;
  wire [DEPTH*256-1:0]     data_q;
  reg  [POINTER_WIDTH-1:0] head_q;
  reg  [POINTER_WIDTH-1:0] tail_q;
  reg  [COUNT_WIDTH-1:0]   count_q;

  integer k;

  wire [DEPTH-1:0] head_onehot = FIRST_ONE << head_q;
  wire [DEPTH-1:0] tail_onehot = FIRST_ONE << tail_q;

  // ---------------------------------------------------------------------------
  // Entry selection
  // ---------------------------------------------------------------------------

  reg  [DEPTH-1:0] match;
  reg  [31:0]      forward_mask;
  reg  [255:0]     forward_data;
  reg  [6:0]       head_index;
  reg  [31:0]      head_mask;
  reg  [255:0]     head_data;

  // Forwarding matches at most one entry, and the head is one-hot
  always @(*) begin
    forward_mask = 32'd0;
    forward_data = 256'd0;
    head_index   = 7'd0;
    head_mask    = 32'd0;
    head_data    = 256'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      match[k]     = valid_q[k] & (index_q[k*7 +: 7] == read_index);
      forward_mask = forward_mask | ({32{match[k]}} & mask_q[k*32 +: 32]);
      forward_data = forward_data | ({256{match[k]}} & data_q[k*256 +: 256]);
      head_index   = head_index | ({7{head_onehot[k]}} & index_q[k*7 +: 7]);
      head_mask    = head_mask | ({32{head_onehot[k]}} & mask_q[k*32 +: 32]);
      head_data    = head_data | ({256{head_onehot[k]}} & data_q[k*256 +: 256]);
    end
  end

  // Forwarding to S2
  genvar lane;
  genvar field;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_forward
      assign line[8*lane +: 8] = forward_mask[lane] ? forward_data[8*lane +: 8] : read_line[8*lane +: 8];
    end
    for (field = 0; field < 8; field = field + 1) begin : g_field
      assign line_fields[field] = |forward_mask[4*field +: 4];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Drain, oldest entry first
  // ---------------------------------------------------------------------------

  wire head_valid = |(valid_q & head_onehot);

  assign drain_index = head_index;
  assign drain_data  = head_data;
  assign drain_mask  = head_mask;

  // Wait while a candidate may read this word on the same edge
  wire tx_reads_head = tx_candidate_valid & (tx_candidate_bank == THIS_BANK) & (tx_candidate_index == drain_index);
  wire rx_reads_head = rx_candidate_valid & (rx_candidate_bank == THIS_BANK) & (rx_candidate_index == drain_index);

  // A full buffer whose head has waited a cycle drains first. The head's
  // readers are then held in S1 for that cycle, because a stream to the
  // head's line would otherwise stop the drain, and with it every write
  // that needs a new entry, for as long as the stream lasts.
  reg  drain_first_q;
  wire free;

  assign tx_drain_hold = drain_first_q & tx_reads_head;
  assign rx_drain_hold = drain_first_q & rx_reads_head;

  assign drain_write = head_valid & !fill_write & (drain_first_q | (!tx_reads_head & !rx_reads_head));

  // Dropped entries leave holes that are skipped at the head
  wire             head_hole = !head_valid & (count_q != {COUNT_WIDTH{1'b0}});
  wire             advance   = drain_write | head_hole;
  wire [DEPTH-1:0] draining  = head_onehot & {DEPTH{drain_write}};

  // ---------------------------------------------------------------------------
  // Insert from S2
  // ---------------------------------------------------------------------------

  wire             tx_here   = tx_bank == THIS_BANK;
  wire             rx_here   = rx_bank == THIS_BANK;
  wire [31:0]      lanes     = (tx_lanes & {32{tx_here}}) | (rx_lanes & {32{rx_here}});
  wire             insert    = (tx_insert & tx_here) | (rx_insert & rx_here);
  wire             drop      = (tx_allocate & tx_here) | (rx_allocate & rx_here);

  wire [DEPTH-1:0] coalesce     = match & ~draining;
  wire             coalesce_any = |coalesce;
  assign free = count_q != DEPTH[COUNT_WIDTH-1:0];
  wire [DEPTH-1:0] target       = coalesce_any ? coalesce : tail_onehot;
  wire             new_entry    = insert & !coalesce_any;

  assign insert_ready = coalesce_any | free;

  // Merged lanes of one write, or of both engines writing one line
  wire [255:0] insert_data;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_merge
      assign insert_data[8*lane +: 8] = (tx_lanes[lane] & tx_here) ? tx_data[8*lane +: 8] : rx_data[8*lane +: 8];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q       <= {DEPTH{1'b0}};
      head_q        <= {POINTER_WIDTH{1'b0}};
      tail_q        <= {POINTER_WIDTH{1'b0}};
      count_q       <= {COUNT_WIDTH{1'b0}};
      drain_first_q <= 1'b0;
    end else begin
      drain_first_q <= head_valid & !free & !drain_write;
      valid_q <= (valid_q & ~draining & ~(match & {DEPTH{drop}})) | (tail_onehot & {DEPTH{new_entry}});
      if (advance)
        head_q <= (head_q == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : head_q + 1'b1;
      if (new_entry)
        tail_q <= (tail_q == LAST_ENTRY[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : tail_q + 1'b1;
      if (new_entry & !advance)
        count_q <= count_q + 1'b1;
      else if (advance & !new_entry)
        count_q <= count_q - 1'b1;
    end
  end

  // Index and lane mask, and data with one clock gate per entry and lane
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg [6:0]  index_entry_q;
      reg [31:0] mask_entry_q;

      always @(posedge clk) begin
        if (new_entry & tail_onehot[entry])
          index_entry_q <= read_index;
        if (insert & target[entry])
          mask_entry_q <= lanes | (mask_entry_q & {32{coalesce_any}});
      end

      assign index_q[entry*7 +: 7]  = index_entry_q;
      assign mask_q[entry*32 +: 32] = mask_entry_q;

      for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
        wire       lane_clk;
        reg  [7:0] data_lane_q;

        qpc_clock_gate u_gate (
          .clk         (clk),
          .enable      (insert & target[entry] & lanes[lane]),
          .test_enable (scan_en),
          .gated_clk   (lane_clk)
        );

        always @(posedge lane_clk)
          data_lane_q <= insert_data[8*lane +: 8];

        assign data_q[entry*256 + 8*lane +: 8] = data_lane_q;
      end
    end
  endgenerate

endmodule
