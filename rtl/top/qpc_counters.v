// ---------------------------------------------------------------------------
// qpc_counters.v : hit, miss and eviction counters of both engines
// ---------------------------------------------------------------------------

module qpc_counters (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [47:0]  slice_events,
  output wire [191:0] counters
);

  reg [47:0] events;

  // Slice events, registered at the top
  always @(posedge clk) begin
    events <= slice_events;
  end

  // One counter per event kind, eight slices each
  genvar c;
  generate
    for (c = 0; c < 6; c = c + 1) begin : g_counter
      wire [7:0]  slice_event;
      wire [3:0]  total;
      reg  [31:0] value;

      assign slice_event = events[8*c +: 8];
      assign total       = {3'b000, slice_event[0]} + {3'b000, slice_event[1]}
                         + {3'b000, slice_event[2]} + {3'b000, slice_event[3]}
                         + {3'b000, slice_event[4]} + {3'b000, slice_event[5]}
                         + {3'b000, slice_event[6]} + {3'b000, slice_event[7]};

      always @(posedge clk) begin
        if (!reset_n)
          value <= 32'd0;
        else
          value <= value + {28'd0, total};
      end

      assign counters[32*c +: 32] = value;
    end
  endgenerate

endmodule
