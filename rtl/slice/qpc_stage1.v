// ---------------------------------------------------------------------------
// qpc_stage1.v : candidate arbitration and macro read address
// ---------------------------------------------------------------------------

module qpc_stage1 (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        init_done,
  input  wire [7:0]  cfg_field_owner,
  input  wire [1:0]  fill_write_bank,

  input  wire        tx_candidate_valid,
  input  wire [2:0]  tx_candidate_pointer,
  input  wire [23:0] tx_candidate_qpn,
  input  wire        tx_candidate_write,
  input  wire [31:0] tx_candidate_mask,
  input  wire        tx_answer_waiting,
  input  wire        tx_squash,
  input  wire        tx_drain_hold,
  output wire        tx_issue,

  input  wire        rx_candidate_valid,
  input  wire [2:0]  rx_candidate_pointer,
  input  wire [23:0] rx_candidate_qpn,
  input  wire        rx_candidate_write,
  input  wire [31:0] rx_candidate_mask,
  input  wire        rx_answer_waiting,
  input  wire        rx_squash,
  input  wire        rx_drain_hold,
  output wire        rx_issue,

  output wire        bank0_read_enable,
  output wire [6:0]  bank0_read_index,
  output wire        bank1_read_enable,
  output wire [6:0]  bank1_read_index,

  output reg         tx_stage2_valid,
  output reg  [2:0]  tx_stage2_pointer,
  output reg  [23:0] tx_stage2_qpn,
  output reg         tx_stage2_write,
  output reg         rx_stage2_valid,
  output reg  [2:0]  rx_stage2_pointer,
  output reg  [23:0] rx_stage2_qpn,
  output reg         rx_stage2_write,
  output reg         stage2_same_line,
  output reg  [6:0]  bank0_stage2_index,
  output reg  [6:0]  bank1_stage2_index
);

  reg        conflict_q;
  reg        rx_lost_q;
  reg  [7:0] field_owner_q;

  wire       tx_bank  = tx_candidate_qpn[0];
  wire       rx_bank  = rx_candidate_qpn[0];
  wire [6:0] tx_index = tx_candidate_qpn[10:4];
  wire [6:0] rx_index = rx_candidate_qpn[10:4];

  // Fields touched by each candidate
  wire [7:0] tx_fields;
  wire [7:0] rx_fields;

  genvar field;
  generate
    for (field = 0; field < 8; field = field + 1) begin : g_field
      assign tx_fields[field] = |tx_candidate_mask[4*field +: 4];
      assign rx_fields[field] = |rx_candidate_mask[4*field +: 4];
    end
  endgenerate

  // Holds that do not depend on the other engine
  wire tx_present = tx_candidate_valid & init_done & !fill_write_bank[tx_bank] & !tx_answer_waiting & !tx_drain_hold;
  wire rx_present = rx_candidate_valid & init_done & !fill_write_bank[rx_bank] & !rx_answer_waiting & !rx_drain_hold;

  // Conflicts between the two candidates
  wire       both_present   = tx_present & rx_present;
  wire       same_bank      = tx_bank == rx_bank;
  wire       same_line      = same_bank & (tx_candidate_qpn[23:4] == rx_candidate_qpn[23:4]);
  wire [7:0] common_fields  = tx_fields & rx_fields;
  wire       field_conflict = both_present & same_line & tx_candidate_write & rx_candidate_write & (|common_fields);
  wire       bank_conflict  = both_present & same_bank & !same_line;
  wire       conflict       = field_conflict | bank_conflict;

  // Owner of the lowest common field, from a local copy of the setting
  always @(posedge clk)
    field_owner_q <= cfg_field_owner;

  wire [7:0] lowest_common = common_fields & (~common_fields + 8'd1);
  wire       owner_rx      = |(lowest_common & field_owner_q);

  // Winner: a request held last cycle goes first, then owner or last loser
  wire tx_held_before = conflict_q & !rx_lost_q;
  wire rx_held_before = conflict_q & rx_lost_q;
  wire tx_wins        = field_conflict ? (tx_held_before | (!rx_held_before & !owner_rx)) : !rx_lost_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      conflict_q <= 1'b0;
      rx_lost_q  <= 1'b0;
    end else begin
      conflict_q <= conflict;
      if (conflict)
        rx_lost_q <= tx_wins;
    end
  end

  // Proceed, before and after the S2 squash
  wire tx_proceed = tx_present & !(conflict & !tx_wins);
  wire rx_proceed = rx_present & !(conflict & tx_wins);

  assign tx_issue = tx_proceed & !tx_squash;
  assign rx_issue = rx_proceed & !rx_squash;

  // The macro read starts before the S2 squash is known, because the squash
  // comes late in the cycle. A squashed read is left unused.
  wire tx_reads_bank0 = tx_proceed & !tx_bank;
  wire tx_reads_bank1 = tx_proceed & tx_bank;
  wire rx_reads_bank0 = rx_proceed & !rx_bank;
  wire rx_reads_bank1 = rx_proceed & rx_bank;

  assign bank0_read_enable = tx_reads_bank0 | rx_reads_bank0;
  assign bank1_read_enable = tx_reads_bank1 | rx_reads_bank1;
  assign bank0_read_index  = tx_reads_bank0 ? tx_index : rx_index;
  assign bank1_read_index  = tx_reads_bank1 ? tx_index : rx_index;

  // S2 registers
  always @(posedge clk) begin
    if (!reset_n) begin
      tx_stage2_valid <= 1'b0;
      rx_stage2_valid <= 1'b0;
    end else begin
      tx_stage2_valid <= tx_issue;
      rx_stage2_valid <= rx_issue;
    end
  end

  always @(posedge clk) begin
    tx_stage2_pointer  <= tx_candidate_pointer;
    tx_stage2_qpn      <= tx_candidate_qpn;
    tx_stage2_write    <= tx_candidate_write;
    rx_stage2_pointer  <= rx_candidate_pointer;
    rx_stage2_qpn      <= rx_candidate_qpn;
    rx_stage2_write    <= rx_candidate_write;
    stage2_same_line   <= same_line;
    bank0_stage2_index <= bank0_read_index;
    bank1_stage2_index <= bank1_read_index;
  end

endmodule
