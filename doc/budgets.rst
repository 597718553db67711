.. ===========================================================================
.. budgets.rst : port budgets of the hardened slice
.. ===========================================================================

==========================
Slice port budgets
==========================

1 Budget set
============

Every port of ``qpc_slice`` is given a budget: the part of the 840 ps cycle
that is spent outside the slice. An input budget is the input delay of the
port and an output budget is its output delay, both counted from the mean
clock arrival at the slice registers. The eight slices are copies of one
layout, so one set serves every placement in the row, and each outside delay
is taken from the placement that is farthest from the other end of the path.

Two versions of the set exist. Version 1 was derived from estimates before
any flat timing existed. Version 2, which the slice constraints select,
keeps every maximum of version 1 and raises the input minimum of the ports
that the top launches (section 6). The budgets are set in the slice
constraints for the functional mode. In the shift mode every port has half
the 10 ns period.

In version 1 the minimum delay of every input is 25 ps in both modes. Each input is
launched by a register, at the top or in the neighbouring slice, whose clock
the top balances to the slice's mean arrival. The earliest that such a
register's output can change is its clock-to-output at the fast corner,
26.8 ps for an LVT scan flop at its smallest load, less the 5% early derate.
The first placement of the slice used 0 ps. Hold at the inputs then needed
about 2,500 delay buffers on the input-queue and fill registers, whose
setup at the slow corner they spent again, since the same wire carries both
checks. The minimum delay of every output is 0 ps.

The budgets of version 1 are listed in this table (ps, functional mode).

=================  ========================================  ====  ======
Interface          Ports                                     Dir   Budget
=================  ========================================  ====  ======
Engine requests    ``tx_req_*``, ``rx_req_*`` (not credit)   in    685
Request credits    ``tx_req_credit``, ``rx_req_credit``      out   645
Responses          ``tx_rsp_announce``, ``_announce_seq``,   out   600
                   ``_cancel``, ``_valid``, ``_seq``,
                   ``_data``
Response grants    ``tx_rsp_grant``, ``rx_rsp_grant``        in    290
Counter events     ``tx_hit``, ``_miss``, ``_evict``         out   565
Fill messages      ``fl_req_avail``, ``_kind``, ``_qpn``,    out   600
                   ``_dirty``, ``_data``
Message grant      ``fl_req_grant``                          in    590
Fill responses     ``fl_rsp_valid``, ``_qpn``, ``_data``     in    635
Configuration      ``cfg_field_owner``                       in    475
Status             ``init_done``                             out   635
Reset              ``rst_n``                                 in    660
Payload in         ``pl_in_data``, ``pl_in_side``            in    510
Payload out        ``pl_out_data``, ``pl_out_side``          out   310
Scan               ``scan_in``, ``scan_en``, ``scan_out``    both  420
=================  ========================================  ====  ======

The ``rx_`` ports of each interface have the budget of the ``tx_`` ports.

2 Method
========

Each path through a port is split into an outside part and an inside part,
and both are estimated at the slow corner (SS, 0.63 V, 100 C). The window of
the path is the period less the setup uncertainty, 840 - 25 = 815 ps. The
window is shared in proportion to the two estimates, so that both sides keep
the same fraction of margin::

    budget = 815 ps x outside / (outside + inside)

The inside part of a port is then allowed 815 ps less the budget. A path
whose two estimates add up to more than 815 ps gets a budget that neither
side can meet, which shows the overrun before layout.

The scan ports have half the period in both modes, as the top-level ports of
scan have in the specification's limits.

3 Delay estimates
=================

The components below were timed with OpenSTA on the kit's SS Liberty (LVT)
and the platform's layer resistance and capacitance: 11.9 ohm/um and
0.176 fF/um on M6, 20.3 ohm/um and 0.189 fF/um on M4. Long wires are on M6
with a ``BUFx12f`` every 100 um, as the top plans for its buses.

The component delays are listed in this table.

=============================================================  =========
Component                                                      Delay, ps
=============================================================  =========
Register, clock to output, and one buffer                      101
Register and 90 um of M4 through one ``BUFx4``                 168
Register and 170 um of repeated M6 (one slice and channel)     183
Register and 0.7 mm of repeated M6                             420
Register and 1.2 mm of repeated M6                             635
Repeated M6, per 100 um                                        43
Decode gate (``AND2x2``)                                       23
Merge stage of a return chain (``AO22x1``)                     29
Setup of a register                                            -8
=============================================================  =========

A pin inside the slice is taken to be at most 90 um from the register behind
it, the height of the logic under the macro row, which gives 103 ps from the
pin to the register (168 ps less a lightly loaded clock to output of 65 ps).

4 Derivation
============

4.1 Distances
-------------

The distances follow from the top floorplan. The request registers stand at
the west end (transmit) and the east end (receive) of the 1.36 mm row, so a
request broadcast reaches the far slice after up to 1.2 mm. The return
registers, the fill arbiter, the configuration copy, the counters and the
reset synchroniser stand at the middle of the spine, up to 0.7 mm from an end
slice. The payload bus comes from the neighbouring slice across a 12 um
channel.

4.2 Outside and inside estimates
--------------------------------

Each budget comes from the estimates in this table (ps).

=================  ==========================================  =======  ======  ======
Interface          Outside path                                Outside  Inside  Budget
=================  ==========================================  =======  ======  ======
Engine requests    register, 1.2 mm, decode gate               658      126     685
Request credits    1.2 mm, credit counter (70)                 640      168     645
Status             1.2 mm, ready gate                          593      168     635
Responses          0.7 mm, four merge stages                   471      168     600
Fill messages      0.7 mm, four merge stages                   471      168     600
Counter events     0.7 mm, counter enable gate                 378      168     565
Response grants    register beside the slice, one buffer       110      200     290
Fill responses     register, 0.7 mm, decode gate               443      126     635
Configuration      register, 0.7 mm                            420      303     475
Reset              register, 0.7 mm, distribution (25)         445      103     660
Payload in         neighbour register, 157 um, channel         183      110     510
=================  ==========================================  =======  ======  ======

The inside estimates are these:

* A registered output runs from its register through up to 90 um and one
  buffer to the pin (168).
* A request or a fill response runs 103 ps to its queue and through one
  enable gate (126).
* A response grant shifts the three entries of a 259-bit output queue and
  enables their clock gates, which takes three buffer levels and a
  multiplexer after the pin (200). A message grant only clears the message
  head (168).
* The reset is registered right behind the pin (103).
* The field owners feed the same-field decision of stage S1 and the bank
  arbitration, about eight gate levels before the SRAM address (303).
* A payload bit runs from the west pin to its flop, up to 157 um of M6 (110).

4.3 Revision 1 of the return interface
--------------------------------------

Revision 1 of the design (Ifakara-QPC specification, sections 3 and 5.3)
changed the response ports, and their budgets were set by the same method.
The announce, its sequence tag and the cancel run to the return arbiter at
the centre of the half row, at most 0.54 mm, and the head's valid bit joins
the return chain. All four leave from registers like the response data, so
they take the response budget of 600 ps. The response grant now comes from
a grant copy in the tap beside the slice (design review, R19), and inside the
slice it drives the shift of the output queue directly, so its outside and
inside estimates were taken again, which gives 290 ps in place of 590 ps.
The message grant keeps 590 ps.

4.4 Payload
-----------

The payload path runs from a flop of one slice to the flop of the same bit in
the next slice, so both budgets of the bus come from one split. Counting the
channel with the upstream slice, the upstream side is 183 ps and the
downstream side 110 ps. The input budget is 815 x 183 / 293 = 510 ps. The
upstream slice may then use 510 - 5 = 505 ps up to its east pin, which leaves
an output budget of 815 - 505 = 310 ps.

5 Checks against the estimates
==============================

Two interfaces are tight in version 1:

* Engine requests leave the slice 130 ps from its pin to the input queue,
  against an estimate of 126 ps. The request broadcast itself takes 658 of
  the 815 ps.
* Request credits leave 170 ps from the credit register to the pin, against
  an estimate of 168 ps.

Both depend on the 1.2 mm broadcast of the top. The second version of the
set is derived from flat timing with extracted parasitics across both levels,
and replaces these estimates.

6 Version 2
===========

Version 2 keeps the maximum delays of version 1 and takes the minimum
delays of the inputs that the top launches from flat timing (Ifakara-QPC
flow runs, run F2): for each port group, the earliest arrival at any of the
eight slices at the fast corner, counted from the same mean clock arrival,
less a margin for a top that is laid out again.

The slice's own runs at version 1 miss hold at these inputs by 14 to 20 ps
(runs S11 and S12), at the input-queue and fill registers, whose setup
window at the slow corner is about 10 ps wide, so that a delay cell that
mends hold breaks setup. The top's launching registers stand hundreds of
micrometres away behind repeaters, so the earliest arrivals are far above
25 ps.

==================  ===================  =============  ==========
Port group          Earliest in F2 (ps)  Version 1      Version 2
==================  ===================  =============  ==========
Engine requests     75                   25             55
Response grants     97                   25             55
Message grant       80                   25             55
Fill responses      63                   25             45
Configuration       95                   25             55
Reset               44                   25             25
Payload in          -1                   25             25
Scan in             23                   25             25
==================  ===================  =============  ==========

Reset, payload and scan inputs keep 25 ps. Their earliest flat arrivals
leave no margin, and the payload bus misses hold in flat timing itself
(-34 ps into ``u_slice0`` in F2), which the top's clock balance between
neighbouring slices has to mend, not the budget. Each flat run checks the
minimum delays of version 2 against the new layout: a slice input whose
earliest arrival falls below its minimum delay is a hold miss of flat
timing.

The variable ``budget_version`` in the slice constraints selects the
version, 2 unless it is set before the constraints are read.

