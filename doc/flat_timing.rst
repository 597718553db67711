.. ===========================================================================
.. flat_timing.rst : flat timing across the top and its slices
.. ===========================================================================

==============================
Flat timing of qpc_top
==============================

1 Design
========

``qpc_top`` holds eight copies of the hardened slice ``qpc_slice``,
``u_slice0`` at the west end to ``u_slice7`` at the east end. Each level is
signed off on its own, the top with the slice as a Liberty model, so neither
sign-off times a path that crosses a slice edge with the wires and clock tree
of both levels. The flat run times ``qpc_top`` with the netlists and the
extracted parasitics of both levels, so every path from a top register into
a slice register, and back, is timed on the routed layout. Its per-port slack
and the clock-relative times at each slice pin are the input to the second
version of the slice port budgets (Slice port budgets, section 1).

2 Runs
======

The run is made by ``make flat-timing`` (``-j2`` runs two sessions at once),
one OpenSTA session for each mode and corner. The sessions are listed in this
table.

=====  ======  =====  ==========
Mode   Corner  Check  Libraries
=====  ======  =====  ==========
func   slow    setup  ASAP7 SS
func   fast    hold   ASAP7 FF
shift  slow    setup  ASAP7 SS
shift  fast    hold   ASAP7 FF
=====  ======  =====  ==========

Each session reads the NLDM views of the LVT, RVT and SLVT cells at its
corner. The register file ``fakeregfile_128x64`` has only a typical view,
which every session reads. Its cells get the 10% derate of the slice constraints, because
the top constraints do not contain them.

Each session reads the inputs in this table. Each path can be set by the make
variable of the same name.

========================  ======================================================
Variable                  Default
========================  ======================================================
``FLAT_SLICE_NETLIST``    ``build/slice/results/asap7/qpc_slice/base/6_final.v``
``FLAT_TOP_NETLIST``      ``build/top/results/asap7/qpc_top/base/6_final.v``
``FLAT_SLICE_SPEF``       ``build/signoff/qpc_slice/parasitics/<corner>.spef``,
                          else ``6_final.spef`` beside the slice netlist
``FLAT_TOP_SPEF``         ``build/signoff/qpc_top/parasitics/<corner>.spef``,
                          else ``6_final.spef`` beside the top netlist
========================  ======================================================

The parasitics of the top are read first and then those of the slice, once
for each instance under its path. All of them must be read before the first delay is
computed, because a net that crosses a slice edge is joined from both files
at the slice pin. The session then reads ``constraints/qpc_top.sdc`` for the
mode with the clock tree counted as built, so that the top port budgets count
from the mean arrival over every register of both levels, and propagates the
clocks.

OpenSTA passes no rising clock edge through an ``ICG`` cell whose ``SE`` pin
is held at 1, which in the shift mode leaves about three quarters of the
registers without a clock (1,896 of 8,483 in a slice keep one). In that mode
the session therefore puts the constant of ``scan_en`` on the ``SE`` pins of
the scan flops instead of the port, and lets no path start at ``scan_en``,
which is constant while the chains shift.

A session fails on a missing netlist or parasitics file, and on any net that
reaches a load and has no parasitics. Drivers whose net reaches no load, such
as the tree's dummy loads and unused macro outputs, are not counted. Before
timing, each slice instance of the top netlist is compared with the ports of
the slice netlist. A port that the top connects and the slice lacks, and a
slice port that the top leaves open, are reported as ``MISMATCH`` lines and
counted in the summary.

3 Results
=========

Each session writes its results under ``build/flat/<mode>_<corner>/``, and
the last step of the target merges the four sessions. The files are listed in
this table.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``<mode>_<corner>.log``             session log, with WNS, TNS and mismatches
``<mode>_<corner>/summary.txt``     WNS, TNS, failing endpoints and the mean
                                    ``clk`` arrival of each slice and of the top
``<mode>_<corner>/paths.rpt``       the 50 worst paths, one for each endpoint
``<mode>_<corner>/skew.rpt``        clock skew of each clock
``<mode>_<corner>/ports.tsv``       slack, worst bit and time of every port
                                    group of every slice
``ports.csv``                       the port table of section 4, both modes
``ports.rst``                       slack and budget tables by port group and
                                    slice
==================================  ==============================================

4 Per-port slack
================

Every non-supply pin of every slice instance is timed, except ``clk``. The
bits of a bus form one port group. Each group of each slice is timed by one
path search through all its bits, the search behind ``report_checks
-through``, which takes about 2 s a group. OpenSTA's pin
slacks are not used, because on the placed layout they came out up to 140 ps
more optimistic than the reported paths through some slice outputs. A group
with no constrained path (a bus that the slice does not use, or ``scan_en``
under case analysis) has no slack.

The time at a pin is counted from the mean ``clk`` arrival at the registers
of the same slice, which is the reference of the slice budgets. An input group
takes the latest (setup) or earliest (hold) arrival over its bits at the
input buffer of the slice. An output group takes the latest (setup) arrival
at the output buffer of its worst bit plus the slack of the group, or the
earliest (hold) arrival less the slack. That is the required time on the
worst path to within the rise and fall difference of the buffer, a few ps.
The budget that the slice constraints would need to reproduce the flat paths
is derived from these times as given in this table, with the period *T* and
the setup and hold uncertainties of 25 ps and 8 ps.

=========  ==================================  ==================================
Direction  Setup (``-max``)                    Hold (``-min``)
=========  ==================================  ==================================
input      latest arrival                      earliest arrival
output     *T* - 25 ps - required time         8 ps - hold required time
=========  ==================================  ==================================

The columns of ``ports.csv`` are the mode, the slice, the port group, its
direction and width, the worst setup slack and hold slack with the bit that
has each, the late and early times, and the setup and hold budgets.
``ports.rst`` holds a slack table (setup / hold, ps) for each mode, and for
``func`` a table of the late times at each slice. The last column of that
table is the largest setup budget over the eight placements, which is the
figure a version 2 budget of the group starts from. The target prints the same
table.

5 Figures
=========

The first flat run of the routed layout is run F1 (the top of run T7 with
the slices of run S8). Its figures, the slice clock arrivals and the
per-port tables are in the run records (Ifakara-QPC flow runs, run F1).
Runs F2 and F3 (the top of run T12 with the slices of run S10) read the
top's parasitics from the flow's extraction and from the sign-off's, and
give the same figures. The latest is run F4, the top of run T24 with the
slices of run S13, on the sign-off's extraction of both levels; its
per-port tables are in ``runs/f4_flat/``.
With ``%CORNER%`` in a file name (``FLAT_SLICE_SPEF`` or
``FLAT_TOP_SPEF``), each session reads the file of its corner (``SS`` or
``FF``).
