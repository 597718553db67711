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

The picture is the routed slice of run S10 (flow of commit 169f791),
drawn by `scripts/layout_picture.py` from its final DEF.
The ten macros stand in five pairs along the north edge, each pair facing
its routing channel.

## Status

The design is not signed off. The RTL is frozen at commit 27b705e
(Ifakara-QPC flow runs, section 2).

The slice has been taken to GDS four times (runs S7 to S10). Every check
of `signoff` has been run on S8, in parts with `--only`, and the layout,
deck and timing checks again on S9 and S10 (records of runs S9 and S10).
S10, whose flow is the one on main, misses setup by 22.1 ps and hold by
25.4 ps, and its detailed route left 9 violations and one short. The
remaining misses stand in `signoff/pending` with their S10 figures.

The top of run T7 (record of run T7) is routed and has a GDS with the
slice GDS of S8 merged. Its detailed route left 966 violations after four
passes. Every check of `signoff` has been run on it in parts with
`--only`, DRC to completion on ten cores (1 h 44 min, 11 rules at the end
bands' inner edges) and the routing check to completion on one core
(3 h 20 min, 908 rule violations and 237 shorts, nearly all at the same
edges). LVS needs about 20 GB alone. The misses stand in `signoff/pending` with
their T7 figures. The worst are setup on the spine (-784.5 ps: the router
laid the long buses on M2) and the slew on the same wires. Flat timing
across the top and all eight slices (run F1) gives -847.3 ps of setup at
SS and -63.8 ps of hold at FF, and its per-port slack table is committed
under `runs/f1_flat/`.

Since T7 the top flow has changed in runs T8 to T10, none of them routed
yet: drop buffers, chain repeaters, gate clones and the branch balance at
the slow corner (T8); the top scan segment behind `u_slice7`, which
removes the equivalence miss at `u_slice0`'s scan inputs and ends each
chain near the scan ports, and clock roots without spacing rules, which
kept the global router repeating its rounds (T9); repeaters every 100 um
and a wire estimate from the layers that the router gives the lanes, and
a bump grid with a column over each end strip (T10). Four global-route
trials on T8's tree showed that the lanes cannot take the long wires off
M2 without overflow (record of run T9). T10 reaches -543.1 ps at global
route, against -757.6 ps for T9 and -939.8 ps for T7, and its worst paths
launch from request-queue registers that the branch balance clocks about
170 ps after the slices' registers (record of run T10).

The figures below name the run that made them, and the runs are listed in
the table of Ifakara-QPC flow runs. T7 to T10 and F1 use the slices of S8,
whose views the top was built with.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, routed slice | setup slack at least 0 at SS | -22.1 ps, 146 endpoints (stage-1 issue pointer to a data macro's read address); S9: -98.1 ps | S10, `signoff` |
| Hold, routed slice | slack at least 0 at every corner | -24.0 ps at SS (request and payload inputs against the 25 ps input minimum), -25.4 ps at FF (a scan hop); S9: -17.2 and -21.7 ps | S10, `signoff` |
| Top spine paths after the clock tree | WNS no worse than -42 ps | -334.3 ps with the wire estimate of the router's layers (T10); -196.7 ps (T8) and -232.7 ps (T9) with the former estimate of M4 and M6 | T8 to T10 |
| Core clock, routed top | setup slack at least 0 at SS | -784.5 ps, 12,608 of 34,937 endpoints (transmit broadcast to `u_slice7`) | T7, `signoff` |
| Hold, routed top | slack at least 0 at every corner | -34.9 ps at FF (payload inputs to `u_slice0`), -18.2 ps at SS | T7, `signoff` |
| Flat timing, top and eight slices | slack at least 0 | setup -847.3 ps (SS), hold -63.8 ps (FF) in the functional mode; in the shift mode setup +4,066.9 ps at 10 ns and hold -63.8 ps | F1 |
| Top register clock spread | port skew at most 42 ps at sign-off | 112.2 ps slow, 88.8 ps fast, mean 738.9 ps (routed); port skew 63.0 ps at SS, at one of 3,009 port registers | T7 final stage, `signoff` |
| Top global route | no overflow | 5,289 track units, setup -543.1 ps with global-route parasitics (T9: 5,644 and -757.6 ps; T7: 4,823 and -939.8 ps) | T10 |
| Top routing | no violation | 908 rule violations and 237 shorts (sign-off's routing check, 3 h 20 min on one core), 828 of them at the end bands' inner edges; no opens | T7, `signoff` |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 5832c88 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 5832c88 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 5832c88 |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels | `signoff`, T7 run and CI |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 30/30 and 18/20 | `signoff --only ...,mutants`, commit 5832c88 |
| Slice cells | 22,000 estimated, 44,000 limit | 39,674 routed, taps, ties and fill aside | S10 final database |
| Top cells (own) | 14,000 estimated, 28,000 limit | 69,243 routed, 33,198 of them buffers | T7 |
| Slice utilisation at start | 52% | 52.6% at the floorplan | `make check-levels`, S8 |
| Slice channels | at most 12 um | 11.448 um, all seven | `make check-levels`, T7 |
| SLVT share | at most 35% | slice 12.8% of 40,068 cells, top 14.2% of 70,863 cells | `make check-levels`, S8 and T7 final databases |
| Slice routing | no overflow, no violation | 9 rule violations and 1 short after three detailed-route passes (S9: 17 and 4) | S10, `signoff` |
| Static IR drop, slice | 1.0% | VDD 0.91%, VSS 0.70% at 115.3 mW (S9: 0.57% and 0.48%) | S10, `signoff` |
| Static IR drop, top | 2.0% | VDD 3.04%, VSS 2.66%, both at the west end's port-buffer strip, 30 um from the first bump column of that grid (slice power from its Liberty only) | T7, `signoff` |
| DRC and LVS, slice | clean | DRC: clean on the 36 windows checked; LVS: 1 short, at the routing short (S9: 2 M4.AUX.3 markers and 1 short) | S10, `signoff` |
| DRC and LVS, top | clean | DRC: 11 rules on the 672 windows checked (M4.AUX.3 62, M4.S.1 52, M4.S.2 52 and 8 more), all at the end bands' inner edges; LVS: 105 shorts, at the shorts that the detailed route left | T7, `signoff` |
| Scan shift, slice | every chain shifts | 8 chains of 1,042 to 1,043 flops, 0 scan flops off a chain, PASS | `scripts/scan_shift.sh` on the S10 netlist |
| Scan shift, top | every chain shifts | 8 chains of 9,475 to 9,484 flops through the eight slices and the top, and the `pclk` chain of 248 (76,062 scan flops, 0 off a chain), PASS | `make check-scan-top` on the T7 netlist |
| Four-state reset | no control output unknown after reset | PASS (and its bad case fails) | `make check-reset check-reset-bad`, commit 3a7bddd |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes | `make model` |

## Open items

- Top timing. On the routed top the long spine buses lie on M2, where the
  placement estimate of T7 counted on M4 and M6, so setup reads -784.5 ps
  against -271.6 ps after the tree (T7). Four global-route trials on the
  tree of T8 (record of run T9) show that the lanes have too few M4 and
  M6 tracks to take those wires off M2 without overflow. T10 strings the
  lane wires with a repeater every 100 um and estimates the wires with the
  router's layer mix, so that the repairs before routing see the routed
  delay: -543.1 ps at global route. A taller spine with M2 cut in its
  lanes (trial T11, branch `t11`) cut the overflow from 5,289 to 941 but
  not the delay (-596.6 ps). Four runs since T7 have changed the spine's
  physical design, and the broadcasts still miss by 540 to 600 ps: the
  head select, a launch about 170 ps late from the branch balance and
  700 um of repeated lane do not fit one period. What remains is the
  branch balance's target and a change to the RTL after the freeze (a
  registered queue head, or the plan's spare cycle on the broadcast).
- Top scan order. The top segment now follows `u_slice7` and ends near
  the scan ports (T9), which no routed run has yet.
- Top size. The top's own cells are 69,243 (T7) and 81,107 (T10 after
  the tree), against a planned 28,000; most are spine buffers. The sign-off's
  size check counts the synthesised netlist (35,458 cells, buffers aside)
  and passes.
- Top IR drop (3.04%, T7) at the west strip of port buffers, fed over
  30 um of M8 from the first bump column. The bump grid now has a column
  over each strip (T10), which no routed run has yet.
- Slice budget version 2. Flat timing (F1) gives the times at every slice
  pin, but with the top 847 ps short of the period they would hand the
  slice the top's miss. The spine must be closed and F1 made again first.
- The slice views give the top 193 ps of clock delay inside the slice,
  where flat timing finds 236 ps at SS, so the trunk's balance is off by
  about 43 ps.
- Slice. The misses of S10 stand in `signoff/pending`: setup -22.1 ps
  over 146 endpoints, outputs -19.3 ps, hold at the inputs (waiting for
  budget version 2, which needs flat timing) and on a scan hop, slew on
  five pins, 9 routing violations and one short, LVS at that short, and
  the sign-off record, which is written once the rest passes. The top and
  F1 still use the views of S8.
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
- `signoff/pending` lists every item that the `signoff` runs of either
  level fail, with the run behind each figure.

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
