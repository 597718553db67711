.. ===========================================================================
.. s6_slice_clock_tree.rst : slice clock-tree runs S6a to S6c
.. ===========================================================================

====================================
Runs S6a to S6c: slice clock tree
====================================

1 Result
========

Three clock trees were built on the placed slice, each followed by setup and
hold repair at the slow and fast corners with the committed SDC read again on
the tree. S6a and S6b used the placement of the RTL before the output-queue
change (commit 785f477), S6c the placement of commit 13d2391 with the flow
of commit b2b1da9. The figures are listed in this table. Arrivals are the
mean of the register clock pins at the slow corner, with estimated
parasitics.

=====  ===============================  ========  ==========  ===========  ============
Run    Tree                             Register  Setup WNS   Hold, before Hold, after
                                        arrival   after       repair       repair
                                        (ps)      repair (ps) (endpoints)  (WNS, TNS)
=====  ===============================  ========  ==========  ===========  ============
S6a    default clusters, BUFx24 only    266.2     -25.4       10,444       -53.7 ps,
                                                                           -78.4 ns
S6b    clusters of 16 within 25 um,     244.9     not run     7,623        not run
       BUFx8, BUFx12f, BUFx16f
S6c    S6b and clock gates split        210.5     -3.6        6,194        -43.9 ps,
       by 20 um square (268 clones)                                        -57.7 ns
=====  ===============================  ========  ==========  ===========  ============

2 Diagnosis
===========

In S6a the register arrivals at the fast corner spread from 182 to 244 ps.
Every queue entry has one clock gate for a few hundred flops across the whole
slice width, and the tree builder put a subtree of three levels behind it.
The entries' flops therefore came late, and hold failed on every scan hop
from an early flop into a late one and on every input that such a flop
captures. Hold repair stopped at the input-queue data pins:

.. code-block:: text

    tx_req_data[50] -> u_tx_input_queue.g_entry[2].data_q[50]_reg/D
    hold at FF   -85.6 ps   (capture clock 252.8 ps, reference register 166.9 ps)
    setup at SS   67.5 ps

The 91 ps of delay that hold needs at the fast corner become about 160 ps at
the slow corner, so no delay cell can fix both. The fix is in the tree. In
S6c each gate is cloned for every 20 um square of its flops, and the hops
between chains of different gates left the hold list. What remains are the
inputs captured by gated registers and the macro write pins:

.. code-block:: text

    2,048  u_{tx,rx}_input_queue.g_entry[*].data_q[*]_reg/D
      448  u_{tx,rx}_input_queue.g_entry[*].{mask,qpn}_q[*]_reg/D
      235  payload_{data,side}_q[*]_reg/D
      137  u_fill.fill_data[*]_reg/D
    about 1,000  u_bank*_data*.u_macro/{wdata_in,wmask_in}[*]

    tx_req_data[212] -> u_tx_input_queue.g_entry[2].data_q[212]_reg/D
    hold at FF   -43.2 ps   (capture clock 194.4 ps, reference register 150.0 ps)
    setup at SS   37.2 ps

The input budget leaves each input 130 ps for setup inside the slice, and the
5% derates act on the whole clock latency on both sides of the check, because
the reference register and the capturing register share only the root of the
tree. A capturing register that arrives 44 ps after the reference therefore
cannot meet both checks.

3 Macro clocks
==============

In S6c the macro pairs were hung on buffers at 188.8 to 202.1 ps against a
target of 175.5 ps (35 ps before the registers), so they arrive 8 to 22 ps
before the registers. A tap loaded with the 25 fF clock pins directly came
out more than 100 ps late in every trial, and the direct option was dropped.

4 Next
======

The remaining hold misses need the capturing registers of the inputs clocked
no later than the mean: a smaller split square, or clock gates of the input
queues and the payload driven from the first levels of the tree. The routed
slice of S6c carries them into sign-off, where they are listed with their
figures.
