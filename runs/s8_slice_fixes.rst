.. ===========================================================================
.. s8_slice_fixes.rst : slice run S8, fixes for the misses of S7
.. ===========================================================================

=====================================
Run S8: fixes for the misses of S7
=====================================

1 Change
========

S8 is the slice of commit 3a7bddd, built from synthesis to GDS with the
committed flow. It carries one RTL change and three flow changes, each for
a miss of the S7 sign-off run.

- Miss registers (setup -107.6 ps in S7). The data register of each miss
  register chose between request and fill data by ``allocate``, whose miss
  decision comes from the tag compare late in the cycle and then fanned out
  to 256 select pins. It now chooses by its own state: allocate needs an
  idle register and a fill can only be taken while waiting, so the two
  never meet and the function is unchanged. The bench passed 11 of 11.
- Drop at the macros (1.16% in S7, against 1.0%). Each macro drew its
  current through its M4 supply strips to the core grid's two M5 pairs
  above it. The macro grid now has its own M5 straps every 1.08 um over the
  macro, joined to M4 and to M6. Timed on the S7 layout with the macros at
  3 mW and the cells left out, the worst drop fell from 0.41% to 0.09% in
  the project's own estimate; doubling the core's M5 pitch instead gave
  0.18%.
- Scan-enable slew (527 pins over the limit in S7). ``repair_design`` now
  runs after the tree, ahead of timing repair. It found 11 nets over the
  slew limit and put 28 buffers on them.
- ``scan_out`` without buffers. Each tied scan output gets a BUFx4 beside
  the last flop of its chain when the chain is stitched.

2 Result
========

The figures of S7 and S8 are listed in this table. Timing after the tree
is the flow's, with placement parasitics.

=============================  ====================  ====================
Figure                         S7                    S8
=============================  ====================  ====================
Setup after the tree           -1.9 ps               +0.04 ps
Hold after the tree (FF)       -17.8 ps              -16.8 ps
Hold buffers                   3,759                 360
Global route overflow          0                     0
Global route wire length       542,337 um            532,932 um
Detailed route, pass 0         14,794                9,014
Detailed route, pass 1         1,823                 1,459
=============================  ====================  ====================

Hold repair after the tree stopped at 360 buffers with 4,387 failing
endpoints at the start: the input-queue registers, whose setup from the
685 ps input budget leaves no room for delay. These wait for budget
version 2.
