// ---------------------------------------------------------------------------
// return_arbiter_equiv.sv : return arbiter against its previous version
// ---------------------------------------------------------------------------

module return_arbiter_equiv #(
  parameter HEAD_STAGES = 1
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire [2:0]  rob_head,
  input  wire [3:0]  slice_announce,
  input  wire [11:0] slice_announce_seq,
  input  wire [3:0]  slice_cancel
);

  wire [3:0] pick_before;
  wire [3:0] pick_after;

  qpc_return_arbiter_v0 #(
    .HEAD_STAGES (HEAD_STAGES)
  ) u_before (
    .clk                (clk),
    .reset_n            (reset_n),
    .rob_head           (rob_head),
    .slice_announce     (slice_announce),
    .slice_announce_seq (slice_announce_seq),
    .slice_cancel       (slice_cancel),
    .slice_pick         (pick_before)
  );

  qpc_return_arbiter #(
    .HEAD_STAGES (HEAD_STAGES)
  ) u_after (
    .clk                (clk),
    .reset_n            (reset_n),
    .rob_head           (rob_head),
    .slice_announce     (slice_announce),
    .slice_announce_seq (slice_announce_seq),
    .slice_cancel       (slice_cancel),
    .slice_pick         (pick_after)
  );

  // Power-up state
  // Both copies start from the same state, whatever it is, and the reset
  // and every other input are free in every cycle. A start from reset is
  // one of these cases. The protocol of the slices is not assumed.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started) begin
      assume (u_before.head_copy == u_after.head_copy);
      assume (u_before.g_slice[0].count == u_after.g_slice[0].count);
      assume (u_before.g_slice[0].first == u_after.g_slice[0].first);
      assume (u_before.g_slice[0].tail == u_after.g_slice[0].tail);
      assume (u_before.g_slice[0].picked_own == u_after.g_slice[0].picked_own);
      assume (u_before.g_slice[0].slot[0] == u_after.g_slice[0].slot[0]);
      assume (u_before.g_slice[0].slot[1] == u_after.g_slice[0].slot[1]);
      assume (u_before.g_slice[0].slot[2] == u_after.g_slice[0].slot[2]);
      assume (u_before.g_slice[0].slot[3] == u_after.g_slice[0].slot[3]);
      assume (u_before.g_slice[1].count == u_after.g_slice[1].count);
      assume (u_before.g_slice[1].first == u_after.g_slice[1].first);
      assume (u_before.g_slice[1].tail == u_after.g_slice[1].tail);
      assume (u_before.g_slice[1].picked_own == u_after.g_slice[1].picked_own);
      assume (u_before.g_slice[1].slot[0] == u_after.g_slice[1].slot[0]);
      assume (u_before.g_slice[1].slot[1] == u_after.g_slice[1].slot[1]);
      assume (u_before.g_slice[1].slot[2] == u_after.g_slice[1].slot[2]);
      assume (u_before.g_slice[1].slot[3] == u_after.g_slice[1].slot[3]);
      assume (u_before.g_slice[2].count == u_after.g_slice[2].count);
      assume (u_before.g_slice[2].first == u_after.g_slice[2].first);
      assume (u_before.g_slice[2].tail == u_after.g_slice[2].tail);
      assume (u_before.g_slice[2].picked_own == u_after.g_slice[2].picked_own);
      assume (u_before.g_slice[2].slot[0] == u_after.g_slice[2].slot[0]);
      assume (u_before.g_slice[2].slot[1] == u_after.g_slice[2].slot[1]);
      assume (u_before.g_slice[2].slot[2] == u_after.g_slice[2].slot[2]);
      assume (u_before.g_slice[2].slot[3] == u_after.g_slice[2].slot[3]);
      assume (u_before.g_slice[3].count == u_after.g_slice[3].count);
      assume (u_before.g_slice[3].first == u_after.g_slice[3].first);
      assume (u_before.g_slice[3].tail == u_after.g_slice[3].tail);
      assume (u_before.g_slice[3].picked_own == u_after.g_slice[3].picked_own);
      assume (u_before.g_slice[3].slot[0] == u_after.g_slice[3].slot[0]);
      assume (u_before.g_slice[3].slot[1] == u_after.g_slice[3].slot[1]);
      assume (u_before.g_slice[3].slot[2] == u_after.g_slice[3].slot[2]);
      assume (u_before.g_slice[3].slot[3] == u_after.g_slice[3].slot[3]);
    end
  end

  // Same pick in every cycle
  always @(*)
    assert (pick_before == pick_after);

endmodule
