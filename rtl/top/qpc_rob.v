// ---------------------------------------------------------------------------
// qpc_rob.v : read reorder buffer and response register
// ---------------------------------------------------------------------------

module qpc_rob (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         allocate,
  output reg  [2:0]   tail,
  output wire         not_full,
  input  wire         return_valid,
  input  wire [2:0]   return_sequence,
  input  wire [255:0] return_data,
  output reg          response_valid,
  output reg  [255:0] response_data
);

  reg  [2:0]    head;
  reg  [3:0]    count;
  reg  [7:0]    entry_full;
  wire [2047:0] entry_data;
  wire          head_full;
  wire          bypass;
  wire          release_head;
  wire          response_clk;

  // Head selection
  // A return for the head can only arrive while the head entry is empty, so
  // the bypass needs no check of the full flag.
  assign head_full    = entry_full[head];
  assign bypass       = return_valid & (return_sequence == head);
  assign release_head = head_full | bypass;
  assign not_full     = !count[3];

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!reset_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      head  <= head + {2'b00, release_head};
      tail  <= tail + {2'b00, allocate};
      count <= count + {3'b000, allocate} - {3'b000, release_head};
    end
  end

  // Entries
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
      wire         written;
      wire         at_head;
      wire         entry_clk;
      reg  [255:0] data;

      assign written = return_valid & (return_sequence == k);
      assign at_head = (head == k);

      always @(posedge clk) begin
        if (!reset_n)
          entry_full[k] <= 1'b0;
        else if (written & !at_head)
          entry_full[k] <= 1'b1;
        else if (at_head)
          entry_full[k] <= 1'b0;
      end

      qpc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= return_data;
      end

      assign entry_data[256*k +: 256] = data;
    end
  endgenerate

  // Response register
  always @(posedge clk) begin
    if (!reset_n)
      response_valid <= 1'b0;
    else
      response_valid <= release_head;
  end

  qpc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (release_head),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (head_full)
      response_data <= entry_data[256*head +: 256];
    else
      response_data <= return_data;
  end

endmodule
