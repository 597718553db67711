// ---------------------------------------------------------------------------
// qpc_input_queue.v : request queue of one engine
// ---------------------------------------------------------------------------

module qpc_input_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         req_valid,
  input  wire [23:0]  req_qpn,
  input  wire         req_write,
  input  wire [255:0] req_data,
  input  wire [31:0]  req_mask,
  input  wire [2:0]   req_seq,
  output reg          req_credit,

  output wire         candidate_valid,
  output wire [2:0]   candidate_pointer,
  output wire [23:0]  candidate_qpn,
  output wire         candidate_write,
  output wire [31:0]  candidate_mask,
  output wire [2:0]   candidate_seq,
  input  wire         issue,

  input  wire [2:0]   stage2_pointer,
  output wire [255:0] stage2_data,
  output wire [31:0]  stage2_mask,
  output wire [2:0]   stage2_seq,
  input  wire         replay,
  input  wire         complete
);

  localparam ENTRIES = 4;

  reg  [7:0]               tail_base_q;
  reg                      valid_q;
  wire [7:0]               tail_q;
  reg  [2:0]               head_q;
  reg  [2:0]               issue_q;

  wire [ENTRIES*24-1:0]    entry_qpn;
  wire [ENTRIES-1:0]       entry_write;
  wire [ENTRIES*256-1:0]   entry_data;
  wire [ENTRIES*32-1:0]    entry_mask;
  wire [ENTRIES*3-1:0]     entry_seq;

  // The request valid arrives late, so the free entry at the tail captures
  // the request bus in every cycle and the valid only advances the tail.
  // Entries are released in order, so the tail entry is free unless all
  // four are held. The tail is one-hot over the eight pointer values. The
  // valid goes into one register, and the tail moves one cycle later, so the
  // late input ends at a single flop.
  assign tail_q = valid_q ? {tail_base_q[6:0], tail_base_q[7]} : tail_base_q;

  wire [7:0]         head_select  = 8'b0000_0001 << head_q;
  wire [7:0]         issue_select = 8'b0000_0001 << issue_q;
  wire               full         = |(tail_q & {head_select[3:0], head_select[7:4]});
  wire [ENTRIES-1:0] capture      = (tail_q[7:4] | tail_q[3:0]) & {ENTRIES{!full}};

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire         entry_clk;
      reg  [23:0]  qpn_q;
      reg          write_q;
      reg  [255:0] data_q;
      reg  [31:0]  mask_q;
      reg  [2:0]   seq_q;

      qpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        qpn_q   <= req_qpn;
        write_q <= req_write;
        data_q  <= req_data;
        mask_q  <= req_mask;
        seq_q   <= req_seq;
      end

      assign entry_qpn[entry*24 +: 24]    = qpn_q;
      assign entry_write[entry]           = write_q;
      assign entry_data[entry*256 +: 256] = data_q;
      assign entry_mask[entry*32 +: 32]   = mask_q;
      assign entry_seq[entry*3 +: 3]      = seq_q;
    end
  endgenerate

  // Pointers
  always @(posedge clk) begin
    if (!reset_n) begin
      tail_base_q <= 8'b0000_0001;
      valid_q     <= 1'b0;
      head_q      <= 3'd0;
      issue_q     <= 3'd0;
    end else begin
      tail_base_q <= tail_q;
      valid_q     <= req_valid;
      if (complete)
        head_q <= head_q + 3'd1;
      if (replay)
        issue_q <= stage2_pointer;
      else if (issue)
        issue_q <= issue_q + 3'd1;
    end
  end

  // Credit for each released entry
  always @(posedge clk) begin
    if (!reset_n)
      req_credit <= 1'b0;
    else
      req_credit <= complete;
  end

  // Entry selection, one-hot
  wire [ENTRIES-1:0] candidate_select = 4'b0001 << issue_q[1:0];
  wire [ENTRIES-1:0] stage2_select    = 4'b0001 << stage2_pointer[1:0];

  reg  [23:0]  select_qpn;
  reg          select_write;
  reg  [31:0]  select_mask;
  reg  [2:0]   select_candidate_seq;
  reg  [255:0] select_data;
  reg  [31:0]  select_stage2_mask;
  reg  [2:0]   select_seq;

  integer k;

  always @(*) begin
    select_qpn           = 24'd0;
    select_write         = 1'b0;
    select_mask          = 32'd0;
    select_candidate_seq = 3'd0;
    select_data          = 256'd0;
    select_stage2_mask   = 32'd0;
    select_seq           = 3'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      select_qpn           = select_qpn | (entry_qpn[k*24 +: 24] & {24{candidate_select[k]}});
      select_write         = select_write | (entry_write[k] & candidate_select[k]);
      select_mask          = select_mask | (entry_mask[k*32 +: 32] & {32{candidate_select[k]}});
      select_candidate_seq = select_candidate_seq | (entry_seq[k*3 +: 3] & {3{candidate_select[k]}});
      select_data          = select_data | (entry_data[k*256 +: 256] & {256{stage2_select[k]}});
      select_stage2_mask   = select_stage2_mask | (entry_mask[k*32 +: 32] & {32{stage2_select[k]}});
      select_seq           = select_seq | (entry_seq[k*3 +: 3] & {3{stage2_select[k]}});
    end
  end

  // S1 candidate
  assign candidate_valid   = !(|(tail_q & issue_select));
  assign candidate_pointer = issue_q;
  assign candidate_qpn     = select_qpn;
  assign candidate_write   = select_write;
  assign candidate_mask    = select_mask;
  assign candidate_seq     = select_candidate_seq;

  // S2 request
  assign stage2_data = select_data;
  assign stage2_mask = select_stage2_mask;
  assign stage2_seq  = select_seq;

endmodule
