#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_use.py : horizontal wires a gcell in a file of route segments
# ---------------------------------------------------------------------------

# Counts, for each horizontal layer, the wires that cross each gcell in a
# file that write_global_route_segments or the lane plan wrote (the top's
# lane_plan.segments, which the detailed router takes as its guides), and
# compares them with the layer's tracks a gcell. It reports; it judges
# nothing.
#
#   python3 scripts/lane_use.py FILE [GCELL_DBU]
#
# GCELL_DBU is the router's gcell (570 database units of 1 nm on the top).

import collections
import sys

PITCH_NM = {"M2": 39, "M4": 48, "M6": 64}


def main():
    if len(sys.argv) < 2:
        print("usage: lane_use.py FILE [GCELL_DBU]")
        return 2
    gcell = int(sys.argv[2]) if len(sys.argv) > 2 else 570
    use = collections.Counter()
    segments = 0
    with open(sys.argv[1]) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) in (0, 1):
                continue
            if len(fields) != 6:
                print(f"lane_use: unread line: {line.strip()}")
                return 1
            x1, y1, l1, x2, y2, l2 = fields
            segments += 1
            if l1 != l2 or y1 != y2 or x1 == x2 or l1 not in PITCH_NM:
                continue
            low, high = sorted((int(x1), int(x2)))
            row = int(y1) // gcell
            for col in range(low // gcell, high // gcell + 1):
                use[(l1, row, col)] += 1
    if not segments:
        print("lane_use: no segment read")
        return 1
    print(f"{'layer':6} {'tracks':>7} {'gcells':>9} {'most':>5} {'over tracks':>12}")
    for layer, pitch in PITCH_NM.items():
        tracks = gcell / pitch
        counts = [count for (name, row, col), count in use.items() if name == layer]
        over = sum(1 for count in counts if count > tracks)
        print(f"{layer:6} {tracks:7.1f} {len(counts):9d} {max(counts, default=0):5d} {over:12d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
