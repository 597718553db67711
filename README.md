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

The design is not signed off. The RTL, testbench, constraints and the flow
through placement exist at both levels at full size. Clock trees, routing,
GDS and the sign-off runs of timing, layout and decks have not been made yet.

Targets against measured results are listed in this table. "Bench" figures
come from `signoff run --only lock,design,bench` on commit 9f0d6dd; placement
figures from the runs named in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.19 GHz (0.840 ns), SS 0.63 V 100 C; WNS at placement no worse than -42 ps | slice WNS -51.0 ps, TNS -7.9 ns at placement (placement parasitics, before repair) | S4 |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, `+test=workload` |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, `+test=workload` |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, `+test=collide` |
| Slice cells | 22,000 estimated, 44,000 limit | 25,545 synthesised at write-buffer depth 2 (synthesis buffers aside) | trial synthesis |
| Top cells (own) | 14,000 estimated, 28,000 limit | about 16,800 synthesised | trial synthesis |
| Top spine paths at placement | WNS no worse than -42 ps | -580.1 ps, TNS -789.2 ns | T1 |
| Slice utilisation at start | 52% | 52.2% at the floorplan, 53.6% placed | S4, `make check-floorplan` |
| SLVT share | at most 35% | 9.4% of slice cells | S4, `make check-floorplan` |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes, 0.25 to 4.0 M states | `make model` |
| Slice global route | no overflow | 0 (trial route of S4) | S4 |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20; top 30/30 and 18/20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches (project run, not yet in CI) | `signoff --only coverage` |
| Static IR drop | slice 1.0%, top 2.0% | not run | |
| Hold at FF, DRC, LVS, flat timing | | not run | |

## Open items

- Routing, clock trees, GDS and every layout, timing and deck check of
  `signoff` have not been run at either level. `signoff/pending` is not
  written yet, so a whole `signoff run` ends in SIGNOFF FAIL.
- The top's own placed cells number 57,158 (31,641 of them long-wire
  buffers) in a later top placement with the final slice views, against
  14,000 planned and 28,000 in the limits; worst setup slack there is
  -379 ps at the ready ports, in that run with M4/M5 wire
  estimates (not yet recorded in `runs/`).
- The top level places with the slice abstract (run T1), but its spine paths
  miss by up to 580 ps at placement: the request broadcast, the return and
  fill-message chains and the response ports have no repeater plan yet.
- A read held one cycle by a bank conflict can wait behind younger responses
  of other slices at the return arbiter: 7 stall cycles in the bench's case
  (`conflict_stall_cycles`). A grant in order of announcement is the intended
  fix.
- Surviving mutants that change nothing at the ports: slice 13 (a write-buffer
  entry out of reset valid is drained during the tag clear), top 92 and 102
  (repeated captures of held configuration data inside the handshake).
- Slice placement misses the -42 ps allowed at placement by 9 ps (S4): the
  response grant drives 99 read-pointer copies. A registered head with the
  next entry prefetched is the next RTL change.
- The slice is 16% above its cell estimate at the smallest write-buffer depth.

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
| `make slice-synth slice-floorplan slice-place` | slice flow stages |
| `make top-slice-views top-synth top-floorplan top-place` | top flow stages |
| `make check-reset check-floorplan` | own checks, with `-bad` twins that must reject a bad input |
| `make signoff` | the sign-off runs of both levels |

`build/` holds every generated file and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, ordering rules, resets |
| `doc/specification.rst` | the plan as built: pipeline, microarchitecture, clocks, floorplan, sizes |
| `doc/budgets.rst` | slice port budgets, version 1 |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/protocol_models.rst` | the Murphi models and their results |
| `doc/integration.rst` | integration notes |
| `runs/index.rst` | table and records of the flow runs |
