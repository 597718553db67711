#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh : scan chain count and shift simulation of a netlist
# ---------------------------------------------------------------------------

set -euo pipefail

usage="usage: scan_shift.sh slice OUT SLICE_NETLIST | top OUT TOP_NETLIST SLICE_NETLIST"
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
level=$1
out=$2
shift 2
case $level-$# in
  slice-1) top_module=qpc_slice ;;
  top-2)   top_module=qpc_top ;;
  *)       echo "$usage"; exit 2 ;;
esac
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "scan_shift: netlist $netlist is missing"; echo "SCAN SHIFT FAIL"; exit 1; }
done

root=$(cd "$(dirname "$0")/.." && pwd)
stdcell=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
threads=${SCAN_THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit ships RVT models alone. The netlists also use LVT and SLVT cells,
# which differ only in name, so every model is copied under each flavour's
# name. The UDP tables at the end of each file are cut, because no
# combinational cell uses them.
cells=$out/asap7_cells.v
for flavour in R L SL; do
  {
    for group in SIMPLE AO OA INVBUF; do
      sed '/^`ifdef _udp_def_/,$d' "$stdcell"/asap7sc7p5t_${group}_RVT_TT_201020.v
    done
    cat "$stdcell"/empty.v "$root"/scripts/scan_cells.v
  } | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
done > "$cells"

# ---------------------------------------------------------------------------
# Chains in the netlist
# ---------------------------------------------------------------------------

# Each chain is traced backwards from its scan_out through buffers,
# inverters, scan flops and, at the top, the slice instances. Its expected
# length is the number of scan flops whose SI traces back to its scan_in, so
# a flop that a broken link leaves hanging off the chain still counts, and
# the simulated length comes out short.
python3 - "$top_module" "$out/chains.expect" "$@" <<'EOF'
import re
import sys

top_name, expect_path, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
cell_outputs = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.alias = {}
        self.instances = []


def expand(name, span):
    if not span:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Structural Verilog as OpenROAD writes it
def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    tokens = token_pattern.findall(text)
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net_bits(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += net_bits(module)
                if take() == "}":
                    return result
        if tokens[position] == "[":
            take()
            index = take()
            take()
            return [f"{token}[{index}]"]
        return expand(token, module.width.get(token))

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while (token := take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    name = take()
                    module.width[name] = span
                    if token != "wire":
                        for bit in expand(name, span):
                            module.direction[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = net_bits(module)
                take()
                right = net_bits(module)
                take()
                module.alias.update(zip(left, right))
            else:
                name = take()
                pins = {}
                take()
                while (pin_token := take()) != ")":
                    if pin_token != ".":
                        continue
                    pin = take()
                    take()
                    pins[pin] = [] if tokens[position] == ")" else net_bits(module)
                    take()
                take()
                module.instances.append((token, name, pins))
    return modules


modules = {}
for path in paths:
    modules.update(parse(path))
if top_name not in modules:
    sys.exit(f"scan_shift: no module {top_name} in {' '.join(paths)}")
summaries = {}


def analyse(module):
    if module.name in summaries:
        return summaries[module.name]

    # Stages: scan flops, and each chain through a lower-level instance
    stages = {}
    drivers = {}
    pins_of = {}
    inner_unchained = 0
    for cell, name, pins in module.instances:
        pins_of[name] = pins
        if cell in modules:
            inner = analyse(modules[cell])
            inner_unchained += inner["unchained"]
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - offset}]" if modules[cell].width.get(pin) else pin
                    if modules[cell].direction.get(bit) == "output":
                        drivers[net] = (cell, name, bit)
            heads = pins["scan_in"][::-1]
            for index, chain in enumerate(inner["chains"]):
                stages[(name, index)] = dict(head=heads[index], flops=chain["flops"],
                                             length=chain["length"], inverters=chain["inverters"])
        else:
            for pin, nets in pins.items():
                if pin in cell_outputs and nets:
                    drivers[nets[0]] = (cell, name, pin)
            if cell.startswith("SDF"):
                head = pins["SI"][0] if pins.get("SI") else None
                stages[name] = dict(head=head, flops=1, length=1, inverters=0)

    # Stage or input port behind a net, past buffers and inverters
    def source(net):
        inverters = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if net in module.alias:
                net = module.alias[net]
                continue
            if module.direction.get(net) == "input":
                return ("port", net, inverters)
            if net not in drivers:
                break
            cell, name, pin = drivers[net]
            if re.match(r"(BUF|HB\d)", cell):
                net = pins_of[name]["A"][0]
            elif re.match(r"(INV|CKINV)", cell):
                inverters += 1
                net = pins_of[name]["A"][0]
            elif cell.startswith("SDF") and pin == "QN":
                return ("stage", name, inverters)
            elif cell in modules and pin.startswith("scan_out["):
                return ("stage", (name, int(pin[9:-1])), inverters)
            else:
                return ("none", f"{name} ({cell}.{pin})", inverters)
        return ("none", net, inverters)

    previous = {key: source(stage["head"]) for key, stage in stages.items()}

    # Scan input that each stage traces back to, or None
    root = {}
    for key in stages:
        path = []
        node = key
        while node not in root:
            path.append(node)
            kind, where, _ = previous[node]
            if kind != "stage" or where in path:
                root[node] = where if kind == "port" else None
                break
            node = where
        for member in path:
            root[member] = root[node]

    # Chains, by walking back from each scan output
    heads = sorted((bit for bit, way in module.direction.items()
                    if way == "input" and bit.startswith("scan_in[")),
                   key=lambda bit: int(bit[8:-1]))
    chains = []
    for index, head in enumerate(heads):
        flops = sum(stage["flops"] for key, stage in stages.items() if root[key] == head)
        kind, where, inverters = source(f"scan_out[{index}]")
        length = 0
        walked = set()
        while kind == "stage" and where not in walked:
            walked.add(where)
            length += stages[where]["length"]
            inverters += stages[where]["inverters"]
            kind, where, extra = previous[where]
            inverters += extra
        if kind != "port" or where != head:
            state = f"ends at {where}"
        elif length != flops:
            state = f"{flops - length} off the path"
        else:
            state = "intact"
        chains.append(dict(flops=flops, length=length, inverters=inverters % 2, state=state))

    unchained = inner_unchained + sum(stage["flops"] for key, stage in stages.items() if root[key] is None)
    total = inner_unchained + sum(stage["flops"] for stage in stages.values())
    summaries[module.name] = dict(chains=chains, unchained=unchained, total=total)
    return summaries[module.name]


summary = analyse(modules[top_name])
with open(expect_path, "w") as expect:
    for index, chain in enumerate(summary["chains"]):
        inverted = (chain["flops"] + chain["inverters"]) % 2
        expect.write(f"{chain['flops']} {inverted}\n")
        print(f"netlist chain {index}  {chain['flops']:5d} flops  path {chain['length']:5d}"
              f"  {chain['inverters']} inverters  {chain['state']}")
    expect.write(f"{summary['unchained']}\n")
print(f"netlist {top_name}  {summary['total']} scan flops, {summary['unchained']} on no chain")
EOF

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The netlists and kit models give many width and style warnings, and
# unconnected functional inputs are left open on purpose. The DFG pass is
# off because it costs more time on a gate netlist than it saves.
verilate=(verilator --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -O1 -fno-dfg)
compile=(OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1)
log=$out/build.log
failed_build() { tail -n 30 "$log"; echo "SCAN SHIFT FAIL (build)"; exit 1; }

if [ "$level" = slice ]; then
  "${verilate[@]}" --binary --timing -j "$threads" -MAKEFLAGS "${compile[*]}" \
    --top-module scan_shift_tb --Mdir "$out/obj" -o Vscan_shift_tb \
    "$root"/scripts/scan_shift_tb.v "$1" "$cells" "$root"/rtl/macro/fakeregfile_128x64.v \
    > "$log" 2>&1 || failed_build
else
  # The slice is verilated once into a library that all eight instances
  # share, because the flat top takes about ten minutes to convert. The
  # library compiles while the top is converted, on one thread less.
  "${verilate[@]}" --cc --lib-create qpc_slice --top-module qpc_slice --Mdir "$out/slice" \
    "$2" "$cells" "$root"/rtl/macro/fakeregfile_128x64.v > "$log" 2>&1 || failed_build
  make -C "$out/slice" -f Vqpc_slice.mk -j $((threads - 1)) "${compile[@]}" > "$out/slice.log" 2>&1 &
  library=$!
  "${verilate[@]}" --cc --exe --main --timing -DSCAN_TOP \
    --top-module scan_shift_tb --Mdir "$out/obj" -o Vscan_shift_tb \
    "$root"/scripts/scan_shift_tb.v "$1" "$out/slice/qpc_slice.sv" "$cells" \
    "$root"/rtl/macro/fakeregfile_128x64.v "$out/slice/libqpc_slice.a" >> "$log" 2>&1 \
    || { wait $library; failed_build; }
  wait $library || { log=$out/slice.log; failed_build; }
  make -C "$out/obj" -f Vscan_shift_tb.mk -j "$threads" "${compile[@]}" >> "$log" 2>&1 || failed_build
fi
built=$(date +%s)

"$out/obj/Vscan_shift_tb" +expect="$out/chains.expect" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
finished=$(date +%s)
echo "build $((built - start)) s, simulation $((finished - built)) s"
grep -qx "SCAN SHIFT PASS" "$out/sim.log"
