// ---------------------------------------------------------------------------
// qpc_mshr.v : miss register of one engine
// ---------------------------------------------------------------------------

module qpc_mshr (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         allocate,
  input  wire [23:0]  request_qpn,
  input  wire         request_write,
  input  wire [2:0]   request_seq,
  input  wire [31:0]  request_mask,
  input  wire [255:0] request_data,
  input  wire         evict,
  input  wire [23:0]  evict_qpn,
  input  wire [7:0]   evict_dirty,
  input  wire [255:0] evict_data,

  output wire         idle,
  output wire         waiting,
  output reg  [23:0]  qpn,
  output reg          write,
  output reg  [2:0]   seq,
  output reg  [31:0]  mask,
  output reg  [255:0] data,

  output wire         message_valid,
  output wire         message_evict,
  output wire [23:0]  message_qpn,
  output reg  [7:0]   message_dirty,
  output reg  [255:0] message_data,
  input  wire         message_taken,

  input  wire         fill_valid,
  input  wire [23:0]  fill_qpn,
  input  wire [255:0] fill_data,
  output wire         fill_match,

  output wire         answer_valid,
  input  wire         answer_taken
);

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] WAIT_FILL = 2'd1;
  localparam [1:0] ANSWER    = 2'd2;

  reg  [1:0]  state_q;
  reg         evict_unsent_q;
  reg         fill_unsent_q;
  reg  [23:0] evict_qpn_q;

  assign idle         = state_q == IDLE;
  assign waiting      = state_q == WAIT_FILL;
  assign answer_valid = state_q == ANSWER;

  // Only a fill request that has left can be answered
  assign fill_match = fill_valid & waiting & !fill_unsent_q & (fill_qpn[23:4] == qpn[23:4]) & (fill_qpn[0] == qpn[0]);

  // State
  always @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
    end else begin
      if (allocate)
        state_q <= WAIT_FILL;
      else if (fill_match)
        state_q <= write ? IDLE : ANSWER;
      else if (answer_taken)
        state_q <= IDLE;
    end
  end

  // Messages, eviction before fill request
  always @(posedge clk) begin
    if (!reset_n) begin
      evict_unsent_q <= 1'b0;
      fill_unsent_q  <= 1'b0;
    end else if (allocate) begin
      evict_unsent_q <= evict;
      fill_unsent_q  <= 1'b1;
    end else if (message_taken) begin
      if (evict_unsent_q)
        evict_unsent_q <= 1'b0;
      else
        fill_unsent_q <= 1'b0;
    end
  end

  assign message_valid = evict_unsent_q | fill_unsent_q;
  assign message_evict = evict_unsent_q;
  assign message_qpn   = evict_unsent_q ? evict_qpn_q : qpn;

  // Request and eviction
  wire request_clk;

  qpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    qpn           <= request_qpn;
    write         <= request_write;
    seq           <= request_seq;
    mask          <= request_mask;
    evict_qpn_q   <= evict_qpn;
    message_dirty <= evict_dirty;
    message_data  <= evict_data;
  end

  // Write data, replaced by the fill data for a read
  // The select is the registered state and not allocate, whose miss decision
  // arrives late. Allocate needs an idle register, so the two never meet.
  wire data_clk;
  wire fill_read = fill_match & !write;

  qpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (allocate | fill_read),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    data <= waiting ? fill_data : request_data;

endmodule
