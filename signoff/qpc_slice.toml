# ---------------------------------------------------------------------------
# qpc_slice.toml : sign-off configuration of one hardened slice
# ---------------------------------------------------------------------------

include = "signoff/qpc_slice.limits.toml"
design  = "designs/qpc_slice.json"

# The threshold-swap ECO of the routed slice is signed off. Its parasitics
# come from a run with -D variant=base (make slice-eco).
[vars]
variant = "eco"

[files]
synth = "build/slice/results/asap7/qpc_slice/base/1_2_yosys.v"
odb   = "build/slice/results/asap7/qpc_slice/$variant/6_final.odb"
gds   = "build/slice/results/asap7/qpc_slice/$variant/6_final.gds"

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
# Structure
# ---------------------------------------------------------------------------

# The top sends a fill response only to the slice that these three bits of
# the queue-pair number select, so the slice never reads them.
[[allow]]
what = "unread_input"
names = ["fl_rsp_qpn[1]", "fl_rsp_qpn[2]", "fl_rsp_qpn[3]"]
reason = "slice-select bits of the fill response's queue-pair number, fixed by the slice that receives it"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ---------------------------------------------------------------------------
# Port budgets, version 2 (Slice port budgets, sections 1 and 6)
# ---------------------------------------------------------------------------

# Engine requests
[[timing.port]]
name = ["tx_req_valid", "tx_req_qpn*", "tx_req_write", "tx_req_data*", "tx_req_mask*", "tx_req_seq*", "rx_req_valid", "rx_req_qpn*", "rx_req_write", "rx_req_data*", "rx_req_mask*", "rx_req_seq*"]
modes = ["func"]
input_ns = [0.055, 0.685]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Request credits
[[timing.port]]
name = ["tx_req_credit", "rx_req_credit"]
modes = ["func"]
output_ns = [0.0, 0.645]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Responses
[[timing.port]]
name = ["tx_rsp_announce", "tx_rsp_announce_seq*", "tx_rsp_cancel", "tx_rsp_valid", "tx_rsp_seq*", "tx_rsp_data*",
        "rx_rsp_announce", "rx_rsp_announce_seq*", "rx_rsp_cancel", "rx_rsp_valid", "rx_rsp_seq*", "rx_rsp_data*"]
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Response grants
[[timing.port]]
name = ["tx_rsp_grant", "rx_rsp_grant"]
modes = ["func"]
input_ns = [0.055, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Message grant
[[timing.port]]
name = ["fl_req_grant"]
modes = ["func"]
input_ns = [0.055, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Counter events
[[timing.port]]
name = ["tx_hit", "tx_miss", "tx_evict", "rx_hit", "rx_miss", "rx_evict"]
modes = ["func"]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Fill messages
[[timing.port]]
name = ["fl_req_avail", "fl_req_kind", "fl_req_qpn*", "fl_req_dirty*", "fl_req_data*"]
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Fill responses
[[timing.port]]
name = ["fl_rsp_valid", "fl_rsp_qpn*", "fl_rsp_data*"]
modes = ["func"]
input_ns = [0.045, 0.635]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Configuration
[[timing.port]]
name = ["cfg_field_owner*"]
modes = ["func"]
input_ns = [0.055, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Status
[[timing.port]]
name = ["init_done"]
modes = ["func"]
output_ns = [0.0, 0.635]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.025, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Payload in
[[timing.port]]
name = ["pl_in_data*", "pl_in_side*"]
modes = ["func"]
input_ns = [0.025, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Payload out
[[timing.port]]
name = ["pl_out_data*", "pl_out_side*"]
modes = ["func"]
output_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan in func
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.025, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in shift: half the period, with the input minimum of each
# group as in the functional mode. The groups are named one by one, since
# an entry after "*" could only lower a minimum.
[[timing.port]]
name = ["tx_req_valid", "tx_req_qpn*", "tx_req_write", "tx_req_data*", "tx_req_mask*", "tx_req_seq*", "rx_req_valid", "rx_req_qpn*", "rx_req_write", "rx_req_data*", "rx_req_mask*", "rx_req_seq*",
        "tx_rsp_grant", "rx_rsp_grant", "fl_req_grant", "cfg_field_owner*"]
modes = ["shift"]
input_ns = [0.055, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fl_rsp_valid", "fl_rsp_qpn*", "fl_rsp_data*"]
modes = ["shift"]
input_ns = [0.045, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "pl_in_data*", "pl_in_side*", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.025, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tx_req_credit", "rx_req_credit",
        "tx_rsp_announce", "tx_rsp_announce_seq*", "tx_rsp_cancel", "tx_rsp_valid", "tx_rsp_seq*", "tx_rsp_data*",
        "rx_rsp_announce", "rx_rsp_announce_seq*", "rx_rsp_cancel", "rx_rsp_valid", "rx_rsp_seq*", "rx_rsp_data*",
        "tx_hit", "tx_miss", "tx_evict", "rx_hit", "rx_miss", "rx_evict",
        "fl_req_avail", "fl_req_kind", "fl_req_qpn*", "fl_req_dirty*", "fl_req_data*",
        "init_done", "pl_out_data*", "pl_out_side*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
