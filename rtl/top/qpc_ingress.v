// ---------------------------------------------------------------------------
// qpc_ingress.v : request register, slice hash and slice credits
// ---------------------------------------------------------------------------

module qpc_ingress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         core_ready,
  input  wire         core_enable,
  input  wire         sequence_free,
  input  wire         request_valid,
  output wire         request_ready,
  input  wire [23:0]  request_qpn,
  input  wire         request_write,
  input  wire [255:0] request_data,
  input  wire [31:0]  request_mask,
  input  wire [2:0]   read_sequence,
  output wire         read_accepted,
  input  wire [7:0]   slice_credit,
  output wire [7:0]   slice_valid,
  output reg  [23:0]  slice_qpn,
  output reg          slice_write,
  output reg  [255:0] slice_data,
  output reg  [31:0]  slice_mask,
  output reg  [2:0]   slice_sequence
);

  reg        local_open;
  reg        held_valid;
  reg  [7:0] held_select;
  reg  [7:0] credit_available;
  wire [7:0] request_select;
  wire       issue;
  wire       accept;
  wire       request_clk;

  // Core ready and enable, registered at this end
  // The copy keeps the ready port off the wires from the middle of the spine
  // and follows the core state one cycle late. Its reset drops ready on the
  // same edge as the other core registers of the top.
  always @(posedge clk) begin
    if (!reset_n)
      local_open <= 1'b0;
    else
      local_open <= core_ready & core_enable;
  end

  // Handshake
  assign issue         = held_valid & |(held_select & credit_available);
  assign request_ready = local_open & sequence_free & (!held_valid | issue);
  assign accept        = request_valid & request_ready;
  assign read_accepted = accept & !request_write;

  // Slice of the incoming request
  qpc_hash u_hash (
    .qpn          (request_qpn),
    .slice_select (request_select)
  );

  // Request register
  always @(posedge clk) begin
    if (!reset_n)
      held_valid <= 1'b0;
    else if (accept)
      held_valid <= 1'b1;
    else if (issue)
      held_valid <= 1'b0;
  end

  qpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    held_select    <= request_select;
    slice_qpn      <= request_qpn;
    slice_write    <= request_write;
    slice_data     <= request_data;
    slice_mask     <= request_mask;
    slice_sequence <= read_sequence;
  end

  // Broadcast valid, one decode gate per slice
  assign slice_valid = {8{held_valid}} & held_select & credit_available;

  // Input-queue credits per slice
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_credit
      reg  [2:0] credit_count;
      wire [2:0] credit_next;

      assign credit_next = credit_count - {2'b00, slice_valid[k]} + {2'b00, slice_credit[k]};

      always @(posedge clk) begin
        if (!reset_n) begin
          credit_count        <= 3'd4;
          credit_available[k] <= 1'b1;
        end else begin
          credit_count        <= credit_next;
          credit_available[k] <= |credit_next;
        end
      end
    end
  endgenerate

endmodule
