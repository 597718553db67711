// ---------------------------------------------------------------------------
// qpc_return_arbiter_v0.v : return pick before the late-input rework
// ---------------------------------------------------------------------------

module qpc_return_arbiter_v0 #(
  parameter HEAD_STAGES = 1
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [2:0]  rob_head,
  input  wire [3:0]  slice_announce,
  input  wire [11:0] slice_announce_seq,
  input  wire [3:0]  slice_cancel,
  output reg  [3:0]  slice_pick
);

  // Reorder-buffer head, copied towards this arbiter
  // A copy up to three cycles old orders the tags as the true head does. A
  // tag freed at the head goes to a new read in the next cycle at the
  // earliest and is announced four cycles after that, so no tag seen here
  // has wrapped past the old head.
  reg  [3*HEAD_STAGES-1:0] head_copy;
  wire [2:0]               head = head_copy[3*HEAD_STAGES-1 -: 3];

  generate
    if (HEAD_STAGES == 1) begin : g_near
      always @(posedge clk)
        head_copy <= rob_head;
    end else begin : g_far
      always @(posedge clk)
        head_copy <= {head_copy[3*HEAD_STAGES-4:0], rob_head};
    end
  endgenerate

  // Tags announced and not yet picked, one FIFO per slice
  // A slice holds at most three responses and one read in S2 whose push is
  // not yet known, so four places are enough. A cancel takes back the
  // announce of the previous cycle, which is the tail, unless that announce
  // was picked in its own cycle. The pick sees the tags left after the
  // cancel, so an older response of the same slice is not held back by it.
  wire [3:0]  eligible;
  wire [11:0] age;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      reg  [2:0] slot [0:3];
      reg  [2:0] count;
      reg  [1:0] first;
      reg  [1:0] tail;
      reg        picked_own;
      wire       waiting;
      wire       remove;
      wire [2:0] left;
      wire       insert;
      wire       pop;
      wire [1:0] slot_write;
      wire [2:0] oldest;

      assign remove     = slice_cancel[k] & !picked_own;
      assign left       = count - {2'b00, remove};
      assign waiting    = |left;
      assign insert     = slice_announce[k] & !(slice_pick[k] & !waiting);
      assign pop        = slice_pick[k] & waiting;
      assign slot_write = remove ? tail - 2'd1 : tail;

      always @(posedge clk) begin
        if (!reset_n) begin
          count      <= 3'd0;
          first      <= 2'd0;
          tail       <= 2'd0;
          picked_own <= 1'b0;
        end else begin
          count      <= left + {2'b00, insert} - {2'b00, pop};
          first      <= first + {1'b0, pop};
          tail       <= slot_write + {1'b0, insert};
          picked_own <= slice_pick[k] & !waiting;
        end
      end

      always @(posedge clk) begin
        if (insert)
          slot[slot_write] <= slice_announce_seq[3*k +: 3];
      end

      assign oldest = waiting ? slot[first] : slice_announce_seq[3*k +: 3];

      assign eligible[k]   = waiting | slice_announce[k];
      assign age[3*k +: 3] = oldest - head;
    end
  endgenerate

  // Pick, written into the grant copies beside the slices
  // The oldest tag from the head goes first. Two slices never hold one tag,
  // and ties go to the lower slice only to keep the pick one-hot.
  integer i;
  integer j;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      slice_pick[i] = eligible[i];
      for (j = 0; j < 4; j = j + 1) begin
        if (j < i && eligible[j] && age[3*j +: 3] <= age[3*i +: 3])
          slice_pick[i] = 1'b0;
        if (j > i && eligible[j] && age[3*j +: 3] < age[3*i +: 3])
          slice_pick[i] = 1'b0;
      end
    end
  end

endmodule
