# ---------------------------------------------------------------------------
# qpc_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

# The bump feed points come from scripts/bump_sources.py
include  = ["signoff/qpc_top.limits.toml", "signoff/qpc_top.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/qpc_top/base/1_2_yosys.v"
odb   = "build/top/results/asap7/qpc_top/base/6_final.odb"
gds   = "build/top/results/asap7/qpc_top/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qpc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qpc_top.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "qpc_slice"
lef  = "build/top/slice_views/qpc_slice.lef"
gds  = "build/slice/results/asap7/qpc_slice/base/6_final.gds"
lib  = { slow = "build/top/slice_views/qpc_slice_slow.lib", fast = "build/top/slice_views/qpc_slice_fast.lib", typical = "build/top/slice_views/qpc_slice_typical.lib" }

# The shipped model of this macro has other ports than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
