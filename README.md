<!-- ---------------------------------------------------------------------------
README.md : Ifakara-QPC, queue-pair context cache of an 800GbE RDMA NIC
---------------------------------------------------------------------------- -->

# Ifakara-QPC

Ifakara-QPC is the queue-pair context cache of an 800GbE RDMA NIC, in ASAP7 at
1.19 GHz. The transmit and receive engines each send one request per cycle
(24-bit queue-pair number, read or write, a 256-bit context line and a 32-bit
byte-lane mask) and get read data back in order. The top level `qpc_top`
hashes the queue-pair number to one of eight identical hardened slices
`qpc_slice` (ten 128x64 register-file macros each, 80 in all), returns
responses through two return chains and reorder buffers, arbitrates fills and
evictions over a credit link to the context fetch unit, and holds an APB3
register block on its own clock. A 1,088-bit payload bus of the packet path
passes through every slice with one register stage.

![Routed slice: macros blue, flip-flops green, other cells and fill grey](doc/figures/qpc_slice_final.png)

The picture is the routed slice of run S12 after its threshold-swap ECO
(RTL of commit f0952e2, flow and ECO of commit 3334022), drawn by
`scripts/layout_picture.py` from its final DEF.
The ten macros stand in five pairs along the north edge, each pair facing
its routing channel.

## Status

The design is not signed off. The fifth freeze (Ifakara-QPC flow runs,
section 2.5; slice RTL f0952e2, top RTL 15a4146) mends three faults: a
full write buffer whose head has waited a cycle drains first and holds the
head's S1 candidates for that cycle, so a stream on the head's line no
longer stops writes that need an entry; the core reset no longer clears a
raised snapshot acknowledge nor captures, so the held counters stay stable
until copied; and the APB error is loaded at every setup edge, in reset
too. The slice was laid out again (run S12, clean after four
detailed-route passes, setup +3.2 ps after its threshold-swap ECO of 171
cells). Its whole `signoff` run fails only on slack: input hold against
the 25 ps input minimum of budget version 1 (-16.9 ps at SS, -20.1 ps at
FF, listed in `signoff/pending`). The top of the fifth freeze has been
built through global route on S12's views (run T21: -282.5 ps, TNS
-346.1 ns, hold -43.0 ps at FF, 308 track units of overflow) and has not
been routed, so the top's sign-off and flat figures below are still those
of T12 and F2, of the RTL before revision 1. The paragraphs that follow
describe the earlier runs. Revision 1 of the spine pipeline has changed
the RTL of both levels: a slice announces a read in S2, before its hit is
known, and cancels the announce one cycle later if the read pushed no
response; each engine's port has an ingress register; the request queue has
a head register with its slice select decoded; and each half row's return
arbiter picks the oldest response first. The hit latency stays at seven
cycles. Two top modules were changed once more for timing after run T14:
the return arbiter prepares from its registers every term that does not
depend on the slices' late announce, tag and cancel, which then only select
(Ifakara-QPC specification, section 5.3), and `make check-arbiter-equiv`
proves it equal at its ports in every cycle to the arbiter before; the fill
link registers `fl_req_avail` where it arrives at the middle, which adds one
cycle to every fill message (section 5.4). Each spine tap holds eight
copies of each return grant and nine of the fill-message grant, each
selecting 33 bits of its chain, and the return registers load on every
edge without a clock gate (section 5.3). The RTL is frozen at commit
fb1167c (Ifakara-QPC flow runs, section 2.4). The testbench, coverage and
mutants pass on it, and the fill link model, which does not model the
announce's timing, was not rerun.

The leg budgets of the spine now use the repeated lane measured in run L1
(0.598 ps/um on M4 and 0.539 ps/um on M6 with LVT `BUFx12f` every 100 um,
0.534 and 0.475 ps/um with SLVT). Every leg fits on M4 except the return and
fill-message chains of cycle 5, which fit on M6 with SLVT repeaters
(Ifakara-QPC specification, section 5.8).

The revised slice is routed (run S11, clean after seven detailed-route
passes) and closed on setup by a threshold-swap ECO on the routed database
(75 cells to SLVT, no wire moved, `make slice-eco`). Its whole `signoff`
run on the ECO ends in SIGNOFF OPEN with 27 checks passed and only the
slack check open: hold at the inputs misses by 14.2 ps at SS and one input
misses setup by 0.5 ps, both against the 25 ps input minimum and the input
budgets of budget version 1 (record of run S11, sections 5 and 6). The
revised top has been built through global route on the views of the
routed S11 (runs T16 to T19, RTL of the fourth freeze): setup is
-106.5 ps after the tree with TNS -47.4 ns and -258.9 ps at global route
with 236 track units of overflow (T19; T16 at global route: -563.1 ps).
The top's sign-off figures below still come from T12, of the RTL before
the revision.

Before the revision both levels had a GDS from the flow: the slice of run
S10 and the top of run T12, which `make signoff-top-build` rebuilt from the
final slice of S10. Each level had a whole `signoff` run on that GDS.

- Slice (S10): SIGNOFF OPEN, 24 checks passed and four open: setup by
  22.1 ps, hold by 25.4 ps, slew on five pins, and 9 routing violations
  with one short, which LVS also finds (record of run S10, section 6.1).
  Its figures are recorded in `runs/signoff.csv`, and the record check
  passes against them.
- Top (T12): SIGNOFF FAIL, 21 checks passed. Open are setup (-494.4 ps
  at SS), outputs (-93.8 ps), hold (-56.9 ps at SS, -49.8 ps at FF, on
  the fill link), slew on 1,615 pins, static drop (3.45% at top cells,
  13.74% at the slices' supply nodes, against 2.0%), DRC (10 rules, 102
  markers), LVS (68 shorts), routing (565 rule violations and 141
  shorts, most at the end bands' inner edges), the slice's own open
  items (levels) and the record. The clocks check misses the port skew
  (44.7 ps against 42 ps), and it failed on a clock-pin slew of 69.8 ps
  at TT at the core reset synchroniser, the run's only item that
  `signoff/pending` did not list when it started and lists now (record
  of run T12, section 7).

Before the revision, three legs of a request crossed about 0.7 mm of
spine in one cycle each with the port's input delay or a late queue head in
front, and the lanes lay mostly on M2 at about 0.87 ps/um (record of run
T12, section 4). Five spine designs (T7 to T11) and the rebuild T12 missed
the top's setup target, whose best figure stays listed until the revised
top is built.

Flat timing across the top and all eight slices (run F2, and F3 with the
sign-off's extraction of the top, which gives the same figures) gives
-570.2 ps of setup at SS and -59.1 ps of hold at FF, with its per-port
slack table under `runs/f2_flat/`.

The figures below name the run that made them, and the runs are listed in
the table of Ifakara-QPC flow runs. T7 to T11 and F1 use the slices of S8,
whose views the top was built with, and T12, F2 and F3 use S10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, routed slice | setup slack at least 0 at SS | met, +3.2 ps after the threshold-swap ECO (171 cells to SLVT); -23.9 ps before it; S11: -0.5 ps | S12 with its ECO, `signoff` |
| Hold, routed slice | slack at least 0 at every corner | -16.9 ps at SS (1,267 endpoints), -15.2 ps at TT, -20.1 ps at FF, all at inputs against the 25 ps input minimum of budget version 1; S11: -14.2 and -8.4 ps | S12 with its ECO, `signoff` |
| Top spine paths after the clock tree | WNS no worse than -42 ps | -303.0 ps with the wire estimate of the router's layers (T12; T10: -334.3 ps); -196.7 ps (T8) and -232.7 ps (T9) with the former estimate of M4 and M6 | T8 to T12 |
| Core clock, routed top | setup slack at least 0 at SS | -494.4 ps, 12,372 of 35,287 endpoints (receive broadcast to `u_slice0`); outputs -93.8 ps, 17 of 1,938; T7: -784.5 ps | T12, `signoff` |
| Hold, routed top | slack at least 0 at every corner | -56.9 ps at SS, -49.4 ps at TT, -49.8 ps at FF, on the fill link from the slices into the arbiter's registers; T7: -34.9 ps at FF | T12, `signoff` |
| Slew, routed top | at most 320 ps | 1,615 pins over at SS, 420 at TT, 351 at FF, worst 595.6 ps; T7: 9,032 pins at SS | T12, `signoff` |
| Flat timing, top and eight slices | slack at least 0 | setup -570.2 ps (SS), hold -59.1 ps (FF) in the functional mode; in the shift mode setup +4,136.9 ps at 10 ns and hold -59.1 ps; F1: setup -847.3 ps, hold -63.8 ps | F2, F3 |
| Top register clocks | port skew at most 42 ps, clock-pin slew at most 60 ps at TT | port skew 44.7 ps at SS (2 of 3,008 port registers, mean 751.4 ps); clock-pin slew 69.8 ps at 10 of 9,380 pins (core reset synchroniser); T7: port skew 63.0 ps | T12, `signoff` |
| Top global route | no overflow | 5,241 track units, setup -523.1 ps with global-route parasitics (T10: 5,289 and -543.1 ps; T7: 4,823 and -939.8 ps) | T12 |
| Top routing | no violation | 565 rule violations and 141 shorts by trace, no opens, 505 of the violations at the end bands' inner edges; T7: 908 and 237 | T12, `signoff` |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 43d7ce8 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 43d7ce8 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 43d7ce8 |
| Held read | a read held one cycle in S1 delays later responses of its engine by at most one cycle | 1 cycle (`bench_conflict_stall_cycles`, every run) | bench, commit fb1167c |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels (top 542 lines and 282 branches, slice 239 and 119) | `signoff --only ...,coverage`, commit 43d7ce8 |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 28/30 and 17/20 | `signoff --only ...,mutants`, commit 43d7ce8 |
| Slice cells | 22,000 estimated, 44,000 limit | 31,469 synthesised; 39,674 routed in S10, taps, ties and fill aside | S11 `signoff` (synthesis), S10 final database |
| Top cells (own) | 14,000 estimated, 28,000 limit | 81,265 routed, 45,014 of them buffers (T7: 69,243) | T12 |
| Slice utilisation at start | 52% | 52.6% at the floorplan | `make check-levels`, S10 |
| Slice channels | at most 12 um | 11.448 um, all seven | `make check-levels`, T12 |
| SLVT share | at most 35% | slice 13.9% of 39,832 cells, top 15.1% of 82,885 cells | `make check-levels`, S10 and T12 final databases |
| Slice routing | no overflow, no violation | clean after seven detailed-route passes (S10: 9 rule violations and 1 short) | S11, `signoff` |
| Static IR drop, slice | 1.0% | VDD 0.77%, VSS 0.81% at 115.1 mW (S10: 0.91% and 0.70%) | S11 with its ECO, `signoff` |
| Static IR drop, top | 2.0% | VDD 13.74%, VSS 13.43% at the slices' supply nodes with each slice at 115.3 mW; top cells 3.45% (VDD) and 3.05% (VSS); T7: 3.04% with the slices at 0 W | T12, `signoff` |
| DRC and LVS, slice | clean | DRC and LVS pass (S10: LVS 1 short, at a routing short) | S11, `signoff` |
| DRC and LVS, top | clean | DRC: 10 rules, 102 markers on the 672 windows checked, 99 of them at the end bands' inner edges; LVS: 68 shorts, at the shorts that the detailed route left; T7: 199 markers and 105 shorts | T12, `signoff` |
| Scan shift, slice | every chain shifts | 8 chains of 1,042 to 1,043 flops, 0 scan flops off a chain, PASS | `scripts/scan_shift.sh` on the S10 netlist |
| Scan shift, top | every chain shifts | 8 chains of 9,475 to 9,484 flops through the eight slices and the top, and the `pclk` chain of 248 (76,062 scan flops, 0 off a chain), PASS | `make check-scan-top` on the T12 and S10 netlists |
| Four-state reset | no control output unknown after reset | PASS (and its bad case fails) | `make check-reset check-reset-bad`, commit 3a7bddd |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes; return path three sizes, up to 0.43 M states; return delay 7.94 M states; six failing variants fail as expected | `make model`, `make model-bad`, commit 4a02764 |

## Open items

- Two mutant survivors of the top at commit 43d7ce8 lie in the logic
  mended at the fifth freeze: 21, the receive drain hold of one bank of
  slice 2 stuck at 0, and 100, the APB error's reset clear taken in the
  access phase. The drain test now runs its receive-read form in every
  slice and bank, and the reset_apb run sets up transfers while `presetn`
  is low. Each fails on a hand-made copy of its mutant, and the bench and
  coverage pass with unchanged figures, but the sign-off's mutant run has
  not been repeated on these tests, so the counts above stand as measured
  at 43d7ce8. The earlier survivors (top 13, 91, 108; slice 13) stand as
  before.
- The snapshot check is an assertion in `qpc_snapshot_sync` (no capture
  while the APB side may copy), because the testbench reads only ports.
  On the RTL before the mend it fires during the reset_core run's own
  sweep, ahead of the snapshot test.
- The top of the fifth freeze (T20, T21) misses setup at global route by
  282.5 ps: the broadcasts of cycle 2 to the far slices and the reorder
  buffers' head select lead, and the middle's short register nets read
  about 38 fF at global route (record of runs T20 and T21). Detailed
  route, final, the top's sign-off and the flat run were not run on it.

- Revised top (runs T14 to T19). The top of the fourth freeze (T16 to
  T19, views of the routed S11 after its ECO) misses setup after the tree
  by 106.5 ps (T19, TNS -47.4 ns; T17 -183.6 ps, T15d -194.2 ps, T14
  -252.5 ps) and hold by 25.5 ps at FF, at the payload port into the
  first slice. The return chains left the worst paths once each tap
  held copies of its grants, and the clock buffers are kept as built
  through the repair, whose threshold swap had clocked one half of the
  trunk 115 ps ahead of the other. In T16 and T17 the worst leg was
  cycle 4: a slice's announce through its return arbiter's pick (about
  290 ps against a budget of 150 ps) into a tap's grant copies. At global route T16 misses
  by 563.1 ps with 201 track units of overflow: the control nets' lanes
  are spread over the whole spine, so their verticals cross it twice on
  M3 and M5. With control nets on lanes near their pins (T19) the
  announce leg left the failing paths after the tree; the worst are now
  the receive return chain, the engines' request valid into the reorder
  buffer and the fill-message data (-101.9 to -106.5 ps). At global route
  T19 misses by 258.9 ps (TNS -410.6 ns, 236 track units of overflow),
  again on the announce leg, where the pick drives a tap's nine grant
  copies on one net. A buffer under every slice output (T17) left
  87,827 track units of overflow, from the east end slice's payload
  outputs, and now stands only under the control outputs of the lower
  edge. Neighbouring slice pins stand up to 66.3 ps apart on the SLVT
  trunk (T19): the end slices' pins find no tap early enough near them.
  Detailed route, the final stage and the sign-off have not been run on
  the revised top, so its best routed figure stays T12's, -494.4 ps at
  SS, in `signoff/pending`.
- Spine wiring (record of run T13). A spine of 161.352 um (die 1,454.4 x
  260.82 um, 379,337 um2), M2 cut by 80% in the lanes and a lane plan by
  route guides keep the global route's overflow near 170 units, none at
  the end bands' inner edges. Nets outside the plan's buses took M2 in
  T14 and are now planned on M4. `make spine-layers` reports each bus's
  layer share and delay per micrometre.
- Top routing. The end bands' inner edges (x = 1,380 um and 70 um) hold
  the global route's overflow in T12 as in T7, and there the detailed
  route left most of its violations, shorts and DRC markers.
- Top hold, slew and clock slew (T12). Hold misses by up to 56.9 ps on
  the fill link, whose arbiter registers are clocked late behind branch
  delay buffers; 1,615 pins miss the slew limit at SS, 375 of them on
  the scan enable; the core reset synchroniser's clock pins sit 43 um
  from their leaf buffer. These call for an ECO on the routed top.
- Top size. The top's own cells are 69,243 (T7) and 81,263 (T12 after
  the tree), against a planned 28,000; most are spine buffers. The
  sign-off's size check counts the synthesised netlist (35,458 cells,
  buffers aside) and passes.
- Top IR drop. The sign-off counts each slice with the 115.3 mW of its
  own run. On T12's grid the slices' supply nodes dropped 13.74% (VDD)
  and 13.43% (VSS) and the top cells 3.45% and 3.05%, against the top's
  2.0% (record of run T12, section 7). The grid is now redesigned (M7
  pairs on the slice middles, M8 1.7 um at 5.4 um, M9 2.708 um at
  7.416 um, bumps 35.597 x 30 um with feed points along every strap under
  a pad). The own estimate of run T13g, on a floorplan with the cells'
  power spread evenly, reads 1.27% at the slices and 0.37% at the top
  cells; the sign-off's own check needs a routed top, and placement,
  routing and the decks have not yet seen the new straps.
- Slice budget version 2. Flat timing gives the times at every slice pin.
  With the top some 500 ps short of the period, its late times would hand
  the slice the top's miss. Its early times can be used: requests,
  grants, fill responses, configuration and reset reach every slice at
  least 44 ps after the mean clock (75 ps for the request data), against
  the 25 ps input minimum of budget version 1, while the payload from the
  neighbouring slice arrives 1 ps before it and misses hold by 34 ps in
  flat timing (run F2, per-port table).
- Slice clock inside the views. The views now measure the slice's own
  clock delay and the top clocks the slice pins ahead by it: 239.3 ps at
  SS and 148.5 ps at FF on the routed S11 (182.7 and 106.6 ps on its
  global route), against the fixed 193 ps used before.
- Slice (S11 with its ECO). Only the inputs' window at budget version 1
  stays open: hold -14.2 ps at SS over 1,375 endpoints and one setup
  endpoint at -0.5 ps, both against the 25 ps input minimum and the
  input budgets. A hold cell at such an input breaks its setup, so the
  fix is budget version 2. The threshold-swap ECO (`make slice-eco`)
  swaps 75 cells to SLVT and moves no wire.
- Four mutants survive, and none changes a port behaviour that the
  interface fixes.
  - Top 91 (`request` stuck at 0 in `!request`, `qpc_config_sync`) reloads the held
    configuration while a transfer waits for its acknowledge, so a write
    made during a core reset reaches the core at its release instead of one
    transfer (about 60 ns) later, inside the 128-cycle tag clear. Only an
    APB reset in those 60 ns makes the difference last until the ports are
    ready, and the interface then allows either value, because the write
    had less than its 200 ns to reach the core.
  - Top 106 (`acknowledge` stuck at 0 in `!acknowledge`, `qpc_config_sync`, drawn as 102
    before the return arbiter changed and as 105 before the taps' grant
    copies) makes the core capture in every
    cycle of a transfer, but the held value does not change while the
    request is seen, so the core's copy is the same.
  - Top 13 (`count[2]` stuck at 0 in `remove ? count_less : count`,
    `qpc_return_next`, drawn as 12 before the taps' grant copies) changes only a tag count of 4 in a cycle without a
    cancel. A count of 4 is three responses in a full output queue and the
    announce of the read in S2, which finds the queue full, pushes nothing
    and is cancelled in the next cycle. The count of 4 therefore always
    meets a cancel and takes the other arm.
  - Slice 13 (write-buffer entry 0 valid out of reset) drains in the first
    cycle after reset, when the tag clear owns the write port. The entry
    lands at the cleared index with its valid bit at 0, and the fill that
    later makes a line resident there rewrites the whole line and tag word.
- A weakness of the testbench, found by a probe on a broken copy of the
  RTL: a return arbiter that ignores cancels is caught only by the cold
  reads of the miss run, not by the directed cancel cases of the collide
  run.
- `signoff/pending` lists every item that the `signoff` runs of either
  level fail, with the run behind each figure.

## Use

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, rumur for the protocol
models, and SymbiYosys for the return arbiter's equivalence proof.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that runs on every landing |
| `make bench` | all testbench runs on the RTL (Verilator) |
| `make model` | the four Murphi protocol models (rumur) |
| `make model-bad` | model variants with a rule removed or replaced, each of which must fail with its expected error |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-final` | slice flow stages, each rerun when its inputs' content changes |
| `make top-slice-views top-synth top-floorplan top-place top-cts top-route top-final top-gds` | top flow stages |
| `make check-reset check-floorplan check-levels check-scan-slice check-scan-top check-views check-arbiter-equiv` | own checks, each with a `-bad` twin that must reject a bad input |
| `make flat-timing` | flat timing across the top and its eight slices (OpenSTA) |
| `make lane-char` | delay of one repeated spine lane by repeater cell, spacing and layer (M4, M6) at SS, placed and routed |
| `make views` | hand-off views of both levels from their final databases into `build/views/` (Ifakara-QPC integration notes, section 2) |
| `make -k signoff` | both levels rebuilt to GDS, the sign-off runs, the hand-off views and the own checks |

`build/` holds every generated file and is never committed.

## Documents

The documents are in `doc/` and the run records in `runs/`, all in
reStructuredText. They are listed in the table below by title.

| Document | Contents |
|---|---|
| Ifakara-QPC interface | ports, registers, ordering rules, resets |
| Ifakara-QPC specification | the plan as built: pipeline, microarchitecture, clocks, floorplan, sizes |
| Slice port budgets | slice port budgets, version 1 |
| Flat timing of qpc_top | the flat timing run and its per-port slack table |
| Ifakara-QPC design review | review findings and their fixes |
| Ifakara-QPC protocol models | the Murphi models and their results |
| Ifakara-QPC integration notes | integration notes |
| Ifakara-QPC flow runs | table and records of the flow runs |
