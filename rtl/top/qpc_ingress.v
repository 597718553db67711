// ---------------------------------------------------------------------------
// qpc_ingress.v : request handshake and ingress register at the engine's end
// ---------------------------------------------------------------------------

// The hierarchy is kept so that synthesis cannot share this end's handshake
// gates with the equal ones of the request queue at the middle of the
// spine. Shared, the port valid ran to the middle and back (T4).
(* keep_hierarchy *)
module qpc_ingress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         core_ready,
  input  wire         core_enable,
  input  wire         sequence_free,
  input  wire [2:0]   read_sequence,
  input  wire         request_valid,
  output wire         request_ready,
  input  wire [23:0]  request_qpn,
  input  wire         request_write,
  input  wire [255:0] request_data,
  input  wire [31:0]  request_mask,
  output wire         read_accepted,
  input  wire         queue_popped,
  output reg          ingress_valid,
  output reg  [7:0]   ingress_select,
  output reg  [23:0]  ingress_qpn,
  output reg          ingress_write,
  output reg  [255:0] ingress_data,
  output reg  [31:0]  ingress_mask,
  output reg  [2:0]   ingress_sequence
);

  reg       local_open;
  reg [2:0] queued;
  wire      accept;

  // Core ready and enable, registered at this end
  // The copy keeps the ready port off the wires from the middle of the spine
  // and follows the core state one cycle late. Its reset drops ready on the
  // same edge as the other core registers of the top. Keep stops synthesis
  // from merging it with the other end's copy, which holds the same value.
  (* keep *) always @(posedge clk) begin
    if (!reset_n)
      local_open <= 1'b0;
    else
      local_open <= core_ready & core_enable;
  end

  // Requests on their way to the slices
  // A request counts from its accept until the edge after the queue at the
  // middle reports it sent: accept, ingress register, queue or head
  // register, send, report. That is three cycles, so a limit of four keeps
  // one request a cycle flowing. The count is never below the number held
  // in the ingress register and the queue, which therefore needs four
  // places with its head register.
  always @(posedge clk) begin
    if (!reset_n)
      queued <= 3'd0;
    else
      queued <= queued + {2'b00, accept} - {2'b00, queue_popped};
  end

  // Handshake
  assign request_ready = local_open & sequence_free & !queued[2];
  assign accept        = request_valid & request_ready;
  assign read_accepted = accept & !request_write;

  // Ingress register
  // The bus loads in every cycle in which ready is 1, so the port valid
  // reaches only the valid flop and the counts. The slice is hashed here,
  // where the port leaves time to spare, and not behind the lane to the
  // middle.
  wire       ingress_clk;
  wire [7:0] request_select;

  qpc_hash u_hash (
    .qpn          (request_qpn),
    .slice_select (request_select)
  );

  always @(posedge clk) begin
    if (!reset_n)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= accept;
  end

  qpc_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (request_ready),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always @(posedge ingress_clk) begin
    ingress_select   <= request_select;
    ingress_qpn      <= request_qpn;
    ingress_write    <= request_write;
    ingress_data     <= request_data;
    ingress_mask     <= request_mask;
    ingress_sequence <= read_sequence;
  end

endmodule
