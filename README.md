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

`make signoff-top-build` has rebuilt the top from the final slice of S10
to GDS (run T12), with the slice stages taken from the stage cache of S10,
whose flow files are those of main. Both levels therefore have a GDS from
the flow on main. The sign-off of T12 has not been run yet, and the top's
rows in `signoff/pending` still hold the figures of T7.

The slice has been taken to GDS four times (runs S7 to S10). A whole
`make signoff-slice` run on S10 ends in SIGNOFF OPEN with 23 checks
passed and four open: setup by 22.1 ps, hold by 25.4 ps, slew on five
pins, and 9 routing violations with one short, which LVS also finds
(record of run S10, section 6.1). Its figures are recorded in
`runs/signoff.csv`.

T12 has a GDS with the slice GDS of S10 merged. Its detailed route left
592 violations after four passes (T7: 966), 525 of them at the end bands'
inner edges. At global route its setup is -523.1 ps (T10
-543.1 ps, T7 -939.8 ps). Three legs of a request cross about 0.7 mm of
spine in one cycle each (engine port to queue, queue to the far slice, far
slice to the return register), and a repeated lane crosses about 0.87
ps/um at the slow corner, so none of them fits the period (record of run
T12, section 4). Five spine designs (T7 to T11) and the rebuild T12 have
missed the top's setup target, which stays listed with its best figure.

The top of run T7 (record of run T7) is the only top on which every check
of `signoff` has been run, in parts with `--only`: DRC on ten cores
(1 h 44 min, 11 rules at the end bands' inner edges), the routing check on
one core (3 h 20 min, 908 rule violations and 237 shorts, nearly all at
the same edges), and LVS, which needs about 20 GB alone. Flat timing
across the top and all eight slices (run F1, views of S8) gives -847.3 ps
of setup at SS and -63.8 ps of hold at FF, and its per-port slack table
is committed under `runs/f1_flat/`. Flat timing of T12 with the slices
of S10 (run F2) gives -570.2 ps of setup at SS and -59.1 ps of hold at FF,
with its table under `runs/f2_flat/`.

The figures below name the run that made them, and the runs are listed in
the table of Ifakara-QPC flow runs. T7 to T11 and F1 use the slices of S8,
whose views the top was built with, and T12 and F2 use S10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice at placement | 1.19 GHz (0.840 ns) at SS 0.63 V 100 C with 5% OCV; WNS no worse than -42 ps | -2.0 ps, TNS -0.015 ns (placement parasitics, before repair) | S5 |
| Core clock, routed slice | setup slack at least 0 at SS | -22.1 ps, 146 endpoints (stage-1 issue pointer to a data macro's read address); S9: -98.1 ps | S10, `signoff` |
| Hold, routed slice | slack at least 0 at every corner | -24.0 ps at SS (request and payload inputs against the 25 ps input minimum), -25.4 ps at FF (a scan hop); S9: -17.2 and -21.7 ps | S10, `signoff` |
| Top spine paths after the clock tree | WNS no worse than -42 ps | -303.0 ps with the wire estimate of the router's layers (T12; T10: -334.3 ps); -196.7 ps (T8) and -232.7 ps (T9) with the former estimate of M4 and M6 | T8 to T12 |
| Core clock, routed top | setup slack at least 0 at SS | -784.5 ps, 12,608 of 34,937 endpoints (transmit broadcast to `u_slice7`); T12: -494.4 ps in the flow's final report, not yet signed off | T7, `signoff`; T12 |
| Hold, routed top | slack at least 0 at every corner | -34.9 ps at FF (payload inputs to `u_slice0`), -18.2 ps at SS; T12: -49.8 ps at FF and -56.9 ps at SS in the flow's final report | T7, `signoff`; T12 |
| Flat timing, top and eight slices | slack at least 0 | setup -570.2 ps (SS), hold -59.1 ps (FF) in the functional mode; in the shift mode setup +4,136.9 ps at 10 ns and hold -59.1 ps; F1: setup -847.3 ps, hold -63.8 ps | F2 |
| Top register clock spread | port skew at most 42 ps at sign-off | 112.2 ps slow, 88.8 ps fast, mean 738.9 ps (routed); port skew 63.0 ps at SS, at one of 3,009 port registers | T7 final stage, `signoff` |
| Top global route | no overflow | 5,241 track units, setup -523.1 ps with global-route parasitics (T10: 5,289 and -543.1 ps; T7: 4,823 and -939.8 ps) | T12 |
| Top routing | no violation | 908 rule violations and 237 shorts (sign-off's routing check, 3 h 20 min on one core), 828 of them at the end bands' inner edges; no opens | T7, `signoff` |
| Throughput, one QP per port | 1.19 G requests/s | 1.1905 (`bench_lookups_gps`) | bench, commit 5832c88 |
| Uncontended hit latency | at most 7 cycles | 7 (`bench_hit_latency_cycles`) | bench, commit 5832c88 |
| One-QP write stream | one per cycle | 1.1905 G/s (`bench_write_stream_gps`) | bench, commit 5832c88 |
| Line and branch coverage | 90% | 100% lines, 100% branches at both levels | `signoff`, T7 run and CI |
| Mutants | 85% of 30, 70% of 20 | slice 29/30 and 20/20, top 30/30 and 18/20 | `signoff --only ...,mutants`, commit 5832c88 |
| Slice cells | 22,000 estimated, 44,000 limit | 39,674 routed, taps, ties and fill aside | S10 final database |
| Top cells (own) | 14,000 estimated, 28,000 limit | 81,265 routed, 45,014 of them buffers (T7: 69,243) | T12 |
| Slice utilisation at start | 52% | 52.6% at the floorplan | `make check-levels`, S10 |
| Slice channels | at most 12 um | 11.448 um, all seven | `make check-levels`, T12 |
| SLVT share | at most 35% | slice 13.9% of 39,832 cells, top 15.1% of 82,885 cells | `make check-levels`, S10 and T12 final databases |
| Slice routing | no overflow, no violation | 9 rule violations and 1 short after three detailed-route passes (S9: 17 and 4) | S10, `signoff` |
| Static IR drop, slice | 1.0% | VDD 0.91%, VSS 0.70% at 115.3 mW (S9: 0.57% and 0.48%) | S10, `signoff` |
| Static IR drop, top | 2.0% | VDD 3.04%, VSS 2.66%, both at the west end's port-buffer strip, 30 um from the first bump column of that grid (slice power from its Liberty only) | T7, `signoff` |
| DRC and LVS, slice | clean | DRC: clean on the 36 windows checked; LVS: 1 short, at the routing short (S9: 2 M4.AUX.3 markers and 1 short) | S10, `signoff` |
| DRC and LVS, top | clean | DRC: 11 rules on the 672 windows checked (M4.AUX.3 62, M4.S.1 52, M4.S.2 52 and 8 more), all at the end bands' inner edges; LVS: 105 shorts, at the shorts that the detailed route left | T7, `signoff` |
| Scan shift, slice | every chain shifts | 8 chains of 1,042 to 1,043 flops, 0 scan flops off a chain, PASS | `scripts/scan_shift.sh` on the S10 netlist |
| Scan shift, top | every chain shifts | 8 chains of 9,475 to 9,484 flops through the eight slices and the top, and the `pclk` chain of 248 (76,062 scan flops, 0 off a chain), PASS | `make check-scan-top` on the T12 and S10 netlists |
| Four-state reset | no control output unknown after reset | PASS (and its bad case fails) | `make check-reset check-reset-bad`, commit 3a7bddd |
| Protocol models | no error, no deadlock, each under 5 min | fill link 1.13 M states; slice pipeline four sizes | `make model` |

## Open items

- Top timing. Each of three legs of a request crosses about 0.7 mm of
  spine in one cycle: from the engine's port to the queue at the middle,
  from the queue to the far slice, and from the far slice back to its
  half row's return register. A lane repeated every 100 um crosses about
  0.87 ps/um at the slow corner, and the fixed part of each leg (the
  port's input delay, the head select, or the slice's clock-to-output)
  leaves 300 to 530 ps for some 610 ps of lane (record of run T12,
  section 4). The lanes cannot hold all the buses on M6, the only layer
  about twice as fast (record of run T9), and a register stage on each
  leg would break the latency limit of seven cycles. Moving the slice
  clocks trades the leg into the slices against the leg out of them
  (record of run T12, section 2). The best figure is -523.1 ps at global
  route (T12); the routed figure of T7 (-784.5 ps) stands in
  `signoff/pending` until T12 has its sign-off.
- Top routing. The end bands' inner edges (x = 1,380 um and 70 um) hold
  the global route's overflow in T12 as in T7, where the detailed route
  left its violations and the DRC markers.
- Top size. The top's own cells are 69,243 (T7) and 81,263 (T12 after
  the tree), against a planned 28,000; most are spine buffers. The
  sign-off's size check counts the synthesised netlist (35,458 cells,
  buffers aside) and passes.
- Top IR drop (3.04%, T7) at the west strip of port buffers, fed over
  30 um of M8 from the first bump column. T12 has a bump column over each
  strip, but its drop has not been measured.
- Slice budget version 2. Flat timing gives the times at every slice pin,
  but with the top some 500 ps short of the period they would hand the
  slice the top's miss.
- The slice views give the top 193 ps of clock delay inside the slice,
  where flat timing of F1 found 236 ps at SS, so the trunk's balance is
  off by about 43 ps.
- Slice. The misses of S10 stand in `signoff/pending`: setup -22.1 ps
  over 146 endpoints, outputs -19.3 ps, hold at the inputs (against the
  25 ps input minimum of budget version 1) and on a scan hop, slew on
  five pins, 9 routing violations and one short, and LVS at that short.
- No ECO stage is on main. A first hold ECO on a copy of the routed slice
  lost the block's routing (run S7, section 6). A closing ECO on a copy of
  S10 (branch `slice-eco`, not merged) repaired slew on every pin, setup
  to -3.0 ps and hold to about -9 ps in its own session, with 25 slew
  buffers, 1,119 resized cells, 788 hold buffers and 1,497 delay cells,
  but its first incremental detailed-route pass on four threads left
  11,932 violations after 70 minutes and was stopped. Most of its cells
  serve the input hold misses, which budget version 2 is to settle first.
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
