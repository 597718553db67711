// ---------------------------------------------------------------------------
// qpc_top.v : queue-pair context cache, eight slices and spine
// ---------------------------------------------------------------------------

module qpc_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          pclk,
  input  wire          presetn,
  input  wire          scan_en,
  input  wire [8:0]    scan_in,
  output wire [8:0]    scan_out,

  input  wire          tx_req_valid,
  output wire          tx_req_ready,
  input  wire [23:0]   tx_req_qpn,
  input  wire          tx_req_write,
  input  wire [255:0]  tx_req_data,
  input  wire [31:0]   tx_req_mask,
  output wire          tx_rsp_valid,
  output wire [255:0]  tx_rsp_data,

  input  wire          rx_req_valid,
  output wire          rx_req_ready,
  input  wire [23:0]   rx_req_qpn,
  input  wire          rx_req_write,
  input  wire [255:0]  rx_req_data,
  input  wire [31:0]   rx_req_mask,
  output wire          rx_rsp_valid,
  output wire [255:0]  rx_rsp_data,

  input  wire [1023:0] pl_in_data,
  input  wire [63:0]   pl_in_side,
  output wire [1023:0] pl_out_data,
  output wire [63:0]   pl_out_side,

  output wire          fl_req_valid,
  output wire          fl_req_kind,
  output wire [23:0]   fl_req_qpn,
  output wire [7:0]    fl_req_dirty,
  output wire [255:0]  fl_req_data,
  input  wire          fl_req_credit,
  input  wire          fl_rsp_valid,
  input  wire [23:0]   fl_rsp_qpn,
  input  wire [255:0]  fl_rsp_data,
  output wire          fl_rsp_credit,

  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr
);

  // ==========================================================================
  // Resets and readiness
  // ==========================================================================

  wire          core_reset_sync_n;
  wire          apb_reset_n;
  wire [7:0]    slice_init_done;
  wire          config_received;
  reg           core_ready;

  qpc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  // Distribution registers, one for each region of the spine
  // Each tap holds the copy for its slice.
  wire          reset_west_n;
  wire          reset_east_n;
  wire          reset_middle_n;
  wire          reset_receive_n;
  wire [3:0]    reset_arbiter_n;
  wire [7:0]    slice_reset_n;

  qpc_reset_copy u_reset_west (
    .clk         (clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_west_n)
  );

  qpc_reset_copy u_reset_east (
    .clk         (clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_east_n)
  );

  qpc_reset_copy u_reset_middle (
    .clk         (clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_middle_n)
  );

  qpc_reset_copy u_reset_receive (
    .clk         (clk),
    .reset_in_n  (core_reset_sync_n),
    .reset_out_n (reset_receive_n)
  );

  genvar arbiter;
  generate
    for (arbiter = 0; arbiter < 4; arbiter = arbiter + 1) begin : g_arbiter_reset
      qpc_reset_copy u_reset_arbiter (
        .clk         (clk),
        .reset_in_n  (core_reset_sync_n),
        .reset_out_n (reset_arbiter_n[arbiter])
      );
    end
  endgenerate

  qpc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_reset_n)
  );

  // Tags cleared and configuration received
  always @(posedge clk) begin
    if (!reset_middle_n)
      core_ready <= 1'b0;
    else
      core_ready <= (&slice_init_done) & config_received;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  wire          apb_ctrl_enable;
  wire [7:0]    apb_field_owner;
  wire          config_sent;
  wire          core_enable;
  wire [7:0]    core_field_owner;

  qpc_config_sync u_config_sync (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .apb_enable       (apb_ctrl_enable),
    .apb_field_owner  (apb_field_owner),
    .config_sent      (config_sent),
    .clk              (clk),
    .core_reset_n     (reset_middle_n),
    .core_enable      (core_enable),
    .core_field_owner (core_field_owner),
    .config_received  (config_received)
  );

  // ==========================================================================
  // Transmit engine, west end
  // ==========================================================================

  wire          tx_read_accepted;
  wire [2:0]    tx_rob_head;
  wire [2:0]    tx_rob_tail;
  wire          tx_rob_not_full;
  wire          tx_queue_popped;
  wire          tx_ingress_valid;
  wire [7:0]    tx_ingress_select;
  wire [23:0]   tx_ingress_qpn;
  wire          tx_ingress_write;
  wire [255:0]  tx_ingress_data;
  wire [31:0]   tx_ingress_mask;
  wire [2:0]    tx_ingress_sequence;
  wire [7:0]    tx_slice_valid;
  wire [23:0]   tx_slice_qpn;
  wire          tx_slice_write;
  wire [255:0]  tx_slice_data;
  wire [31:0]   tx_slice_mask;
  wire [2:0]    tx_slice_sequence;
  wire [7:0]    tx_slice_credit;
  wire [7:0]    tx_slice_announce;
  wire [23:0]   tx_slice_announce_sequence;
  wire [7:0]    tx_slice_cancel;
  wire [7:0]    tx_slice_pick;
  wire [7:0]    tx_slice_grant;
  wire [7:0]    tx_slice_rsp_valid;
  wire [23:0]   tx_slice_rsp_sequence;
  wire [2047:0] tx_slice_rsp_data;
  wire [2079:0] tx_return_chain;
  wire          tx_west_valid;
  wire [2:0]    tx_west_sequence;
  wire [255:0]  tx_west_data;
  wire          tx_east_valid;
  wire [2:0]    tx_east_sequence;
  wire [255:0]  tx_east_data;

  // Handshake and ingress register at the port, request queue at the middle
  qpc_ingress u_tx_ingress (
    .clk              (clk),
    .reset_n          (reset_west_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .core_enable      (core_enable),
    .sequence_free    (tx_rob_not_full),
    .read_sequence    (tx_rob_tail),
    .request_valid    (tx_req_valid),
    .request_ready    (tx_req_ready),
    .request_qpn      (tx_req_qpn),
    .request_write    (tx_req_write),
    .request_data     (tx_req_data),
    .request_mask     (tx_req_mask),
    .read_accepted    (tx_read_accepted),
    .queue_popped     (tx_queue_popped),
    .ingress_valid    (tx_ingress_valid),
    .ingress_select   (tx_ingress_select),
    .ingress_qpn      (tx_ingress_qpn),
    .ingress_write    (tx_ingress_write),
    .ingress_data     (tx_ingress_data),
    .ingress_mask     (tx_ingress_mask),
    .ingress_sequence (tx_ingress_sequence)
  );

  qpc_request_queue u_tx_request_queue (
    .clk              (clk),
    .reset_n          (reset_middle_n),
    .scan_en          (scan_en),
    .ingress_valid    (tx_ingress_valid),
    .ingress_select   (tx_ingress_select),
    .ingress_qpn      (tx_ingress_qpn),
    .ingress_write    (tx_ingress_write),
    .ingress_data     (tx_ingress_data),
    .ingress_mask     (tx_ingress_mask),
    .ingress_sequence (tx_ingress_sequence),
    .popped           (tx_queue_popped),
    .slice_credit     (tx_slice_credit),
    .slice_valid      (tx_slice_valid),
    .slice_qpn        (tx_slice_qpn),
    .slice_write      (tx_slice_write),
    .slice_data       (tx_slice_data),
    .slice_mask       (tx_slice_mask),
    .slice_sequence   (tx_slice_sequence)
  );

  // Return arbiters and return registers, one of each per half row
  // The far half's arbiter takes the reorder-buffer head through a second
  // register on the way.
  qpc_return_arbiter #(
    .HEAD_STAGES (1)
  ) u_tx_west_arbiter (
    .clk                (clk),
    .reset_n            (reset_arbiter_n[0]),
    .rob_head           (tx_rob_head),
    .slice_announce     (tx_slice_announce[3:0]),
    .slice_announce_seq (tx_slice_announce_sequence[11:0]),
    .slice_cancel       (tx_slice_cancel[3:0]),
    .slice_pick         (tx_slice_pick[3:0])
  );

  qpc_return_arbiter #(
    .HEAD_STAGES (2)
  ) u_tx_east_arbiter (
    .clk                (clk),
    .reset_n            (reset_arbiter_n[1]),
    .rob_head           (tx_rob_head),
    .slice_announce     (tx_slice_announce[7:4]),
    .slice_announce_seq (tx_slice_announce_sequence[23:12]),
    .slice_cancel       (tx_slice_cancel[7:4]),
    .slice_pick         (tx_slice_pick[7:4])
  );

  qpc_return_register u_tx_west_return (
    .clk             (clk),
    .reset_n         (reset_west_n),
    .chain           (tx_return_chain[259:0]),
    .return_valid    (tx_west_valid),
    .return_sequence (tx_west_sequence),
    .return_data     (tx_west_data)
  );

  qpc_return_register u_tx_east_return (
    .clk             (clk),
    .reset_n         (reset_middle_n),
    .chain           (tx_return_chain[1299:1040]),
    .return_valid    (tx_east_valid),
    .return_sequence (tx_east_sequence),
    .return_data     (tx_east_data)
  );

  qpc_rob u_tx_rob (
    .clk            (clk),
    .reset_n        (reset_west_n),
    .scan_en        (scan_en),
    .allocate       (tx_read_accepted),
    .head           (tx_rob_head),
    .tail           (tx_rob_tail),
    .not_full       (tx_rob_not_full),
    .near_valid     (tx_west_valid),
    .near_sequence  (tx_west_sequence),
    .near_data      (tx_west_data),
    .far_valid      (tx_east_valid),
    .far_sequence   (tx_east_sequence),
    .far_data       (tx_east_data),
    .response_valid (tx_rsp_valid),
    .response_data  (tx_rsp_data)
  );

  // ==========================================================================
  // Receive engine, east end
  // ==========================================================================

  wire          rx_read_accepted;
  wire [2:0]    rx_rob_head;
  wire [2:0]    rx_rob_tail;
  wire          rx_rob_not_full;
  wire          rx_queue_popped;
  wire          rx_ingress_valid;
  wire [7:0]    rx_ingress_select;
  wire [23:0]   rx_ingress_qpn;
  wire          rx_ingress_write;
  wire [255:0]  rx_ingress_data;
  wire [31:0]   rx_ingress_mask;
  wire [2:0]    rx_ingress_sequence;
  wire [7:0]    rx_slice_valid;
  wire [23:0]   rx_slice_qpn;
  wire          rx_slice_write;
  wire [255:0]  rx_slice_data;
  wire [31:0]   rx_slice_mask;
  wire [2:0]    rx_slice_sequence;
  wire [7:0]    rx_slice_credit;
  wire [7:0]    rx_slice_announce;
  wire [23:0]   rx_slice_announce_sequence;
  wire [7:0]    rx_slice_cancel;
  wire [7:0]    rx_slice_pick;
  wire [7:0]    rx_slice_grant;
  wire [7:0]    rx_slice_rsp_valid;
  wire [23:0]   rx_slice_rsp_sequence;
  wire [2047:0] rx_slice_rsp_data;
  wire [2079:0] rx_return_chain;
  wire          rx_west_valid;
  wire [2:0]    rx_west_sequence;
  wire [255:0]  rx_west_data;
  wire          rx_east_valid;
  wire [2:0]    rx_east_sequence;
  wire [255:0]  rx_east_data;

  // Handshake and ingress register at the port, request queue at the middle
  qpc_ingress u_rx_ingress (
    .clk              (clk),
    .reset_n          (reset_east_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .core_enable      (core_enable),
    .sequence_free    (rx_rob_not_full),
    .read_sequence    (rx_rob_tail),
    .request_valid    (rx_req_valid),
    .request_ready    (rx_req_ready),
    .request_qpn      (rx_req_qpn),
    .request_write    (rx_req_write),
    .request_data     (rx_req_data),
    .request_mask     (rx_req_mask),
    .read_accepted    (rx_read_accepted),
    .queue_popped     (rx_queue_popped),
    .ingress_valid    (rx_ingress_valid),
    .ingress_select   (rx_ingress_select),
    .ingress_qpn      (rx_ingress_qpn),
    .ingress_write    (rx_ingress_write),
    .ingress_data     (rx_ingress_data),
    .ingress_mask     (rx_ingress_mask),
    .ingress_sequence (rx_ingress_sequence)
  );

  qpc_request_queue u_rx_request_queue (
    .clk              (clk),
    .reset_n          (reset_receive_n),
    .scan_en          (scan_en),
    .ingress_valid    (rx_ingress_valid),
    .ingress_select   (rx_ingress_select),
    .ingress_qpn      (rx_ingress_qpn),
    .ingress_write    (rx_ingress_write),
    .ingress_data     (rx_ingress_data),
    .ingress_mask     (rx_ingress_mask),
    .ingress_sequence (rx_ingress_sequence),
    .popped           (rx_queue_popped),
    .slice_credit     (rx_slice_credit),
    .slice_valid      (rx_slice_valid),
    .slice_qpn        (rx_slice_qpn),
    .slice_write      (rx_slice_write),
    .slice_data       (rx_slice_data),
    .slice_mask       (rx_slice_mask),
    .slice_sequence   (rx_slice_sequence)
  );

  // Return arbiters and return registers, one of each per half row
  // The far half's arbiter takes the reorder-buffer head through a second
  // register on the way.
  qpc_return_arbiter #(
    .HEAD_STAGES (2)
  ) u_rx_west_arbiter (
    .clk                (clk),
    .reset_n            (reset_arbiter_n[2]),
    .rob_head           (rx_rob_head),
    .slice_announce     (rx_slice_announce[3:0]),
    .slice_announce_seq (rx_slice_announce_sequence[11:0]),
    .slice_cancel       (rx_slice_cancel[3:0]),
    .slice_pick         (rx_slice_pick[3:0])
  );

  qpc_return_arbiter #(
    .HEAD_STAGES (1)
  ) u_rx_east_arbiter (
    .clk                (clk),
    .reset_n            (reset_arbiter_n[3]),
    .rob_head           (rx_rob_head),
    .slice_announce     (rx_slice_announce[7:4]),
    .slice_announce_seq (rx_slice_announce_sequence[23:12]),
    .slice_cancel       (rx_slice_cancel[7:4]),
    .slice_pick         (rx_slice_pick[7:4])
  );

  qpc_return_register u_rx_west_return (
    .clk             (clk),
    .reset_n         (reset_middle_n),
    .chain           (rx_return_chain[1039:780]),
    .return_valid    (rx_west_valid),
    .return_sequence (rx_west_sequence),
    .return_data     (rx_west_data)
  );

  qpc_return_register u_rx_east_return (
    .clk             (clk),
    .reset_n         (reset_east_n),
    .chain           (rx_return_chain[2079:1820]),
    .return_valid    (rx_east_valid),
    .return_sequence (rx_east_sequence),
    .return_data     (rx_east_data)
  );

  qpc_rob u_rx_rob (
    .clk            (clk),
    .reset_n        (reset_east_n),
    .scan_en        (scan_en),
    .allocate       (rx_read_accepted),
    .head           (rx_rob_head),
    .tail           (rx_rob_tail),
    .not_full       (rx_rob_not_full),
    .near_valid     (rx_east_valid),
    .near_sequence  (rx_east_sequence),
    .near_data      (rx_east_data),
    .far_valid      (rx_west_valid),
    .far_sequence   (rx_west_sequence),
    .far_data       (rx_west_data),
    .response_valid (rx_rsp_valid),
    .response_data  (rx_rsp_data)
  );

  // ==========================================================================
  // Fill link, middle of the spine
  // ==========================================================================

  wire [7:0]    slice_message_avail;
  wire [7:0]    slice_message_pick;
  wire [7:0]    slice_message_grant;
  wire [7:0]    slice_message_kind;
  wire [191:0]  slice_message_qpn;
  wire [63:0]   slice_message_dirty;
  wire [2047:0] slice_message_data;
  wire [2311:0] message_chain;
  wire [7:0]    slice_response_valid;
  wire [23:0]   slice_response_qpn;
  wire [255:0]  slice_response_data;

  qpc_fill_link u_fill_link (
    .clk                  (clk),
    .reset_n              (reset_middle_n),
    .scan_en              (scan_en),
    .slice_message_avail  (slice_message_avail),
    .slice_message_pick   (slice_message_pick),
    .west_chain           (message_chain[1155:867]),
    .east_chain           (message_chain[1444:1156]),
    .slice_response_valid (slice_response_valid),
    .slice_response_qpn   (slice_response_qpn),
    .slice_response_data  (slice_response_data),
    .fl_req_valid         (fl_req_valid),
    .fl_req_kind          (fl_req_kind),
    .fl_req_qpn           (fl_req_qpn),
    .fl_req_dirty         (fl_req_dirty),
    .fl_req_data          (fl_req_data),
    .fl_req_credit        (fl_req_credit),
    .fl_rsp_valid         (fl_rsp_valid),
    .fl_rsp_qpn           (fl_rsp_qpn),
    .fl_rsp_data          (fl_rsp_data),
    .fl_rsp_credit        (fl_rsp_credit)
  );

  // ==========================================================================
  // Spine taps, one under each slice
  // ==========================================================================

  // Each chain runs slice by slice towards the register that collects it:
  // transmit returns from u_slice3 west to the reorder buffer and from
  // u_slice7 west to the middle, receive returns from u_slice0 east to the
  // middle and from u_slice4 east to the reorder buffer, and fill messages
  // from both ends to the middle.

  qpc_spine_tap u_tap0 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[0]),
    .tx_pick           (tx_slice_pick[0]),
    .tx_grant          (tx_slice_grant[0]),
    .tx_valid          (tx_slice_rsp_valid[0]),
    .tx_sequence       (tx_slice_rsp_sequence[2:0]),
    .tx_data           (tx_slice_rsp_data[255:0]),
    .tx_chain_in       (tx_return_chain[519:260]),
    .tx_chain_out      (tx_return_chain[259:0]),
    .rx_pick           (rx_slice_pick[0]),
    .rx_grant          (rx_slice_grant[0]),
    .rx_valid          (rx_slice_rsp_valid[0]),
    .rx_sequence       (rx_slice_rsp_sequence[2:0]),
    .rx_data           (rx_slice_rsp_data[255:0]),
    .rx_chain_in       (260'd0),
    .rx_chain_out      (rx_return_chain[259:0]),
    .message_pick      (slice_message_pick[0]),
    .message_grant     (slice_message_grant[0]),
    .message_kind      (slice_message_kind[0]),
    .message_qpn       (slice_message_qpn[23:0]),
    .message_dirty     (slice_message_dirty[7:0]),
    .message_data      (slice_message_data[255:0]),
    .message_chain_in  (289'd0),
    .message_chain_out (message_chain[288:0])
  );

  qpc_spine_tap u_tap1 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[1]),
    .tx_pick           (tx_slice_pick[1]),
    .tx_grant          (tx_slice_grant[1]),
    .tx_valid          (tx_slice_rsp_valid[1]),
    .tx_sequence       (tx_slice_rsp_sequence[5:3]),
    .tx_data           (tx_slice_rsp_data[511:256]),
    .tx_chain_in       (tx_return_chain[779:520]),
    .tx_chain_out      (tx_return_chain[519:260]),
    .rx_pick           (rx_slice_pick[1]),
    .rx_grant          (rx_slice_grant[1]),
    .rx_valid          (rx_slice_rsp_valid[1]),
    .rx_sequence       (rx_slice_rsp_sequence[5:3]),
    .rx_data           (rx_slice_rsp_data[511:256]),
    .rx_chain_in       (rx_return_chain[259:0]),
    .rx_chain_out      (rx_return_chain[519:260]),
    .message_pick      (slice_message_pick[1]),
    .message_grant     (slice_message_grant[1]),
    .message_kind      (slice_message_kind[1]),
    .message_qpn       (slice_message_qpn[47:24]),
    .message_dirty     (slice_message_dirty[15:8]),
    .message_data      (slice_message_data[511:256]),
    .message_chain_in  (message_chain[288:0]),
    .message_chain_out (message_chain[577:289])
  );

  qpc_spine_tap u_tap2 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[2]),
    .tx_pick           (tx_slice_pick[2]),
    .tx_grant          (tx_slice_grant[2]),
    .tx_valid          (tx_slice_rsp_valid[2]),
    .tx_sequence       (tx_slice_rsp_sequence[8:6]),
    .tx_data           (tx_slice_rsp_data[767:512]),
    .tx_chain_in       (tx_return_chain[1039:780]),
    .tx_chain_out      (tx_return_chain[779:520]),
    .rx_pick           (rx_slice_pick[2]),
    .rx_grant          (rx_slice_grant[2]),
    .rx_valid          (rx_slice_rsp_valid[2]),
    .rx_sequence       (rx_slice_rsp_sequence[8:6]),
    .rx_data           (rx_slice_rsp_data[767:512]),
    .rx_chain_in       (rx_return_chain[519:260]),
    .rx_chain_out      (rx_return_chain[779:520]),
    .message_pick      (slice_message_pick[2]),
    .message_grant     (slice_message_grant[2]),
    .message_kind      (slice_message_kind[2]),
    .message_qpn       (slice_message_qpn[71:48]),
    .message_dirty     (slice_message_dirty[23:16]),
    .message_data      (slice_message_data[767:512]),
    .message_chain_in  (message_chain[577:289]),
    .message_chain_out (message_chain[866:578])
  );

  qpc_spine_tap u_tap3 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[3]),
    .tx_pick           (tx_slice_pick[3]),
    .tx_grant          (tx_slice_grant[3]),
    .tx_valid          (tx_slice_rsp_valid[3]),
    .tx_sequence       (tx_slice_rsp_sequence[11:9]),
    .tx_data           (tx_slice_rsp_data[1023:768]),
    .tx_chain_in       (260'd0),
    .tx_chain_out      (tx_return_chain[1039:780]),
    .rx_pick           (rx_slice_pick[3]),
    .rx_grant          (rx_slice_grant[3]),
    .rx_valid          (rx_slice_rsp_valid[3]),
    .rx_sequence       (rx_slice_rsp_sequence[11:9]),
    .rx_data           (rx_slice_rsp_data[1023:768]),
    .rx_chain_in       (rx_return_chain[779:520]),
    .rx_chain_out      (rx_return_chain[1039:780]),
    .message_pick      (slice_message_pick[3]),
    .message_grant     (slice_message_grant[3]),
    .message_kind      (slice_message_kind[3]),
    .message_qpn       (slice_message_qpn[95:72]),
    .message_dirty     (slice_message_dirty[31:24]),
    .message_data      (slice_message_data[1023:768]),
    .message_chain_in  (message_chain[866:578]),
    .message_chain_out (message_chain[1155:867])
  );

  qpc_spine_tap u_tap4 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[4]),
    .tx_pick           (tx_slice_pick[4]),
    .tx_grant          (tx_slice_grant[4]),
    .tx_valid          (tx_slice_rsp_valid[4]),
    .tx_sequence       (tx_slice_rsp_sequence[14:12]),
    .tx_data           (tx_slice_rsp_data[1279:1024]),
    .tx_chain_in       (tx_return_chain[1559:1300]),
    .tx_chain_out      (tx_return_chain[1299:1040]),
    .rx_pick           (rx_slice_pick[4]),
    .rx_grant          (rx_slice_grant[4]),
    .rx_valid          (rx_slice_rsp_valid[4]),
    .rx_sequence       (rx_slice_rsp_sequence[14:12]),
    .rx_data           (rx_slice_rsp_data[1279:1024]),
    .rx_chain_in       (260'd0),
    .rx_chain_out      (rx_return_chain[1299:1040]),
    .message_pick      (slice_message_pick[4]),
    .message_grant     (slice_message_grant[4]),
    .message_kind      (slice_message_kind[4]),
    .message_qpn       (slice_message_qpn[119:96]),
    .message_dirty     (slice_message_dirty[39:32]),
    .message_data      (slice_message_data[1279:1024]),
    .message_chain_in  (message_chain[1733:1445]),
    .message_chain_out (message_chain[1444:1156])
  );

  qpc_spine_tap u_tap5 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[5]),
    .tx_pick           (tx_slice_pick[5]),
    .tx_grant          (tx_slice_grant[5]),
    .tx_valid          (tx_slice_rsp_valid[5]),
    .tx_sequence       (tx_slice_rsp_sequence[17:15]),
    .tx_data           (tx_slice_rsp_data[1535:1280]),
    .tx_chain_in       (tx_return_chain[1819:1560]),
    .tx_chain_out      (tx_return_chain[1559:1300]),
    .rx_pick           (rx_slice_pick[5]),
    .rx_grant          (rx_slice_grant[5]),
    .rx_valid          (rx_slice_rsp_valid[5]),
    .rx_sequence       (rx_slice_rsp_sequence[17:15]),
    .rx_data           (rx_slice_rsp_data[1535:1280]),
    .rx_chain_in       (rx_return_chain[1299:1040]),
    .rx_chain_out      (rx_return_chain[1559:1300]),
    .message_pick      (slice_message_pick[5]),
    .message_grant     (slice_message_grant[5]),
    .message_kind      (slice_message_kind[5]),
    .message_qpn       (slice_message_qpn[143:120]),
    .message_dirty     (slice_message_dirty[47:40]),
    .message_data      (slice_message_data[1535:1280]),
    .message_chain_in  (message_chain[2022:1734]),
    .message_chain_out (message_chain[1733:1445])
  );

  qpc_spine_tap u_tap6 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[6]),
    .tx_pick           (tx_slice_pick[6]),
    .tx_grant          (tx_slice_grant[6]),
    .tx_valid          (tx_slice_rsp_valid[6]),
    .tx_sequence       (tx_slice_rsp_sequence[20:18]),
    .tx_data           (tx_slice_rsp_data[1791:1536]),
    .tx_chain_in       (tx_return_chain[2079:1820]),
    .tx_chain_out      (tx_return_chain[1819:1560]),
    .rx_pick           (rx_slice_pick[6]),
    .rx_grant          (rx_slice_grant[6]),
    .rx_valid          (rx_slice_rsp_valid[6]),
    .rx_sequence       (rx_slice_rsp_sequence[20:18]),
    .rx_data           (rx_slice_rsp_data[1791:1536]),
    .rx_chain_in       (rx_return_chain[1559:1300]),
    .rx_chain_out      (rx_return_chain[1819:1560]),
    .message_pick      (slice_message_pick[6]),
    .message_grant     (slice_message_grant[6]),
    .message_kind      (slice_message_kind[6]),
    .message_qpn       (slice_message_qpn[167:144]),
    .message_dirty     (slice_message_dirty[55:48]),
    .message_data      (slice_message_data[1791:1536]),
    .message_chain_in  (message_chain[2311:2023]),
    .message_chain_out (message_chain[2022:1734])
  );

  qpc_spine_tap u_tap7 (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .slice_reset_n     (slice_reset_n[7]),
    .tx_pick           (tx_slice_pick[7]),
    .tx_grant          (tx_slice_grant[7]),
    .tx_valid          (tx_slice_rsp_valid[7]),
    .tx_sequence       (tx_slice_rsp_sequence[23:21]),
    .tx_data           (tx_slice_rsp_data[2047:1792]),
    .tx_chain_in       (260'd0),
    .tx_chain_out      (tx_return_chain[2079:1820]),
    .rx_pick           (rx_slice_pick[7]),
    .rx_grant          (rx_slice_grant[7]),
    .rx_valid          (rx_slice_rsp_valid[7]),
    .rx_sequence       (rx_slice_rsp_sequence[23:21]),
    .rx_data           (rx_slice_rsp_data[2047:1792]),
    .rx_chain_in       (rx_return_chain[1819:1560]),
    .rx_chain_out      (rx_return_chain[2079:1820]),
    .message_pick      (slice_message_pick[7]),
    .message_grant     (slice_message_grant[7]),
    .message_kind      (slice_message_kind[7]),
    .message_qpn       (slice_message_qpn[191:168]),
    .message_dirty     (slice_message_dirty[63:56]),
    .message_data      (slice_message_data[2047:1792]),
    .message_chain_in  (289'd0),
    .message_chain_out (message_chain[2311:2023])
  );

  // ==========================================================================
  // Counters, snapshot and registers
  // ==========================================================================

  wire [7:0]    tx_slice_hit;
  wire [7:0]    tx_slice_miss;
  wire [7:0]    tx_slice_evict;
  wire [7:0]    rx_slice_hit;
  wire [7:0]    rx_slice_miss;
  wire [7:0]    rx_slice_evict;
  wire [191:0]  core_counters;
  wire [191:0]  apb_counters;
  wire          snapshot_start;
  wire          snapshot_busy;

  qpc_counters u_counters (
    .clk          (clk),
    .reset_n      (reset_middle_n),
    .slice_events ({rx_slice_evict, rx_slice_miss, rx_slice_hit, tx_slice_evict, tx_slice_miss, tx_slice_hit}),
    .counters     (core_counters)
  );

  qpc_snapshot_sync u_snapshot_sync (
    .pclk          (pclk),
    .apb_reset_n   (apb_reset_n),
    .start         (snapshot_start),
    .busy          (snapshot_busy),
    .apb_counters  (apb_counters),
    .clk           (clk),
    .core_reset_n  (reset_middle_n),
    .scan_en       (scan_en),
    .core_counters (core_counters)
  );

  qpc_apb_regs u_apb_regs (
    .pclk           (pclk),
    .reset_n        (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .ctrl_enable    (apb_ctrl_enable),
    .field_owner    (apb_field_owner),
    .core_ready     (core_ready),
    .config_sent    (config_sent),
    .snapshot_busy  (snapshot_busy),
    .snapshot_start (snapshot_start),
    .counters       (apb_counters)
  );

  // ==========================================================================
  // Slices, west to east
  // ==========================================================================

  // Payload and scan pass from slice to slice. The top chain (scan_in[8]) is
  // stitched by the flow, so its output is tied off here.
  wire [7167:0] payload_data;
  wire [447:0]  payload_side;
  wire [55:0]   scan_link;

  assign scan_out[8] = 1'b0;

  qpc_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_link[7:0]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[0]),
    .tx_req_valid        (tx_slice_valid[0]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[0]),
    .tx_rsp_announce     (tx_slice_announce[0]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[2:0]),
    .tx_rsp_cancel       (tx_slice_cancel[0]),
    .tx_rsp_valid        (tx_slice_rsp_valid[0]),
    .tx_rsp_grant        (tx_slice_grant[0]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[2:0]),
    .tx_rsp_data         (tx_slice_rsp_data[255:0]),
    .tx_hit              (tx_slice_hit[0]),
    .tx_miss             (tx_slice_miss[0]),
    .tx_evict            (tx_slice_evict[0]),
    .rx_req_valid        (rx_slice_valid[0]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[0]),
    .rx_rsp_announce     (rx_slice_announce[0]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[2:0]),
    .rx_rsp_cancel       (rx_slice_cancel[0]),
    .rx_rsp_valid        (rx_slice_rsp_valid[0]),
    .rx_rsp_grant        (rx_slice_grant[0]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[2:0]),
    .rx_rsp_data         (rx_slice_rsp_data[255:0]),
    .rx_hit              (rx_slice_hit[0]),
    .rx_miss             (rx_slice_miss[0]),
    .rx_evict            (rx_slice_evict[0]),
    .fl_req_avail        (slice_message_avail[0]),
    .fl_req_grant        (slice_message_grant[0]),
    .fl_req_kind         (slice_message_kind[0]),
    .fl_req_qpn          (slice_message_qpn[23:0]),
    .fl_req_dirty        (slice_message_dirty[7:0]),
    .fl_req_data         (slice_message_data[255:0]),
    .fl_rsp_valid        (slice_response_valid[0]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (pl_in_data),
    .pl_in_side          (pl_in_side),
    .pl_out_data         (payload_data[1023:0]),
    .pl_out_side         (payload_side[63:0])
  );

  qpc_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[7:0]),
    .scan_out            (scan_link[15:8]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[1]),
    .tx_req_valid        (tx_slice_valid[1]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[1]),
    .tx_rsp_announce     (tx_slice_announce[1]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[5:3]),
    .tx_rsp_cancel       (tx_slice_cancel[1]),
    .tx_rsp_valid        (tx_slice_rsp_valid[1]),
    .tx_rsp_grant        (tx_slice_grant[1]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[5:3]),
    .tx_rsp_data         (tx_slice_rsp_data[511:256]),
    .tx_hit              (tx_slice_hit[1]),
    .tx_miss             (tx_slice_miss[1]),
    .tx_evict            (tx_slice_evict[1]),
    .rx_req_valid        (rx_slice_valid[1]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[1]),
    .rx_rsp_announce     (rx_slice_announce[1]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[5:3]),
    .rx_rsp_cancel       (rx_slice_cancel[1]),
    .rx_rsp_valid        (rx_slice_rsp_valid[1]),
    .rx_rsp_grant        (rx_slice_grant[1]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[5:3]),
    .rx_rsp_data         (rx_slice_rsp_data[511:256]),
    .rx_hit              (rx_slice_hit[1]),
    .rx_miss             (rx_slice_miss[1]),
    .rx_evict            (rx_slice_evict[1]),
    .fl_req_avail        (slice_message_avail[1]),
    .fl_req_grant        (slice_message_grant[1]),
    .fl_req_kind         (slice_message_kind[1]),
    .fl_req_qpn          (slice_message_qpn[47:24]),
    .fl_req_dirty        (slice_message_dirty[15:8]),
    .fl_req_data         (slice_message_data[511:256]),
    .fl_rsp_valid        (slice_response_valid[1]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[1023:0]),
    .pl_in_side          (payload_side[63:0]),
    .pl_out_data         (payload_data[2047:1024]),
    .pl_out_side         (payload_side[127:64])
  );

  qpc_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[15:8]),
    .scan_out            (scan_link[23:16]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[2]),
    .tx_req_valid        (tx_slice_valid[2]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[2]),
    .tx_rsp_announce     (tx_slice_announce[2]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[8:6]),
    .tx_rsp_cancel       (tx_slice_cancel[2]),
    .tx_rsp_valid        (tx_slice_rsp_valid[2]),
    .tx_rsp_grant        (tx_slice_grant[2]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[8:6]),
    .tx_rsp_data         (tx_slice_rsp_data[767:512]),
    .tx_hit              (tx_slice_hit[2]),
    .tx_miss             (tx_slice_miss[2]),
    .tx_evict            (tx_slice_evict[2]),
    .rx_req_valid        (rx_slice_valid[2]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[2]),
    .rx_rsp_announce     (rx_slice_announce[2]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[8:6]),
    .rx_rsp_cancel       (rx_slice_cancel[2]),
    .rx_rsp_valid        (rx_slice_rsp_valid[2]),
    .rx_rsp_grant        (rx_slice_grant[2]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[8:6]),
    .rx_rsp_data         (rx_slice_rsp_data[767:512]),
    .rx_hit              (rx_slice_hit[2]),
    .rx_miss             (rx_slice_miss[2]),
    .rx_evict            (rx_slice_evict[2]),
    .fl_req_avail        (slice_message_avail[2]),
    .fl_req_grant        (slice_message_grant[2]),
    .fl_req_kind         (slice_message_kind[2]),
    .fl_req_qpn          (slice_message_qpn[71:48]),
    .fl_req_dirty        (slice_message_dirty[23:16]),
    .fl_req_data         (slice_message_data[767:512]),
    .fl_rsp_valid        (slice_response_valid[2]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[2047:1024]),
    .pl_in_side          (payload_side[127:64]),
    .pl_out_data         (payload_data[3071:2048]),
    .pl_out_side         (payload_side[191:128])
  );

  qpc_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[23:16]),
    .scan_out            (scan_link[31:24]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[3]),
    .tx_req_valid        (tx_slice_valid[3]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[3]),
    .tx_rsp_announce     (tx_slice_announce[3]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[11:9]),
    .tx_rsp_cancel       (tx_slice_cancel[3]),
    .tx_rsp_valid        (tx_slice_rsp_valid[3]),
    .tx_rsp_grant        (tx_slice_grant[3]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[11:9]),
    .tx_rsp_data         (tx_slice_rsp_data[1023:768]),
    .tx_hit              (tx_slice_hit[3]),
    .tx_miss             (tx_slice_miss[3]),
    .tx_evict            (tx_slice_evict[3]),
    .rx_req_valid        (rx_slice_valid[3]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[3]),
    .rx_rsp_announce     (rx_slice_announce[3]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[11:9]),
    .rx_rsp_cancel       (rx_slice_cancel[3]),
    .rx_rsp_valid        (rx_slice_rsp_valid[3]),
    .rx_rsp_grant        (rx_slice_grant[3]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[11:9]),
    .rx_rsp_data         (rx_slice_rsp_data[1023:768]),
    .rx_hit              (rx_slice_hit[3]),
    .rx_miss             (rx_slice_miss[3]),
    .rx_evict            (rx_slice_evict[3]),
    .fl_req_avail        (slice_message_avail[3]),
    .fl_req_grant        (slice_message_grant[3]),
    .fl_req_kind         (slice_message_kind[3]),
    .fl_req_qpn          (slice_message_qpn[95:72]),
    .fl_req_dirty        (slice_message_dirty[31:24]),
    .fl_req_data         (slice_message_data[1023:768]),
    .fl_rsp_valid        (slice_response_valid[3]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[3071:2048]),
    .pl_in_side          (payload_side[191:128]),
    .pl_out_data         (payload_data[4095:3072]),
    .pl_out_side         (payload_side[255:192])
  );

  qpc_slice u_slice4 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[31:24]),
    .scan_out            (scan_link[39:32]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[4]),
    .tx_req_valid        (tx_slice_valid[4]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[4]),
    .tx_rsp_announce     (tx_slice_announce[4]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[14:12]),
    .tx_rsp_cancel       (tx_slice_cancel[4]),
    .tx_rsp_valid        (tx_slice_rsp_valid[4]),
    .tx_rsp_grant        (tx_slice_grant[4]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[14:12]),
    .tx_rsp_data         (tx_slice_rsp_data[1279:1024]),
    .tx_hit              (tx_slice_hit[4]),
    .tx_miss             (tx_slice_miss[4]),
    .tx_evict            (tx_slice_evict[4]),
    .rx_req_valid        (rx_slice_valid[4]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[4]),
    .rx_rsp_announce     (rx_slice_announce[4]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[14:12]),
    .rx_rsp_cancel       (rx_slice_cancel[4]),
    .rx_rsp_valid        (rx_slice_rsp_valid[4]),
    .rx_rsp_grant        (rx_slice_grant[4]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[14:12]),
    .rx_rsp_data         (rx_slice_rsp_data[1279:1024]),
    .rx_hit              (rx_slice_hit[4]),
    .rx_miss             (rx_slice_miss[4]),
    .rx_evict            (rx_slice_evict[4]),
    .fl_req_avail        (slice_message_avail[4]),
    .fl_req_grant        (slice_message_grant[4]),
    .fl_req_kind         (slice_message_kind[4]),
    .fl_req_qpn          (slice_message_qpn[119:96]),
    .fl_req_dirty        (slice_message_dirty[39:32]),
    .fl_req_data         (slice_message_data[1279:1024]),
    .fl_rsp_valid        (slice_response_valid[4]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[4095:3072]),
    .pl_in_side          (payload_side[255:192]),
    .pl_out_data         (payload_data[5119:4096]),
    .pl_out_side         (payload_side[319:256])
  );

  qpc_slice u_slice5 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[39:32]),
    .scan_out            (scan_link[47:40]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[5]),
    .tx_req_valid        (tx_slice_valid[5]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[5]),
    .tx_rsp_announce     (tx_slice_announce[5]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[17:15]),
    .tx_rsp_cancel       (tx_slice_cancel[5]),
    .tx_rsp_valid        (tx_slice_rsp_valid[5]),
    .tx_rsp_grant        (tx_slice_grant[5]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[17:15]),
    .tx_rsp_data         (tx_slice_rsp_data[1535:1280]),
    .tx_hit              (tx_slice_hit[5]),
    .tx_miss             (tx_slice_miss[5]),
    .tx_evict            (tx_slice_evict[5]),
    .rx_req_valid        (rx_slice_valid[5]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[5]),
    .rx_rsp_announce     (rx_slice_announce[5]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[17:15]),
    .rx_rsp_cancel       (rx_slice_cancel[5]),
    .rx_rsp_valid        (rx_slice_rsp_valid[5]),
    .rx_rsp_grant        (rx_slice_grant[5]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[17:15]),
    .rx_rsp_data         (rx_slice_rsp_data[1535:1280]),
    .rx_hit              (rx_slice_hit[5]),
    .rx_miss             (rx_slice_miss[5]),
    .rx_evict            (rx_slice_evict[5]),
    .fl_req_avail        (slice_message_avail[5]),
    .fl_req_grant        (slice_message_grant[5]),
    .fl_req_kind         (slice_message_kind[5]),
    .fl_req_qpn          (slice_message_qpn[143:120]),
    .fl_req_dirty        (slice_message_dirty[47:40]),
    .fl_req_data         (slice_message_data[1535:1280]),
    .fl_rsp_valid        (slice_response_valid[5]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[5119:4096]),
    .pl_in_side          (payload_side[319:256]),
    .pl_out_data         (payload_data[6143:5120]),
    .pl_out_side         (payload_side[383:320])
  );

  qpc_slice u_slice6 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[47:40]),
    .scan_out            (scan_link[55:48]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[6]),
    .tx_req_valid        (tx_slice_valid[6]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[6]),
    .tx_rsp_announce     (tx_slice_announce[6]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[20:18]),
    .tx_rsp_cancel       (tx_slice_cancel[6]),
    .tx_rsp_valid        (tx_slice_rsp_valid[6]),
    .tx_rsp_grant        (tx_slice_grant[6]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[20:18]),
    .tx_rsp_data         (tx_slice_rsp_data[1791:1536]),
    .tx_hit              (tx_slice_hit[6]),
    .tx_miss             (tx_slice_miss[6]),
    .tx_evict            (tx_slice_evict[6]),
    .rx_req_valid        (rx_slice_valid[6]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[6]),
    .rx_rsp_announce     (rx_slice_announce[6]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[20:18]),
    .rx_rsp_cancel       (rx_slice_cancel[6]),
    .rx_rsp_valid        (rx_slice_rsp_valid[6]),
    .rx_rsp_grant        (rx_slice_grant[6]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[20:18]),
    .rx_rsp_data         (rx_slice_rsp_data[1791:1536]),
    .rx_hit              (rx_slice_hit[6]),
    .rx_miss             (rx_slice_miss[6]),
    .rx_evict            (rx_slice_evict[6]),
    .fl_req_avail        (slice_message_avail[6]),
    .fl_req_grant        (slice_message_grant[6]),
    .fl_req_kind         (slice_message_kind[6]),
    .fl_req_qpn          (slice_message_qpn[167:144]),
    .fl_req_dirty        (slice_message_dirty[55:48]),
    .fl_req_data         (slice_message_data[1791:1536]),
    .fl_rsp_valid        (slice_response_valid[6]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[6143:5120]),
    .pl_in_side          (payload_side[383:320]),
    .pl_out_data         (payload_data[7167:6144]),
    .pl_out_side         (payload_side[447:384])
  );

  qpc_slice u_slice7 (
    .clk                 (clk),
    .rst_n               (slice_reset_n[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_link[55:48]),
    .scan_out            (scan_out[7:0]),
    .cfg_field_owner     (core_field_owner),
    .init_done           (slice_init_done[7]),
    .tx_req_valid        (tx_slice_valid[7]),
    .tx_req_qpn          (tx_slice_qpn),
    .tx_req_write        (tx_slice_write),
    .tx_req_data         (tx_slice_data),
    .tx_req_mask         (tx_slice_mask),
    .tx_req_seq          (tx_slice_sequence),
    .tx_req_credit       (tx_slice_credit[7]),
    .tx_rsp_announce     (tx_slice_announce[7]),
    .tx_rsp_announce_seq (tx_slice_announce_sequence[23:21]),
    .tx_rsp_cancel       (tx_slice_cancel[7]),
    .tx_rsp_valid        (tx_slice_rsp_valid[7]),
    .tx_rsp_grant        (tx_slice_grant[7]),
    .tx_rsp_seq          (tx_slice_rsp_sequence[23:21]),
    .tx_rsp_data         (tx_slice_rsp_data[2047:1792]),
    .tx_hit              (tx_slice_hit[7]),
    .tx_miss             (tx_slice_miss[7]),
    .tx_evict            (tx_slice_evict[7]),
    .rx_req_valid        (rx_slice_valid[7]),
    .rx_req_qpn          (rx_slice_qpn),
    .rx_req_write        (rx_slice_write),
    .rx_req_data         (rx_slice_data),
    .rx_req_mask         (rx_slice_mask),
    .rx_req_seq          (rx_slice_sequence),
    .rx_req_credit       (rx_slice_credit[7]),
    .rx_rsp_announce     (rx_slice_announce[7]),
    .rx_rsp_announce_seq (rx_slice_announce_sequence[23:21]),
    .rx_rsp_cancel       (rx_slice_cancel[7]),
    .rx_rsp_valid        (rx_slice_rsp_valid[7]),
    .rx_rsp_grant        (rx_slice_grant[7]),
    .rx_rsp_seq          (rx_slice_rsp_sequence[23:21]),
    .rx_rsp_data         (rx_slice_rsp_data[2047:1792]),
    .rx_hit              (rx_slice_hit[7]),
    .rx_miss             (rx_slice_miss[7]),
    .rx_evict            (rx_slice_evict[7]),
    .fl_req_avail        (slice_message_avail[7]),
    .fl_req_grant        (slice_message_grant[7]),
    .fl_req_kind         (slice_message_kind[7]),
    .fl_req_qpn          (slice_message_qpn[191:168]),
    .fl_req_dirty        (slice_message_dirty[63:56]),
    .fl_req_data         (slice_message_data[2047:1792]),
    .fl_rsp_valid        (slice_response_valid[7]),
    .fl_rsp_qpn          (slice_response_qpn),
    .fl_rsp_data         (slice_response_data),
    .pl_in_data          (payload_data[7167:6144]),
    .pl_in_side          (payload_side[447:384]),
    .pl_out_data         (pl_out_data),
    .pl_out_side         (pl_out_side)
  );

endmodule
