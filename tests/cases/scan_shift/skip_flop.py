# ---------------------------------------------------------------------------
# skip_flop.py : netlist copy with one scan flop cut out of its chain
# ---------------------------------------------------------------------------

import re
import sys

source_path, target_path = sys.argv[1], sys.argv[2]
text = open(source_path).read()

# Scan flops in file order, with their SI and QN nets
statement = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
flops = []
for match in statement.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", match.group(3)))
    if "SI" in pins and "QN" in pins:
        flops.append((match, match.group(2), pins["SI"].strip(), pins["QN"].strip()))

# The middle flop fed straight from another flop's QN takes that flop's SI
# net instead, so the feeding flop hangs off the chain.
by_output = {output: (name, scan_input) for match, name, scan_input, output in flops}
candidates = [flop for flop in flops if flop[2] in by_output]
if not candidates:
    sys.exit("skip_flop: no scan flop is fed straight from another")
match, name, scan_input, output = candidates[len(candidates) // 2]
skipped, skipped_input = by_output[scan_input]

body = match.group(0)
edited = re.sub(r"\.SI\(" + re.escape(scan_input) + r"\s*\)", ".SI(" + skipped_input + " )", body, count=1)
if edited == body:
    sys.exit(f"skip_flop: SI of {name} not found")
open(target_path, "w").write(text[:match.start()] + edited + text[match.end():])
print(f"skip_flop: {name.strip()} now takes the SI of {skipped.strip()}, which leaves its chain")
