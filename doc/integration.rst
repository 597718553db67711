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
reads the slice's abstract. The slice's LEF and Liberty views are made by
``make top-slice-views``. The final netlist and the parasitics of each level
are written by its sign-off run from the routed database. The views are listed
in the table below with the place under ``build/`` where they are left
(``<level>`` is ``qpc_slice`` or ``qpc_top``).

==========  ======  ===========================================================
View        Level   Built at
==========  ======  ===========================================================
GDS         slice   ``build/slice/results/asap7/qpc_slice/base/6_final.gds``
GDS         top     ``build/top/results/asap7/qpc_top/base/6_final.gds``
LEF         slice   ``build/top/slice_views/qpc_slice.lef``
Liberty     slice   ``build/top/slice_views/qpc_slice_<corner>.lib``, for the
                    ``slow``, ``typical`` and ``fast`` corners
netlist     both    ``build/signoff/<level>/layout/final.v``
SPEF        both    ``build/signoff/<level>/parasitics/<corner>.spef``
SDC         both    ``constraints/<level>.sdc``
==========  ======  ===========================================================

One SDC serves both modes of a level. The variable ``SIGNOFF_MODE`` selects
``func`` or ``shift`` and defaults to ``func``. The SDC units are ps and fF.
Each Liberty view is written in a session that loads only its own corner,
because a session with several corners gives the fast view the slow
clock-to-output delay and hides hold misses at the level above. The top's own
LEF and Liberty views for the chip are to be written from its final database
in the same way (section 9). The macros inside the slices have no GDS, and the chip's DRC and LVS must
treat ``fakeregfile_128x64`` as a black box.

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
stand on a checkerboard of 40 columns 35.597 um apart (a fifth of the slice
pitch, one column on the middle of each slice, the first at x = 32.81 um) and
seven rows 30 um apart from y = 218.88 um down, VDD where the column and row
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
* The top's LEF and Liberty views for the chip, and one Makefile target that
  builds and collects every hand-off view.
* The macro timing and power, which rest on the typical-only macro view and
  stay estimates.
