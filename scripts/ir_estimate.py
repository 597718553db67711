#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_estimate.py : static drop of the top grid with the slices' load
# ---------------------------------------------------------------------------

# Run inside OpenROAD from the project root:
#   IR_DB=... openroad -threads 4 -python -exit scripts/ir_estimate.py

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def fail(message):
    print(f"FAIL ir_estimate: {message}")
    sys.exit(1)


DATABASE    = setting("IR_DB", "build/top/results/asap7/qpc_top/base/2_floorplan.odb")
OUT         = setting("IR_OUT", "build/ir_estimate")
EDIT        = setting("IR_EDIT", "")
SOURCES     = setting("IR_SOURCES", "")
SLICE_POWER = float(setting("IR_SLICE_POWER", "0.1153"))
TOP_POWER   = float(setting("IR_TOP_POWER", "0.050"))
SUPPLY      = 0.7
PLATFORM    = setting("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LAYER_RC    = "flow/top/layer_rc.tcl"
PATH_LAYERS = ("M9", "M8", "M7", "M6")

# ===========================================================================
# Inputs
# ===========================================================================

# The solver takes a cell's power from its Liberty model, where it has one,
# and not the power set below: about 1.9 W over the top's cells at the
# default activity. The only Liberty file read holds none of the design's
# cells and sets the units that set_layer_rc needs.
UNITS = f"{PLATFORM}/lib/NLDM/asap7sc7p5t_DFFHQNV4X_LVT_TT_nldm_FAKE.lib"

for path in [DATABASE, LAYER_RC, UNITS, f"{PLATFORM}/setRC.tcl"] + [path for path in (EDIT, SOURCES) if path]:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
os.makedirs(OUT, exist_ok=True)

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"read_liberty {UNITS}")
try:
    design.readDb(DATABASE)
except Exception as error:
    fail(f"cannot read {DATABASE}: {error}")
block = design.getBlock()
if block is None:
    fail(f"no block in {DATABASE}")
print(f"ir_estimate: {DATABASE}")

# The sign-off's model takes M9 at 0.4 ohm a square, which at M9's minimum
# width of 0.04 um is 10 ohm/um, above the 8.9 ohm/um of the extraction rules
os.environ["PLATFORM_DIR"] = PLATFORM
tcl(f"source {LAYER_RC}")
tcl("set_layer_rc -layer M9 -resistance 1.0e-2")

if EDIT:
    tcl(f"set block [ord::get_db_block]; source {EDIT}")

# ===========================================================================
# Load
# ===========================================================================

PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
known = set(cells) | set(slices)
others = [inst for inst in block.getInsts() if inst not in known]
if not slices or not cells:
    fail(f"{len(slices)} slices and {len(cells)} cells in {DATABASE}")
modelled = {inst.getMaster().getName() for inst in cells} & set(tcl("join [lmap cell [get_lib_cells */*] {get_name $cell}]").split())
if modelled:
    fail(f"{len(modelled)} masters of the design have a Liberty model here, for example {sorted(modelled)[0]}")

# Before placement the cells stand nowhere (and the tie cells at the core's
# corner), so for the estimate they are spread evenly over the rows, each
# in its row's orientation. Nothing is written back.
placed = sum(1 for inst in cells if inst.getPlacementStatus() in ("PLACED", "FIXED", "LOCKED", "FIRM"))
spread = placed < len(cells) / 2
if spread:
    rows = [(*row.getOrigin(), row.getSiteCount() * row.getSpacing(), row.getOrient())
            for row in block.getRows()]
    step = sum(row[2] for row in rows) / len(cells)
    index = 0
    offset = 0.0
    for x, y, length, orient in rows:
        while index < len(cells) and offset < length:
            cells[index].setOrient(orient)
            cells[index].setLocation(int(x + offset), y)
            cells[index].setPlacementStatus("PLACED")
            index += 1
            offset += step
        offset -= length

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
for inst in cells:
    share = inst.getMaster().getWidth() * inst.getMaster().getHeight() / area
    tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {TOP_POWER * share:.6e}")
for inst in others:
    tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power 0")
for inst in slices:
    tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {SLICE_POWER}")
print(f"ir_estimate: {len(slices)} slices at {SLICE_POWER * 1e3:.1f} mW, "
      f"{TOP_POWER * 1e3:.1f} mW over {len(cells)} cells" + (" spread over the rows" if spread else ""))

# ===========================================================================
# Bumps
# ===========================================================================

# IR_SOURCES names a power file of the sign-off in place of the bump grid,
# for a database whose grid came before the present one
if SOURCES:
    import tomllib
    with open(SOURCES, "rb") as handle:
        power = tomllib.load(handle)["power"]["sources"]
    points = {net: [(x, y) for _, x, y in power[net]] for net in bump_sources.SUPPLIES}
    origin = SOURCES
else:
    try:
        points = bump_sources.feed_points(block)
    except RuntimeError as error:
        fail(str(error))
    origin = f"{len(bump_sources.bumps(block))} bumps"
for net in bump_sources.SUPPLIES:
    bump_sources.write_vsrc(f"{OUT}/{net}.vsrc", points, net)
print(f"ir_estimate: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points from {origin}")

# ===========================================================================
# Analysis
# ===========================================================================

simulator = design.getPDNSim()
layers = {name: block.getTech().findLayer(name) for name in PATH_LAYERS}
slice_bottom = min(inst.getBBox().yMin() for inst in slices)
names = {inst.getName() for inst in slices}
results = {}
for net, supply in bump_sources.SUPPLIES.items():
    tcl(f"set_pdnsim_net_voltage -net {net} -voltage {supply}")
    voltages = f"{OUT}/{net}.volt"
    if os.path.exists(voltages):
        os.remove(voltages)
    # A grid that the solver finds unconnected (PSM-0069) ends the command
    # without voltages, and the Tcl error does not reach Python
    tcl(f"analyze_power_grid -net {net} -vsrc {OUT}/{net}.vsrc -voltage_file {voltages} "
        f"-error_file {OUT}/{net}.errors")
    if not os.path.isfile(voltages):
        fail(f"the solver stopped on {net}, see its messages above")

    worst = {"slice": (0.0, ""), "cell": (0.0, "")}
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            drop = abs(supply - float(row["Voltage"]))
            kind = "slice" if row["Instance"] in names else "cell"
            if drop > worst[kind][0]:
                where = f"{row['Instance']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
                worst[kind] = (drop, where)

    # Worst node of each layer over the slice row, from the bump down
    path = []
    for name, layer in layers.items():
        drops = simulator.getIRDropForLayer(block.findNet(net), layer)
        row_drops = [value for point, value in drops.items() if point.y() >= slice_bottom]
        path.append((name, max(row_drops) if row_drops else float("nan")))
    results[net] = (worst, path)

# ===========================================================================
# Report
# ===========================================================================

print()
print(f"{'Net':<5} {'Node':<12} {'Drop':>9} {'Of 0.7 V':>8}   Worst instance")
for net, (worst, path) in results.items():
    for kind, label in (("slice", "slice pins"), ("cell", "top cells")):
        drop, where = worst[kind]
        print(f"{net:<5} {label:<12} {drop * 1e3:6.2f} mV {drop / SUPPLY * 100:7.2f}%   {where}")
print()
print("Worst node per layer over the slice row (mV)")
print(f"{'Net':<5} " + " ".join(f"{name:>7}" for name in PATH_LAYERS) + "  slice pins")
for net, (worst, path) in results.items():
    print(f"{net:<5} " + " ".join(f"{value * 1e3:7.2f}" for _, value in path) + f"  {worst['slice'][0] * 1e3:7.2f}")
