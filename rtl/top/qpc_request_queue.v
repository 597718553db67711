// ---------------------------------------------------------------------------
// qpc_request_queue.v : request queue and slice credits at the spine middle
// ---------------------------------------------------------------------------

module qpc_request_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         ingress_valid,
  input  wire [7:0]   ingress_select,
  input  wire [23:0]  ingress_qpn,
  input  wire         ingress_write,
  input  wire [255:0] ingress_data,
  input  wire [31:0]  ingress_mask,
  input  wire [2:0]   ingress_sequence,
  output reg          popped,
  input  wire [7:0]   slice_credit,
  output wire [7:0]   slice_valid,
  output wire [23:0]  slice_qpn,
  output wire         slice_write,
  output wire [255:0] slice_data,
  output wire [31:0]  slice_mask,
  output wire [2:0]   slice_sequence
);

  reg  [2:0]   oldest;
  reg  [2:0]   tail;
  reg  [1:0]   count;
  reg          head_valid;
  reg  [7:0]   head_select;
  reg  [315:0] head_entry;
  reg  [7:0]   credit_available;
  wire [971:0] entries;
  wire [323:0] ingress_entry;
  wire [323:0] oldest_entry;
  wire         entries_empty;
  wire         entries_full;
  wire         issue;
  wire         head_load;
  wire         head_from_entry;
  wire         push;
  wire         head_clk;

  assign ingress_entry = {ingress_select, ingress_qpn, ingress_write, ingress_data, ingress_mask, ingress_sequence};
  assign entries_empty = count == 2'd0;
  assign entries_full  = count == 2'd3;

  // Broadcast valid, one AND of registered bits per slice
  assign slice_valid = {8{head_valid}} & head_select & credit_available;
  assign issue       = |slice_valid;

  // Head register
  // It loads when empty or sent, from the oldest entry, or straight from the
  // ingress register when no entry is held. The slice select comes with it,
  // so nothing lies between these flops and the lanes to the slices.
  assign head_load       = !head_valid | issue;
  assign head_from_entry = head_load & !entries_empty;
  assign push            = ingress_valid & !(head_load & entries_empty);

  assign oldest_entry = (entries[323:0] & {324{oldest[0]}}) | (entries[647:324] & {324{oldest[1]}}) | (entries[971:648] & {324{oldest[2]}});

  always @(posedge clk) begin
    if (!reset_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= !entries_empty | ingress_valid;
  end

  qpc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    {head_select, head_entry} <= entries_empty ? ingress_entry : oldest_entry;
  end

  assign {slice_qpn, slice_write, slice_data, slice_mask, slice_sequence} = head_entry;

  // Entries
  // The entry at the tail loads the ingress register in every cycle in
  // which the entries are not all held, so that the valid, which arrives
  // late from the engine's end, reaches only the pointers. The count at the
  // engine's end never lets a request arrive while all three are held.
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_entry
      wire         entry_clk;
      reg  [323:0] entry;

      qpc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (tail[k] & !entries_full),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= ingress_entry;
      end

      assign entries[324*k +: 324] = entry;
    end
  endgenerate

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!reset_n) begin
      oldest <= 3'b001;
      tail   <= 3'b001;
      count  <= 2'd0;
      popped <= 1'b0;
    end else begin
      if (head_from_entry)
        oldest <= {oldest[1:0], oldest[2]};
      if (push)
        tail <= {tail[1:0], tail[2]};
      count  <= count + {1'b0, push} - {1'b0, head_from_entry};
      popped <= issue;
    end
  end

  // Input-queue credits per slice
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_credit
      reg  [2:0] credit_count;
      wire [2:0] credit_next;

      assign credit_next = credit_count - {2'b00, slice_valid[k]} + {2'b00, slice_credit[k]};

      always @(posedge clk) begin
        if (!reset_n) begin
          credit_count        <= 3'd4;
          credit_available[k] <= 1'b1;
        end else begin
          credit_count        <= credit_next;
          credit_available[k] <= |credit_next;
        end
      end
    end
  endgenerate

endmodule
