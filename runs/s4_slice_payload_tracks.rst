.. ===========================================================================
.. s4_slice_payload_tracks.rst : slice placement run S4
.. ===========================================================================

=========================================
Run S4: payload tracks over the macro row
=========================================

1 Cause
=======

A trial global route of the S3 placement overflowed 3,635 times, all at the
two ends of the macro row, where payload bits on every M6 track over the
macros turned down towards their flops. Between S3 and S4 the flow also left
``scan_en`` free during implementation, so that repair buffers its net of
about 8,600 pins and sees the shift paths, and the core margins were set.

2 Fix
=====

The payload pins over the macro row take every second M6 track (216 bits),
and the rest of the bus enters on M4 and M6 below the row.

3 Result
========

The figures before and after are listed in this table.

=====  ========  ========  ==============================  =================
Run    WNS (ps)  TNS (ns)  Trial global-route overflow     Utilisation
=====  ========  ========  ==============================  =================
S3     -28.5     -5.9      3,635                           53.4%
S4     -51.0     -7.9      0 (41.5% usage, 82 s)           53.6%
=====  ========  ========  ==============================  =================

The worst endpoints of S4, grouped by start and end (count, worst slack in
ps), are all in the output queue:

.. code-block:: text

    78    -51.0  tx_rsp_grant -> u_tx_output_queue.g_read[*].pointer_q[*]_reg/D
    62    -34.6  rx_rsp_grant -> u_rx_output_queue.g_read[*].pointer_q[*]_reg/D
   211    -29.1  u_rx_output_queue.g_read[*].pointer_q[*]_reg/QN -> rx_rsp_data[*]
   228    -21.9  u_tx_output_queue.g_read[*].pointer_q[*]_reg/QN -> tx_rsp_data[*]

The grant is the rotate enable of 99 pointer copies spread across the slice,
so after its 590 ps budget it needs three buffer levels. The copies that keep
the output side short are what make the grant side long. S4 misses the 42 ps
allowed at placement by 9 ps. A registered head with the next entry prefetched,
where the grant only selects between two registered values, removes both
paths and is the next RTL change. Placement runs no setup repair, so these
figures are before any sizing.

4 Not checked
=============

Hold before the clock tree (-9 ps on ``scan_in`` to a scan input) was not
repaired, and IR drop was not analysed.
