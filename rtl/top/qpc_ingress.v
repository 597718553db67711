// ---------------------------------------------------------------------------
// qpc_ingress.v : request handshake at the engine's end of the spine
// ---------------------------------------------------------------------------

// The hierarchy is kept so that synthesis cannot share this end's handshake
// gates with the equal ones of the request queue at the middle of the
// spine. Shared, the port valid ran to the middle and back (T4).
(* keep_hierarchy *)
module qpc_ingress (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       core_ready,
  input  wire       core_enable,
  input  wire       sequence_free,
  input  wire       request_valid,
  output wire       request_ready,
  input  wire       request_write,
  output wire       read_accepted,
  input  wire       queue_popped
);

  reg       local_open;
  reg [1:0] queued;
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

  // View of the request queue
  // The queue at the middle reports a sent request one cycle late, so this
  // count is never below the queue's own and ready never overfills it.
  always @(posedge clk) begin
    if (!reset_n)
      queued <= 2'd0;
    else
      queued <= queued + {1'b0, accept} - {1'b0, queue_popped};
  end

  // Handshake
  assign request_ready = local_open & sequence_free & !(&queued);
  assign accept        = request_valid & request_ready;
  assign read_accepted = accept & !request_write;

endmodule
