.. ===========================================================================
.. t13_top_grid.rst : top run T13g, grid for the slices' current
.. ===========================================================================

==========================================
Run T13g: top grid for the slices' current
==========================================

1 Cause
=======

The routed top T12 read a static drop of 13.74% (VDD) and 13.43% (VSS) at
the slices' supply nodes and 3.45% and 3.05% at the top's cells, against
the top's share of 2.0% of 0.7 V (record of run T12, section 7). The
sign-off counts each slice at 115.3 mW, 165 mA a net, and draws it at the
middle of each of the slice's 18 M6 supply stripes. The grid had been sized
in run T7 for the top's own 50 mW, with the slices at 0 W.

The own estimate of section 2 on the T12 floorplan reads 13.53% and 12.78%
at the slices and 3.41% and 2.92% at the top's cells, within 0.7 points of
the sign-off, with the worst top cell at x = 1,169 um under ``u_slice6`` as
there. Its worst node per layer over the slice row, from the bump down to
the slice pins, is listed in the table below, in millivolts.

=====  =====  =====  =====  =====  ==========
Net    M9     M8     M7     M6     Slice pins
=====  =====  =====  =====  =====  ==========
VDD    65.39  69.23  83.60  94.73  94.74
VSS    59.78  60.05  71.75  89.45  89.46
=====  =====  =====  =====  =====  ==========

Two thirds of the drop lie in M9 and the bumps' feed. Each bump fed its
1.6 um strap at three points, M9 is taken at 0.4 ohm a square, and half of
the M9 straps had no bump at all. The next part lies between M7 and the
stripe middles. The M7 pairs stood every 10.8 um, so the middle of a stripe
lay up to 5.4 um of 1.3 ohm/um stripe from its nearest via, with 9.2 mA
drawn there. M8 adds little.

2 Estimate
==========

``make top-ir-estimate`` runs ``scripts/ir_estimate.py`` in OpenROAD on a
top database (the floorplan by default) and solves each net with
``analyze_power_grid``. Each slice gets 115.3 mW and the top's cells share
50 mW by area. Before placement the cells are spread evenly over the rows
in the session, and nothing is written back. The feed points are those of
``scripts/bump_sources.py`` for the grid in the database, or those of a
sign-off power file (``IR_SOURCES``) for an older grid. M9 is taken at
0.4 ohm a square, as in the sign-off's model. The script prints the worst
drop per net at the slice pins and at the top cells, and the worst node of
each layer over the slice row.

The solver takes a cell's power from its Liberty model wherever it has
one, and not the power set by the script. With the typical libraries read,
the top's cells drew about 1.9 W at the default activity, and the T12
floorplan read 16.08% at the top cells. The script therefore reads only a
Liberty file that holds none of the design's cells, for the units, and
fails if any master of the design has a model.

The script fails when it cannot read its inputs and when the solver finds
the grid unconnected. ``make top-ir-estimate-bad`` removes every M7 strap
over ``u_slice3`` and must see it fail. It did, on the floorplan of
section 4::

  [WARNING PSM-0039] Unconnected instance u_slice3/VDD at location (637.956um, 178.557um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  FAIL ir_estimate: the solver stopped on VDD, see its messages above

3 Changes
=========

The changes are listed in the table below by commit.

=======  ===================================================================
Commit   Change
=======  ===================================================================
834947d  straps above M6 laid out from the placed slices: three M7 pairs on
         each slice middle, M8 pairs of 1.7 um on the 5.4 um stripe pitch
         beside their stripes, M9 pairs of 2.708 um at 7.416 um, one pair
         on each slice middle
0b91120  bump columns on the slice middles (35.597 um), rows 30 um apart
         from the top edge down, each pad feeding every M9 strap of its net
         under it at 17 points, and the sign-off power file regenerated
5fb1ae9  own estimate (``make top-ir-estimate``) and its bad case
697f20e  estimate: unused imports dropped
=======  ===================================================================

The grid was found in trials with the same solver on the T12 floorplan,
with the rails below M5 taken out and the slices' load alone. Their VDD
figures at the slice pins are listed in the table below.

=======  ===================================================================
Drop     Grid
=======  ===================================================================
94.6 mV  T12
46.3 mV  M8 and M9 pairs of 2.0 um at 6.0 um, with the M7 of T12 and bumps
         at 35.76 x 35 um
12.6 mV  M7 pairs on the slice middles, M8 on the stripes, M9 at 7.416 um,
         bump columns on the slice middles, 5 feed points a strap
10.3 mV  17 feed points a strap, rows 35 um apart from the top edge
8.9 mV   rows 30 um apart
=======  ===================================================================

In the third trial, M9 pairs of 1.78 um at 5.562 um and of 4.562 um at
11.124 um gave 13.1 and 13.5 mV against 12.6 mV for 2.708 um at 7.416 um.

The grid is listed with its widths and pitches in the Ifakara-QPC
specification, section 11. The M7 straps block 14.1% of the M7 tracks
(T12: 13.1%), counted as the tracks on which a 0.032 um wire would come
closer than 0.072 um to a strap. M8 and M9 carry only the grid. pdngen
reported no warning on either floorplan.

4 Results
=========

The floorplans were built with ``make top-floorplan`` and the slice views
of S10, at the die height of main (227.88 um) and, for this run only, at
249.48 um (``DIE_AREA`` 0 0 1454.4 249.48, ``CORE_AREA`` 1.08 1.08 1453.32
248.40, ``SPINE_HEIGHT`` 150.024, not committed). The before figures come
from the floorplan of commit 53ebb42, which holds the grid of T12, with the
feed points of its sign-off power file. Each estimate ran on one thread::

  make top-ir-estimate
  IR_DB=<floorplan> IR_OUT=<folder> [IR_SOURCES=<power file>] \
    openroad -threads 1 -python -exit scripts/ir_estimate.py

The figures are listed in the table below, as a share of 0.7 V. The
estimate at 227.88 um is that of ``make top-ir-estimate`` on
``build/top/results/asap7/qpc_top/base/2_floorplan.odb``.

==========================  ========  ========  ========
Node                        T12 grid  227.88    249.48
==========================  ========  ========  ========
Slice pins, VDD             13.53%    1.27%     1.27%
Slice pins, VSS             12.78%    1.26%     1.26%
Top cells, VDD              3.41%     0.34%     0.31%
Top cells, VSS              2.92%     0.37%     0.32%
==========================  ========  ========  ========

The report at 227.88 um ends as below::

  Net   Node              Drop Of 0.7 V   Worst instance
  VDD   slice pins     8.92 mV    1.27%   u_slice5 (993.9, 178.6)
  VDD   top cells      2.37 mV    0.34%   u_tx_rob.g_entry\[6\].data\[14\]_reg (460.6, 121.8)
  VSS   slice pins     8.80 mV    1.26%   u_slice0 (104.0, 178.2)
  VSS   top cells      2.56 mV    0.37%   u_tx_west_return.return_data\[162\]_reg (635.0, 124.2)

  Worst node per layer over the slice row (mV)
  Net        M9      M8      M7      M6  slice pins
  VDD      6.94    7.18    8.12    8.92     8.92
  VSS      6.75    7.03    8.19    8.80     8.80

Three quarters of what is left lie in M9 and the bumps' feed, and M8, M7
and the stripe run add about 2 mV together. The taller die gives the same
figures, because the grid and the top rows of bumps keep their place over
the slices. Both leave about 5 mV of the top's 14 mV as margin.

5 Not run
=========

- The sign-off's own ``ir`` check, which only a whole sign-off run on a
  routed top makes. Its figures may differ from the estimate's.
- Placement, routing, DRC and LVS with the new grid. The M7 clusters at the
  slice middles, the denser M8 and the wider M9 are unchecked against the
  kit's rules beyond pdngen's own checks, and the router has not yet seen
  the M7 straps.
- The estimate with the placed cells and the power of a routed top: the
  cells were spread evenly over the rows and share 50 mW by area.
- The estimate at 249.48 um on the T12 grid.
