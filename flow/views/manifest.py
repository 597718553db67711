#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# manifest.py : manifest of one level's hand-off views
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--",
                              "flow", "constraints", "mk", "Makefile"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("-modified" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--slice-views", default="")
    args = parser.parse_args()

    level = args.level
    views = args.views
    final = os.path.realpath(args.final)
    odb = os.path.join(final, "6_final.odb")
    gds = os.path.join(final, "6_final.gds")
    with open(os.path.join(views, "logs", "empty_cells.txt")) as listing:
        empty = [line.strip() for line in listing if line.strip()]

    # View rows: view, file, source, note
    rows = [("GDS", f"{level}.gds", gds,
             "copy of the flow's GDS; cells without layout in the kit: "
             + (", ".join(empty) if empty else "none"))]
    rows.append(("LEF", f"{level}.lef", odb,
                 "write_abstract_lef -bloat_occupied_layers, obstructions opened at the edge pins, VDD and VSS pins"))
    for corner in CORNERS:
        spef = f"{level}_{corner}.spef"
        parasitics = spef if os.path.exists(os.path.join(views, spef)) else "placement estimate"
        inputs = odb
        if level == "qpc_top":
            inputs += " " + os.path.realpath(os.path.join(args.slice_views, f"qpc_slice_{corner}.lib"))
        rows.append(("Liberty", f"{level}_{corner}.lib", inputs,
                     f"write_timing_model at {corner}, propagated clock, parasitics from {parasitics}"))
    rows.append(("netlist", f"{level}.v", odb,
                 "write_verilog without supply pins and without fill, tap and decap cells"))
    rows.append(("netlist", f"{level}_pg.v", odb,
                 "write_verilog -include_pwr_gnd, every cell including fill, tap and decap"))
    # VIEWS_TOP_SPEF=0 leaves the top without SPEF
    for corner in CORNERS:
        if os.path.exists(os.path.join(views, f"{level}_{corner}.spef")):
            rows.append(("SPEF", f"{level}_{corner}.spef", odb,
                         "OpenRCX with the kit's rcx_patterns.rules, whose one RC model serves every corner"))
    extracted = all(os.path.exists(os.path.join(views, f"{level}_{corner}.spef")) for corner in CORNERS)
    for mode in MODES:
        rows.append(("SDC", f"{level}_{mode}.sdc", f"constraints/{level}.sdc {odb}",
                     f"write_sdc of mode {mode}, budgets from the mean clock arrival at every corner, "
                     f"parasitics from {'the SPEF' if extracted else 'placement estimate'}"))

    revision = commit()
    missing = []
    lines = ["view\tfile\tsource\tcommit\tsha256\tnote"]
    for view, name, source, note in rows:
        path = os.path.join(views, name)
        if not os.path.exists(path):
            missing.append(name)
            continue
        lines.append("\t".join((view, name, source, revision, sha256(path), note)))
    if missing:
        print(f"manifest.py: views missing in {views}: {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(os.path.join(views, "manifest.tsv"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest.py: {len(rows)} views of {level} in {views}/manifest.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
