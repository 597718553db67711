// ---------------------------------------------------------------------------
// qpc_fill_link.v : fill and eviction arbiter, fill response register
// ---------------------------------------------------------------------------

module qpc_fill_link (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,
  input  wire [7:0]    slice_message_avail,
  output reg  [7:0]    slice_message_pick,
  input  wire [288:0]  west_chain,
  input  wire [288:0]  east_chain,
  output reg  [7:0]    slice_response_valid,
  output reg  [23:0]   slice_response_qpn,
  output reg  [255:0]  slice_response_data,
  output reg           fl_req_valid,
  output reg           fl_req_kind,
  output reg  [23:0]   fl_req_qpn,
  output reg  [7:0]    fl_req_dirty,
  output reg  [255:0]  fl_req_data,
  input  wire          fl_req_credit,
  input  wire          fl_rsp_valid,
  input  wire [23:0]   fl_rsp_qpn,
  input  wire [255:0]  fl_rsp_data,
  output reg           fl_rsp_credit
);

  wire [7:0]    pending;
  wire [7:0]    pick;
  wire          any_pick;
  wire          any_picked;
  wire          middle_clk;
  wire          port_clk;
  wire          response_clk;
  wire [7:0]    response_select;

  reg           credit_returned;
  reg  [3:0]    credit_count;
  reg           credit_available;
  wire [3:0]    credit_next;

  reg           copied;
  reg           middle_valid;
  reg           middle_kind;
  reg  [23:0]   middle_qpn;
  reg  [7:0]    middle_dirty;
  reg  [255:0]  middle_data;

  // Message announces, registered where they arrive
  // The announce of an end slice crosses about 0.7 mm of lane and gets a
  // cycle of its own. A slice keeps its message head until the grant, so
  // the count, the pick and the grant follow one cycle later.
  reg  [7:0]    avail_seen;

  always @(posedge clk) begin
    if (!reset_n)
      avail_seen <= 8'h00;
    else
      avail_seen <= slice_message_avail;
  end

  // Messages announced and not yet granted
  // A slice holds at most four unsent messages, an eviction and a fill for
  // each of its two miss registers.
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_slice
      reg [2:0] waiting;

      assign pending[k] = (|waiting) | avail_seen[k];

      always @(posedge clk) begin
        if (!reset_n)
          waiting <= 3'd0;
        else
          waiting <= waiting + {2'b00, avail_seen[k]} - {2'b00, pick[k]};
      end
    end
  endgenerate

  // Request credits
  assign any_pick    = |pick;
  assign credit_next = credit_count - {3'b000, any_pick} + {3'b000, credit_returned};

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_returned  <= 1'b0;
      credit_count     <= 4'd8;
      credit_available <= 1'b1;
    end else begin
      credit_returned  <= fl_req_credit;
      credit_count     <= credit_next;
      credit_available <= |credit_next;
    end
  end

  // Pick register, one message per credit, copied beside the slices
  qpc_round_robin u_round_robin (
    .clk     (clk),
    .reset_n (reset_n),
    .request (pending & {8{credit_available}}),
    .grant   (pick)
  );

  always @(posedge clk) begin
    if (!reset_n)
      slice_message_pick <= 8'h00;
    else
      slice_message_pick <= pick;
  end

  // Middle register
  // The grant copies beside the slices drive the chains one cycle after the
  // pick register, so the valid and the gate of this register wait for that
  // cycle too.
  assign any_picked = |slice_message_pick;

  always @(posedge clk) begin
    if (!reset_n) begin
      copied       <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      copied       <= any_picked;
      middle_valid <= copied;
    end
  end

  qpc_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (copied),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always @(posedge middle_clk) begin
    {middle_kind, middle_qpn, middle_dirty, middle_data} <= west_chain | east_chain;
  end

  // Request port register
  always @(posedge clk) begin
    if (!reset_n)
      fl_req_valid <= 1'b0;
    else
      fl_req_valid <= middle_valid;
  end

  qpc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    fl_req_kind  <= middle_kind;
    fl_req_qpn   <= middle_qpn;
    fl_req_dirty <= middle_dirty;
    fl_req_data  <= middle_data;
  end

  // Fill response register and slice decode
  qpc_hash u_hash (
    .qpn          (fl_rsp_qpn),
    .slice_select (response_select)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      slice_response_valid <= 8'h00;
      fl_rsp_credit        <= 1'b0;
    end else begin
      slice_response_valid <= {8{fl_rsp_valid}} & response_select;
      fl_rsp_credit        <= |slice_response_valid;
    end
  end

  qpc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (fl_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    slice_response_qpn  <= fl_rsp_qpn;
    slice_response_data <= fl_rsp_data;
  end

endmodule
