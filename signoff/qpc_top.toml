# ---------------------------------------------------------------------------
# qpc_top.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

# The bump feed points come from scripts/bump_sources.py
include  = ["signoff/qpc_top.limits.toml", "signoff/qpc_top.power.toml"]
design   = "design.json"
patience = 4

# Folder of the final database and GDS. A copy taken while the flow's
# final report still runs is signed off with -D layout=FOLDER.
[vars]
layout = "build/top/results/asap7/qpc_top/base"

[files]
synth = "build/top/results/asap7/qpc_top/base/1_2_yosys.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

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
gds  = "build/slice/results/asap7/qpc_slice/eco/6_final.gds"
lib  = { slow = "build/top/slice_views/qpc_slice_slow.lib", fast = "build/top/slice_views/qpc_slice_fast.lib", typical = "build/top/slice_views/qpc_slice_typical.lib" }

# The shipped model of this macro has other ports than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready_reg", "u_config_sync.request_reg", "u_config_sync.acknowledge_reg",
          "u_snapshot_sync.request_reg", "u_snapshot_sync.acknowledge_reg"]
reason = "core ready flag, and request and acknowledge of the configuration and counter-snapshot handshakes, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1_reg", "u_core_reset_sync.sync_stage2_reg"]
reason = "core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.sync_stage1_reg", "u_apb_reset_sync.sync_stage2_reg"]
reason = "APB reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.hold_enable_reg", "u_config_sync.hold_field_owner[*]_reg"]
reason = "configuration held on the APB side for the whole transfer and loaded in the core when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_sync.held_counters[*]_reg"]
reason = "counter set loaded only while no acknowledge is raised and the core is out of reset, then held until the request falls; the APB side copies it only under the synchronised acknowledge, which a core reset alone never clears"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write data above bit 7 is not stored, because no register has a field there"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
