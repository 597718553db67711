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

![Placed slice: macros blue, flip-flops green, other cells grey](doc/figures/qpc_slice_placed.png)

The picture is the placed slice of run S4 (RTL of commit e6fdb08, flow of
commit 374c6d8), drawn by `scripts/layout_picture.py` from the placement
DEF. The ten macros stand in
five pairs along the north edge, each pair facing its routing channel.

## Status

The design is not signed off, and no whole `signoff` run has been made at
either level yet, because neither level has a routed database. Both levels
exist at full size from RTL to placement. The slice also has its clock tree
and a global route without overflow, but its detailed routing was stopped
after the first pass (17,308 violations in 55 minutes, run S6c), and the top
has a clock tree and a trial global route. The figures below name the run that made them, and the runs are listed
in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, slice after the clock tree | WNS at least 0 | -3.6 ps after repair (estimated parasitics) | S6c |
| Hold at FF, slice | slack at least 0 | -43.9 ps, TNS -57.7 ns after repair: inputs captured by gated registers and macro write pins | S6c |
| Top spine paths at placement | WNS no worse than -42 ps | -580.1 ps (T1); the paths need the RTL change of review finding R19 | T1 |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 6454b81 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 6454b81 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 6454b81 |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels | `signoff --only coverage`, commit 6454b81 |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 29/30 and 18/20 | `signoff --only mutants`, commit eabacf0 |
| Slice cells | 22,000 estimated, 44,000 limit | 34,152 placed | S6 placement |
| Top cells (own) | 14,000 estimated, 28,000 limit | 57,158 placed, 31,641 of them long-wire buffers | later top placement of the last session |
| Slice utilisation at start | 52% | 52.6% at the floorplan, 53.7% placed | `make check-levels`, `make check-floorplan` |
| SLVT share | at most 35% | slice 12.1% placed | `make check-floorplan` |
| Slice global route | no overflow | 0 | S6c |
| Slice detailed route | no violation | 17,308 after the first pass, stopped | S6c |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes | `make model` |
| Static IR drop, DRC, LVS, flat timing, scan shift on the final netlists | | not run: no routed database | |

## Open items

- The top's spine paths (request broadcast, return chain, fill-message
  chain) cross up to 1.4 mm in one cycle and miss by up to 580 ps at
  placement. The change under study is review finding R19 in
  `doc/design_review.rst`. The RTL is therefore not frozen.
- Hold in the slice: the inputs captured by gated registers need more delay
  at FF than their setup at SS allows under the version-1 budgets and the 5%
  derates on the whole clock latency (run S6). Clock gates split by 10 um
  squares tightened the middle 80% of register arrivals to 9 ps in a trial
  tree, which is the next slice tree. The macro write pins still need delay
  cells, by an ECO on the routed database.
- The top's own placed cells (57,158) are twice the 28,000 of the limits,
  most of them long-wire buffers.
- A read held one cycle by a bank conflict can wait behind younger
  responses of other slices at the return arbiter: 7 stall cycles in the
  bench's case (`conflict_stall_cycles`, review finding R17).
- Four mutants survive, and none changes a port behaviour that the
  interface fixes.
  - Top 9 drops the reset of the receive grant copy beside `u_slice1`. The
    copy follows the arbiter's pick, which the same reset clears one edge
    later, and the slice stays in reset until well after the copy is 0.
  - Top 91 (`!request` stuck at 1 in `qpc_config_sync`) reloads the held
    configuration while a transfer waits for its acknowledge, so a write
    made during a core reset reaches the core at its release instead of one
    transfer (about 60 ns) later, inside the 128-cycle tag clear. Only an
    APB reset in those 60 ns makes the difference last until the ports are
    ready, and the interface then allows either value, because the write
    had less than its 200 ns to reach the core.
  - Top 103 (`!acknowledge` stuck at 1 in `qpc_config_sync`) makes the core
    capture in every cycle of a transfer, but the held value does not change
    while the request is seen, so the core's copy is the same.
  - Slice 13 (write-buffer entry 0 valid out of reset) drains in the first
    cycle after reset, when the tag clear owns the write port. The entry
    lands at the cleared index with its valid bit at 0, and the fill that
    later makes a line resident there rewrites the whole line and tag word.
- `signoff/pending` lists every item that a whole `signoff` run fails.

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
