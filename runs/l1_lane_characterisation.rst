.. ===========================================================================
.. l1_lane_characterisation.rst : run L1, one repeated lane at SS
.. ===========================================================================

========================================
Run L1: repeated lane on M4 and M6 at SS
========================================

1 Lane
======

L1 measures the delay per micrometre of one repeated lane of the spine, on
M4 and on M6, for each repeater cell and spacing, at the slow corner. The
lane is built by ``flow/top/lane_char.tcl`` as a netlist of its own: a
launch flop, a repeater beside it, further repeaters every spacing along a
straight row, and a capture flop one spacing past the last repeater. Both
flops are ``DFFHQNx2_ASAP7_75t_L``. Each spacing gets one lane, and its hop
count is the one that brings the lane nearest to 1.4 mm, as listed in the
table below.

=============  ======  ======  ======  ======  ======  ======
Spacing (um)   100     150     200     250     300     400
=============  ======  ======  ======  ======  ======  ======
Repeaters      14      9       7       6       5       4
Length (um)    1,400   1,350   1,400   1,500   1,500   1,600
=============  ======  ======  ======  ======  ======  ======

The libraries are the NLDM views at SS (0.63 V, 100 C) of LVT, RVT and
SLVT, the list that the top's flow reads at its WC corner. The clock is
ideal with a period of 840 ps. The figure per micrometre is the delay of
the worst path from the first repeater's input to the capture flop's D pin,
divided by the lane length, so it holds every repeater and every hop of
wire of the lane. The delay from the launch clock pin to D adds the flop's
clock to output of about 65 ps and is kept in the tables under ``build/``.

Every figure includes the sign-off's 5% late net derate
(``set_timing_derate -late 1.05 -net_delay``). Without it the figures are
0.9% to 3.5% lower. The sign-off's 5% late cell derate is not applied.

The slew is the worst at any repeater input, against the top's limit of
320 ps. The input capacitance of the receiving pins is listed in the table
below.

==========  ========  ========  ========
Pin         RVT (fF)  LVT (fF)  SLVT (fF)
==========  ========  ========  ========
BUFx12f A   2.176     2.255     2.336
BUFx16f A   2.176     2.255     2.338
BUFx24 A    2.186     2.265     2.345
DFFHQNx2 D  \-        0.550     \-
==========  ========  ========  ========

The three buffers have nearly the same input capacitance, and the larger
ones are slower at every spacing of the sweep (section 3).

2 Parasitics
============

The placement estimate uses ``set_wire_rc -layer`` with the per-layer
resistance and capacitance of the platform's ``setRC.tcl``, because the
tech LEF of ASAP7 carries none. It adds the via stack from the pin up to
the layer at each end. Each layer is timed in a session of its own,
because ``set_wire_rc`` keeps every layer that it is given, and M6 timed
after M4 took the shorter via stack of M4 and came out 0.005 ps/um fast.

For the routed check the lanes were globally routed on M2 to M7 with the
other two horizontal layers at zero capacity, then detailed routed, and
extracted by OpenRCX with the platform's rules (``rcx_patterns.rules``).
The clock is ideal and was not routed. The detailed route left no
violation, and the lanes lie on the chosen layer but for the turns at
their pins, as the router's summaries show (M4 lanes, then M6 lanes)::

  Total wire length = 8718 um.
  Total wire length on LAYER M2 = 5 um.
  Total wire length on LAYER M3 = 2 um.
  Total wire length on LAYER M4 = 8710 um.

  Total wire length = 8721 um.
  Total wire length on LAYER M2 = 5 um.
  Total wire length on LAYER M3 = 1 um.
  Total wire length on LAYER M4 = 11 um.
  Total wire length on LAYER M5 = 2 um.
  Total wire length on LAYER M6 = 8700 um.

Each routed layout was extracted twice. Alone, the lane has no metal near
it. Between neighbours (``extracted, shielded`` in the tables), a grounded
wire of minimum width lies on the track on either side of every lane wire
over its whole length, laid after routing for the extraction only. This is
the densest that a spine lane can be packed on its own layer. The wires
crossing on M3 and M5 and the power straps of a real spine are in neither
case. Laid before routing, with blockages beyond them, the same wires left
some lanes on the far side of a shield, where the router found its way
round the blockages, so they are laid after routing. The resistance and
capacitance of a 400 um hop are listed in the table below, against the
estimate.

=====  ============  ============  ============  ============  ============
Layer  Estimate R    Estimate C    Extracted R   Alone C       Neighbours C
=====  ============  ============  ============  ============  ============
M4     20.3 ohm/um   0.189 fF/um   18.3 ohm/um   0.067 fF/um   0.245 fF/um
M6     11.9 ohm/um   0.176 fF/um   12.3 ohm/um   0.095 fF/um   0.267 fF/um
=====  ============  ============  ============  ============  ============

3 Placement parasitics
======================

The delay per micrometre of every cell and spacing on the placement
estimate is listed in the tables below, in ps/um. Figures in parentheses
exceed the slew limit at a repeater input.

On M4:

=======  ====  ======  ======  ======  ======  =======  =======
Cell     Vt    100 um  150 um  200 um  250 um  300 um   400 um
=======  ====  ======  ======  ======  ======  =======  =======
BUFx12f  RVT   0.669   0.660   0.690   0.732   (0.788)  (0.921)
BUFx12f  LVT   0.551   0.560   0.602   0.653   (0.715)  (0.855)
BUFx12f  SLVT  0.490   0.514   0.564   0.622   (0.689)  (0.834)
BUFx16f  RVT   0.703   0.689   0.716   0.756   (0.811)  (0.947)
BUFx16f  LVT   0.580   0.583   0.621   0.669   (0.730)  (0.868)
BUFx16f  SLVT  0.516   0.533   0.579   0.635   (0.700)  (0.844)
BUFx24   RVT   0.774   0.749   0.769   0.805   (0.860)  (0.997)
BUFx24   LVT   0.639   0.631   0.660   0.703   (0.761)  (0.897)
BUFx24   SLVT  0.567   0.571   0.609   0.661   (0.723)  (0.864)
=======  ====  ======  ======  ======  ======  =======  =======

On M6:

=======  ====  ======  ======  ======  ======  ======  =======
Cell     Vt    100 um  150 um  200 um  250 um  300 um  400 um
=======  ====  ======  ======  ======  ======  ======  =======
BUFx12f  RVT   0.543   0.505   0.501   0.512   0.531   (0.584)
BUFx12f  LVT   0.441   0.417   0.423   0.442   0.465   (0.528)
BUFx12f  SLVT  0.384   0.373   0.387   0.411   0.439   (0.507)
BUFx16f  RVT   0.571   0.527   0.520   0.529   0.543   (0.598)
BUFx16f  LVT   0.466   0.436   0.439   0.455   0.476   (0.536)
BUFx16f  SLVT  0.408   0.389   0.399   0.421   0.447   (0.513)
BUFx24   RVT   0.640   0.576   0.561   0.566   0.578   (0.630)
BUFx24   LVT   0.519   0.477   0.471   0.483   0.500   (0.557)
BUFx24   SLVT  0.457   0.423   0.425   0.443   0.465   (0.528)
=======  ====  ======  ======  ======  ======  ======  =======

BUFx12f is the fastest cell at every spacing on both layers. At 100 um
LVT gains 17% to 19% on RVT, and SLVT 11% to 13% on LVT, and the gains
shrink at the longer spacings, where the wire takes a larger share. The
best is SLVT BUFx12f every 100 um on M4 (0.490 ps/um, 66 ps of slew) and
every 150 um on M6 (0.373 ps/um, 80 ps of slew).

4 Routed lanes
==============

The lanes of both layers were routed with SLVT BUFx12f, the fastest cell of
the sweep, at every spacing. The delay per micrometre of each view is
listed in the tables below, in ps/um, with the worst repeater input slew
in ps.

On M4:

============  =========  ============  =====  ==========  ==============  ===============
Spacing (um)  Placement  Global route  Alone  Neighbours  Slew placement  Slew neighbours
============  =========  ============  =====  ==========  ==============  ===============
100           0.490      0.501         0.297  0.534       66              75
150           0.514      0.524         0.271  0.572       127             144
200           0.564      0.573         0.272  0.631       210             239
250           0.622      0.631         0.279  0.702       313             356
300           0.689      0.693         0.292  0.782       437             499
400           0.834      0.838         0.321  0.950       751             860
============  =========  ============  =====  ==========  ==============  ===============

On M6:

============  =========  ============  =====  ==========  ==============  ===============
Spacing (um)  Placement  Global route  Alone  Neighbours  Slew placement  Slew neighbours
============  =========  ============  =====  ==========  ==============  ===============
100           0.384      0.393         0.295  0.475       45              63
150           0.373      0.381         0.269  0.487       80              116
200           0.387      0.394         0.267  0.520       127             186
250           0.411      0.418         0.271  0.565       185             272
300           0.439      0.442         0.282  0.617       255             377
400           0.507      0.511         0.310  0.730       429             640
============  =========  ============  =====  ==========  ==============  ===============

The global-route estimate adds 1% to 2% to the placement figure. Alone,
the routed lane is faster than the estimate at 100 um by 39% on M4 and
23% on M6, because its wire carries 35% and 54% of the estimate's
capacitance. Between neighbours it is slower than the estimate by 9% on
M4 and by 24% on M6 at 100 um, and by more at the longer spacings. M6
loses most, because between neighbours its wire has more capacitance than
M4's (0.267 against 0.245 fF/um), where the estimate gives it less (0.176
against 0.189 fF/um). Between neighbours M6 is therefore only 11% faster
than M4, both layers are fastest at 100 um, and the slew limit is met up
to 200 um on M4 and 250 um on M6.

The same lanes with LVT BUFx12f, the repeater cell of the top's flow,
were routed as well, with the results listed in the table below (ps/um).

============  ============  =============  ============  =============
Spacing (um)  M4 placement  M4 neighbours  M6 placement  M6 neighbours
============  ============  =============  ============  =============
100           0.551         0.598          0.441         0.539
150           0.560         0.621          0.417         0.537
200           0.602         0.670          0.423         0.561
250           0.653         0.735          0.442         0.600
300           0.715         0.811          0.465         0.647
400           0.855         0.973          0.528         0.754
============  ============  =============  ============  =============

5 Best choice per layer
=======================

The best repeater of each layer is SLVT BUFx12f (``BUFx12f_ASAP7_75t_SL``),
with the figures listed in the table below. The routed figure is the one
between neighbours, which is what the spine's dense lanes approach.

=====  ============  =========  =========  =========  =========
Layer  Spacing (um)  Placement  Slew (ps)  Routed     Slew (ps)
                     (ps/um)               (ps/um)
=====  ============  =========  =========  =========  =========
M4     100           0.490      66         0.534      75
M6     150           0.373      80         0.487      116
M6     100           0.384      45         0.475      63
=====  ============  =========  =========  =========  =========

On M6 the placement estimate is fastest at 150 um and the routed lane at
100 um, and the two spacings differ by less than 3% in either view.
A repeater every 100 um therefore suits both layers. With the flow's
LVT BUFx12f the routed figures at 100 um are 0.598 ps/um on M4 and
0.539 ps/um on M6.

SLVT repeaters count against the SLVT share of at most 35% of the top's
cells (Ifakara-QPC specification, section 12). Run T10 strung 17,734
lane repeaters. Made SLVT, they would add up to 17,734 cells to the 15.1%
of 82,885 cells that the final top of T12 holds, about 36% in all.

6 Shorter spacings and smaller buffers
======================================

Two further runs bracket the best spacing and cell. The same lanes every
50 to 150 um, routed with SLVT BUFx12f (``make lane-char
LANE_WORK=$PWD/build/lane_short LANE_SPACINGS="50 75 100 125 150"``), give
the figures listed in the table below (ps/um).

============  ============  =============  ============  =============
Spacing (um)  M4 placement  M4 neighbours  M6 placement  M6 neighbours
============  ============  =============  ============  =============
50            0.555         0.593          0.493         0.568
75            0.500         0.540          0.412         0.499
100           0.490         0.535          0.384         0.476
125           0.497         0.547          0.371         0.478
150           0.514         0.572          0.373         0.486
============  ============  =============  ============  =============

Between neighbours 100 um remains the best on both layers. The lanes at
100 um in this run repeat those of section 4 within 0.002 ps/um, with a
route of their own.

The smaller buffers BUFx6f, BUFx8, BUFx10 and BUFx12 in LVT and SLVT were
swept on the placement estimate every 50 to 200 um by ``make
lane-sweep`` (section 8). The best of each at its own best spacing is
listed in the table below.

=======  ====  ==========  ==============  ===========  ==============  ===========
Cell     Vt    Input (fF)  M4 spacing      M4 (ps/um)   M6 spacing      M6 (ps/um)
=======  ====  ==========  ==============  ===========  ==============  ===========
BUFx6f   LVT   1.159       125 um          0.597        150 um          0.467
BUFx6f   SLVT  1.200       100 um          0.527        150 um          0.413
BUFx8    LVT   0.823       125 um          0.673        200 um          0.519
BUFx8    SLVT  0.850       125 um          0.591        150 um          0.459
BUFx10   LVT   1.165       125 um          0.621        200 um          0.478
BUFx10   SLVT  1.204       125 um          0.550        150 um          0.421
BUFx12   LVT   1.162       125 um          0.641        200 um          0.490
BUFx12   SLVT  1.202       125 um          0.566        150 um          0.433
BUFx12f  LVT   2.255       125 um          0.548        150 um          0.417
BUFx12f  SLVT  2.336       100 um          0.490        125 um          0.371
=======  ====  ==========  ==============  ===========  ==============  ===========

None is faster than BUFx12f of the same threshold voltage.

7 Against the estimates
=======================

The leg budgets take about 0.55 ps/um on M4 and 0.47 ps/um on M6 (the
specification's 617 ps of repeated M6 over 1.31 mm, section 5.1). The
figures of L1 are compared with them in the table below.

=================================  ==========  ==========
Lane                               M4 (ps/um)  M6 (ps/um)
=================================  ==========  ==========
Leg budget estimate                0.55        0.47
LVT BUFx12f, 100 um, placement     0.551       0.441
LVT BUFx12f, 100 um, neighbours    0.598       0.539
SLVT BUFx12f, 100 um, placement    0.490       0.384
SLVT BUFx12f, 100 um, neighbours   0.534       0.475
=================================  ==========  ==========

The estimate of M4 is the placement figure of the flow's LVT repeater, and
the estimate of M6 holds only with SLVT repeaters between neighbours. The
routed top's 0.87 ps/um comes from lane wires of which 58% lie on M2, at
46 ohm/um (record of run T9, section 1). On one layer between neighbours,
0.7 mm of lane takes 419 ps (LVT) or 374 ps (SLVT) on M4, and 377 ps or
332 ps on M6, against the 300 to 530 ps that the legs leave for the lane
and the 610 ps that it takes now (record of run T12, section 4).

8 Runs
======

The figures come from four runs on the flow of commit 2ef7cde, each on
four threads. Their commands were::

  make lane-char
  make lane-char LANE_WORK=$PWD/build/lane_lvt \
    LANE_CELL_M4=BUFx12f_ASAP7_75t_L LANE_CELL_M6=BUFx12f_ASAP7_75t_L
  make lane-char LANE_WORK=$PWD/build/lane_short LANE_SPACINGS="50 75 100 125 150"
  make lane-sweep LANE_WORK=$PWD/build/lane_small LANE_SPACINGS="50 75 100 125 150 200" \
    LANE_CELLS="BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL \
                BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL \
                BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL"

Their results and times are listed in the table below.

====================  ==========  ==========================================
Folder                Time        Figures
====================  ==========  ==========================================
``build/lane``        5 min 38 s  sections 1 to 5 and 7, SLVT routed
``build/lane_lvt``    6 min 25 s  section 4, LVT routed
``build/lane_short``  5 min 25 s  section 6, spacings of 50 to 150 um
``build/lane_small``  21 s        section 6, smaller buffers
====================  ==========  ==========================================

A placement sweep of nine cells takes about 10 s for a layer, and a
routed layer less than 3 min, nearly all of it in the detailed route. The
tables are ``placement_M4.tsv``, ``placement_M6.tsv``, ``route_M4.tsv``
and ``route_M6.tsv`` in each folder.

9 Open
======

- The extraction between neighbours has no crossing wires on M3 and M5
  and no power straps, which a real spine has, so a dense spine lane can
  be slower still. A lane between two neighbours that switch the other
  way is not covered, because timing takes the coupling as grounded.
- The sign-off's 5% late cell derate is not in the figures.
- Only the slow corner was timed. Hold at the fast corner was not.
- Only BUFx12f was routed (SLVT and LVT). The other cells have the
  placement figures only, and inverter pairs were not tried.
- The spine's drop buffers and tap loads on a lane are not modelled.
