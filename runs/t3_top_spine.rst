.. ===========================================================================
.. t3_top_spine.rst : top runs T3 and T3b on the restructured spine
.. ===========================================================================

================================================
Runs T3 and T3b: top placement of the new spine
================================================

1 Change
========

The RTL of commit 0ef35a6 replaced the top's spine (review finding R19):
a request queue of three at the middle for each engine, loaded from the
port bus in cycle 0, return arbiters for each half row, a reorder buffer
with two write ports, and a kept module ``qpc_spine_tap`` beside each slice
that holds the slice's grant copies and its stage of the return and fill
chains. The flow of commit b51e0b9 places it. The slice views come from the
slice's clock-tree database of run S7, in one session per corner.

The slice had grown to 166.536 um at commit 13d2391, so the die is now
1,431.36 x 227.88 um, with the spine at 128.52 um, the height that the
specification's wire count asks for. Regions hold the ingress, reorder
buffer and near return register at each end, the fill link, transmit queue
and far return registers at the middle, the receive queue 125 um east of
it, and each tap in a band of 21.6 um under its slice.

2 Faults found on the way
=========================

Each of these stopped a stage or spoilt a placement, and each fix is in the
committed flow or RTL.

- The power grid stopped on row pieces left in the gaps between slices
  (PDN-0179). The rows now stop one macro halo below the slice row across
  the whole width.
- Timing-driven global placement stopped in its trial buffering on a port
  buffer of the request bus (``RSZ-2008 ... wire step options empty``). It
  is off, since the regions fix where the spine's logic goes.
- Synthesis merged the two ends' ready copies (``local_open``), which hold
  the same value, so the receive copy drove ``tx_req_ready`` from 1.4 mm
  away. Each copy now has a keep attribute (commit e498f95).
- The placer pulled port buffers towards their logic and left up to 600 um
  of unbuffered wire to the pin (477 ps at ``rx_req_ready``). Spine port
  buffers are now moved to their pins before the repeaters are strung.
  Moved to the edge of the rows, the payload ports' buffers piled up beyond
  the legaliser's reach (DPL-0036, 329 cells), so they stay where the
  placer puts them.
- The legaliser keeps an inclusive region to its group's members, and
  refused 420 port buffers inside the end bands (DPL-0036). Cells added by
  repair now join whatever region they land in.

3 Result
========

T3 is the first complete placement (commit b51e0b9 less the last three
fixes), T3b the placement of commit b51e0b9. In T3b only the detailed
placement step was run again on the database that global placement and
resizing had written, after the region fix. Timing is at the slow corner
with ideal clocks and placement parasitics, before any timing repair (the
flow repairs after the clock tree). The global route was a trial on the
placed database with the slice abstract as written and no rounds to remove
overflow.

The figures are listed in this table.

=========================  ================  ===============
Figure                     T3                T3b
=========================  ================  ===============
WNS                        -598.0 ps         -616.5 ps
TNS                        -122.6 ns         -199.8 ns
Worst path                 ready copy to     ready copy to
                           the other port    middle queue
Global route overflow      not run           1,308,817
M2 usage                   not run           52.2%
=========================  ================  ===============

Run T2, on the old spine, had 3,998,792 track units of overflow and M2 at
81.9% in the same kind of first route. 83% of the overflow markers of T3b
lie between y = 100 and 140 um, at the upper edge of the spine and in the
first gcells of the slice row, where the written abstract leaves no
horizontal track. The flow's own global route runs on the opened abstract,
with a notch at each slice pin, and was not run here. Another cluster lies
at the die's west and east margins, where the payload wires run from the
ports down to their buffers in the spine and back up to the end slices.

The worst paths of T3b are listed in this table (endpoints grouped by bus).

=========  ========  ======================================================
Slack, ps  Paths     Start and end
=========  ========  ======================================================
-616.5     2         transmit ready copy to the request queue's count
-418.4     7         reset distribution register to the east arbiters
-399.8     2         receive ready copy to its queue's count
-295.1     708       receive queue head to the slices' request data
-164.8     95        slice response data to the west return register
=========  ========  ======================================================

4 Next
======

Timing repair has not been applied to these paths yet. The flow's repair
runs after the clock tree, so the spine paths are
judged there. Two causes are structural and need work before that:

- One reset distribution register drives every synchronous reset of the
  top across 1.4 mm. Copies of it beside each region are needed.
- The payload buffers at the die's margins route through the narrow strip
  between the die edge and the end slices.

The clock tree, the global route with the opened abstract and the detailed
route of the top were not run on this placement.
