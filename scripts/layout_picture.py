# ---------------------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed DEF, cells as boxes
# ---------------------------------------------------------------------------

# Usage: python3 scripts/layout_picture.py DEF PNG [WIDTH] [LEF ...]
# Macros are drawn blue, flip-flops green, other cells grey, pins red.

import glob
import os
import re
import struct
import sys
import zlib

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Cell sizes from the LEF abstracts
lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", "fakeregfile_128x64.lef")] + sys.argv[4:]
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Placement from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
boxes = []
for match in re.finditer(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    master, x, y, orientation = match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master.startswith("fakeregfile"):
        colour = (48, 96, 192)
    elif "DFF" in master or "SDF" in master:
        colour = (64, 160, 64)
    else:
        colour = (190, 190, 190)
    boxes.append((x, y, x + w, y + h, colour))
pins = text[text.index("\nPINS"):text.index("END PINS")]
for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
    x0, y0, x1, y1, px, py = [float(value) / units for value in match.groups()[1:]]
    boxes.append((px + x0 - 0.3, py + y0 - 0.3, px + x1 + 0.3, py + y1 + 0.3, (208, 0, 0)))

# Raster, macros first so that cells and pins stay visible
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
order = sorted(boxes, key=lambda box: box[4] != (48, 96, 192))
for x0, y0, x1, y1, colour in order:
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, max(left, int((x1 - die[0]) * scale) - 1))
    bottom = max(0, int((y0 - die[1]) * scale))
    top = min(height - 1, max(bottom, int((y1 - die[1]) * scale) - 1))
    for row in range(bottom, top + 1):
        line = image[height - 1 - row]
        line[3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)
for row in (0, height - 1):
    image[row][:] = b"\x00" * (3 * width)
for line in image:
    line[0:3] = b"\x00\x00\x00"
    line[-3:] = b"\x00\x00\x00"

# PNG
raw = b"".join(b"\x00" + bytes(line) for line in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
