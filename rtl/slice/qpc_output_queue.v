// ---------------------------------------------------------------------------
// qpc_output_queue.v : read responses of one engine
// ---------------------------------------------------------------------------

module qpc_output_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         push,
  input  wire [2:0]   push_seq,
  input  wire [255:0] push_data,
  output wire         full,

  input  wire         grant,
  output reg          avail,
  output wire [2:0]   head_seq,
  output wire [255:0] head_data
);

  localparam ENTRIES = 3;
  localparam GROUPS  = 33;
  localparam SPAN    = 256 / (GROUPS - 1);

  // Grant copies
  // The grant arrives late, so it only goes into flops with nothing in
  // front of D. These have no reset because the top holds the grant low
  // while the slice is in reset. A granted head leaves the entries one
  // cycle later, and until then each copy shows the next entry in its
  // byte. Keep on each process stops synthesis from merging the copies.
  reg shift_q;

  wire [GROUPS-1:0] select_next;

  (* keep *) always @(posedge clk)
    shift_q <= grant;

  genvar group_copy;
  generate
    for (group_copy = 0; group_copy < GROUPS; group_copy = group_copy + 1) begin : g_grant
      reg grant_q;

      (* keep *) always @(posedge clk)
        grant_q <= grant;

      assign select_next[group_copy] = grant_q;
    end
  endgenerate

  // Occupancy
  // used_q counts the entries still held, a granted head included. The
  // count seen by the pipeline leaves out that head.
  reg  [1:0] used_q;
  wire [1:0] count = used_q - {1'b0, shift_q};

  assign full = used_q == 2'd3 && !shift_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      used_q <= 2'd0;
      avail  <= 1'b0;
    end else begin
      used_q <= count + {1'b0, push};
      avail  <= push;
    end
  end

  // Entries
  // Entry 0 is the oldest. On a shift every entry takes the one above it,
  // and a push writes the entry just above the remaining count.
  wire [ENTRIES*259-1:0] entry_q;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire         entry_clk;
      wire         write = push && count == entry;
      wire [258:0] above;
      reg  [258:0] line_q;

      if (entry == ENTRIES - 1) begin : g_top
        assign above = {push_seq, push_data};
      end else begin : g_lower
        assign above = entry_q[(entry+1)*259 +: 259];
      end

      qpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write || (shift_q && entry != ENTRIES - 1)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        line_q <= count == entry ? {push_seq, push_data} : above;

      assign entry_q[entry*259 +: 259] = line_q;
    end
  endgenerate

  // Head selection
  // Entry 1 is the head while the granted entry 0 waits for its shift.
  wire [258:0] entry_head = entry_q[0 +: 259];
  wire [258:0] entry_next = entry_q[259 +: 259];

  genvar group;
  generate
    for (group = 0; group < GROUPS - 1; group = group + 1) begin : g_head
      assign head_data[SPAN*group +: SPAN] = select_next[group]
                                           ? entry_next[SPAN*group +: SPAN]
                                           : entry_head[SPAN*group +: SPAN];
    end
  endgenerate

  assign head_seq = select_next[GROUPS-1] ? entry_next[258:256] : entry_head[258:256];

endmodule
