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
  output reg  [2:0]   head_seq,
  output reg  [255:0] head_data
);

  // The head is always entry 0, so the outputs come straight from registers
  reg  [1:0]   count_q;
  reg  [2:0]   entry1_seq;
  reg  [255:0] entry1_data;
  reg  [2:0]   entry2_seq;
  reg  [255:0] entry2_data;

  assign full = count_q == 2'd3;

  // Push position after this cycle's pop
  wire [1:0] slot   = grant ? count_q - 2'd1 : count_q;
  wire       push0  = push & (slot == 2'd0);
  wire       push1  = push & (slot == 2'd1);
  wire       push2  = push & (slot == 2'd2);
  wire       shift0 = grant & count_q[1];
  wire       shift1 = grant & full;

  always @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      avail   <= 1'b0;
    end else begin
      avail <= push;
      if (push & !grant)
        count_q <= count_q + 2'd1;
      else if (grant & !push)
        count_q <= count_q - 2'd1;
    end
  end

  // Entries
  wire entry0_clk;
  wire entry1_clk;
  wire entry2_clk;

  qpc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push0 | shift0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  qpc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push1 | shift1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  qpc_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (push2),
    .test_enable (scan_en),
    .gated_clk   (entry2_clk)
  );

  always @(posedge entry0_clk) begin
    head_seq  <= push0 ? push_seq : entry1_seq;
    head_data <= push0 ? push_data : entry1_data;
  end

  always @(posedge entry1_clk) begin
    entry1_seq  <= push1 ? push_seq : entry2_seq;
    entry1_data <= push1 ? push_data : entry2_data;
  end

  always @(posedge entry2_clk) begin
    entry2_seq  <= push_seq;
    entry2_data <= push_data;
  end

endmodule
