// ---------------------------------------------------------------------------
// qpc_stage2.v : hit, miss and replay decision of one engine
// ---------------------------------------------------------------------------

module qpc_stage2 (
  input  wire         clk,
  input  wire         reset_n,

  input  wire         valid,
  input  wire [23:0]  qpn,
  input  wire         write,
  input  wire [31:0]  mask,
  input  wire [2:0]   seq,
  input  wire         same_line,
  input  wire         other_allocate,

  input  wire [21:0]  bank0_tag_word,
  input  wire [255:0] bank0_line,
  input  wire [7:0]   bank0_line_fields,
  input  wire         bank0_insert_ready,
  input  wire [21:0]  bank1_tag_word,
  input  wire [255:0] bank1_line,
  input  wire [7:0]   bank1_line_fields,
  input  wire         bank1_insert_ready,

  input  wire         mshr_idle,
  input  wire         own_mshr_waiting,
  input  wire [23:0]  own_mshr_qpn,
  input  wire         other_mshr_waiting,
  input  wire [23:0]  other_mshr_qpn,

  input  wire         answer_valid,
  input  wire [2:0]   answer_seq,
  input  wire [255:0] answer_data,
  output wire         answer_taken,

  input  wire         output_full,
  output wire         push,
  output wire [2:0]   push_seq,
  output wire [255:0] push_data,

  output wire         replay,
  output wire         complete,
  output wire         insert,
  output wire [31:0]  write_lanes,
  output wire         allocate,
  output wire         evict,
  output wire [23:0]  evict_qpn,
  output wire [7:0]   evict_dirty,
  output wire [255:0] line,

  output reg          hit_event,
  output reg          miss_event,
  output reg          evict_event
);

  wire        bank  = qpn[0];
  wire [6:0]  index = qpn[10:4];
  wire [12:0] tag   = qpn[23:11];

  // Tag compare in both banks, then select
  wire bank0_match = bank0_tag_word[13] & (bank0_tag_word[12:0] == tag);
  wire bank1_match = bank1_tag_word[13] & (bank1_tag_word[12:0] == tag);
  wire resident    = bank ? bank1_match : bank0_match;

  // Fill pending on this bank and index
  wire own_pending   = own_mshr_waiting & (own_mshr_qpn[0] == bank) & (own_mshr_qpn[10:4] == index);
  wire other_pending = other_mshr_waiting & (other_mshr_qpn[0] == bank) & (other_mshr_qpn[10:4] == index);
  wire fill_pending  = own_pending | other_pending;

  // Outcome
  wire hit          = valid & resident & !fill_pending;
  wire miss         = valid & !resident & !fill_pending;
  wire insert_ready = bank ? bank1_insert_ready : bank0_insert_ready;
  wire hit_blocked  = write ? !insert_ready : output_full;
  wire hit_done     = hit & !hit_blocked;

  assign allocate    = miss & mshr_idle & !(same_line & other_allocate);
  assign replay      = valid & (fill_pending | (miss & !allocate) | (hit & hit_blocked));
  assign complete    = hit_done | allocate;
  assign insert      = hit_done & write;
  assign write_lanes = mask & {32{valid & write}};

  // Line as read, with buffered writes merged
  wire [21:0] tag_word = bank ? bank1_tag_word : bank0_tag_word;

  assign line = bank ? bank1_line : bank0_line;

  // Eviction of a dirty victim
  wire [7:0] line_fields = bank ? bank1_line_fields : bank0_line_fields;
  wire [2:0] slice_id    = qpn[3:1] ^ qpn[13:11] ^ qpn[16:14] ^ qpn[19:17] ^ qpn[22:20] ^ {2'b00, qpn[23]};
  wire [2:0] victim_fold = tag_word[2:0] ^ tag_word[5:3] ^ tag_word[8:6] ^ tag_word[11:9] ^ {2'b00, tag_word[12]};

  assign evict_dirty = tag_word[21:14] | line_fields;
  assign evict       = allocate & tag_word[13] & (|evict_dirty);
  assign evict_qpn   = {tag_word[12:0], index, slice_id ^ victim_fold, bank};

  // Response: a read hit, else a waiting fill answer
  assign answer_taken = answer_valid & !valid & !output_full;
  assign push         = (hit_done & !write) | answer_taken;
  assign push_seq     = valid ? seq : answer_seq;
  assign push_data    = valid ? line : answer_data;

  // Counter events
  always @(posedge clk) begin
    if (!reset_n) begin
      hit_event   <= 1'b0;
      miss_event  <= 1'b0;
      evict_event <= 1'b0;
    end else begin
      hit_event   <= hit_done;
      miss_event  <= allocate;
      evict_event <= evict;
    end
  end

endmodule
