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

The picture is the routed slice of run S9 (RTL and flow of commit
fe04232), drawn by `scripts/layout_picture.py` from its final DEF.
The ten macros stand in five pairs along the north edge, each pair facing
its routing channel.

## Status

The design is not signed off, and the RTL is not frozen, because the top
still needs RTL and floorplan work (see below).

The slice has been taken to GDS three times (runs S7 to S9). Every check
of `signoff` was started on S8 in four parts with `--only`, and all but
the three SDC checks reported (those passed on S7 with the same
constraints). S9 carries the macro grid without a halo, and its layout,
deck and timing checks were run again (`runs/s9_slice_grid.rst`): both
rails now drop less than 0.6%, within the slice's 1.0%, and the remaining
misses stand in `signoff/pending` with their S9 figures.

The top was taken through its clock tree and global route three times
(T4 to T6, `runs/t4_t6_top_clock.rst`) with 1.33 M track units of
overflow. Run T7 (`runs/t7_top_floorplan_trunk.rst`) puts the payload
port buffers in rows beside the slice row, strings each bus on a lane of
its own, spreads the tap cells over their bands and clocks the spine from
a balanced binary trunk. Its global route keeps 4,823 track units of
overflow, and the register clock spread fell from 466 ps to 87 ps.
Its detailed route (four passes on ten threads) finished its first pass
with 40,535 violations and was in its second when these figures were
written, so the top still has no GDS, no `signoff` run and no flat timing.
The figures below name the run that made them, and the runs are listed in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, routed slice | setup slack at least 0 at SS | -98.1 ps, 727 endpoints (stage-1 pointer to a write-buffer gate enable); S8: -94.0 ps | S9, `signoff` |
| Hold, routed slice | slack at least 0 at every corner | -17.2 ps at SS, -21.7 ps at FF: payload and input-queue registers against the 25 ps input minimum | S9, `signoff` |
| Top spine paths after the clock tree | WNS no worse than -42 ps | -271.6 ps at a slice input (the receive broadcast to `u_slice0`); -261.7 ps on the fill message chain, -235.1 ps at a reorder-buffer gate enable (placement parasitics); T6: -507.1 ps | T7 |
| Top register clock spread | (port skew: 5% or 30 ps at sign-off) | 86.6 ps slow, 68.4 ps fast, mean 728.4 ps; T6: 466 ps | T7 |
| Top global route | no overflow | 4,823 track units (T6: 1,329,044) | T7 |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 5832c88 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 5832c88 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 5832c88 |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels | `signoff --only ...,coverage`, commit 5832c88 |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 30/30 and 18/20 | `signoff --only ...,mutants`, commit 5832c88 |
| Slice cells | 22,000 estimated, 44,000 limit | 40,068 routed, taps and fill aside | S9 final database |
| Top cells (own) | 14,000 estimated, 28,000 limit | 69,243 after the tree, 33,198 of them buffers | T7 |
| Slice utilisation at start | 52% | 52.6% at the floorplan | `make check-levels` |
| SLVT share | at most 35% | slice 12.8% of those 40,068 cells (counted on the S9 final database; `make check-levels` also needs the top's final database and was not run) | S9 |
| Slice routing | no overflow, no violation | 17 rule violations and 4 shorts after four detailed-route passes (S8: 29 and 4) | S9, `signoff` |
| Static IR drop, slice | 1.0% | VDD 0.57%, VSS 0.48% (S8: 0.63% and 3.75%) | S9, `signoff` |
| DRC and LVS, slice | clean | DRC: 2 M4.AUX.3 markers; LVS: 1 short, both at a routing violation beside the east payload pins | S9, `signoff` |
| Scan shift, slice | every chain shifts | 8 chains of 1,042 to 1,043 flops, 0 scan flops off a chain, PASS | `make check-scan-slice` on the S9 netlist |
| Four-state reset | no control output unknown after reset | PASS (and its bad case fails) | `make check-reset check-reset-bad`, commit 3a7bddd |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes | `make model` |
| Flat timing | | not run: the top has no routed database | |

## Open items

- Top timing. After the trunk, the worst paths are the request broadcast
  to the far slices (four repeaters of 120 to 155 ps, each loaded with
  200 um of lane and two drops to slice pins), the fill message chain
  (four unbuffered AND-OR stages of 150 to 160 ps to the middle, whose
  registers are clocked 99 ps before the taps') and the reorder buffer's
  gate enables (T7). With global-route parasitics setup reads -939.8 ps.
- Top scan order. The chains are joined again by clock branch after
  placement, which leaves hops across the die (1.4 mm in T6). Sign-off
  holds `scan_en` at 0 in the functional mode, but the scan inputs stay
  timed at the functional period.
- Top size. The top's own cells are 69,243 (T7), against the limit of
  28,000; 33,198 of them are buffers on the spine, 11,910 of them added
  by the slew repair after placement.
- Slice. The misses of S9 stand in `signoff/pending`: setup -98.1 ps over
  727 endpoints, outputs -24.4 ps, hold at the inputs (waiting for budget
  version 2, which needs flat timing), slew on the port wires, 17 routing
  violations and 4 shorts, DRC and LVS at those violations, and the
  sign-off record, which is written once the rest passes.
- A first hold ECO on a copy of the routed slice lost the block's routing
  in its incremental detailed route (694,081 violations at 30% of the first
  pass) and was taken out of the flow (run S7, section 6). No ECO stage
  exists yet.
- Three mutants survive, and none changes a port behaviour that the
  interface fixes.
  - Top 91 (`!request` stuck at 1 in `qpc_config_sync`) reloads the held
    configuration while a transfer waits for its acknowledge, so a write
    made during a core reset reaches the core at its release instead of one
    transfer (about 60 ns) later, inside the 128-cycle tag clear. Only an
    APB reset in those 60 ns makes the difference last until the ports are
    ready, and the interface then allows either value, because the write
    had less than its 200 ns to reach the core.
  - Top 104 (`!acknowledge` stuck at 1 in `qpc_config_sync`) makes the core
    capture in every cycle of a transfer, but the held value does not change
    while the request is seen, so the core's copy is the same.
  - Slice 13 (write-buffer entry 0 valid out of reset) drains in the first
    cycle after reset, when the tag clear owns the write port. The entry
    lands at the cleared index with its valid bit at 0, and the fill that
    later makes a line resident there rewrites the whole line and tag word.
- `signoff/pending` lists every item that a whole `signoff` run of the
  slice fails. The top has had no whole run.

## Use

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS is a sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, and rumur for the protocol
models.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that runs on every landing |
| `make bench` | all testbench runs on the RTL (Verilator) |
| `make model` | the two Murphi protocol models (rumur) |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-final` | slice flow stages, each rerun when its inputs' content changes |
| `make top-slice-views top-synth top-floorplan top-place top-cts top-route top-final top-gds` | top flow stages |
| `make check-reset check-floorplan check-levels check-scan-slice check-scan-top` | own checks, each with a `-bad` twin that must reject a bad input |
| `make flat-timing` | flat timing across the top and its eight slices (OpenSTA) |
| `make -k signoff` | both levels rebuilt to GDS, the sign-off runs and the own checks |

`build/` holds every generated file and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, ordering rules, resets |
| `doc/specification.rst` | the plan as built: pipeline, microarchitecture, clocks, floorplan, sizes |
| `doc/budgets.rst` | slice port budgets, version 1 |
| `doc/flat_timing.rst` | the flat timing run and its per-port slack table |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/protocol_models.rst` | the Murphi models and their results |
| `doc/integration.rst` | integration notes |
| `runs/index.rst` | table and records of the flow runs |
