.. ===========================================================================
.. s6_slice_clock_tree.rst : slice clock-tree and routing runs S6
.. ===========================================================================

===============================================
Runs S6a to S6c: slice clock tree and routing
===============================================

1 Result
========

Three clock trees were built on the placed slice, each followed by setup and
hold repair at the slow and fast corners with the committed SDC read again on
the tree. S6a and S6b used the placement of the RTL before the output-queue
change (commit 785f477), S6c the placement of commit 13d2391 with the flow
of commit b2b1da9. The figures are listed in this table. Arrivals are the
mean of the register clock pins at the slow corner, with estimated
parasitics.

=====  ===============================  =========  ============  ============  ============
Run    Tree                             Register   Setup WNS     Hold fails    Hold after
                                        arrival    after repair  before        repair
                                        (ps)       (ps)          repair        (WNS, TNS)
=====  ===============================  =========  ============  ============  ============
S6a    default clusters, BUFx24 only    266.2      -25.4         10,444        -53.7 ps,
                                                                               -78.4 ns
S6b    clusters of 16 within 25 um,     244.9      not run       7,623         not run
       BUFx8, BUFx12f, BUFx16f
S6c    S6b and clock gates split        210.5      -3.6          6,194         -43.9 ps,
       by 20 um square (268 clones)                                            -57.7 ns
=====  ===============================  =========  ============  ============  ============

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

4 Routing of S6c
================

The clock-tree database of S6c was routed with the flow of commit 70e808c,
on 8 threads. Global routing found no overflow, with 531,046 um of wire and
M6 the fullest layer:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)
    M2              334356        128393           38.40%
    M3              461528        241072           52.23%
    M4              357435        189563           53.03%
    M5              370684         78604           21.21%
    M6              262148        161681           61.68%
    Total          1786151        799313           44.75%    overflow 0

Hold repair after global routing was tried first and managed about 50
iterations a minute against 4,201 failing endpoints, so it was stopped and is
now skipped in the flow. Detailed routing then took 55 minutes for its first
pass and left 17,308 violations, most on M2 and M3:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0    604      0    242      0    168      0     19      0      1
    Metal Spacing       73    460      0   1710      0    615      0     80      0    118
    Short                0   1465     80    726     12    421     21     75     17     61
    eolKeepOut           0   3375      0    811      0    725      0     69      0      3

The second pass ran at about 10% in 7.5 minutes, which put the end of
detailed routing beyond the time left for the run, so it was stopped. No
routed database, GDS or hand-off view of the slice exists yet. The pin-access
step alone took 7 minutes.

5 Trial with 10 um squares
==========================

A tree built on the same placement with the clock gates split by 10 um
squares (633 clones) and no repair was measured with estimated parasitics:
the middle 80% of register arrivals lay within 9 ps at the fast corner
(139.9 to 148.8 ps), and 4,754 endpoints failed hold before repair against
6,194 with 20 um squares. The macro pairs came out only 5 to 15 ps ahead of
the registers. The input-queue data pins still showed -33.7 ps of hold at FF
with 11.0 ps of setup at SS before repair.

6 Next
======

Detailed routing must come down to well under an hour before the slice can
be routed in a working session. The first pass's violations sit mostly on
M2 and M3, where the cells' pins are reached. Where they cluster was not
read, because the run stopped before a violation report was written. The
global-route layer adjustments on M2 and M3 and cell padding are the first
candidates, to be judged on the congestion map at global route.

The hold misses at the inputs need the capturing registers clocked no later
than the mean, or budgets of version 2 that leave room for the delay. The
macro write pins need delay cells, which an ECO on the routed database adds.
