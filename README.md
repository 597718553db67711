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

The picture is the routed slice of run S13 after its ECO passes (RTL of
commit f0952e2, flow and ECOs of commit e785e3f), drawn by
`scripts/layout_picture.py` from its final DEF.
The ten macros stand in five pairs along the north edge, each pair facing
its routing channel.

## Status

The design is not signed off. Figures below name their run; the runs are
listed in the table of Ifakara-QPC flow runs; the records "Runs S13, T22
and T23" (slice) and "Run T31: launching scan flops and the scan-enable
tree" (top) give this layout's details.

- RTL. The fifth freeze (Ifakara-QPC flow runs, section 2.5) is slice
  RTL f0952e2 and top RTL 15a4146. The testbench passes at both levels
  with every line and branch covered, and the sign-off's mutant draw is caught 29 of 30 and 18 of 20 in control
  logic at the top, 29 of 30 and 20 of 20 at the slice (the checks of
  every landing, run on commit d4270a4).
- Slice (run S13). Laid out again from an empty build directory with
  budget version 2 (Slice port budgets, section 6), routed clean, then
  two ECOs on the routed database: 147 threshold swaps for setup (+3.1 ps
  at SS) and 780 hold buffers (`flow/slice/eco_hold.tcl`, run by `make
  slice-eco`), then a last pass of threshold swaps on a new extraction,
  towards SLVT for setup and away from it for hold. Hold is met at every
  corner (+0.7 ps) and every internal path meets setup. Its whole
  `signoff` run (ten threads) failed only on slack, because
  `signoff/pending` still listed the hold miss that the ECOs removed and
  not the one miss that the last pass left: setup -0.8 ps at SS at five
  request-input registers against the 685 ps request budget, whose window
  between setup and hold is a few picoseconds. A second whole run with
  that row in `signoff/pending` (`--record`) ends in SIGNOFF OPEN with 27
  checks passed and slack open, and its figures are now the slice's row
  in `runs/signoff.csv` (record of runs S13, T22 and T23, section 2.3).
- Top (run T31). The top of the fifth freeze rebuilt from its floorplan
  on the final S13 (flow of commit 107199b): scan flops whose output net
  the tree's new scan hops lengthen take their x4 size, the tree's repair
  may size scan flops, and no scan-enable buffer drives more than 24
  flops. Setup reads -85.6 ps after the tree and -359.4 ps at global
  route (overflow 439, T28: 243); the detailed route (four passes,
  twelve threads, 1 h 43 min, 37.8 GB) leaves 66 violations. The sign-off reads setup -384.7 ps at SS
  (T28: -469.6 ps) and hold -68.9 ps at SS, at one request port, and
  slew misses fell from 3,448 pins to 1,046 (record of run T31). The
  worst paths are still the receive request broadcasts from the request
  queue into the far slices' input queues. T31 (flow 107199b) is the last
  finished layout of the top.
- Top flow after T31. Trial T32 (record "Run T32: hold delay cells, lane
  margins and resistance in route") built the top to its tree on views of
  the slice's tree and routed it globally five ways. Delay cells in front
  of the endpoints that the tree's hold repair leaves took hold after the
  tree to -0.5 ps at FF (T31: -56.7 ps). Lanes that start 10 um from the
  blocks took the global route's overflow from 341 to 29 track units, and
  routing the worst 10% of nets with the layers' resistance in view took
  setup at global route from -532.1 to -427.4 ps and its total from
  -667.5 to -241.6 ns (T32a to T32d). The detailed route now runs until
  no violation is left, up to 20 passes, and x1 scan flops whose output
  spans more than 20 um take their x4 twin. These changes (commits
  2ff552b to ea7a1f5) have not yet been routed in detail.
- Lane plan. Laid by the plan, the spine buses' trunks do not route in
  detail: T24's first pass ended at 742,796 violations and T26's (trunks
  spread over rows with free tracks) stood at 149,794 at 30% when it was
  stopped. The plan is worth about 180 ps at global route (T26 -257.8 ps
  against T28's -439.8 ps), and the M6 buses alone, laid only where a row
  has free tracks (commit ce162dc, trial T29), 71 ps (-368.5 ps), and
  211 ps on T32's tree (T32c) and 76 ps beside the lane margins and the
  resistance setting (T32e, -351.1 ps), not yet routed in detail. The stock slew repair at global route gained 157 ps
  on the router's own layers (trial T27) and is not yet in the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, routed slice | setup slack at least 0 at SS | -0.8 ps at 5 of 18,278 endpoints, request inputs against the 685 ps budget; every internal path met; S12: +3.2 ps | S13 with its ECOs, `signoff` |
| Hold, routed slice | slack at least 0 at every corner | met, +0.7 ps (780 hold buffers, 376 hold swaps); before the ECOs -13.6 ps at SS and -18.8 ps at FF at budget version 2; S12: -16.9 and -20.1 ps at version 1 | S13 with its ECOs, `signoff` |
| Top spine paths after the clock tree | WNS no worse than -42 ps | -85.6 ps, TNS -8.3 ns (T28: -87.6 ps, -16.5 ns); T12: -303.0 ps | T31 |
| Core clock, routed top | setup slack at least 0 at SS | -384.7 ps, 8,130 of 39,160 endpoints (the receive request broadcast into `u_slice0`), -200.8 ps at TT, -88.6 ps at FF; outputs met; T28: -469.6 ps; T12: -494.4 ps | T31, `signoff` |
| Hold, routed top | slack at least 0 at every corner | -68.9 ps at SS (4 endpoints), -57.9 ps at TT (5), -54.4 ps at FF (60), worst at each corner a request port into the ingress register; T28: -61.8 ps at FF (265) | T31, `signoff` |
| Slew, routed top | at most 320 ps | 1,046 pins over at SS, 531 at TT, 449 at FF, worst 687.5 ps inside the tap `u_tap3`; capacitance met; T28: 3,448 pins, 1.019 ns at scan-enable pins | T31, `signoff` |
| Flat timing, top and eight slices | slack at least 0 | setup -413.0 ps (SS), hold -92.7 ps (FF, a request port into the ingress register) in the functional mode; in the shift mode setup +4,346.8 ps at 10 ns and hold -92.7 ps; payload hold into `u_slice0` -62 ps, slice to slice met; F5: setup -489.9 ps, hold -80.5 ps | F6 (T31 and S13) |
| Top register clocks | port skew at most 42 ps, clock-pin slew at most 60 ps at TT | port skew 30.6 ps at SS (1,768 port registers), met; clock-pin slew 97.4 ps at TT at 8 of 11,228 pins (grant copies of `u_tap4`); T12: 44.7 ps and 69.8 ps | T28, `signoff` |
| Top global route | no overflow | 439 track units (200 on M2, 139 on M4, 79 on M6), setup -359.4 ps, hold -54.2 ps at FF with global-route parasitics (T28: 243, -439.8 and -53.2 ps); on views of the slice's tree 29 units (25 on M7), setup -427.4 ps, hold -9.9 ps at FF (T32d, not routed in detail) | T31, T32d |
| Top routing | no violation | 66 violations left by the detailed route after four passes (router's count), 8 of them shorts; T28: 61; T12: 565 rule violations and 141 shorts by trace, no opens | T31 (router), T12 (`signoff`) |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 43d7ce8 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 43d7ce8 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 43d7ce8 |
| Held read | a read held one cycle in S1 delays later responses of its engine by at most one cycle | 1 cycle (`bench_conflict_stall_cycles`, every run) | bench, commit fb1167c |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels (top 542 lines and 282 branches, slice 239 and 119) | `signoff --only ...,coverage`, commit 43d7ce8 |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 29/30 and 18/20 | `.ci/run` (`signoff --only ...,mutants`), commit d4270a4 |
| Slice cells | 22,000 estimated, 44,000 limit | 31,374 synthesised | S13 `signoff` (synthesis) |
| Top cells (own) | 14,000 estimated, 28,000 limit | 103,025 routed, 57,469 of them buffers; synthesised 44,670 without buffers and ties, over the sign-off's 42,000 (T12: 81,265 routed) | T31, `signoff` (size) |
| Slice utilisation at start | 52% | 52.6% at the floorplan | `make check-levels`, S10 |
| Slice channels | at most 12 um | 11.448 um, all seven | `make check-levels`, T12 |
| SLVT share | at most 35% | slice 13.9% of 39,832 cells, top 15.1% of 82,885 cells | `make check-levels`, S10 and T12 final databases |
| Slice routing | no overflow, no violation | clean: no overflow, seven detailed-route passes, and seven more for the 780 hold buffers | S13, `signoff` |
| Static IR drop, slice | 1.0% | VDD 0.77%, VSS 0.66% at 115.0 mW | S13 with its ECOs, `signoff` |
| Static IR drop, top | 2.0% | VDD 1.24% (8.71 mV), VSS 1.22% (8.56 mV) with each slice at 115 mW, fed at the bumps; T28: 1.36% and 1.25%; T12 (old grid): 13.74% | T31, `signoff` |
| DRC and LVS, slice | clean | DRC and LVS pass | S13 with its ECOs, `signoff` |
| DRC and LVS, top | clean | DRC: 8 markers in 4 M4 and V4 rules on the 789 of 3,942 windows checked, at violations that the detailed route left (stock-block rules aside); LVS 5 shorts, at the shorts that the detailed route left; T28: DRC clean in its windows, LVS 4 shorts | T31, `signoff` |
| Scan shift, slice | every chain shifts | 8 chains of 1,042 to 1,043 flops, 0 scan flops off a chain, PASS | `scripts/scan_shift.sh` on the S10 netlist |
| Scan shift, top | every chain shifts | 8 chains of 9,475 to 9,484 flops through the eight slices and the top, and the `pclk` chain of 248 (76,062 scan flops, 0 off a chain), PASS | `make check-scan-top` on the T12 and S10 netlists |
| Four-state reset | no control output unknown after reset | PASS (and its bad case fails) | `make check-reset check-reset-bad`, commit 3a7bddd |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes; return path three sizes, up to 0.43 M states; return delay 7.94 M states; six failing variants fail as expected | `make model`, `make model-bad`, commit 4a02764 |

## Open items

- Top timing. Setup -384.7 ps at SS on the routed T31 and -413.0 ps in
  flat run F6, at the receive request broadcasts from the request queue
  into the far slices. Four of the eight 100 um repeater hops take 111 to
  169 ps on the router's layers where the lane characterisation found
  about 60 ps, and the queue's head register is clocked 344 ps after the
  far slice's clock pin (record of run T31, section 4). Hold -68.9 ps at
  SS and -92.7 ps in F6, all at the request port `rx_req_write` into the
  ingress register, where the repair after the tree stops at -75 ps. The
  flow now puts delay cells in front of such endpoints (T32: -0.5 ps at
  FF after the tree), which no routed top has yet.
- Top routing. T31 left 66 router violations after the four passes that
  the flow then allowed, among them the 8 shorts behind LVS's 5 shorts
  and the M4 and V4 spacings behind DRC's 8 markers. The flow now routes
  until no violation is left (up to 20 passes), not yet run on a top. The
  sign-off's routing check was not run on T31. The lane plan of the M6
  buses alone (trials T29 and T32c) gains 71 to 211 ps at global route
  and has not been routed in detail; the
  stock slew repair at global route gained 157 ps (trial T27) and is not
  in the flow.
- Top slew and size. 1,046 pins over the slew limit at SS, the worst
  inside the return-chain tap `u_tap3`, and the synthesised top has
  44,670 cells without buffers and ties against the sign-off's 42,000.
- Payload hold. In flat run F6 the payload meets hold from each slice
  into the next; from the top's ports into `u_slice0` it misses by
  62 ps.
- The snapshot check is an assertion in `qpc_snapshot_sync` (no capture
  while the APB side may copy), because the testbench reads only ports.
- Four mutants of the sign-off's draw survive (top 13, 91 and 108, slice
  13), and none changes a port behaviour that the interface fixes.
  - Top 91 (`request` stuck at 0 in `!request`, `qpc_config_sync`) reloads the held
    configuration while a transfer waits for its acknowledge, so a write
    made during a core reset reaches the core at its release instead of one
    transfer (about 60 ns) later, inside the 128-cycle tag clear. Only an
    APB reset in those 60 ns makes the difference last until the ports are
    ready, and the interface then allows either value, because the write
    had less than its 200 ns to reach the core.
  - Top 108 (`acknowledge` stuck at 0 in `!acknowledge`, `qpc_config_sync`)
    makes the core capture in every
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
| `make slice-eco` | the ECO passes on the routed slice, on the sign-off's extraction: threshold swaps for setup, hold buffers (`flow/slice/eco_hold.tcl`), and a last swap pass for setup and hold on a new extraction; the slice's final database and GDS are in the flow variant `eco` |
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
| Slice port budgets | slice port budgets, versions 1 and 2 |
| Flat timing of qpc_top | the flat timing run and its per-port slack table |
| Ifakara-QPC design review | review findings and their fixes |
| Ifakara-QPC protocol models | the Murphi models and their results |
| Ifakara-QPC integration notes | integration notes |
| Ifakara-QPC flow runs | table and records of the flow runs |
