.. ===========================================================================
.. s9_slice_grid.rst : slice run S9, macro grid without a halo
.. ===========================================================================

=========================================
Run S9: the macro grid without a halo
=========================================

1 Change
========

In S8 the top row's VSS rail dropped 3.75% at the slice's west edge. The
macro grid added in S8 kept its own straps over the macros, and its 2 um
halo took the core grid's straps away from the row below the macro row,
which then reached its vias only at the far ends. Commit de15745 builds
the macro grid without a halo. On the S8 database that gave the rail 91
vias instead of 19.

S9 is the slice of commit fe04232 (the RTL of S8 with that grid), built
from synthesis to GDS with the committed flow in a build of its own. The
sign-off command was run on it in three parts (``--only layout``,
``--only decks`` and the timing checks ``corners``, ``parasitics``,
``slack``, ``clocks`` and ``electrical``). The clocks check was still in
its shift-mode audit after an hour and had not reported when this record
was written (it passed on S8). The function checks, the SDC checks and the
record were not run on S9.

2 Result
========

The figures of S8 and S9 are listed in this table, all from sign-off.

==============================  ========================  ========================
Figure                          S8                        S9
==============================  ========================  ========================
Drop, VDD                       0.63%                     0.57% (4.02 mV)
Drop, VSS                       3.75%                     0.48% (3.34 mV)
Setup (func, SS)                -94.0 ps, 705 endpoints   -98.1 ps, 727 endpoints
Outputs (func, SS)              -22.1 ps, 246             -24.4 ps, 335
Hold (FF)                       -20.5 ps                  -21.7 ps, 674 endpoints
Slew over 320 ps (SS)           164 pins                  116 pins
Detailed route, passes 0 to 3   9,014 to 35               14,209, 1,793, 1,257, 36
Routing check                   29 rules, 4 shorts        17 rules, 4 shorts
LVS shorts                      3                         1
DRC                             4 M4.S.1                  2 M4.AUX.3
Power                                                     114.1 mW
Cells (taps and fill aside)     40,058, 12.8% SLVT        40,068, 12.8% SLVT
==============================  ========================  ========================

The scan shift simulation on the S9 netlist passed (``make
check-scan-slice``: 8 chains of 1,042 to 1,043 flops, none off a chain).

Both rails are now within the slice's share of 1.0%, so the pending rows
for the VSS drop and for M4.S.1 were removed. The sign-off named both rows
as passing (``nothing fails under the pending row``). The remaining
routing violations lie at the same places as in S8: a VDD strap beside the
east payload pins at x = 163.5 um, and the M3 straps over the middle of
the core. The timing misses are those of S8 within a few picoseconds; the
design did not change there.

3 Open
======

- Setup at the write-buffer lane gates, the output budget, the port-wire
  slew and the hold at the inputs stand as in S8, in ``signoff/pending``.
- The VDD strap at x = 163.5 um next to the east payload pins still takes
  a short and the DRC markers in every run. The strap or the pins beside it
  must move.
