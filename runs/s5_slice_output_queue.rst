.. ===========================================================================
.. s5_slice_output_queue.rst : slice placement run S5
.. ===========================================================================

=======================================
Run S5: response grant into plain flops
=======================================

1 Cause
=======

In S4 every failing endpoint was in the output queues. The response grant was
the rotate enable of 99 read-pointer copies, one for each byte of the head, so
after its 590 ps input budget it passed three buffer levels and a NAND and an
OA211 in front of each copy. The same copies drove the three-way head
multiplexers, and their spread across the slice also cost the response data
outputs up to 29 ps.

2 Fix
=====

The grant now goes into 33 plain flops without reset, one for each byte of
the head and one for the sequence tag, and into one more for the queue's
control. In the cycle after a grant each copy selects entry 1 instead of
entry 0, and at the end of that cycle the entries shift down by one. The head
is a two-way multiplexer under a registered select, and the grant reaches no
logic inside the slice. The occupancy seen by S2 leaves out the granted entry,
so full, the hit latency of 7 cycles and the rate of one response a cycle are
unchanged. The bench figures are ``lookups_gps`` 1.1905 and
``hit_latency_cycles`` 7, as before.

The first placement of the change had all the copies merged into one flop by
synthesis, and its grant flop drove 259 selects through a buffer tree (WNS
-108.0 ps). Each copy is now written in its own process with a keep
attribute, which the synthesis keeps up to the mapped flop. A trial with one
copy for every four bits (66 copies) was worse at placement (WNS -14.3 ps),
because each copy, unbuffered, drives its eight selects at 109 ps clock to
output. One copy for each byte was kept.

3 Result
========

The placement figures (commit b1c8370) are listed in this table.

=====  ========  ========  ============================  ============
Run    WNS (ps)  TNS (ns)  Worst group                   Cells placed
=====  ========  ========  ============================  ============
S4     -51.0     -7.9      grant to pointer copies       32,091
S5     -2.0      -0.015    grant copies to data outputs  about 34,100
=====  ========  ========  ============================  ============

The cell count of S5 is the 35,228 instances of the placed database less the
1,116 macro, tap and boundary instances. The 2,000 more cells than in S4 are
mostly the shift multiplexers in front of entries 0 and 1. The synthesised
area grows from 7,225 um2 to 7,360 um2.

The output-queue paths at placement have this slack (ps):

.. code-block:: text

    tx_rsp_grant -> u_tx_output_queue.g_grant[0].grant_q_reg/D                           60.0
    rx_rsp_grant -> u_rx_output_queue.g_grant[29].grant_q_reg/D                          55.0
    u_tx_output_queue.g_grant[21].grant_q_reg/QN -> tx_rsp_data[170]                     -2.0
    u_rx_output_queue.g_grant[20].grant_q_reg/QN -> rx_rsp_data[165]                      2.0
    u_stage1.bank1_stage2_index[4]_reg -> u_rx_output_queue.g_entry[1].line_q[202]_reg/D   61.1
    u_bank1_tag.u_macro -> u_tx_output_queue.g_entry[1].u_gate                         120.3

Only 10 endpoints are negative, all in one group:

.. code-block:: text

    10     -2.0  u_tx_output_queue.g_grant[*].grant_q_reg -> tx_rsp_data[*]

On the data side the grant copy drives its selects through one placement
buffer (64 ps clock to output and 47 ps of buffer), so that side has no
margin yet. Placement runs no setup repair, and sizing the copies
removes the buffer.

4 Not checked
=============

The placed database in the build tree is the four-bit trial. The S5 figures
come from the report of the run on commit b1c8370, which was not kept. Hold
before the clock tree and IR drop were not analysed. The mutant runs leave
two survivors in this module, both on the term of ``full`` that leaves out
the granted entry. They only slow a read stream, and the workload run measures
the rate only for the transmit engine of slice 2 and the receive engine of
slice 5, without failing on it.
