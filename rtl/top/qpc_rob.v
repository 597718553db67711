// ---------------------------------------------------------------------------
// qpc_rob.v : read reorder buffer and response register
// ---------------------------------------------------------------------------

module qpc_rob (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         allocate,
  output reg  [2:0]   head,
  output reg  [2:0]   tail,
  output wire         not_full,
  input  wire         near_valid,
  input  wire [2:0]   near_sequence,
  input  wire [255:0] near_data,
  input  wire         far_valid,
  input  wire [2:0]   far_sequence,
  input  wire [255:0] far_data,
  output reg          response_valid,
  output reg  [255:0] response_data
);

  reg  [3:0]    count;
  reg  [7:0]    entry_full;
  wire [2047:0] entry_data;
  wire          head_full;
  wire          near_bypass;
  wire          far_bypass;
  wire          release_head;
  wire          response_clk;

  // Head selection
  // A return for the head can only arrive while the head entry is empty, so
  // the bypass needs no check of the full flag. The two halves never return
  // the same tag in one cycle, because a tag is one read in one slice.
  assign head_full    = entry_full[head];
  assign near_bypass  = near_valid & (near_sequence == head);
  assign far_bypass   = far_valid & (far_sequence == head);
  assign release_head = head_full | near_bypass | far_bypass;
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

  // Entries, one write from each half
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
      wire         near_written;
      wire         far_written;
      wire         written;
      wire         at_head;
      wire         entry_clk;
      reg  [255:0] data;

      assign near_written = near_valid & (near_sequence == k);
      assign far_written  = far_valid & (far_sequence == k);
      assign written      = near_written | far_written;
      assign at_head      = (head == k);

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
        data <= (near_data & {256{near_written}}) | (far_data & {256{far_written}});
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
    else if (near_bypass)
      response_data <= near_data;
    else
      response_data <= far_data;
  end

endmodule
