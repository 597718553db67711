// ---------------------------------------------------------------------------
// qpc_return_next.v : next state of one slice's tag FIFO
// ---------------------------------------------------------------------------

// The hierarchy is kept for the same reason as that of the pick. The
// candidates come from registers, the late inputs select among them, and
// the pick itself selects at the registers. The read pointer passes
// through, so that synthesis does not fold its hold into the slot read and
// copy the pointer.
(* keep_hierarchy *)
module qpc_return_next (
  input  wire       announce,
  input  wire       cancel,
  input  wire       waiting,
  input  wire       picked_own,
  input  wire [2:0] count,
  input  wire [2:0] count_less,
  input  wire [2:0] count_less_two,
  input  wire [2:0] count_more,
  input  wire [1:0] tail,
  input  wire [1:0] tail_less,
  input  wire [1:0] tail_more,
  input  wire [1:0] first,
  input  wire [1:0] first_more,
  output wire [2:0] count_picked,
  output wire [2:0] count_unpicked,
  output wire [1:0] tail_picked,
  output wire [1:0] tail_unpicked,
  output wire [1:0] first_picked,
  output wire [1:0] first_unpicked,
  output wire [3:0] write_picked,
  output wire [3:0] write_unpicked
);

  wire       remove;
  wire [2:0] count_left;
  wire [2:0] count_popped;
  wire [1:0] slot_write;
  wire [3:0] slot_select;

  // Outcomes of the cancel and the announce
  assign remove         = cancel & !picked_own;
  assign count_left     = remove ? count_less : count;
  assign count_unpicked = announce ? (remove ? count : count_more) : count_left;
  assign count_popped   = announce ? count_left : (remove ? count_less_two : count_less);
  assign slot_write     = remove ? tail_less : tail;
  assign tail_unpicked  = announce ? (remove ? tail : tail_more) : slot_write;

  // Picked with a tag waiting, the oldest leaves, else the announce itself
  assign count_picked   = waiting ? count_popped : count_left;
  assign tail_picked    = waiting ? tail_unpicked : slot_write;
  assign first_picked   = waiting ? first_more : first;
  assign first_unpicked = first;

  // Slot write enables, one for each slot
  assign slot_select    = 4'b0001 << slot_write;
  assign write_unpicked = slot_select & {4{announce}};
  assign write_picked   = slot_select & {4{announce & waiting}};

endmodule
