#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : consistency of the hand-off views of each level
# ---------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
HERE = os.path.dirname(os.path.abspath(__file__))

results = []


def report(passed, rule, level, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {rule} of {level}: {detail}", flush=True)


def sample(names, count=8):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# SPEF and Verilog escape brackets and dividers, OpenSTA names do not
def plain(name):
    return name.replace("\\", "")


# ===========================================================================
# Readers
# ===========================================================================

def lef_pins(path, level):
    macro = None
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro == level:
                pin = words[1]
                pins[pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                pins[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None:
        raise ValueError(f"no MACRO in {path}")
    if not pins:
        raise ValueError(f"no PIN of MACRO {level} in {path}")
    return pins


# Module ports of a Verilog netlist, each bus bit by name
def verilog_ports(path, level):
    ports = set()
    text = []
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(level)}\b", line):
                inside = True
            if inside:
                # Declarations end where the first instance begins
                if re.match(r"\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_])", line) \
                        and not re.match(r"\s*(module|input|output|inout)\b", line):
                    break
                text.append(line)
    if not text:
        raise ValueError(f"no module {level} in {path}")
    for direction, width, names in re.findall(
            r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", "".join(text)):
        for name in names.replace("\n", " ").split(","):
            name = plain(name.strip())
            if not width:
                ports.add(name)
                continue
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    if not ports:
        raise ValueError(f"no ports of module {level} in {path}")
    return ports


# Net names of a SPEF file: *NAME_MAP entries used by *D_NET, and plain names
def spef_nets(path):
    design = None
    names = {}
    nets = []
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET ") or line.startswith("*R_NET "):
                section = None
                nets.append(line.split()[1])
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
    if design is None:
        raise ValueError(f"no *DESIGN in {path}")
    if not nets:
        raise ValueError(f"no *D_NET in {path}")
    unmapped = [net for net in nets if net.startswith("*") and net not in names]
    if unmapped:
        raise ValueError(f"*D_NET {unmapped[0]} has no *NAME_MAP entry in {path}")
    return design, [plain(names.get(net, net)) for net in nets]


def run_sta(level, views, slice_views, platform, task, log, **extra):
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_VIEWS=views, CHECK_SLICE_VIEWS=slice_views,
                       PLATFORM_DIR=platform, CHECK_TASK=task)
    environment.update(extra)
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 os.path.join(HERE, "check_views.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as stream:
        return status, stream.read()


# ===========================================================================
# Checks of one level
# ===========================================================================

def check_level(level, views_root, platform, logs):
    views = os.path.join(views_root, level)
    slice_views = os.path.join(views_root, "qpc_slice")
    files = [f"{level}.lef", f"{level}.v", f"{level}_pg.v"] \
        + [f"{level}_{corner}.lib" for corner in CORNERS] \
        + [f"{level}_{corner}.spef" for corner in CORNERS] \
        + [f"{level}_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not os.path.isfile(os.path.join(views, name))]
    report(not missing, "files", level, f"missing {', '.join(missing)}" if missing else f"{len(files)} views present")
    if missing:
        return

    # Model pins, netlist ports and nets, by sta
    names_file = os.path.join(logs, f"{level}_names.txt")
    if os.path.exists(names_file):
        os.remove(names_file)
    status, output = run_sta(level, views, slice_views, platform, "names",
                             os.path.join(logs, f"{level}_names.log"), CHECK_OUT=names_file)
    if status != 0 or not os.path.exists(names_file):
        last = [line for line in output.splitlines() if line.strip()][-3:]
        report(False, "netlist and Liberty read", level, " / ".join(last) or f"sta exit {status}")
        return
    library_pins = {f"{level}_{corner}": set() for corner in CORNERS}
    ports = set()
    nets = set()
    without_cell = []
    with open(names_file) as listing:
        for line in listing:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "libpin":
                library, _, pin = rest.partition(" ")
                library_pins[library].add(pin)
            elif kind == "nocell":
                without_cell.append(rest)
            elif kind == "port":
                ports.add(plain(rest))
            elif kind == "net":
                nets.add(plain(rest))

    # LEF pins against the Liberty cells and the netlist ports
    pins = lef_pins(os.path.join(views, f"{level}.lef"), level)
    signal = {pin for pin, use in pins.items() if use not in ("POWER", "GROUND")}
    supply = {pin for pin, use in pins.items() if use in ("POWER", "GROUND")}
    for library, model in library_pins.items():
        if library in without_cell:
            report(False, "LEF pins in Liberty", level, f"{library}.lib has no cell {level}")
            continue
        # write_timing_model lists VDD and VSS as plain input pins
        absent = pins.keys() - model
        extra = model - pins.keys()
        detail = f"{len(pins)} pins in cell {level} of {library}.lib"
        if absent:
            detail = f"LEF pins not in {library}.lib: {sample(absent)}"
        elif extra:
            detail = f"{library}.lib pins not in the LEF: {sample(extra)}"
        report(not absent and not extra, "LEF pins in Liberty", level, detail)

    absent = signal - ports
    extra = ports - signal
    detail = f"{len(signal)} signal pins are the ports of module {level} in {level}.v"
    if absent:
        detail = f"LEF pins not among the ports of {level}.v: {sample(absent)}"
    elif extra:
        detail = f"ports of {level}.v not in the LEF: {sample(extra)}"
    report(not absent and not extra, "LEF pins in netlist", level, detail)

    power_ports = verilog_ports(os.path.join(views, f"{level}_pg.v"), level)
    absent = pins.keys() - power_ports
    extra = power_ports - pins.keys()
    detail = f"{len(pins)} pins, {sample(supply)} among them, are the ports of {level}_pg.v"
    if absent:
        detail = f"LEF pins not among the ports of {level}_pg.v: {sample(absent)}"
    elif extra:
        detail = f"ports of {level}_pg.v not in the LEF: {sample(extra)}"
    report(not absent and not extra and bool(supply), "LEF pins in supply netlist", level,
           detail if supply else "the LEF has no supply pin")

    # Standalone SDC of each mode on the netlist
    for mode in MODES:
        sdc = os.path.join(views, f"{level}_{mode}.sdc")
        with open(sdc) as stream:
            text = stream.read()
        sourced = re.findall(r"^\s*source\s+\S+", text, re.MULTILINE)
        status, output = run_sta(level, views, slice_views, platform, "sdc",
                                 os.path.join(logs, f"{level}_{mode}_sdc.log"), CHECK_SDC=sdc)
        after = output.split("check_views: reading", 1)[-1] if "check_views: reading" in output else output
        complaints = [line for line in after.splitlines()
                      if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line) or "SDC error" in line]
        read = "check_views: SDC read" in output
        passed = status == 0 and read and not complaints and not sourced
        if sourced:
            detail = f"{os.path.basename(sdc)} sources {sourced[0].split()[1]}"
        elif complaints:
            detail = f"{len(complaints)} warnings or errors, first: {complaints[0].strip()}"
        elif not read:
            detail = f"{os.path.basename(sdc)} not read (sta exit {status})"
        else:
            detail = f"{os.path.basename(sdc)} reads on {level}.v without warning"
        report(passed, f"SDC {mode}", level, detail)

    # SPEF nets against the netlist
    for corner in CORNERS:
        spef = os.path.join(views, f"{level}_{corner}.spef")
        try:
            design, spef_names = spef_nets(spef)
        except (OSError, ValueError) as problem:
            report(False, f"SPEF {corner}", level, str(problem))
            continue
        foreign = set(spef_names) - nets
        if design != level:
            detail = f"*DESIGN is {design}"
        elif foreign:
            detail = f"{len(foreign)} nets not in {level}.v: {sample(foreign)}"
        else:
            detail = f"{len(spef_names)} nets, all in {level}.v"
        report(design == level and not foreign, f"SPEF {corner}", level, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("levels", nargs="*", default=["qpc_slice", "qpc_top"])
    args = parser.parse_args()

    logs = os.path.join(args.views, "check")
    os.makedirs(logs, exist_ok=True)
    for level in args.levels:
        try:
            check_level(level, args.views, args.platform, logs)
        except (OSError, ValueError, subprocess.SubprocessError) as problem:
            report(False, "check", level, f"could not run: {problem}")

    passed = sum(results)
    failed = len(results) - passed
    if not results:
        failed = 1
    print(f"check_views: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
