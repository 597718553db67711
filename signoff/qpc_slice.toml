# ---------------------------------------------------------------------------
# qpc_slice.toml : sign-off configuration of one hardened slice
# ---------------------------------------------------------------------------

include = "signoff/qpc_slice.limits.toml"
design  = "designs/qpc_slice.json"

[files]
synth = "build/slice/results/asap7/qpc_slice/base/1_2_yosys.v"
odb   = "build/slice/results/asap7/qpc_slice/base/6_final.odb"
gds   = "build/slice/results/asap7/qpc_slice/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qpc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qpc_slice.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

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
