.. ===========================================================================
.. integration.rst : chip integration notes of Ifakara-QPC
.. ===========================================================================

==============================
Ifakara-QPC integration notes
==============================

1 Block
=======

Ifakara-QPC is handed to chip integration as one hardened block,
``qpc_top``, which contains eight placed copies of the hardened slice
``qpc_slice``. The ports, registers and ordering rules are specified in
Ifakara-QPC interface, and the construction in Ifakara-QPC specification.

2 Hand-off views
================

Each level is built by its own flow, the slice first and then the top, which
reads the slice's abstract and timing models from ``make top-slice-views``.
The views handed to chip integration are written by ``make views`` from the
final database of each level into ``build/views/<level>/`` (``<level>`` is
``qpc_slice`` or ``qpc_top``). The results folders are given by
``SLICE_FINAL`` and ``TOP_FINAL``, which default to
``build/slice/results/asap7/qpc_slice/base`` and
``build/top/results/asap7/qpc_top/base``. The views of each level are listed
in the table below.

========  ==========================  =========================================
View      File                        Written by
========  ==========================  =========================================
GDS       ``<level>.gds``             copy of the flow's ``6_final.gds``, the
                                      top's with the slice GDS merged
LEF       ``<level>.lef``             ``write_abstract_lef
                                      -bloat_occupied_layers``, obstructions
                                      opened at the edge pins, ``VDD`` and
                                      ``VSS`` pins
Liberty   ``<level>_<corner>.lib``    ``write_timing_model`` at ``slow``,
                                      ``typical`` and ``fast``
netlist   ``<level>.v``               ``write_verilog`` without supply pins,
                                      fill, tap and decap cells removed
netlist   ``<level>_pg.v``            ``write_verilog -include_pwr_gnd``, every
                                      cell including fill, tap and decap
SPEF      ``<level>_<corner>.spef``   OpenRCX with the kit's
                                      ``rcx_patterns.rules``
SDC       ``<level>_<mode>.sdc``      ``write_sdc`` of the mode ``func`` or
                                      ``shift``
manifest  ``manifest.tsv``            source database, commit and SHA-256 of
                                      every view
========  ==========================  =========================================

Each Liberty view is written in an OpenROAD session that loads only its own
corner, because a session with several corners gives the fast view the slow
clock-to-output delay and hides hold misses at the level above. The clock
ports have no driving cell there, because the model would count that cell
into every arc, and source latency is left to the level above. The clock is
propagated over the SPEF of the corner, so every arc contains the clock
insertion delay inside the level. The top's models time each slice by the
slice model of the same corner. The models list ``VDD`` and ``VSS`` as input
pins without arcs.

The kit's extraction rules hold one RC model, so the three SPEF files of a
level come from one extraction and carry the same parasitics. With
``VIEWS_TOP_SPEF=0`` the top's extraction is left out. The top's models and
SDC then take their parasitics from placement, which the manifest states, and
``make check-views`` fails on the missing files.

One constraint file serves both modes of a level, selected by
``SIGNOFF_MODE``. For each mode it is read with the final database, the three
corners and their SPEF, and written out by ``write_sdc``, so the views' SDC
holds only OpenSTA commands and numbers. Each port budget counts from the mean
clock arrival at the level's registers. The SDC states it as an input or
output delay with ``-reference_pin`` at the register clock pin nearest that
mean at every corner, and the clocks are propagated. Times are in ps and
capacitances in fF, as in the Liberty views.

The register file ``fakeregfile_128x64`` has no layout in the kit, so its
cell is empty in both GDS files, which the manifest lists. The chip's DRC and
LVS must treat it as a black box.

``make check-views`` checks that the views of each level agree with each
other, by the rules in the table below. A rule that cannot be judged, because
a file is missing or cannot be read, fails.

==========================  ===================================================
Rule                        Condition
==========================  ===================================================
files                       every view of the table above exists
LEF pins in Liberty         the LEF pins are exactly the pins of the Liberty
                            cell, at every corner
LEF pins in netlist         the LEF signal pins are exactly the ports of the
                            module in ``<level>.v``
LEF pins in supply netlist  the LEF pins, ``VDD`` and ``VSS`` among them, are
                            exactly the ports of the module in
                            ``<level>_pg.v``
SDC ``<mode>``              the SDC reads in OpenSTA on ``<level>.v`` without
                            an error or warning and sources no other file
SPEF ``<corner>``           the design is the level, and every ``*D_NET``
                            name, through ``*NAME_MAP``, is a net of
                            ``<level>.v``
==========================  ===================================================

``make check-views-bad`` runs the same check on four broken copies of the
slice views, with a LEF pin renamed, an SDC naming a port that the slice
lacks, a SPEF net renamed and a SPEF missing. It passes only when each copy
fails on its own rule. ``make signoff`` builds the views after both levels
and runs both checks.

3 Placement
===========

The block is a row of eight slices above a spine, about 1,360 um wide and
210 um high. The die size is fixed by the top floorplan. The block is placed
unmirrored, with the neighbours it serves on the sides given in the table
below.

=========================  =======================  ===========================
Neighbour                  Side of the block        Ports
=========================  =======================  ===========================
transmit engine            west, at spine height    ``tx_*``
receive engine             east, at spine height    ``rx_*``
payload source (parser)    west, at slice height    ``pl_in_*``
payload sink (DMA engine)  east, at slice height    ``pl_out_*``
context fetch unit         south, middle            ``fl_*``
APB bridge                 south, west of middle    ``apb_*``, ``pclk``,
                                                    ``presetn``
core clock                 south, middle            ``clk``
core reset and scan        south, east of middle    ``rst_n``, ``scan_*``
=========================  =======================  ===========================

Inside the block the slices ``u_slice0`` to ``u_slice7`` stand from west to
east along the north side, all unmirrored, with channels of 12 um between
them. The top floorplan places them by query at one pitch, snapped to a grid
that every routing layer's tracks share, so each slice's pins lie on the top's
tracks. The block routes signals on M1 to M7 and its power grid on M8 and M9,
so chip signals must not cross it.

4 Clocks and resets
===================

``clk`` enters at the middle of the south edge on M5, where the block's clock
trunk starts, and ``pclk`` enters beside the APB port. The two clocks are
asynchronous. The block's clock latency to its port registers is part of its
Liberty view, and the port budgets of section 5 count from the mean arrival
at those registers.

``rst_n`` and ``presetn`` are asserted asynchronously and synchronised
inside, so the chip may drive them from any clock. Their minimum lengths, and
what each does alone, are given in Ifakara-QPC interface, section 6. The
transmit and receive engines, the CFU and the payload owner must share the
core reset with the block, because the fill link restarts with full credits on
both sides only when the CFU is reset with it.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains
0 to 7 run on ``clk`` and chain 8 on ``pclk``. Every scan flop has only an
inverted output, so each chain inverts at every stage, which the test pattern
generator must know. ``scan_en`` must be 0 in functional operation.

5 Port timing
=============

The block's ports are budgeted against the mean clock arrival at its port
registers. The delays that the chip may spend outside the block are listed in
the table below. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output sees 4 fF.

===============  ===========  ===============================================
Ports            Clock        Delay outside the block, input and output
===============  ===========  ===============================================
``tx_*``         ``clk``      340 ps
``rx_*``         ``clk``      420 ps
``pl_*``         ``clk``      300 ps
``fl_*``         ``clk``      460 ps
``apb_*``        ``pclk``     5 ns
``scan_*``       both         half the clock period
===============  ===========  ===============================================

Every input enters a register through at most the slice hash, and every output
comes from a register, so the block adds no combinational path between two
neighbours.

6 Payload bus
=============

The receive payload bus belongs to the packet path. It crosses the block from
``pl_in_*`` on the west edge to ``pl_out_*`` on the east edge through one
register stage in each slice, which its owner fixes, so the block adds exactly
eight stages. The stages have no reset and no enable and are not clock-gated,
and the core reset does not touch the bus. Each bit enters and leaves at the
height and on the layer of the end slices' pins, and runs straight across every
channel between slices.

The stages are scan flops and sit in the chains, so the bus carries scan data
while ``scan_en`` is 1. The DMA engine must ignore ``pl_out_*`` in test mode.

7 Obligations of the neighbours
===============================

7.1 Transmit and receive engines
--------------------------------

Each engine must keep the handshake and reset rules of Ifakara-QPC interface,
sections 2.2 and 6.1. The chip must make sure in particular that no request
valid is asserted while ``rst_n`` is low, that valid and the request fields
are held until the request is accepted, and that each engine takes a response
in every cycle in which one is presented, because the response port has no
backpressure.

7.2 Context fetch unit
----------------------

The CFU must keep the fill-link rules of Ifakara-QPC interface, section 2.4.
The block relies most on two of them. The CFU serves messages in the order in
which they leave the block, which lets a fill after an eviction of the same
queue pair see the evicted data, and it keeps the credits in both directions.
The CFU shares the core reset with the block, and both sides restart with full
credits.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its top grid is a mesh of
M8 and M9 over the whole block, which the chip feeds from bumps. The bumps
stand on a checkerboard of 40 columns 35.366 um apart (a fifth of the slice
pitch, one column on the middle of each slice, the first at x = 37.231 um) and
nine rows 30 um apart from y = 251.82 um down, VDD where the column and row
numbers, counted from the west column and the top row, add up to an even
number. Each 16 um pad lands on every M9 strap of its own net that runs under
it. The rows are counted from the top edge, where the slices stand, so a
taller die adds rows at the bottom. The static IR drop of the block is
budgeted at 3% of the supply, 1.0% inside each slice and 2.0% in the top grid,
counted from the bumps. The chip's own drop to the bumps comes on top of it.
For the IR analysis each of the 80 macros is taken at 3 mW, an estimate,
because the macros have no power model.

9 Open items
============

The items below are not yet signed off.

* Sign-off of the slice, of the top and of the flat timing run across both
  levels.
* The second version of the slice port budgets, made once from flat timing.
* The hand-off views of the revised slice and top, which ``make views``
  writes once both levels are routed again.
* The macro timing and power, which rest on the typical-only macro view and
  stay estimates.
