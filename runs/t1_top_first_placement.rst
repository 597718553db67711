.. ===========================================================================
.. t1_top_first_placement.rst : first placement of the top level
.. ===========================================================================

=====================================
Run T1: first placement of the top
=====================================

1 Result
========

The top was placed with the abstract and slow-corner Liberty view of the
placed slice (S4), using the top flow as committed in 9a8351e. Timing at
the slow corner with placement parasitics, before repair, misses by far on
every spine path. The worst endpoints, grouped by start and end (count, worst
slack in ps), are these:

.. code-block:: text

   901   -580.1  u_rx_ingress.slice_data[*]_reg/QN -> u_sliceN/rx_req_data[*]
   109   -573.8  u_tx_ingress.slice_mask[*]_reg/QN -> u_sliceN/tx_req_mask[*]
   818   -539.6  u_tx_ingress.slice_data[*]_reg/QN -> u_sliceN/tx_req_data[*]
   101   -507.9  u_fill_link.slice_message_grant[*]_reg/QN -> u_fill_link.middle_data[*]_reg/D
   146   -490.4  u_tx_return_arbiter.slice_grant[*]_reg/QN -> u_tx_return_arbiter.return_data[*]_reg/D
     1   -476.9  u_config_sync.core_enable_reg/QN -> rx_req_ready
   128   -304.5  u_rx_rob.response_data[*]_reg/QN -> rx_rsp_data[*]

WNS is -580.1 ps and TNS -789.2 ns.

2 Diagnosis so far
==================

The request broadcast runs from the request registers at each end to the
slice pins across up to 1.2 mm and must arrive within the 130 ps that the
slice budget leaves after 685 ps outside. The return and fill-message chains
end in registers at the middle and start at grant registers there, so each
crosses half the row twice in one cycle. None of these paths has repeaters
planned on the upper layers yet, and placement runs no repair. The paths to
the response ports start at the reorder-buffer entries at the ends of the
spine. These figures say that the spine needs its repeater plan and
probably the request register moved towards the middle, which the credit-loop
rule of the specification then ties to deeper input queues.

3 Not checked
=============

No repair, clock tree or route was run on the top, and hold was not read.
