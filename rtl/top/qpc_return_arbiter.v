// ---------------------------------------------------------------------------
// qpc_return_arbiter.v : read return pick for one half row
// ---------------------------------------------------------------------------

// The hierarchy is kept so that each arbiter keeps its own copy of the
// reorder-buffer head. Flattened, synthesis merged the first head stage of
// the near and the far arbiter into one register, which could stand beside
// only one of them.
(* keep_hierarchy *)
module qpc_return_arbiter #(
  parameter HEAD_STAGES = 1
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [2:0]  rob_head,
  input  wire [3:0]  slice_announce,
  input  wire [11:0] slice_announce_seq,
  input  wire [3:0]  slice_cancel,
  output wire [3:0]  slice_pick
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

  // The announce, its tag and the cancel arrive late from the slices, and
  // the pick drives the grant copies beside them. Everything that depends
  // only on registers is prepared here, and the late inputs select from it.

  // Distance of every tag value from the head
  // A tag below the head has wrapped, so {tag < head, tag} orders the tags
  // as their distance from the head does.
  wire [23:0] tag_age;
  wire [7:0]  below_head;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_tag
      assign tag_age[3*s +: 3] = s - head;
      assign below_head[s]     = s < head;
    end
  endgenerate

  // Tags announced and not yet picked, one FIFO per slice
  // A slice holds at most three responses and one read in S2 whose push is
  // not yet known, so four places are enough. A cancel takes back the
  // announce of the previous cycle, which is the tail, unless that announce
  // was picked in its own cycle. The pick sees the tags left after the
  // cancel, so an older response of the same slice is not held back by it.
  wire [3:0]  waiting_kept;
  wire [3:0]  waiting_cancelled;
  wire [11:0] stored_age;
  wire [31:0] stored_le;
  wire [31:0] stored_lt;
  wire [3:0]  waiting;

  genvar k;
  genvar t;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      reg  [2:0] slot [0:3];
      reg  [2:0] count;
      reg  [1:0] first;
      reg  [1:0] tail;
      reg        picked_own;
      wire [2:0] tag;

      assign tag = slice_announce_seq[3*k +: 3];

      // Waiting after either cancel outcome
      // A cancel that meets a count of 0 wraps it to 7, which counts as
      // waiting. A slice never does this, and it is kept as it was.
      assign waiting_kept[k]      = |count;
      assign waiting_cancelled[k] = picked_own ? |count : (count != 3'd1);

      // Oldest stored tag against every announce tag
      wire [2:0] oldest;
      wire [2:0] age;

      assign oldest                = slot[first];
      assign age                   = oldest - head;
      assign stored_age[3*k +: 3]  = age;

      for (t = 0; t < 8; t = t + 1) begin : g_against
        assign stored_le[8*k + t] = age <= tag_age[3*t +: 3];
        assign stored_lt[8*k + t] = age < tag_age[3*t +: 3];
      end

      // Next state, from candidates of the registers
      wire [2:0] count_less;
      wire [2:0] count_less_two;
      wire [2:0] count_more;
      wire [1:0] tail_less;
      wire [1:0] tail_more;
      wire [1:0] first_more;
      wire [2:0] count_picked;
      wire [2:0] count_unpicked;
      wire [1:0] tail_picked;
      wire [1:0] tail_unpicked;
      wire [1:0] first_picked;
      wire [1:0] first_unpicked;
      wire [3:0] write_picked;
      wire [3:0] write_unpicked;
      wire [3:0] write;

      assign count_less     = count - 3'd1;
      assign count_less_two = count - 3'd2;
      assign count_more     = count + 3'd1;
      assign tail_less      = tail - 2'd1;
      assign tail_more      = tail + 2'd1;
      assign first_more     = first + 2'd1;

      qpc_return_next u_next (
        .announce       (slice_announce[k]),
        .cancel         (slice_cancel[k]),
        .waiting        (waiting[k]),
        .picked_own     (picked_own),
        .count          (count),
        .count_less     (count_less),
        .count_less_two (count_less_two),
        .count_more     (count_more),
        .tail           (tail),
        .tail_less      (tail_less),
        .tail_more      (tail_more),
        .first          (first),
        .first_more     (first_more),
        .count_picked   (count_picked),
        .count_unpicked (count_unpicked),
        .tail_picked    (tail_picked),
        .tail_unpicked  (tail_unpicked),
        .first_picked   (first_picked),
        .first_unpicked (first_unpicked),
        .write_picked   (write_picked),
        .write_unpicked (write_unpicked)
      );

      assign write = slice_pick[k] ? write_picked : write_unpicked;

      always @(posedge clk) begin
        if (!reset_n) begin
          count      <= 3'd0;
          first      <= 2'd0;
          tail       <= 2'd0;
          picked_own <= 1'b0;
        end else begin
          count      <= slice_pick[k] ? count_picked : count_unpicked;
          first      <= slice_pick[k] ? first_picked : first_unpicked;
          tail       <= slice_pick[k] ? tail_picked : tail_unpicked;
          picked_own <= slice_pick[k] & !waiting[k];
        end
      end

      for (t = 0; t < 4; t = t + 1) begin : g_write
        always @(posedge clk) begin
          if (write[t])
            slot[t] <= tag;
        end
      end
    end
  endgenerate

  // Stored tags against each other, ties to the lower slice
  // stored_order[4*i+j] holds when the stored tag of slice j goes before
  // that of slice i.
  wire [15:0] stored_order;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_order
      for (j = 0; j < 4; j = j + 1) begin : g_rival
        if (j < i) begin : g_lower
          assign stored_order[4*i + j] = stored_age[3*j +: 3] <= stored_age[3*i +: 3];
        end else if (j > i) begin : g_upper
          assign stored_order[4*i + j] = stored_age[3*j +: 3] < stored_age[3*i +: 3];
        end else begin : g_self
          assign stored_order[4*i + j] = 1'b0;
        end
      end
    end
  endgenerate

  // Pick from the late inputs, in a module of its own
  qpc_return_pick u_pick (
    .slice_announce     (slice_announce),
    .slice_announce_seq (slice_announce_seq),
    .slice_cancel       (slice_cancel),
    .below_head         (below_head),
    .waiting_kept       (waiting_kept),
    .waiting_cancelled  (waiting_cancelled),
    .stored_order       (stored_order),
    .stored_le          (stored_le),
    .stored_lt          (stored_lt),
    .waiting            (waiting),
    .slice_pick         (slice_pick)
  );

endmodule
