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

The fourth pass left 35 violations (S7: 45). The final database has
40,058 cells with taps and fill aside, 12.8% of them SLVT, counted as for
S7 (40,484, 11.5%). The scan shift simulation on the final netlist passed
on all eight chains (1,042 or 1,043 flops each, none off a chain).

3 Sign-off
==========

Every check of ``signoff`` was started on S8, in four parts with ``--only``
(function checks, layout and timing checks, DRC and LVS, the SDC checks).
The SDC checks (sdc, constrained, exceptions) had finished their functional
mode and were still in the shift mode when the session's work stopped, so
they have no S8 result; on S7, with the same constraints, they passed. The
record check failed, because ``runs/signoff.csv`` has no row for the slice
yet, and it stands in the pending list.
The figures of the checks that failed in S7 or S8 are listed in this table.

=======================  ===================  =============================
Check                    S7                   S8
=======================  ===================  =============================
Setup, func, SS          -107.6 ps, 1,272     -94.0 ps, 705 endpoints
                         endpoints
Output setup, func, SS   -16.9 ps, 132        -22.1 ps, 246 outputs
Hold, SS / FF            -31.9 / -21.0 ps     -17.0 / -20.5 ps
Slew, SS                 527 pins, 569 ps     164 pins, 486 ps
Port buffers             8 scan_out ports     pass
Routing                  27 rules, 5 shorts   29 rules, 4 shorts
LVS                      2 shorts             3 shorts
DRC, M4.S.1              2 markers            4 markers
IR drop, VDD             1.16%                0.63%
IR drop, VSS             1.14%                3.75%
=======================  ===================  =============================

The miss registers no longer limit setup. The worst path now runs from the
stage-1 pointer register to a write-buffer lane's clock-gate enable. The
scan-enable slew is gone. The pins still over the slew limit are the wires
from the ports to their input buffers (486 ps at ``input732/A``).

The straps over the macros brought VDD to 0.63%, but VSS rose to 3.75%.
The worst nodes lie on the top row's VSS rail at the west edge (26.2 mV at
``input542``, y = 59.4 um). That rail runs inside the macro grid's 2 um
halo, where the core grid's straps and their vias to the rail are now left
out, so the rail is fed only along its length. The own estimate before the
run counted only the macros' current and did not see it. The grid of the
following commit builds the macro grid without a halo. Built again on the
S8 database, that grid gives the rail 91 vias to M5 along the slice, where
the 2 um halo left 19. No routed run has been made with it yet.

The other checks passed, or had nothing to judge: lock, design, bench,
coverage, mutants (29 of 30 and 20 of 20), size, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, corners, parasitics, power,
clocks. Levels, goals, faults, frozen, antenna and rebuilt had nothing to
judge.
