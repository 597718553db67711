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

  // The grant arrives late, so it only moves the read pointer and the count.
  // Entry data never moves, and the head is a one-hot mux of the entries.
  reg  [1:0]         count_q;
  reg  [ENTRIES-1:0] write_q;

  assign full = count_q == 2'd3;

  // Pointers and count
  wire [1:0] count_pushed = count_q + {1'b0, push};
  wire [1:0] count_popped = count_q + {1'b0, push} - 2'd1;

  always @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      write_q <= 3'b001;
      avail   <= 1'b0;
    end else begin
      avail   <= push;
      count_q <= grant ? count_popped : count_pushed;
      if (push)
        write_q <= {write_q[1:0], write_q[2]};
    end
  end

  // One read pointer copy per byte of the head keeps the select fanout small
  // between the register and the output pins. The copies are kept apart
  // from each other in synthesis.
  wire [GROUPS*ENTRIES-1:0] read_q;

  genvar group_copy;
  generate
    for (group_copy = 0; group_copy < GROUPS; group_copy = group_copy + 1) begin : g_read
      (* keep *) reg [ENTRIES-1:0] pointer_q;

      always @(posedge clk) begin
        if (!reset_n)
          pointer_q <= 3'b001;
        else if (grant)
          pointer_q <= {pointer_q[1:0], pointer_q[2]};
      end

      assign read_q[group_copy*ENTRIES +: ENTRIES] = pointer_q;
    end
  endgenerate

  // Entries, written only by a push
  wire [ENTRIES*3-1:0]   entry_seq;
  wire [ENTRIES*256-1:0] entry_data;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire         entry_clk;
      reg  [2:0]   seq_q;
      reg  [255:0] data_q;

      qpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & write_q[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        seq_q  <= push_seq;
        data_q <= push_data;
      end

      assign entry_seq[entry*3 +: 3]      = seq_q;
      assign entry_data[entry*256 +: 256] = data_q;
    end
  endgenerate

  // Head selection
  reg [2:0]   select_seq;
  reg [255:0] select_data;

  integer k;
  integer group;

  always @(*) begin
    select_seq  = 3'd0;
    select_data = 256'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      select_seq = select_seq | (entry_seq[k*3 +: 3] & {3{read_q[(GROUPS-1)*ENTRIES + k]}});
      for (group = 0; group < GROUPS - 1; group = group + 1)
        select_data[SPAN*group +: SPAN] = select_data[SPAN*group +: SPAN]
                                        | (entry_data[k*256 + SPAN*group +: SPAN] & {SPAN{read_q[group*ENTRIES + k]}});
    end
  end

  assign head_seq  = select_seq;
  assign head_data = select_data;

endmodule
