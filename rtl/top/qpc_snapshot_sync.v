// ---------------------------------------------------------------------------
// qpc_snapshot_sync.v : counter snapshot transfer from clk to pclk
// ---------------------------------------------------------------------------

module qpc_snapshot_sync (
  input  wire         pclk,
  input  wire         apb_reset_n,
  input  wire         start,
  output reg          busy,
  output reg  [191:0] apb_counters,
  input  wire         clk,
  input  wire         core_reset_n,
  input  wire         scan_en,
  input  wire [191:0] core_counters
);

  reg         request;
  reg         acknowledged;
  reg         acknowledge;
  reg [191:0] held_counters;
  wire        acknowledge_sync;
  wire        request_sync;
  wire        copy;
  wire        capture;
  wire        apb_copy_clk;
  wire        core_hold_clk;

  // ==========================================================================
  // APB side
  // ==========================================================================

  qpc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Snapshot handshake
  // A new request first waits for a low acknowledge. This covers a core
  // acknowledge still high from a transfer that an APB reset abandoned.
  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      busy         <= 1'b0;
      request      <= 1'b0;
      acknowledged <= 1'b0;
    end else if (!busy) begin
      busy <= start;
    end else if (!request & !acknowledged) begin
      request <= !acknowledge_sync;
    end else if (request) begin
      if (acknowledge_sync) begin
        request      <= 1'b0;
        acknowledged <= 1'b1;
      end
    end else if (!acknowledge_sync) begin
      busy         <= 1'b0;
      acknowledged <= 1'b0;
    end
  end

  // Counter registers, copied while the core holds its set stable
  assign copy = request & acknowledge_sync;

  qpc_clock_gate u_apb_copy_gate (
    .clk         (pclk),
    .enable      (copy | !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (apb_copy_clk)
  );

  always @(posedge apb_copy_clk) begin
    if (!apb_reset_n)
      apb_counters <= 192'd0;
    else
      apb_counters <= held_counters;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  qpc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The core reset stops a capture and a rising acknowledge, but never
  // clears a raised one. The APB side may already copy under that
  // acknowledge, so the held set stays as it is until the request falls,
  // and a request still waiting at the release is captured after it.
  assign capture = request_sync & !acknowledge & core_reset_n;

  always @(posedge clk) begin
    if (!core_reset_n)
      acknowledge <= acknowledge & request_sync;
    else
      acknowledge <= request_sync;
  end

  // The APB side may copy the held set from the acknowledge it sees until
  // that acknowledge has fallen, so no capture may come in that time. The
  // check waits for the APB reset, which clears the handshake.
  always @(posedge clk) begin
    if (capture & apb_reset_n)
      assert (!acknowledge_sync);
  end

  qpc_clock_gate u_core_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (core_hold_clk)
  );

  always @(posedge core_hold_clk) begin
    held_counters <= core_counters;
  end

endmodule
