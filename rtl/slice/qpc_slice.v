// ---------------------------------------------------------------------------
// qpc_slice.v : one hardened slice of the context cache
// ---------------------------------------------------------------------------

module qpc_slice #(
  parameter WRITE_BUFFER_DEPTH = 2
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [7:0]    scan_in,
  output wire [7:0]    scan_out,
  input  wire [7:0]    cfg_field_owner,
  output wire          init_done,

  input  wire          tx_req_valid,
  input  wire [23:0]   tx_req_qpn,
  input  wire          tx_req_write,
  input  wire [255:0]  tx_req_data,
  input  wire [31:0]   tx_req_mask,
  input  wire [2:0]    tx_req_seq,
  output wire          tx_req_credit,
  output wire          tx_rsp_announce,
  output wire [2:0]    tx_rsp_announce_seq,
  output wire          tx_rsp_cancel,
  output wire          tx_rsp_valid,
  input  wire          tx_rsp_grant,
  output wire [2:0]    tx_rsp_seq,
  output wire [255:0]  tx_rsp_data,
  output wire          tx_hit,
  output wire          tx_miss,
  output wire          tx_evict,

  input  wire          rx_req_valid,
  input  wire [23:0]   rx_req_qpn,
  input  wire          rx_req_write,
  input  wire [255:0]  rx_req_data,
  input  wire [31:0]   rx_req_mask,
  input  wire [2:0]    rx_req_seq,
  output wire          rx_req_credit,
  output wire          rx_rsp_announce,
  output wire [2:0]    rx_rsp_announce_seq,
  output wire          rx_rsp_cancel,
  output wire          rx_rsp_valid,
  input  wire          rx_rsp_grant,
  output wire [2:0]    rx_rsp_seq,
  output wire [255:0]  rx_rsp_data,
  output wire          rx_hit,
  output wire          rx_miss,
  output wire          rx_evict,

  output wire          fl_req_avail,
  input  wire          fl_req_grant,
  output wire          fl_req_kind,
  output wire [23:0]   fl_req_qpn,
  output wire [7:0]    fl_req_dirty,
  output wire [255:0]  fl_req_data,
  input  wire          fl_rsp_valid,
  input  wire [23:0]   fl_rsp_qpn,
  input  wire [255:0]  fl_rsp_data,

  input  wire [1023:0] pl_in_data,
  input  wire [63:0]   pl_in_side,
  output wire [1023:0] pl_out_data,
  output wire [63:0]   pl_out_side
);

  // ---------------------------------------------------------------------------
  // Reset distribution and payload stage
  // ---------------------------------------------------------------------------

  reg          reset_n;
  reg [1023:0] payload_data_q;
  reg [63:0]   payload_side_q;

  always @(posedge clk)
    reset_n <= rst_n;

  always @(posedge clk) begin
    payload_data_q <= pl_in_data;
    payload_side_q <= pl_in_side;
  end

  assign pl_out_data = payload_data_q;
  assign pl_out_side = payload_side_q;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Tag clear
  // ---------------------------------------------------------------------------

  wire       clear_write;
  wire [6:0] clear_index;

  qpc_tag_clear u_tag_clear (
    .clk         (clk),
    .reset_n     (reset_n),
    .clear_write (clear_write),
    .clear_index (clear_index),
    .init_done   (init_done)
  );

  // ---------------------------------------------------------------------------
  // Input queues
  // ---------------------------------------------------------------------------

  wire         tx_candidate_valid;
  wire [2:0]   tx_candidate_pointer;
  wire [23:0]  tx_candidate_qpn;
  wire         tx_candidate_write;
  wire [31:0]  tx_candidate_mask;
  wire [2:0]   tx_candidate_seq;
  wire         tx_issue;
  wire [255:0] tx_stage2_data;
  wire [31:0]  tx_stage2_mask;
  wire [2:0]   tx_stage2_seq;
  wire         tx_replay;
  wire         tx_complete;

  wire         rx_candidate_valid;
  wire [2:0]   rx_candidate_pointer;
  wire [23:0]  rx_candidate_qpn;
  wire         rx_candidate_write;
  wire [31:0]  rx_candidate_mask;
  wire [2:0]   rx_candidate_seq;
  wire         rx_issue;
  wire [255:0] rx_stage2_data;
  wire [31:0]  rx_stage2_mask;
  wire [2:0]   rx_stage2_seq;
  wire         rx_replay;
  wire         rx_complete;

  wire         tx_stage2_valid;
  wire [2:0]   tx_stage2_pointer;
  wire [23:0]  tx_stage2_qpn;
  wire         tx_stage2_write;
  wire         rx_stage2_valid;
  wire [2:0]   rx_stage2_pointer;
  wire [23:0]  rx_stage2_qpn;
  wire         rx_stage2_write;

  qpc_input_queue u_tx_input_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .req_valid         (tx_req_valid),
    .req_qpn           (tx_req_qpn),
    .req_write         (tx_req_write),
    .req_data          (tx_req_data),
    .req_mask          (tx_req_mask),
    .req_seq           (tx_req_seq),
    .req_credit        (tx_req_credit),
    .candidate_valid   (tx_candidate_valid),
    .candidate_pointer (tx_candidate_pointer),
    .candidate_qpn     (tx_candidate_qpn),
    .candidate_write   (tx_candidate_write),
    .candidate_mask    (tx_candidate_mask),
    .candidate_seq     (tx_candidate_seq),
    .issue             (tx_issue),
    .stage2_pointer    (tx_stage2_pointer),
    .stage2_data       (tx_stage2_data),
    .stage2_mask       (tx_stage2_mask),
    .stage2_seq        (tx_stage2_seq),
    .replay            (tx_replay),
    .complete          (tx_complete)
  );

  qpc_input_queue u_rx_input_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .req_valid         (rx_req_valid),
    .req_qpn           (rx_req_qpn),
    .req_write         (rx_req_write),
    .req_data          (rx_req_data),
    .req_mask          (rx_req_mask),
    .req_seq           (rx_req_seq),
    .req_credit        (rx_req_credit),
    .candidate_valid   (rx_candidate_valid),
    .candidate_pointer (rx_candidate_pointer),
    .candidate_qpn     (rx_candidate_qpn),
    .candidate_write   (rx_candidate_write),
    .candidate_mask    (rx_candidate_mask),
    .candidate_seq     (rx_candidate_seq),
    .issue             (rx_issue),
    .stage2_pointer    (rx_stage2_pointer),
    .stage2_data       (rx_stage2_data),
    .stage2_mask       (rx_stage2_mask),
    .stage2_seq        (rx_stage2_seq),
    .replay            (rx_replay),
    .complete          (rx_complete)
  );

  // ---------------------------------------------------------------------------
  // S1
  // ---------------------------------------------------------------------------

  wire [1:0]  fill_write_bank;
  wire [1:0]  tx_drain_hold;
  wire [1:0]  rx_drain_hold;
  wire        tx_answer_valid;
  wire        rx_answer_valid;
  wire        bank0_read_enable;
  wire [6:0]  bank0_read_index;
  wire        bank1_read_enable;
  wire [6:0]  bank1_read_index;
  wire        stage2_same_line;
  wire [6:0]  bank0_stage2_index;
  wire [6:0]  bank1_stage2_index;

  qpc_stage1 u_stage1 (
    .clk                  (clk),
    .reset_n              (reset_n),
    .init_done            (init_done),
    .cfg_field_owner      (cfg_field_owner),
    .fill_write_bank      (fill_write_bank),
    .tx_candidate_valid   (tx_candidate_valid),
    .tx_candidate_pointer (tx_candidate_pointer),
    .tx_candidate_qpn     (tx_candidate_qpn),
    .tx_candidate_write   (tx_candidate_write),
    .tx_candidate_mask    (tx_candidate_mask),
    .tx_answer_waiting    (tx_answer_valid),
    .tx_squash            (tx_replay),
    .tx_drain_hold        (|tx_drain_hold),
    .tx_issue             (tx_issue),
    .rx_candidate_valid   (rx_candidate_valid),
    .rx_candidate_pointer (rx_candidate_pointer),
    .rx_candidate_qpn     (rx_candidate_qpn),
    .rx_candidate_write   (rx_candidate_write),
    .rx_candidate_mask    (rx_candidate_mask),
    .rx_answer_waiting    (rx_answer_valid),
    .rx_squash            (rx_replay),
    .rx_drain_hold        (|rx_drain_hold),
    .rx_issue             (rx_issue),
    .bank0_read_enable    (bank0_read_enable),
    .bank0_read_index     (bank0_read_index),
    .bank1_read_enable    (bank1_read_enable),
    .bank1_read_index     (bank1_read_index),
    .tx_stage2_valid      (tx_stage2_valid),
    .tx_stage2_pointer    (tx_stage2_pointer),
    .tx_stage2_qpn        (tx_stage2_qpn),
    .tx_stage2_write      (tx_stage2_write),
    .rx_stage2_valid      (rx_stage2_valid),
    .rx_stage2_pointer    (rx_stage2_pointer),
    .rx_stage2_qpn        (rx_stage2_qpn),
    .rx_stage2_write      (rx_stage2_write),
    .stage2_same_line     (stage2_same_line),
    .bank0_stage2_index   (bank0_stage2_index),
    .bank1_stage2_index   (bank1_stage2_index)
  );

  // ---------------------------------------------------------------------------
  // Macro banks
  // ---------------------------------------------------------------------------

  wire [255:0] bank0_read_line;
  wire [63:0]  bank0_tag_read;
  wire [6:0]   bank0_write_index;
  wire         bank0_data_write_enable;
  wire [255:0] bank0_data_write_data;
  wire [255:0] bank0_data_write_mask;
  wire         bank0_tag_write_enable;
  wire [63:0]  bank0_tag_write_data;
  wire [63:0]  bank0_tag_write_mask;

  wire [255:0] bank1_read_line;
  wire [63:0]  bank1_tag_read;
  wire [6:0]   bank1_write_index;
  wire         bank1_data_write_enable;
  wire [255:0] bank1_data_write_data;
  wire [255:0] bank1_data_write_mask;
  wire         bank1_tag_write_enable;
  wire [63:0]  bank1_tag_write_data;
  wire [63:0]  bank1_tag_write_mask;

  qpc_sram_128x64 u_bank0_data0 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_index),
    .read_data     (bank0_read_line[63:0]),
    .write_enable  (bank0_data_write_enable),
    .write_address (bank0_write_index),
    .write_data    (bank0_data_write_data[63:0]),
    .write_mask    (bank0_data_write_mask[63:0])
  );

  qpc_sram_128x64 u_bank0_data1 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_index),
    .read_data     (bank0_read_line[127:64]),
    .write_enable  (bank0_data_write_enable),
    .write_address (bank0_write_index),
    .write_data    (bank0_data_write_data[127:64]),
    .write_mask    (bank0_data_write_mask[127:64])
  );

  qpc_sram_128x64 u_bank0_data2 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_index),
    .read_data     (bank0_read_line[191:128]),
    .write_enable  (bank0_data_write_enable),
    .write_address (bank0_write_index),
    .write_data    (bank0_data_write_data[191:128]),
    .write_mask    (bank0_data_write_mask[191:128])
  );

  qpc_sram_128x64 u_bank0_data3 (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_index),
    .read_data     (bank0_read_line[255:192]),
    .write_enable  (bank0_data_write_enable),
    .write_address (bank0_write_index),
    .write_data    (bank0_data_write_data[255:192]),
    .write_mask    (bank0_data_write_mask[255:192])
  );

  qpc_sram_128x64 u_bank0_tag (
    .clk           (clk),
    .read_enable   (bank0_read_enable),
    .read_address  (bank0_read_index),
    .read_data     (bank0_tag_read),
    .write_enable  (bank0_tag_write_enable),
    .write_address (bank0_write_index),
    .write_data    (bank0_tag_write_data),
    .write_mask    (bank0_tag_write_mask)
  );

  qpc_sram_128x64 u_bank1_data0 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_index),
    .read_data     (bank1_read_line[63:0]),
    .write_enable  (bank1_data_write_enable),
    .write_address (bank1_write_index),
    .write_data    (bank1_data_write_data[63:0]),
    .write_mask    (bank1_data_write_mask[63:0])
  );

  qpc_sram_128x64 u_bank1_data1 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_index),
    .read_data     (bank1_read_line[127:64]),
    .write_enable  (bank1_data_write_enable),
    .write_address (bank1_write_index),
    .write_data    (bank1_data_write_data[127:64]),
    .write_mask    (bank1_data_write_mask[127:64])
  );

  qpc_sram_128x64 u_bank1_data2 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_index),
    .read_data     (bank1_read_line[191:128]),
    .write_enable  (bank1_data_write_enable),
    .write_address (bank1_write_index),
    .write_data    (bank1_data_write_data[191:128]),
    .write_mask    (bank1_data_write_mask[191:128])
  );

  qpc_sram_128x64 u_bank1_data3 (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_index),
    .read_data     (bank1_read_line[255:192]),
    .write_enable  (bank1_data_write_enable),
    .write_address (bank1_write_index),
    .write_data    (bank1_data_write_data[255:192]),
    .write_mask    (bank1_data_write_mask[255:192])
  );

  qpc_sram_128x64 u_bank1_tag (
    .clk           (clk),
    .read_enable   (bank1_read_enable),
    .read_address  (bank1_read_index),
    .read_data     (bank1_tag_read),
    .write_enable  (bank1_tag_write_enable),
    .write_address (bank1_write_index),
    .write_data    (bank1_tag_write_data),
    .write_mask    (bank1_tag_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Write buffers
  // ---------------------------------------------------------------------------

  wire [255:0] bank0_line;
  wire [7:0]   bank0_line_fields;
  wire         bank0_insert_ready;
  wire         bank0_drain_write;
  wire [6:0]   bank0_drain_index;
  wire [255:0] bank0_drain_data;
  wire [31:0]  bank0_drain_mask;

  wire [255:0] bank1_line;
  wire [7:0]   bank1_line_fields;
  wire         bank1_insert_ready;
  wire         bank1_drain_write;
  wire [6:0]   bank1_drain_index;
  wire [255:0] bank1_drain_data;
  wire [31:0]  bank1_drain_mask;

  wire         tx_insert;
  wire [31:0]  tx_write_lanes;
  wire         tx_allocate;
  wire         rx_insert;
  wire [31:0]  rx_write_lanes;
  wire         rx_allocate;

  qpc_write_buffer #(
    .DEPTH (WRITE_BUFFER_DEPTH),
    .BANK  (0)
  ) u_bank0_write_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .tx_candidate_valid (tx_candidate_valid),
    .tx_candidate_bank  (tx_candidate_qpn[0]),
    .tx_candidate_index (tx_candidate_qpn[10:4]),
    .rx_candidate_valid (rx_candidate_valid),
    .rx_candidate_bank  (rx_candidate_qpn[0]),
    .rx_candidate_index (rx_candidate_qpn[10:4]),
    .fill_write         (fill_write_bank[0]),
    .tx_drain_hold      (tx_drain_hold[0]),
    .rx_drain_hold      (rx_drain_hold[0]),
    .read_index         (bank0_stage2_index),
    .read_line          (bank0_read_line),
    .line               (bank0_line),
    .line_fields        (bank0_line_fields),
    .insert_ready       (bank0_insert_ready),
    .tx_bank            (tx_stage2_qpn[0]),
    .tx_lanes           (tx_write_lanes),
    .tx_data            (tx_stage2_data),
    .tx_insert          (tx_insert),
    .tx_allocate        (tx_allocate),
    .rx_bank            (rx_stage2_qpn[0]),
    .rx_lanes           (rx_write_lanes),
    .rx_data            (rx_stage2_data),
    .rx_insert          (rx_insert),
    .rx_allocate        (rx_allocate),
    .drain_write        (bank0_drain_write),
    .drain_index        (bank0_drain_index),
    .drain_data         (bank0_drain_data),
    .drain_mask         (bank0_drain_mask)
  );

  qpc_write_buffer #(
    .DEPTH (WRITE_BUFFER_DEPTH),
    .BANK  (1)
  ) u_bank1_write_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .tx_candidate_valid (tx_candidate_valid),
    .tx_candidate_bank  (tx_candidate_qpn[0]),
    .tx_candidate_index (tx_candidate_qpn[10:4]),
    .rx_candidate_valid (rx_candidate_valid),
    .rx_candidate_bank  (rx_candidate_qpn[0]),
    .rx_candidate_index (rx_candidate_qpn[10:4]),
    .fill_write         (fill_write_bank[1]),
    .tx_drain_hold      (tx_drain_hold[1]),
    .rx_drain_hold      (rx_drain_hold[1]),
    .read_index         (bank1_stage2_index),
    .read_line          (bank1_read_line),
    .line               (bank1_line),
    .line_fields        (bank1_line_fields),
    .insert_ready       (bank1_insert_ready),
    .tx_bank            (tx_stage2_qpn[0]),
    .tx_lanes           (tx_write_lanes),
    .tx_data            (tx_stage2_data),
    .tx_insert          (tx_insert),
    .tx_allocate        (tx_allocate),
    .rx_bank            (rx_stage2_qpn[0]),
    .rx_lanes           (rx_write_lanes),
    .rx_data            (rx_stage2_data),
    .rx_insert          (rx_insert),
    .rx_allocate        (rx_allocate),
    .drain_write        (bank1_drain_write),
    .drain_index        (bank1_drain_index),
    .drain_data         (bank1_drain_data),
    .drain_mask         (bank1_drain_mask)
  );

  // ---------------------------------------------------------------------------
  // S2
  // ---------------------------------------------------------------------------

  wire         tx_mshr_idle;
  wire         tx_mshr_waiting;
  wire [23:0]  tx_mshr_qpn;
  wire         tx_mshr_write;
  wire [2:0]   tx_mshr_seq;
  wire [31:0]  tx_mshr_mask;
  wire [255:0] tx_mshr_data;
  wire         tx_answer_taken;
  wire         tx_output_full;
  wire         tx_push;
  wire [2:0]   tx_push_seq;
  wire [255:0] tx_push_data;
  wire         tx_evict_line;
  wire [23:0]  tx_evict_qpn;
  wire [7:0]   tx_evict_dirty;
  wire [255:0] tx_line;

  wire         rx_mshr_idle;
  wire         rx_mshr_waiting;
  wire [23:0]  rx_mshr_qpn;
  wire         rx_mshr_write;
  wire [2:0]   rx_mshr_seq;
  wire [31:0]  rx_mshr_mask;
  wire [255:0] rx_mshr_data;
  wire         rx_answer_taken;
  wire         rx_output_full;
  wire         rx_push;
  wire [2:0]   rx_push_seq;
  wire [255:0] rx_push_data;
  wire         rx_evict_line;
  wire [23:0]  rx_evict_qpn;
  wire [7:0]   rx_evict_dirty;
  wire [255:0] rx_line;

  qpc_stage2 u_tx_stage2 (
    .clk                (clk),
    .reset_n            (reset_n),
    .valid              (tx_stage2_valid),
    .qpn                (tx_stage2_qpn),
    .write              (tx_stage2_write),
    .mask               (tx_stage2_mask),
    .seq                (tx_stage2_seq),
    .same_line          (stage2_same_line),
    .other_allocate     (1'b0),
    .bank0_tag_word     (bank0_tag_read[21:0]),
    .bank0_line         (bank0_line),
    .bank0_line_fields  (bank0_line_fields),
    .bank0_insert_ready (bank0_insert_ready),
    .bank1_tag_word     (bank1_tag_read[21:0]),
    .bank1_line         (bank1_line),
    .bank1_line_fields  (bank1_line_fields),
    .bank1_insert_ready (bank1_insert_ready),
    .mshr_idle          (tx_mshr_idle),
    .own_mshr_waiting   (tx_mshr_waiting),
    .own_mshr_qpn       (tx_mshr_qpn),
    .other_mshr_waiting (rx_mshr_waiting),
    .other_mshr_qpn     (rx_mshr_qpn),
    .answer_valid       (tx_answer_valid),
    .answer_seq         (tx_mshr_seq),
    .answer_data        (tx_mshr_data),
    .answer_taken       (tx_answer_taken),
    .output_full        (tx_output_full),
    .push               (tx_push),
    .push_seq           (tx_push_seq),
    .push_data          (tx_push_data),
    .replay             (tx_replay),
    .complete           (tx_complete),
    .insert             (tx_insert),
    .write_lanes        (tx_write_lanes),
    .allocate           (tx_allocate),
    .evict              (tx_evict_line),
    .evict_qpn          (tx_evict_qpn),
    .evict_dirty        (tx_evict_dirty),
    .line               (tx_line),
    .hit_event          (tx_hit),
    .miss_event         (tx_miss),
    .evict_event        (tx_evict)
  );

  // Both engines missing one line: transmit allocates first
  qpc_stage2 u_rx_stage2 (
    .clk                (clk),
    .reset_n            (reset_n),
    .valid              (rx_stage2_valid),
    .qpn                (rx_stage2_qpn),
    .write              (rx_stage2_write),
    .mask               (rx_stage2_mask),
    .seq                (rx_stage2_seq),
    .same_line          (stage2_same_line),
    .other_allocate     (tx_allocate),
    .bank0_tag_word     (bank0_tag_read[21:0]),
    .bank0_line         (bank0_line),
    .bank0_line_fields  (bank0_line_fields),
    .bank0_insert_ready (bank0_insert_ready),
    .bank1_tag_word     (bank1_tag_read[21:0]),
    .bank1_line         (bank1_line),
    .bank1_line_fields  (bank1_line_fields),
    .bank1_insert_ready (bank1_insert_ready),
    .mshr_idle          (rx_mshr_idle),
    .own_mshr_waiting   (rx_mshr_waiting),
    .own_mshr_qpn       (rx_mshr_qpn),
    .other_mshr_waiting (tx_mshr_waiting),
    .other_mshr_qpn     (tx_mshr_qpn),
    .answer_valid       (rx_answer_valid),
    .answer_seq         (rx_mshr_seq),
    .answer_data        (rx_mshr_data),
    .answer_taken       (rx_answer_taken),
    .output_full        (rx_output_full),
    .push               (rx_push),
    .push_seq           (rx_push_seq),
    .push_data          (rx_push_data),
    .replay             (rx_replay),
    .complete           (rx_complete),
    .insert             (rx_insert),
    .write_lanes        (rx_write_lanes),
    .allocate           (rx_allocate),
    .evict              (rx_evict_line),
    .evict_qpn          (rx_evict_qpn),
    .evict_dirty        (rx_evict_dirty),
    .line               (rx_line),
    .hit_event          (rx_hit),
    .miss_event         (rx_miss),
    .evict_event        (rx_evict)
  );

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------

  qpc_output_queue u_tx_output_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .issue          (tx_issue),
    .issue_write    (tx_candidate_write),
    .issue_seq      (tx_candidate_seq),
    .stage2_valid   (tx_stage2_valid),
    .stage2_write   (tx_stage2_write),
    .answer_waiting (tx_answer_valid),
    .answer_seq     (tx_mshr_seq),
    .answer_push    (tx_answer_taken),
    .push           (tx_push),
    .push_seq       (tx_push_seq),
    .push_data      (tx_push_data),
    .full           (tx_output_full),
    .announce       (tx_rsp_announce),
    .announce_seq   (tx_rsp_announce_seq),
    .cancel         (tx_rsp_cancel),
    .head_valid     (tx_rsp_valid),
    .grant          (tx_rsp_grant),
    .head_seq       (tx_rsp_seq),
    .head_data      (tx_rsp_data)
  );

  qpc_output_queue u_rx_output_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .issue          (rx_issue),
    .issue_write    (rx_candidate_write),
    .issue_seq      (rx_candidate_seq),
    .stage2_valid   (rx_stage2_valid),
    .stage2_write   (rx_stage2_write),
    .answer_waiting (rx_answer_valid),
    .answer_seq     (rx_mshr_seq),
    .answer_push    (rx_answer_taken),
    .push           (rx_push),
    .push_seq       (rx_push_seq),
    .push_data      (rx_push_data),
    .full           (rx_output_full),
    .announce       (rx_rsp_announce),
    .announce_seq   (rx_rsp_announce_seq),
    .cancel         (rx_rsp_cancel),
    .head_valid     (rx_rsp_valid),
    .grant          (rx_rsp_grant),
    .head_seq       (rx_rsp_seq),
    .head_data      (rx_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Miss registers
  // ---------------------------------------------------------------------------

  wire         fill_valid;
  wire [23:0]  fill_qpn;
  wire [255:0] fill_data;

  wire         tx_message_valid;
  wire         tx_message_evict;
  wire [23:0]  tx_message_qpn;
  wire [7:0]   tx_message_dirty;
  wire [255:0] tx_message_data;
  wire         tx_message_taken;
  wire         tx_fill_match;

  wire         rx_message_valid;
  wire         rx_message_evict;
  wire [23:0]  rx_message_qpn;
  wire [7:0]   rx_message_dirty;
  wire [255:0] rx_message_data;
  wire         rx_message_taken;
  wire         rx_fill_match;

  qpc_mshr u_tx_mshr (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .allocate      (tx_allocate),
    .request_qpn   (tx_stage2_qpn),
    .request_write (tx_stage2_write),
    .request_seq   (tx_stage2_seq),
    .request_mask  (tx_stage2_mask),
    .request_data  (tx_stage2_data),
    .evict         (tx_evict_line),
    .evict_qpn     (tx_evict_qpn),
    .evict_dirty   (tx_evict_dirty),
    .evict_data    (tx_line),
    .idle          (tx_mshr_idle),
    .waiting       (tx_mshr_waiting),
    .qpn           (tx_mshr_qpn),
    .write         (tx_mshr_write),
    .seq           (tx_mshr_seq),
    .mask          (tx_mshr_mask),
    .data          (tx_mshr_data),
    .message_valid (tx_message_valid),
    .message_evict (tx_message_evict),
    .message_qpn   (tx_message_qpn),
    .message_dirty (tx_message_dirty),
    .message_data  (tx_message_data),
    .message_taken (tx_message_taken),
    .fill_valid    (fill_valid),
    .fill_qpn      (fill_qpn),
    .fill_data     (fill_data),
    .fill_match    (tx_fill_match),
    .answer_valid  (tx_answer_valid),
    .answer_taken  (tx_answer_taken)
  );

  qpc_mshr u_rx_mshr (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .allocate      (rx_allocate),
    .request_qpn   (rx_stage2_qpn),
    .request_write (rx_stage2_write),
    .request_seq   (rx_stage2_seq),
    .request_mask  (rx_stage2_mask),
    .request_data  (rx_stage2_data),
    .evict         (rx_evict_line),
    .evict_qpn     (rx_evict_qpn),
    .evict_dirty   (rx_evict_dirty),
    .evict_data    (rx_line),
    .idle          (rx_mshr_idle),
    .waiting       (rx_mshr_waiting),
    .qpn           (rx_mshr_qpn),
    .write         (rx_mshr_write),
    .seq           (rx_mshr_seq),
    .mask          (rx_mshr_mask),
    .data          (rx_mshr_data),
    .message_valid (rx_message_valid),
    .message_evict (rx_message_evict),
    .message_qpn   (rx_message_qpn),
    .message_dirty (rx_message_dirty),
    .message_data  (rx_message_data),
    .message_taken (rx_message_taken),
    .fill_valid    (fill_valid),
    .fill_qpn      (fill_qpn),
    .fill_data     (fill_data),
    .fill_match    (rx_fill_match),
    .answer_valid  (rx_answer_valid),
    .answer_taken  (rx_answer_taken)
  );

  // ---------------------------------------------------------------------------
  // Fill link
  // ---------------------------------------------------------------------------

  qpc_message_queue u_message_queue (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .tx_valid (tx_message_valid),
    .tx_evict (tx_message_evict),
    .tx_qpn   (tx_message_qpn),
    .tx_dirty (tx_message_dirty),
    .tx_data  (tx_message_data),
    .tx_taken (tx_message_taken),
    .rx_valid (rx_message_valid),
    .rx_evict (rx_message_evict),
    .rx_qpn   (rx_message_qpn),
    .rx_dirty (rx_message_dirty),
    .rx_data  (rx_message_data),
    .rx_taken (rx_message_taken),
    .grant    (fl_req_grant),
    .avail    (fl_req_avail),
    .kind     (fl_req_kind),
    .qpn      (fl_req_qpn),
    .dirty    (fl_req_dirty),
    .data     (fl_req_data)
  );

  wire [6:0]   fill_index;
  wire [255:0] fill_line;
  wire [21:0]  fill_tag_word;

  qpc_fill u_fill (
    .clk             (clk),
    .reset_n         (reset_n),
    .fl_rsp_valid    (fl_rsp_valid),
    .fl_rsp_qpn      (fl_rsp_qpn),
    .fl_rsp_data     (fl_rsp_data),
    .fill_valid      (fill_valid),
    .fill_qpn        (fill_qpn),
    .fill_data       (fill_data),
    .tx_match        (tx_fill_match),
    .tx_write        (tx_mshr_write),
    .tx_mask         (tx_mshr_mask),
    .tx_data         (tx_mshr_data),
    .rx_match        (rx_fill_match),
    .rx_write        (rx_mshr_write),
    .rx_mask         (rx_mshr_mask),
    .rx_data         (rx_mshr_data),
    .fill_write_bank (fill_write_bank),
    .fill_index      (fill_index),
    .fill_line       (fill_line),
    .fill_tag_word   (fill_tag_word)
  );

  // ---------------------------------------------------------------------------
  // Bank write ports
  // ---------------------------------------------------------------------------

  qpc_bank_write u_bank0_write (
    .clear_write       (clear_write),
    .clear_index       (clear_index),
    .fill_write        (fill_write_bank[0]),
    .fill_index        (fill_index),
    .fill_line         (fill_line),
    .fill_tag_word     (fill_tag_word),
    .drain_write       (bank0_drain_write),
    .drain_index       (bank0_drain_index),
    .drain_data        (bank0_drain_data),
    .drain_mask        (bank0_drain_mask),
    .write_index       (bank0_write_index),
    .data_write_enable (bank0_data_write_enable),
    .data_write_data   (bank0_data_write_data),
    .data_write_mask   (bank0_data_write_mask),
    .tag_write_enable  (bank0_tag_write_enable),
    .tag_write_data    (bank0_tag_write_data),
    .tag_write_mask    (bank0_tag_write_mask)
  );

  qpc_bank_write u_bank1_write (
    .clear_write       (clear_write),
    .clear_index       (clear_index),
    .fill_write        (fill_write_bank[1]),
    .fill_index        (fill_index),
    .fill_line         (fill_line),
    .fill_tag_word     (fill_tag_word),
    .drain_write       (bank1_drain_write),
    .drain_index       (bank1_drain_index),
    .drain_data        (bank1_drain_data),
    .drain_mask        (bank1_drain_mask),
    .write_index       (bank1_write_index),
    .data_write_enable (bank1_data_write_enable),
    .data_write_data   (bank1_data_write_data),
    .data_write_mask   (bank1_data_write_mask),
    .tag_write_enable  (bank1_tag_write_enable),
    .tag_write_data    (bank1_tag_write_data),
    .tag_write_mask    (bank1_tag_write_mask)
  );

endmodule
