// ---------------------------------------------------------------------------
// qpc_output_queue.v : read responses of one engine
// ---------------------------------------------------------------------------

module qpc_output_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         issue,
  input  wire         issue_write,
  input  wire [2:0]   issue_seq,
  input  wire         stage2_valid,
  input  wire         stage2_write,
  input  wire         answer_waiting,
  input  wire [2:0]   answer_seq,
  input  wire         answer_push,

  input  wire         push,
  input  wire [2:0]   push_seq,
  input  wire [255:0] push_data,
  output wire         full,

  output reg          announce,
  output reg  [2:0]   announce_seq,
  output reg          cancel,
  output reg          head_valid,
  input  wire         grant,
  output wire [2:0]   head_seq,
  output wire [255:0] head_data
);

  localparam ENTRIES = 3;

  // Announce and cancel
  // A read is announced while it is in S2, before its hit is known, and a
  // fill answer in the cycle after its push. Both load one flop, and they
  // never meet: a waiting answer holds S1, so no read issues in the cycle
  // of its push, and the answer is pushed only while S2 is empty. The
  // answer's tag is selected by the registered waiting state for that
  // reason, not by the late push.
  always @(posedge clk) begin
    if (!reset_n) begin
      announce <= 1'b0;
      cancel   <= 1'b0;
    end else begin
      announce <= (issue & !issue_write) | answer_push;
      cancel   <= stage2_valid & !stage2_write & !push;
    end
  end

  always @(posedge clk)
    announce_seq <= answer_waiting ? answer_seq : issue_seq;

  // Occupancy
  // The grant comes from a flop beside the slice, early in the cycle, and
  // pops a full head at the end of it. Full counts a head under grant, so
  // that S2 never waits for the grant input.
  reg  [1:0] used_q;
  wire       pop       = grant & head_valid;
  wire [1:0] count     = used_q - {1'b0, pop};
  wire [1:0] used_next = count + {1'b0, push};

  assign full = used_q == 2'd3;

  always @(posedge clk) begin
    if (!reset_n) begin
      used_q     <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      used_q     <= used_next;
      head_valid <= |used_next;
    end
  end

  // Entries
  // Entry 0 is the oldest and drives the head outputs. On a pop every entry
  // takes the one above it, and a push writes the entry just above the
  // entries that remain.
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
        .enable      (write || (pop && entry != ENTRIES - 1)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        line_q <= count == entry ? {push_seq, push_data} : above;

      assign entry_q[entry*259 +: 259] = line_q;
    end
  endgenerate

  assign head_seq  = entry_q[258:256];
  assign head_data = entry_q[255:0];

endmodule
