.. ===========================================================================
.. s2_s3_slice_queues.rst : slice placement runs S2 and S3
.. ===========================================================================

======================================
Runs S2 and S3: slice queue timing
======================================

1 Cause
=======

Run S2 placed the slice at commit 7b5f338, in which the response and message
queues had already been changed so that a late grant only moves pointers. The
slice missed by 91 ps. The worst endpoints, grouped by start and end, were
these (count, worst slack in ps):

.. code-block:: text

   256    -91.1  u_tx_output_queue.read_q[*]_reg/QN -> tx_rsp_data[*]
   256    -70.0  u_rx_output_queue.read_q[*]_reg/QN -> rx_rsp_data[*]
     3    -58.1  rx_req_valid -> u_rx_input_queue.tail_q[*]_reg/D
     3    -57.7  tx_req_valid -> u_tx_input_queue.tail_q[*]_reg/D

The read pointer of the output queue drove 32 multiplexers from each flop,
which the placer buffered in three levels (BUFx6f, BUFx10, BUFx2: 160 ps)
before the OA222 of each output bit, against a response budget that leaves
215 ps inside the slice. The request valid, which arrives 685 ps into the
cycle, passed an input buffer, a placement buffer, an XNOR and an AND to reach
the tail pointer.

2 Fix
=====

Commit e6fdb08 gives the read pointer one copy for each byte of the head, so
each flop drives eight multiplexers, and registers the request valid alone,
advancing the tail pointer one cycle later from registered state.

3 Result
========

The figures before and after are listed in this table.

=====  ========  ========  ===============================================
Run    WNS (ps)  TNS (ns)  Worst endpoints
=====  ========  ========  ===============================================
S2     -91.1     -33.3     read pointer to response pins
S3     -28.5     -5.9      read pointer to response pins, grant to pointer
=====  ========  ========  ===============================================

S3 is within the 42 ps allowed at placement. Both figures come from
OpenSTA on the placed database with placement parasitics, before clock-tree
synthesis and timing repair, which the flow has not reached yet.
