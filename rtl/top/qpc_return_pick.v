// ---------------------------------------------------------------------------
// qpc_return_pick.v : late stage of the return pick
// ---------------------------------------------------------------------------

// The hierarchy is kept because the mapper takes every input as arriving at
// once. Flattened, it merges these gates with the early logic that prepares
// the relations and puts the slices' late announces deep into the cone.
(* keep_hierarchy *)
module qpc_return_pick (
  input  wire [3:0]  slice_announce,
  input  wire [11:0] slice_announce_seq,
  input  wire [3:0]  slice_cancel,
  input  wire [7:0]  below_head,
  input  wire [3:0]  waiting_kept,
  input  wire [3:0]  waiting_cancelled,
  input  wire [15:0] stored_order,
  input  wire [31:0] stored_le,
  input  wire [31:0] stored_lt,
  output wire [3:0]  waiting,
  output wire [3:0]  slice_pick
);

  // Waiting after the cancel, and the announce tags' wrap against the head
  wire [3:0] eligible;
  wire [3:0] wrapped;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      assign waiting[k]  = slice_cancel[k] ? waiting_cancelled[k] : waiting_kept[k];
      assign eligible[k] = waiting[k] | slice_announce[k];
      assign wrapped[k]  = below_head[slice_announce_seq[3*k +: 3]];
    end
  endgenerate

  // Pick, written into the grant copies beside the slices
  // The oldest tag from the head goes first. Two slices never hold one tag,
  // and ties go to the lower slice only to keep the pick one-hot. Slice j
  // blocks slice i by one of four relations, one for each pair of waiting
  // states. The order of two announce tags is the longest path from the
  // late inputs, so it selects last.
  genvar i;
  genvar j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pick
      wire [3:0] blocked;

      for (j = 0; j < 4; j = j + 1) begin : g_rival
        if (j == i) begin : g_self
          assign blocked[j] = 1'b0;
        end else begin : g_other
          wire [7:0] rival_table;
          wire [7:0] own_table;
          wire       both_stored;
          wire       rival_stored;
          wire       own_stored;
          wire       settled;
          wire       by_state;
          wire [2:0] rival_tag;
          wire [2:0] own_tag;
          wire [2:0] tag_less;
          wire [2:0] tag_same;
          wire       low_order;
          wire       tag_before;
          wire       if_before;
          wire       if_after;

          // Relations with a stored tag, ties to the lower slice
          assign rival_table  = (j < i) ? stored_le[8*j +: 8] : stored_lt[8*j +: 8];
          assign own_table    = (j < i) ? stored_lt[8*i +: 8] : stored_le[8*i +: 8];
          assign both_stored  = stored_order[4*i + j];
          assign rival_stored = rival_table[slice_announce_seq[3*i +: 3]];
          assign own_stored   = !own_table[slice_announce_seq[3*j +: 3]];

          assign settled  = waiting[i] | waiting[j] | !slice_announce[j];
          assign by_state = waiting[j] ? (waiting[i] ? both_stored : rival_stored)
                                       : slice_announce[j] & waiting[i] & own_stored;

          // Two announce tags, {wrapped, tag} compared as a sum of products
          assign rival_tag  = slice_announce_seq[3*j +: 3];
          assign own_tag    = slice_announce_seq[3*i +: 3];
          assign tag_less   = ~rival_tag & own_tag;
          assign tag_same   = ~(rival_tag ^ own_tag);
          assign low_order  = (j < i) ? tag_less[0] | tag_same[0] : tag_less[0];
          assign tag_before = tag_less[2] | (tag_same[2] & tag_less[1]) | (tag_same[2] & tag_same[1] & low_order);

          assign if_before  = settled ? by_state : !wrapped[j] | wrapped[i];
          assign if_after   = settled ? by_state : !wrapped[j] & wrapped[i];
          assign blocked[j] = tag_before ? if_before : if_after;
        end
      end

      assign slice_pick[i] = !(|{blocked, !eligible[i]});
    end
  endgenerate

endmodule
