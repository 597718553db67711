// ---------------------------------------------------------------------------
// qpc_request_queue.v : request queue and slice credits at the spine middle
// ---------------------------------------------------------------------------

module qpc_request_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         request_valid,
  input  wire         request_ready,
  input  wire [23:0]  request_qpn,
  input  wire         request_write,
  input  wire [255:0] request_data,
  input  wire [31:0]  request_mask,
  input  wire [2:0]   read_sequence,
  output reg          popped,
  input  wire [7:0]   slice_credit,
  output wire [7:0]   slice_valid,
  output wire [23:0]  slice_qpn,
  output wire         slice_write,
  output wire [255:0] slice_data,
  output wire [31:0]  slice_mask,
  output wire [2:0]   slice_sequence
);

  reg  [2:0]   head;
  reg  [2:0]   tail;
  reg  [1:0]   count;
  reg  [7:0]   credit_available;
  wire [947:0] entries;
  wire [23:0]  selects;
  wire [315:0] head_entry;
  wire [7:0]   head_select;
  wire         head_valid;
  wire         accept;
  wire         issue;

  // Accept, from the port bus and the ready of the engine's end
  assign accept = request_valid & request_ready;

  // Entries
  // An entry at the tail loads on ready alone, which keeps the port valid off
  // the clock gate. Ready is never 1 while all three entries are in use, so
  // the load never hits a waiting request.
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_entry
      wire         entry_clk;
      reg  [315:0] entry;

      qpc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (request_ready & tail[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {request_qpn, request_write, request_data, request_mask, read_sequence};
      end

      assign entries[316*k +: 316] = entry;

      // Slice select of the entry, ready before it reaches the head
      qpc_hash u_hash (
        .qpn          (entry[315:292]),
        .slice_select (selects[8*k +: 8])
      );
    end
  endgenerate

  // Head, broadcast to every slice
  // The pointers are one-hot, so the head is one AND-OR of the entries.
  assign head_entry = (entries[315:0] & {316{head[0]}}) | (entries[631:316] & {316{head[1]}}) | (entries[947:632] & {316{head[2]}});
  assign head_valid = |count;

  assign {slice_qpn, slice_write, slice_data, slice_mask, slice_sequence} = head_entry;

  // Each entry hashes its own number, so the broadcast valid waits only for
  // the head pointer and not for the hash behind the 316-bit head select.
  assign head_select = (selects[7:0] & {8{head[0]}}) | (selects[15:8] & {8{head[1]}}) | (selects[23:16] & {8{head[2]}});

  // Broadcast valid, one decode gate per slice after the hash
  assign slice_valid = {8{head_valid}} & head_select & credit_available;
  assign issue       = |slice_valid;

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!reset_n) begin
      head   <= 3'b001;
      tail   <= 3'b001;
      count  <= 2'd0;
      popped <= 1'b0;
    end else begin
      if (issue)
        head <= {head[1:0], head[2]};
      if (accept)
        tail <= {tail[1:0], tail[2]};
      count  <= count + {1'b0, accept} - {1'b0, issue};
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
